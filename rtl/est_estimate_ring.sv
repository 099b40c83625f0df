// Estimate register of the joint estimator, a ring of 24 complex 17-bit entries
module est_estimate_ring (
  input  logic              clk,
  input  logic              fill_result,
  input  logic              fill_stored,
  input  logic              rotate,
  input  logic [16:0]       result_re,
  input  logic [16:0]       result_im,
  input  logic [31:0]       stored,
  input  logic [1:0]        stored_dropped,
  output logic [5:0][16:0]  taps_re,
  output logic [5:0][16:0]  taps_im,
  output logic [407:0]      used
);

  // Entry 4s + beta holds slot s (0 to 2 desired, 3 to 5 interferer) of
  // branch beta while the ring is aligned. Every shift moves each entry one
  // place towards entry 0 and fills entry 23, from entry 0 on a rotation.
  logic        shift;
  logic [16:0] entry_re [24];
  logic [16:0] entry_im [24];
  logic [16:0] fill_re;
  logic [16:0] fill_im;

  assign shift = fill_result || fill_stored || rotate;

  // stored tap with the bits that the narrowing dropped
  always_comb begin
    if (fill_result) begin
      fill_re = result_re;
      fill_im = result_im;
    end else if (fill_stored) begin
      fill_re = {stored[15:0], stored_dropped[0]};
      fill_im = {stored[31:16], stored_dropped[1]};
    end else begin
      fill_re = entry_re[0];
      fill_im = entry_im[0];
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int index = 0; index < 23; index++) begin
        entry_re[index] <= entry_re[index + 1];
        entry_im[index] <= entry_im[index + 1];
      end
      entry_re[23] <= fill_re;
      entry_im[23] <= fill_im;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      taps_re[slot] = entry_re[4 * slot];
      taps_im[slot] = entry_im[4 * slot];
    end
  end

  // desired taps, entry m * 4 + beta
  always_comb begin
    for (int index = 0; index < 12; index++) begin
      used[(2 * index) * 17 +: 17]     = entry_re[index];
      used[(2 * index + 1) * 17 +: 17] = entry_im[index];
    end
  end

endmodule
