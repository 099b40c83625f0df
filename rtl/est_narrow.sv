// Channel-store write-back narrowing, 17 to 16 bits and the dropped bit
module est_narrow (
  input  logic        clk,
  input  logic        load,
  input  logic [16:0] estimate,
  output logic [15:0] narrowed,
  output logic        dropped
);

  // A rounding revision replaces only this module, so every bit that it
  // needs enters here.
  logic [15:0] truncated;

  assign truncated = estimate[16:1];

  always_ff @(posedge clk) begin
    if (load) begin
      narrowed <= truncated;
      dropped  <= estimate[0];
    end
  end

endmodule
