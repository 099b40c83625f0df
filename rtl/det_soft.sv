// Soft values of one dibit from the committed trellis state. A pass reads the
// 16 states ACS_UNITS at a time, takes each path's dibit from the two ages
// given, and keeps the smallest metric for each value of each of the two bits.
// The difference of the two minima then gives the soft value of each bit.
module det_soft (
  input  logic              clk,
  input  logic              rst_n,

  // pass request
  input  logic              pass_start,
  input  logic [2:0]        pass_age,
  output logic              pass_ready,

  // committed trellis state
  input  logic              backward,
  input  logic [15:0][15:0] committed_metric,
  input  logic [15:0][13:0] committed_survivor,

  // soft values of the first and second bit
  output logic              dibit_valid,
  output logic [11:0]       dibit_soft
);

  localparam int UNITS = gardant_rx_pkg::ACS_UNITS;
  localparam int GROUPS = gardant_rx_pkg::STEP_CYCLES - 2;

  // read sequence
  logic       read_active;
  logic [3:0] read_group;
  logic [2:0] read_age;
  logic       read_last;

  assign read_last = read_group == 4'(GROUPS - 1);
  assign pass_ready = !read_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_group <= '0;
    end else if (pass_start) begin
      read_active <= 1'b1;
      read_group <= '0;
    end else if (read_active) begin
      read_active <= !read_last;
      read_group <= read_group + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_age <= pass_age;
    end
  end

  // dibit of each path
  logic                   path_valid;
  logic                   path_first;
  logic                   path_last;
  logic [UNITS-1:0]       path_present;
  logic [UNITS-1:0][15:0] path_metric;
  logic [UNITS-1:0][1:0]  path_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_valid <= 1'b0;
      path_first <= 1'b0;
      path_last <= 1'b0;
    end else begin
      path_valid <= read_active;
      path_first <= read_group == 4'd0;
      path_last <= read_last;
    end
  end

  // Only three units leave empty slots in the last group.
  if (16 % UNITS != 0) begin : g_partial
    logic [3:0] path_group;

    always_ff @(posedge clk) begin
      path_group <= read_group;
    end

    for (genvar u = 0; u < UNITS; u++) begin : g_present
      assign path_present[u] = 5'(path_group) * 5'(UNITS) + 5'(u) < 5'd16;
    end
  end else begin : g_full
    assign path_present = '1;
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_path
    logic [3:0]  state;
    logic [13:0] history;
    logic [1:0]  younger;
    logic [1:0]  older;
    logic [1:0]  dibit;

    // Slots past state 15, with three units, wrap here and are masked later.
    assign state = 4'(read_group * 4'(UNITS) + 4'(u));
    assign history = committed_survivor[state];
    assign younger = 2'(history >> (2 * (read_age - 3'd2)));
    assign older = 2'(history >> (2 * (read_age - 3'd1)));
    assign dibit = backward ? older - younger : younger - older;

    always_ff @(posedge clk) begin
      path_metric[u] <= committed_metric[state];
      path_bits[u] <= {dibit[1], dibit[1] ^ dibit[0]};
    end
  end

  // group minima, index 2 * bit + value with bit 1 the first of the dibit
  logic             group_valid;
  logic             group_first;
  logic             group_last;
  logic [3:0][15:0] group_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_valid <= path_valid;
      group_first <= path_first;
      group_last <= path_last;
    end
  end

  function automatic logic [15:0] smaller(input logic [15:0] first, input logic [15:0] second);
    return (second < first) ? second : first;
  endfunction

  // Units are padded to four with the largest metric, so the tree is two levels.
  for (genvar tree = 0; tree < 4; tree++) begin : g_tree
    logic [3:0][15:0] masked;

    always_comb begin
      masked = '1;
      for (int u = 0; u < UNITS; u++) begin
        if (path_present[u] && path_bits[u][tree / 2] == 1'(tree % 2)) begin
          masked[u] = path_metric[u];
        end
      end
    end

    always_ff @(posedge clk) begin
      group_min[tree] <= smaller(smaller(masked[0], masked[1]), smaller(masked[2], masked[3]));
    end
  end

  // running minima
  logic             running_done;
  logic [3:0][15:0] running_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_done <= 1'b0;
    end else begin
      running_done <= group_valid && group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      for (int tree = 0; tree < 4; tree++) begin
        if (group_first || group_min[tree] < running_min[tree]) begin
          running_min[tree] <= group_min[tree];
        end
      end
    end
  end

  // soft value of each bit
  function automatic logic [5:0] soft_value(input logic [15:0] zero_min, input logic [15:0] one_min);
    logic signed [16:0] difference;
    logic signed [10:0] scaled;
    difference = $signed({1'b0, one_min}) - $signed({1'b0, zero_min});
    scaled = 11'(difference >>> 6);
    if (scaled > 11'sd31) begin
      return 6'd31;
    end else if (scaled < -11'sd31) begin
      return 6'h21;
    end
    return scaled[5:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dibit_valid <= 1'b0;
    end else begin
      dibit_valid <= running_done;
    end
  end

  always_ff @(posedge clk) begin
    dibit_soft <= {soft_value(running_min[0], running_min[1]), soft_value(running_min[2], running_min[3])};
  end

endmodule
