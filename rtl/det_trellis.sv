// Trellis of 16 states with register-exchange survivors. A step issues
// ACS_UNITS states a cycle and takes STEP_CYCLES cycles, and its results are
// staged and committed at the last select, so the committed state of the
// previous step stays readable all through the step. The minimum and the best
// path are tracked as results leave the units, in time for the next step's
// normalization and step_go.
module det_trellis (
  input  logic              clk,
  input  logic              rst_n,

  // start of a half
  input  logic              init,
  input  logic              init_backward,
  input  logic [3:0]        init_state,
  input  logic [13:0]       init_survivor,
  input  logic [5:0]        init_best_symbols,

  // step control
  input  logic              step_start,
  input  logic              step_forced,
  input  logic              step_forced_ones,
  output logic              step_busy,
  output logic              step_done,

  // combiner side
  input  logic [31:0]       z,
  input  logic [159:0]      taps,
  output logic              step_go,
  output logic [5:0]        best_sym,

  // committed state for the soft values
  output logic              backward,
  output logic [15:0][15:0] committed_metric,
  output logic [15:0][13:0] committed_survivor
);

  localparam int ISSUES = gardant_rx_pkg::STEP_CYCLES - 2;
  localparam int UNITS = gardant_rx_pkg::ACS_UNITS;

  // step frame
  // step_go follows the step start by one cycle, the first in which the
  // previous step's best path is registered. z and the taps are held until
  // then, and the step registers have already taken them.
  logic [4:0] frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_busy <= 1'b0;
      frame <= '0;
      step_go <= 1'b0;
    end else begin
      step_go <= step_start;
      if (step_start) begin
        step_busy <= 1'b1;
        frame <= 5'd1;
      end else if (step_busy) begin
        if (frame == 5'(gardant_rx_pkg::STEP_CYCLES - 1)) begin
          step_busy <= 1'b0;
        end
        frame <= frame + 5'd1;
      end
    end
  end

  // issue pipeline
  logic       error_valid;
  logic [3:0] error_issue;
  logic       square_valid;
  logic [3:0] square_issue;
  logic       select_valid;
  logic [3:0] select_issue;
  logic       result_valid;
  logic [3:0] result_issue;

  assign error_valid = step_start || (step_busy && frame < 5'(ISSUES));
  assign error_issue = step_busy ? frame[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      select_valid <= 1'b0;
      result_valid <= 1'b0;
      square_issue <= '0;
      select_issue <= '0;
      result_issue <= '0;
    end else begin
      square_valid <= error_valid;
      select_valid <= square_valid;
      result_valid <= select_valid;
      square_issue <= error_issue;
      select_issue <= square_issue;
      result_issue <= select_issue;
    end
  end

  // step registers
  logic [31:0]      step_z;
  logic [4:0][31:0] step_tap;
  logic             forced;
  logic             forced_ones;

  always_ff @(posedge clk) begin
    if (step_start) begin
      step_z <= z;
      step_tap <= taps;
      forced <= step_forced;
      forced_ones <= step_forced_ones;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward <= 1'b0;
    end else if (init) begin
      backward <= init_backward;
    end
  end

  // The first issue of a step reads the combiner's held outputs directly,
  // because the step registers load in that same cycle.
  logic [31:0]      issue_z;
  logic [4:0][31:0] issue_tap;

  assign issue_z = step_busy ? step_z : z;
  assign issue_tap = step_busy ? step_tap : taps;

  // add-compare-select units
  logic [15:0]             norm_metric;
  logic [UNITS-1:0][15:0]  unit_metric;
  logic [UNITS-1:0][13:0]  unit_survivor;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    det_acs_unit #(
      .UNIT (u)
    ) u_acs (
      .clk                (clk),
      .error_issue        (error_issue),
      .square_issue       (square_issue),
      .select_issue       (select_issue),
      .z                  (issue_z),
      .tap0               (issue_tap[0]),
      .tap1               (issue_tap[1]),
      .tap2               (issue_tap[2]),
      .tap3               (issue_tap[3]),
      .tap4               (issue_tap[4]),
      .old_metric         (committed_metric),
      .old_survivor       (committed_survivor),
      .norm_metric        (norm_metric),
      .backward           (backward),
      .forced             (forced),
      .forced_dibit       ({forced_ones, 1'b0}),
      .new_metric         (unit_metric[u]),
      .new_survivor       (unit_survivor[u])
    );
  end

  // staged and committed state
  logic commit;

  assign commit = select_valid && select_issue == 4'(ISSUES - 1);

  for (genvar s = 0; s < 16; s++) begin : g_state
    localparam int GROUP = s / UNITS;
    localparam int UNIT = s % UNITS;

    logic [15:0] metric;
    logic [13:0] survivor;
    logic [15:0] next_metric;
    logic [13:0] next_survivor;

    // The last group commits straight from the units.
    if (GROUP < ISSUES - 1) begin : g_staged
      logic [15:0] staged_metric;
      logic [13:0] staged_survivor;

      always_ff @(posedge clk) begin
        if (select_valid && select_issue == 4'(GROUP)) begin
          staged_metric <= unit_metric[UNIT];
          staged_survivor <= unit_survivor[UNIT];
        end
      end

      assign next_metric = staged_metric;
      assign next_survivor = staged_survivor;
    end else begin : g_direct
      assign next_metric = unit_metric[UNIT];
      assign next_survivor = unit_survivor[UNIT];
    end

    always_ff @(posedge clk) begin
      if (init) begin
        metric <= (init_state == 4'(s)) ? 16'd0 : 16'hFFFF;
        survivor <= init_survivor;
      end else if (commit) begin
        metric <= next_metric;
        survivor <= next_survivor;
      end
    end

    assign committed_metric[s] = metric;
    assign committed_survivor[s] = survivor;
  end

  // results as they leave the units
  logic [UNITS-1:0][15:0] result_metric;
  logic [UNITS-1:0][5:0]  result_symbols;

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      result_metric[u] <= unit_metric[u];
      result_symbols[u] <= unit_survivor[u][7:2];
    end
  end

  // running minimum and best path
  // Candidate 0 is the running best, which holds lower-numbered states than
  // the unit results, so a unit result must be strictly smaller to replace it.
  logic [15:0]            running_metric;
  logic [5:0]             running_symbols;
  logic [UNITS:0]         candidate_valid;
  logic [UNITS:0][15:0]   candidate_metric;
  logic [UNITS:0][5:0]    candidate_symbols;
  logic [UNITS:0]         winner;
  logic [15:0]            winner_metric;
  logic [5:0]             winner_symbols;

  always_comb begin
    candidate_valid[0] = result_issue != 4'd0;
    candidate_metric[0] = running_metric;
    candidate_symbols[0] = running_symbols;
    for (int u = 0; u < UNITS; u++) begin
      candidate_valid[u + 1] = 32'(result_issue) * UNITS + u < 16;
      candidate_metric[u + 1] = result_metric[u];
      candidate_symbols[u + 1] = result_symbols[u];
    end
  end

  always_comb begin
    for (int k = 0; k <= UNITS; k++) begin
      winner[k] = candidate_valid[k];
      for (int j = 0; j <= UNITS; j++) begin
        if (j < k) begin
          winner[k] = winner[k] & (!candidate_valid[j] || candidate_metric[k] < candidate_metric[j]);
        end else if (j > k) begin
          winner[k] = winner[k] & (!candidate_valid[j] || candidate_metric[k] <= candidate_metric[j]);
        end
      end
    end
  end

  always_comb begin
    winner_metric = '0;
    winner_symbols = '0;
    for (int k = 0; k <= UNITS; k++) begin
      if (winner[k]) begin
        winner_metric = winner_metric | candidate_metric[k];
        winner_symbols = winner_symbols | candidate_symbols[k];
      end
    end
  end

  assign step_done = result_valid && result_issue == 4'(ISSUES - 1);

  always_ff @(posedge clk) begin
    if (result_valid) begin
      running_metric <= winner_metric;
      running_symbols <= winner_symbols;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_metric <= '0;
      best_sym <= '0;
    end else if (init) begin
      norm_metric <= '0;
      best_sym <= init_best_symbols;
    end else if (step_done) begin
      norm_metric <= winner_metric;
      best_sym <= winner_symbols;
    end
  end

endmodule
