// Exhaustive check of the pivot divider against floor(2^30 / d)
`timescale 1ns / 1ps

module div_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        start = 1'b0;
  logic [15:0] divisor = '0;
  logic        pair_busy;
  logic        quad_busy;
  logic [30:0] pair_quotient;
  logic [30:0] quad_quotient;

  wcb_divider #(.QUAD(1'b0)) u_pair (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .divisor  (divisor),
    .busy     (pair_busy),
    .quotient (pair_quotient)
  );

  wcb_divider #(.QUAD(1'b1)) u_quad (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .divisor  (divisor),
    .busy     (quad_busy),
    .quotient (quad_quotient)
  );

  // Each divide may take one cycle for every two (or four) quotient bits
  // from the top one that a divisor of its length can set.
  function automatic int cycles_allowed(input int value, input int bits_per_cycle);
    int length;
    length = $clog2(value + 1);
    return (31 - length) / bits_per_cycle + 1;
  endfunction

  int errors = 0;
  int pair_longest = 0;
  int quad_longest = 0;

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int value = 1; value < 65536; value++) begin
      int pair_cycles;
      int quad_cycles;
      logic [30:0] expected;

      expected = 31'((64'd1 << 30) / value);
      divisor <= 16'(value);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      divisor <= 'x;
      #1;
      pair_cycles = 0;
      quad_cycles = 0;
      while (pair_busy || quad_busy) begin
        if (pair_busy) pair_cycles++;
        if (quad_busy) quad_cycles++;
        @(posedge clk);
        #1;
      end

      if (pair_quotient !== expected || quad_quotient !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL divisor %0d: expected %0d, two bits a cycle %0d, four %0d",
                   value, expected, pair_quotient, quad_quotient);
        end
      end
      if (pair_cycles > cycles_allowed(value, 2) || quad_cycles > cycles_allowed(value, 4)) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL divisor %0d: %0d and %0d cycles, allowed %0d and %0d", value, pair_cycles,
                   quad_cycles, cycles_allowed(value, 2), cycles_allowed(value, 4));
        end
      end
      pair_longest = (pair_cycles > pair_longest) ? pair_cycles : pair_longest;
      quad_longest = (quad_cycles > quad_longest) ? quad_cycles : quad_longest;
    end

    $display("FIGURE div_pair_cycles %0d", pair_longest);
    $display("FIGURE div_quad_cycles %0d", quad_longest);
    if (errors == 0) begin
      $display("PASS div_tb: 65535 divisors");
    end else begin
      $display("FAIL div_tb: %0d errors", errors);
      $fatal(1, "div_tb failed");
    end
    $finish;
  end

endmodule
