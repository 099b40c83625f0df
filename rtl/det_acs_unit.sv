// Add-compare-select unit. It takes one trellis state per issue cycle through
// three stages: the four branch errors with the predecessors' own survivor
// symbols, their squares with the normalized predecessor metrics, and the
// compare-select. All four predecessors of a state are evaluated side by side,
// and the unit's states are issue * ACS_UNITS + UNIT.
module det_acs_unit #(
  parameter int UNIT = 0
) (
  input  logic              clk,

  // issue of each stage
  input  logic [3:0]        error_issue,
  input  logic [3:0]        square_issue,
  input  logic [3:0]        select_issue,

  // observation and taps by symbol age
  input  logic [31:0]       z,
  input  logic [31:0]       tap0,
  input  logic [31:0]       tap1,
  input  logic [31:0]       tap2,
  input  logic [31:0]       tap3,
  input  logic [31:0]       tap4,

  // state of the previous step
  input  logic [15:0][15:0] old_metric,
  input  logic [15:0][13:0] old_survivor,
  input  logic [15:0]       norm_metric,

  // step
  input  logic              backward,
  input  logic              forced,
  input  logic [1:0]        forced_dibit,

  // result of the state in the select stage
  output logic [15:0]       new_metric,
  output logic [13:0]       new_survivor
);

  function automatic logic [3:0] state_of(input logic [3:0] issue);
    return 4'(issue * 4'(gardant_rx_pkg::ACS_UNITS) + 4'(UNIT));
  endfunction

  function automatic logic [18:0] minus_rot_re(input logic [31:0] tap, input logic [1:0] symbol);
    logic [15:0] component;
    logic        negate;
    component = symbol[0] ? tap[31:16] : tap[15:0];
    negate = ~(symbol[0] ^ symbol[1]);
    return {{3{component[15]}}, component} ^ {19{negate}};
  endfunction

  function automatic logic [18:0] minus_rot_im(input logic [31:0] tap, input logic [1:0] symbol);
    logic [15:0] component;
    logic        negate;
    component = symbol[0] ? tap[15:0] : tap[31:16];
    negate = ~symbol[1];
    return {{3{component[15]}}, component} ^ {19{negate}};
  endfunction

  // shared terms z - rot(f0, a) - rot(f1, c)
  // They are reduced once to a sum and a carry vector for the four branches,
  // so no carry-propagate adder sits ahead of the branch error.
  logic [3:0]  error_state;
  logic [1:0]  error_newest;
  logic [1:0]  error_older;
  logic [18:0] z_re;
  logic [18:0] z_im;
  logic [18:0] newest_re;
  logic [18:0] newest_im;
  logic [18:0] older_re;
  logic [18:0] older_im;
  logic [18:0] partial_sum_re;
  logic [18:0] partial_sum_im;
  logic [18:0] partial_carry_re;
  logic [18:0] partial_carry_im;

  assign error_state = state_of(error_issue);
  assign error_newest = error_state[3:2];
  assign error_older = error_state[1:0];

  assign z_re = {{3{z[15]}}, z[15:0]};
  assign z_im = {{3{z[31]}}, z[31:16]};
  assign newest_re = minus_rot_re(tap0, error_newest);
  assign newest_im = minus_rot_im(tap0, error_newest);
  assign older_re = minus_rot_re(tap1, error_older);
  assign older_im = minus_rot_im(tap1, error_older);

  assign partial_sum_re = z_re ^ newest_re ^ older_re;
  assign partial_sum_im = z_im ^ newest_im ^ older_im;
  assign partial_carry_re = {18'((z_re & newest_re) | (z_re & older_re) | (newest_re & older_re)),
                             ~(error_newest[0] ^ error_newest[1])};
  assign partial_carry_im = {18'((z_im & newest_im) | (z_im & older_im) | (newest_im & older_im)),
                             ~error_newest[1]};

  // branch errors and squares
  logic [3:0][13:0] branch_metric;

  for (genvar x = 0; x < 4; x++) begin : g_branch
    logic [3:0] predecessor;

    assign predecessor = {error_older, 2'(x)};

    det_branch_metric #(
      .PREDECESSOR (2'(x))
    ) u_branch (
      .clk              (clk),
      .partial_sum_re   (partial_sum_re),
      .partial_carry_re (partial_carry_re),
      .partial_sum_im   (partial_sum_im),
      .partial_carry_im (partial_carry_im),
      .partial_bit_re   (~(error_older[0] ^ error_older[1])),
      .partial_bit_im   (~error_older[1]),
      .tap2             (tap2),
      .tap3             (tap3),
      .tap4             (tap4),
      .symbol3          (old_survivor[predecessor][1:0]),
      .symbol4          (old_survivor[predecessor][3:2]),
      .metric           (branch_metric[x])
    );
  end

  // predecessor metrics less the previous minimum
  logic [1:0]       square_older;
  logic [3:0][15:0] path_metric;

  assign square_older = 2'(state_of(square_issue));

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      path_metric[x] <= old_metric[{square_older, 2'(x)}] - norm_metric;
    end
  end

  // compare-select
  logic [3:0]       select_state;
  logic [1:0]       select_newest;
  logic [1:0]       select_older;
  logic [1:0]       transition;
  logic [3:0][16:0] candidate;
  logic [3:0]       winner;
  logic [16:0]      best_candidate;
  logic [11:0]      best_history;
  logic [1:0]       best_x;

  assign select_state = state_of(select_issue);
  assign select_newest = select_state[3:2];
  assign select_older = select_state[1:0];
  assign transition = backward ? select_older - select_newest : select_newest - select_older;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      candidate[x] = {1'b0, path_metric[x]} + {3'd0, branch_metric[x]};
    end
  end

  // A candidate wins against a lower x only when strictly smaller, so ties go
  // to the lowest x. The pairwise compares run in parallel to keep one level.
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      winner[x] = 1'b1;
      for (int y = 0; y < 4; y++) begin
        if (y < x) begin
          winner[x] = winner[x] & (candidate[x] < candidate[y]);
        end else if (y > x) begin
          winner[x] = winner[x] & (candidate[x] <= candidate[y]);
        end
      end
    end
  end

  always_comb begin
    best_candidate = '0;
    best_history = '0;
    best_x = '0;
    for (int x = 0; x < 4; x++) begin
      if (winner[x]) begin
        best_candidate = best_candidate | candidate[x];
        best_history = best_history | old_survivor[{select_older, 2'(x)}][11:0];
        best_x = best_x | 2'(x);
      end
    end
  end

  always_comb begin
    if (best_candidate[16] || (forced && transition != forced_dibit)) begin
      new_metric = 16'hFFFF;
    end else begin
      new_metric = best_candidate[15:0];
    end
  end

  assign new_survivor = {best_history, best_x};

endmodule
