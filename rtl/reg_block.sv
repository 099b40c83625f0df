// APB register block: bridge between pclk and the core clock, and the registers
module reg_block (
  // APB clock domain
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // core clock domain
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test_enable,

  input  logic         burst_sent,
  input  logic [2:0]   burst_sent_carrier,
  input  logic [31:0]  burst_sent_header,
  input  logic [7:0]   overrun,
  input  logic [7:0]   length_error,
  input  logic         chain_busy,
  input  logic [4:0]   queue_count,

  output logic [15:0]  cfg_interferer,
  output logic [15:0]  cfg_ff_shift,
  output logic [255:0] cfg_threshold
);

  logic prst_n;

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (prst_n)
  );

  // crossing
  logic        req;
  logic [11:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        ack;
  logic        core_ready;
  logic [31:0] held_rdata;
  logic        irq_level;

  reg_apb_side u_apb (
    .pclk        (pclk),
    .rst_n       (prst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .req         (req),
    .held_addr   (held_addr),
    .held_write  (held_write),
    .held_wdata  (held_wdata),
    .ack         (ack),
    .core_ready  (core_ready),
    .irq_level   (irq_level),
    .held_rdata  (held_rdata)
  );

  // core side
  logic        access;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  reg_core_side u_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (cg_test_enable),
    .req          (req),
    .held_addr    (held_addr),
    .held_write   (held_write),
    .held_wdata   (held_wdata),
    .ack          (ack),
    .core_ready   (core_ready),
    .held_rdata   (held_rdata),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  reg_file u_file (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (cg_test_enable),
    .access             (access),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .burst_sent         (burst_sent),
    .burst_sent_carrier (burst_sent_carrier),
    .burst_sent_header  (burst_sent_header),
    .overrun            (overrun),
    .length_error       (length_error),
    .chain_busy         (chain_busy),
    .queue_count        (queue_count),
    .cfg_interferer     (cfg_interferer),
    .cfg_ff_shift       (cfg_ff_shift),
    .cfg_threshold      (cfg_threshold),
    .irq_level          (irq_level)
  );

endmodule
