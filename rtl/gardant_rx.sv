module gardant_rx
  import gardant_rx_pkg::*;
(
  // clocks, resets and test
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // samples from the down-converter
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic [2:0]  smp_carrier,
  input  logic [1:0]  smp_slot,

  // soft bits to the channel decoder
  output logic        soft_valid,
  output logic [31:0] soft_data,
  input  logic        soft_ready,

  // register access
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq
);

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
