// Error and squared magnitude of one trellis branch
module det_branch_metric #(
  parameter logic [1:0] PREDECESSOR = 2'd0
) (
  input  logic               clk,

  // error stage
  input  logic [18:0]        partial_sum_re,
  input  logic [18:0]        partial_carry_re,
  input  logic [18:0]        partial_sum_im,
  input  logic [18:0]        partial_carry_im,
  input  logic               partial_bit_re,
  input  logic               partial_bit_im,
  input  logic [31:0]        tap2,
  input  logic [31:0]        tap3,
  input  logic [31:0]        tap4,
  input  logic [1:0]         symbol3,
  input  logic [1:0]         symbol4,

  // square stage
  output logic [13:0]        metric
);

  // Subtracting rot(f, s) adds one component of f, inverted where it is
  // negated, and the missing one is added as a separate carry, so no negator
  // sits on the path.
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

  function automatic logic [18:0] carry_re(input logic [1:0] symbol);
    return {18'd0, ~(symbol[0] ^ symbol[1])};
  endfunction

  function automatic logic [18:0] carry_im(input logic symbol_high);
    return {18'd0, ~symbol_high};
  endfunction

  function automatic logic signed [12:0] saturate13(input logic signed [18:0] value);
    if (value > 19'sd4095) begin
      return 13'sd4095;
    end else if (value < -19'sd4096) begin
      return -13'sd4096;
    end
    return value[12:0];
  endfunction

  // error
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [12:0] error_re;
  logic signed [12:0] error_im;

  always_comb begin
    sum_re = partial_sum_re
           + partial_carry_re
           + {18'd0, partial_bit_re}
           + minus_rot_re(tap2, PREDECESSOR)
           + minus_rot_re(tap3, symbol3)
           + minus_rot_re(tap4, symbol4)
           + carry_re(PREDECESSOR)
           + carry_re(symbol3)
           + carry_re(symbol4);
    sum_im = partial_sum_im
           + partial_carry_im
           + {18'd0, partial_bit_im}
           + minus_rot_im(tap2, PREDECESSOR)
           + minus_rot_im(tap3, symbol3)
           + minus_rot_im(tap4, symbol4)
           + carry_im(PREDECESSOR[1])
           + carry_im(symbol3[1])
           + carry_im(symbol4[1]);
  end

  always_ff @(posedge clk) begin
    error_re <= saturate13(sum_re);
    error_im <= saturate13(sum_im);
  end

  // squared magnitude
  logic signed [25:0] square_re;
  logic signed [25:0] square_im;
  logic [25:0]        power;

  assign square_re = error_re * error_re;
  assign square_im = error_im * error_im;
  assign power = $unsigned(square_re) + $unsigned(square_im);

  always_ff @(posedge clk) begin
    metric <= 14'(power >> 12);
  end

endmodule
