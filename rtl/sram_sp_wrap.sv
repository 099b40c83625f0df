// Single-port 64-bit SRAM with its read data registered
module sram_sp_wrap #(
  parameter int ADDR_BITS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 en,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [63:0]          wdata,
  output logic [63:0]          rdata
);

  logic        read_pending;
  logic [63:0] macro_dout;

  // macro controls
  logic macro_read;
  logic macro_write;

  assign macro_read = en & ~we;
  assign macro_write = en & we;

  // Clock to DOUT leaves under 2 ns of the period at the slow corner, so the
  // macro output goes straight into this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_read;
    end
  end

  // The read register takes the clock only in the cycle after a read, so
  // that it stays still while the macro is idle.
  logic clk_rdata;

  clock_gate u_cg_rdata (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (clk_rdata)
  );

  always_ff @(posedge clk_rdata) begin
    if (read_pending) begin
      rdata <= macro_dout;
    end
  end

  // macro by depth
  if (ADDR_BITS == 10) begin : g_1024
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (en),
      .A_WEN       (macro_write),
      .A_REN       (macro_read),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else if (ADDR_BITS == 9) begin : g_512
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (en),
      .A_WEN       (macro_write),
      .A_REN       (macro_read),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else if (ADDR_BITS == 8) begin : g_256
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (en),
      .A_WEN       (macro_write),
      .A_REN       (macro_read),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end

endmodule
