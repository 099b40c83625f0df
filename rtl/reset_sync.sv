// Reset with asynchronous assertion and synchronized release
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // the tester drives reset directly
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
