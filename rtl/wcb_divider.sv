// Reciprocal pivot floor(2^30 / divisor), two quotient bits a cycle, or
// four with QUAD
module wcb_divider #(
  parameter bit QUAD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] divisor,
  output logic        busy,
  output logic [30:0] quotient
);

  // A divisor of bit length n leaves quotient bits 31 - n and up at zero,
  // so the division starts at the odd bit h at or just above 31 - n. Only
  // bit 30 of the dividend is set, so the partial remainder ahead of bit h
  // is 2^(29 - h), or zero when h is 31. With QUAD, index p covers bits
  // 4p + 3 .. 4p, h is the bit 4p + 3 at or above 31 - n, and bit 30 enters
  // as the second bit of index 7, so the first two stages serve both.
  logic [4:0]  length;
  logic [3:0]  first_pair;
  logic [15:0] first_remainder_value;

  always_comb begin
    length = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (divisor[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
    if (QUAD) begin
      first_pair = 4'((6'd31 - 6'(length)) >> 2);
      if (first_pair == 4'd7) begin
        first_remainder_value = 16'd0;
      end else begin
        first_remainder_value = 16'd1 << (5'd26 - {first_pair[2:0], 2'b00});
      end
    end else begin
      first_pair = 4'((6'd31 - 6'(length)) >> 1);
      if (first_pair == 4'd15) begin
        first_remainder_value = 16'd0;
      end else begin
        first_remainder_value = 16'd1 << (5'd28 - {first_pair, 1'b0});
      end
    end
  end

  logic [15:0] divisor_held;
  logic [15:0] remainder;
  logic [30:0] quotient_bits;
  logic [3:0]  pair_index;

  // pair (2p + 1, 2p)
  logic        dividend_low;
  logic [16:0] first_partial;
  logic        first_bit;
  logic [15:0] first_remainder;
  logic [16:0] second_partial;
  logic        second_bit;
  logic [15:0] second_remainder;
  logic [16:0] third_partial;
  logic        third_bit;
  logic [15:0] third_remainder;
  logic [16:0] fourth_partial;
  logic        fourth_bit;
  logic [15:0] fourth_remainder;

  assign dividend_low = QUAD ? (pair_index == 4'd7) : (pair_index == 4'd15);

  assign first_partial = {remainder, 1'b0};
  assign first_bit = (first_partial >= {1'b0, divisor_held});
  assign first_remainder = first_bit ? 16'(first_partial - {1'b0, divisor_held}) : first_partial[15:0];

  assign second_partial = {first_remainder, dividend_low};
  assign second_bit = (second_partial >= {1'b0, divisor_held});
  assign second_remainder = second_bit ? 16'(second_partial - {1'b0, divisor_held}) : second_partial[15:0];

  assign third_partial = {second_remainder, 1'b0};
  assign third_bit = (third_partial >= {1'b0, divisor_held});
  assign third_remainder = third_bit ? 16'(third_partial - {1'b0, divisor_held}) : third_partial[15:0];

  assign fourth_partial = {third_remainder, 1'b0};
  assign fourth_bit = (fourth_partial >= {1'b0, divisor_held});
  assign fourth_remainder = fourth_bit ? 16'(fourth_partial - {1'b0, divisor_held}) : fourth_partial[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pair_index <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      pair_index <= first_pair;
    end else if (busy) begin
      pair_index <= pair_index - 4'd1;
      if (pair_index == 4'd0) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      remainder <= first_remainder_value;
      quotient_bits <= 31'd0;
    end else if (busy) begin
      if (QUAD) begin
        remainder <= fourth_remainder;
        quotient_bits <= {quotient_bits[26:0], first_bit, second_bit, third_bit, fourth_bit};
      end else begin
        remainder <= second_remainder;
        quotient_bits <= {quotient_bits[28:0], first_bit, second_bit};
      end
    end
  end

  assign quotient = quotient_bits;

endmodule
