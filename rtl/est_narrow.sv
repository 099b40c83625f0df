// Channel-store write-back narrowing, 17 to 16 bits
module est_narrow (
  input  logic        clk,
  input  logic        load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] estimate,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] narrowed
);

  // The whole 17-bit component enters here although truncation drops bit 0.
  // Keep this boundary through synthesis, so that a rounding revision only
  // changes the logic inside.
  logic [15:0] truncated;

  assign truncated = estimate[16:1];

  always_ff @(posedge clk) begin
    if (load) begin
      narrowed <= truncated;
    end
  end

endmodule
