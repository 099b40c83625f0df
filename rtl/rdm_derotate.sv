// pi/4 de-rotation of one antenna sample, three pipeline stages
module rdm_derotate (
  input  logic        clk,
  input  logic        load_turn,
  input  logic        load_scale,
  input  logic        load_branch,
  input  logic [31:0] sample,
  input  logic [2:0]  rot,
  output logic [23:0] branch
);

  // Quarter turns. A saturating negation is the complement plus a carry that
  // is dropped for -32768, so the turn and the sum below share one adder.
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] pick_re;
  logic signed [15:0] pick_im;
  logic               negate_re;
  logic               negate_im;

  assign x_re = sample[15:0];
  assign x_im = sample[31:16];

  always_comb begin
    case (rot[2:1])
      2'd0: begin
        pick_re = x_re;
        pick_im = x_im;
        negate_re = 1'b0;
        negate_im = 1'b0;
      end
      2'd1: begin
        pick_re = x_im;
        pick_im = x_re;
        negate_re = 1'b0;
        negate_im = 1'b1;
      end
      2'd2: begin
        pick_re = x_re;
        pick_im = x_im;
        negate_re = 1'b1;
        negate_im = 1'b1;
      end
      default: begin
        pick_re = x_im;
        pick_im = x_re;
        negate_re = 1'b1;
        negate_im = 1'b0;
      end
    endcase
  end

  logic signed [16:0] operand_re;
  logic signed [16:0] operand_im;
  logic               carry_re;
  logic               carry_im;

  assign operand_re = negate_re ? ~17'(pick_re) : 17'(pick_re);
  assign operand_im = negate_im ? ~17'(pick_im) : 17'(pick_im);
  assign carry_re = negate_re & (pick_re != -16'sd32768);
  assign carry_im = negate_im & (pick_im != -16'sd32768);

  // eighth turn, sum and difference first
  logic               odd_turn;
  logic signed [16:0] mid_re;
  logic signed [16:0] mid_im;
  logic signed [16:0] add_re;
  logic signed [16:0] add_im;
  logic               add_carry_re;
  logic               add_carry_im;

  assign add_re = rot[0] ? operand_im : '0;
  assign add_im = rot[0] ? ~operand_re : '0;
  assign add_carry_re = rot[0] & carry_im;
  assign add_carry_im = rot[0] & ~carry_re;

  always_ff @(posedge clk) begin
    if (load_turn) begin
      odd_turn <= rot[0];
      mid_re <= operand_re + add_re + 17'(carry_re) + 17'(add_carry_re);
      mid_im <= operand_im + add_im + 17'(carry_im) + 17'(add_carry_im);
    end
  end

  // 181/256 is 1/sqrt(2) to eight bits
  function automatic logic signed [17:0] scale(input logic signed [16:0] value, input logic odd);
    logic signed [25:0] product;
    product = 26'(value) * 26'sd181;
    return odd ? 18'(product >>> 8) : 18'(value);
  endfunction

  logic               odd_scale;
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;

  always_ff @(posedge clk) begin
    if (load_scale) begin
      odd_scale <= odd_turn;
      scaled_re <= scale(mid_re, odd_turn);
      scaled_im <= scale(mid_im, odd_turn);
    end
  end

  // Saturate to 16 bits and keep the top twelve. Only an odd turn can leave
  // the 16-bit range.
  function automatic logic [11:0] to_branch(input logic signed [17:0] value, input logic odd);
    if (odd && value > 18'sd32767) begin
      return 12'h7ff;
    end else if (odd && value < -18'sd32768) begin
      return 12'h800;
    end
    return value[15:4];
  endfunction

  always_ff @(posedge clk) begin
    if (load_branch) begin
      branch <= {to_branch(scaled_im, odd_scale), to_branch(scaled_re, odd_scale)};
    end
  end

endmodule
