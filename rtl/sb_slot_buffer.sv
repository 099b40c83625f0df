// Slot buffer of one carrier, with a one-entry write holding register
module sb_slot_buffer
  import gardant_rx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // capture writes
  input  logic                     wr_valid,
  input  logic [SB_ADDR_BITS-1:0]  wr_addr,
  input  logic [MEM_DATA_BITS-1:0] wr_data,

  // read mux
  input  logic                     rd_valid,
  input  logic [SB_ADDR_BITS-1:0]  rd_addr,
  output logic [MEM_DATA_BITS-1:0] rd_data
);

  // held write
  logic                     hold_valid;
  logic [SB_ADDR_BITS-1:0]  hold_addr;
  logic [MEM_DATA_BITS-1:0] hold_data;

  // A read takes the macro and a write in the same cycle waits here one
  // cycle. Reads never come in two consecutive cycles and samples of one
  // carrier are two cycles apart, so the holding register is free again in time.
  // The check waits for a first reset, because from a random start rst_n
  // can read "out of reset" before the reset has acted. Simulation only.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      if (rd_valid && wr_valid) begin
        hold_valid <= 1'b1;
      end else if (!rd_valid) begin
        hold_valid <= 1'b0;
      end

      if (reset_seen) begin
        held_write_free : assert (!hold_valid || (!rd_valid && !wr_valid))
          else $error("slot buffer access while a write is held");
      end
    end
  end

  // The holding register takes the clock only when a write has to wait.
  logic hold_load;
  logic clk_hold;

  assign hold_load = rd_valid & wr_valid;

  clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_enable),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    if (hold_load) begin
      hold_addr <= wr_addr;
      hold_data <= wr_data;
    end
  end

  // macro port
  logic                     mem_en;
  logic                     mem_we;
  logic [SB_ADDR_BITS-1:0]  mem_addr;
  logic [MEM_DATA_BITS-1:0] mem_wdata;

  assign mem_en = rd_valid | wr_valid | hold_valid;
  assign mem_we = ~rd_valid & (wr_valid | hold_valid);
  assign mem_addr = rd_valid ? rd_addr : (hold_valid ? hold_addr : wr_addr);
  assign mem_wdata = hold_valid ? hold_data : wr_data;

  sram_sp_wrap #(
    .ADDR_BITS (SB_ADDR_BITS)
  ) u_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .test_enable (test_enable),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (rd_data)
  );

endmodule
