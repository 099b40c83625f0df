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
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // core reset and the root clock gate
  logic rst_n;
  logic clk_gated;
  logic gate_enable;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Every clock gate is open in test, so that scan shifts and captures
  // through all registers. It is also open while the core is in reset, so
  // that a register behind a closed gate still sees a clock edge with its
  // reset asserted. Without this, a simulation that starts the reset
  // synchronizer's output at 0 gives those registers no reset event.
  logic cg_test_enable;

  assign cg_test_enable = test_mode | scan_en | !rst_n;

  clock_gate u_cg_core (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (cg_test_enable),
    .gated_clk   (clk_gated)
  );

  // capture
  logic [7:0]  cap_wr_valid;
  logic [9:0]  cap_wr_addr;
  logic [63:0] cap_wr_data;
  logic        push_valid;
  logic [2:0]  push_carrier;
  logic [1:0]  push_ts;
  logic        push_half;
  logic        release_valid;
  logic [2:0]  release_carrier;
  logic        release_half;
  logic [7:0]  overrun;
  logic [7:0]  length_error;

  cap_capture u_cap (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (cg_test_enable),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_carrier     (smp_carrier),
    .smp_slot        (smp_slot),
    .release_valid   (release_valid),
    .release_carrier (release_carrier),
    .release_half    (release_half),
    .wr_valid        (cap_wr_valid),
    .wr_addr         (cap_wr_addr),
    .wr_data         (cap_wr_data),
    .push_valid      (push_valid),
    .push_carrier    (push_carrier),
    .push_ts         (push_ts),
    .push_half       (push_half),
    .overrun         (overrun),
    .length_error    (length_error)
  );

  // slot buffers
  logic [7:0]   sb_rd_valid;
  logic [9:0]   sb_rd_addr;
  logic [511:0] sb_rd_data;

  for (genvar c = 0; c < CARRIERS; c++) begin : u_sb
    sb_slot_buffer u_buffer (
      .clk      (clk_core),
      .rst_n    (rst_n),
      .test_enable (cg_test_enable),
      .wr_valid (cap_wr_valid[c]),
      .wr_addr  (cap_wr_addr),
      .wr_data  (cap_wr_data),
      .rd_valid (sb_rd_valid[c]),
      .rd_addr  (sb_rd_addr),
      .rd_data  (sb_rd_data[64*c +: 64])
    );
  end

  // read mux
  logic        chain_rd_req_valid;
  logic        chain_rd_req_ready;
  logic [2:0]  chain_rd_carrier;
  logic        chain_rd_half;
  logic [8:0]  chain_rd_word;
  logic [2:0]  chain_rd_rot;
  logic        chain_rd_rsp_valid;
  logic        est_rd_req_valid;
  logic        est_rd_req_ready;
  logic [2:0]  est_rd_carrier;
  logic        est_rd_half;
  logic [8:0]  est_rd_word;
  logic [2:0]  est_rd_rot;
  logic        est_rd_rsp_valid;
  logic [47:0] rd_rsp_data;

  rdm_read_mux u_rdm (
    .clk             (clk_gated),
    .rst_n           (rst_n),
    .chain_req_valid (chain_rd_req_valid),
    .chain_req_ready (chain_rd_req_ready),
    .chain_carrier   (chain_rd_carrier),
    .chain_half      (chain_rd_half),
    .chain_word      (chain_rd_word),
    .chain_rot       (chain_rd_rot),
    .chain_rsp_valid (chain_rd_rsp_valid),
    .est_req_valid   (est_rd_req_valid),
    .est_req_ready   (est_rd_req_ready),
    .est_carrier     (est_rd_carrier),
    .est_half        (est_rd_half),
    .est_word        (est_rd_word),
    .est_rot         (est_rd_rot),
    .est_rsp_valid   (est_rd_rsp_valid),
    .rsp_data        (rd_rsp_data),
    .sb_rd_valid     (sb_rd_valid),
    .sb_rd_addr      (sb_rd_addr),
    .sb_rd_data      (sb_rd_data)
  );

  // scheduler
  logic [15:0]  cfg_interferer;
  logic [15:0]  cfg_ff_shift;
  logic [255:0] cfg_threshold;
  logic         est_start;
  logic [2:0]   est_start_carrier;
  logic [1:0]   est_start_ts;
  logic         est_start_half;
  logic [1:0]   est_start_interferer;
  logic [31:0]  est_start_threshold;
  logic         est_busy;
  logic         est_done;
  logic         est_take;
  logic         chain_prepare;
  logic         chain_start;
  logic [2:0]   chain_carrier;
  logic [1:0]   chain_ts;
  logic         chain_half;
  logic [1:0]   chain_ff_shift;
  logic         chain_busy;
  logic         chain_done;
  logic [4:0]   queue_count;
  logic         sch_busy;

  sch_scheduler u_sch (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_enable      (cg_test_enable),
    .push_valid       (push_valid),
    .push_carrier     (push_carrier),
    .push_ts          (push_ts),
    .push_half        (push_half),
    .release_valid    (release_valid),
    .release_carrier  (release_carrier),
    .release_half     (release_half),
    .cfg_interferer   (cfg_interferer),
    .cfg_ff_shift     (cfg_ff_shift),
    .cfg_threshold    (cfg_threshold),
    .est_start        (est_start),
    .start_carrier    (est_start_carrier),
    .start_ts         (est_start_ts),
    .start_half       (est_start_half),
    .start_interferer (est_start_interferer),
    .start_threshold  (est_start_threshold),
    .est_busy         (est_busy),
    .est_done         (est_done),
    .est_take         (est_take),
    .chain_prepare    (chain_prepare),
    .chain_start      (chain_start),
    .chain_carrier    (chain_carrier),
    .chain_ts         (chain_ts),
    .chain_half       (chain_half),
    .chain_ff_shift   (chain_ff_shift),
    .chain_busy       (chain_busy),
    .chain_done       (chain_done),
    .soft_valid       (soft_valid),
    .queue_count      (queue_count),
    .busy             (sch_busy),
    .gate_enable      (gate_enable)
  );

  // joint estimator and channel store
  logic         res_seq;
  logic [407:0] res_hu;
  logic [31:0]  res_pres;
  logic [31:0]  res_ed;
  logic         res_kept;
  logic         res_weak;
  logic         chs_en;
  logic         chs_we;
  logic [8:0]   chs_addr;
  logic [63:0]  chs_wdata;
  logic [63:0]  chs_rdata;

  est_estimator u_est (
    .clk              (clk_gated),
    .rst_n            (rst_n),
    .est_start        (est_start),
    .start_carrier    (est_start_carrier),
    .start_ts         (est_start_ts),
    .start_half       (est_start_half),
    .start_interferer (est_start_interferer),
    .start_threshold  (est_start_threshold),
    .est_busy         (est_busy),
    .est_done         (est_done),
    .est_take         (est_take),
    .res_seq          (res_seq),
    .res_hu           (res_hu),
    .res_pres         (res_pres),
    .res_ed           (res_ed),
    .res_kept         (res_kept),
    .res_weak         (res_weak),
    .rd_req_valid     (est_rd_req_valid),
    .rd_req_ready     (est_rd_req_ready),
    .rd_carrier       (est_rd_carrier),
    .rd_half          (est_rd_half),
    .rd_word          (est_rd_word),
    .rd_rot           (est_rd_rot),
    .rd_rsp_valid     (est_rd_rsp_valid),
    .rd_rsp_data      (rd_rsp_data),
    .chs_en           (chs_en),
    .chs_we           (chs_we),
    .chs_addr         (chs_addr),
    .chs_wdata        (chs_wdata),
    .chs_rdata        (chs_rdata)
  );

  sram_sp_wrap #(
    .ADDR_BITS (CHS_ADDR_BITS)
  ) u_chs (
    .clk   (clk_core),
    .rst_n (rst_n),
    .test_enable (cg_test_enable),
    .en    (chs_en),
    .we    (chs_we),
    .addr  (chs_addr),
    .wdata (chs_wdata),
    .rdata (chs_rdata)
  );

  // whitening combiner with the covariance tracker, and the covariance store
  logic         seed_identity;
  logic         half_start;
  logic         half_dir;
  logic         z_valid;
  logic [31:0]  z;
  logic [159:0] taps;
  logic         step_go;
  logic [5:0]   best_sym;
  logic         cov_idle;
  logic         cvs_en;
  logic         cvs_we;
  logic [7:0]   cvs_addr;
  logic [63:0]  cvs_wdata;
  logic [63:0]  cvs_rdata;

  wcb_combiner u_wcb (
    .clk            (clk_gated),
    .rst_n          (rst_n),
    .chain_prepare  (chain_prepare),
    .chain_start    (chain_start),
    .start_carrier  (chain_carrier),
    .start_ts       (chain_ts),
    .start_half     (chain_half),
    .start_ff_shift (chain_ff_shift),
    .start_seq      (res_seq),
    .start_hu       (res_hu),
    .start_pres     (res_pres),
    .seed_identity  (seed_identity),
    .half_start     (half_start),
    .half_dir       (half_dir),
    .z_valid        (z_valid),
    .z              (z),
    .taps           (taps),
    .step_go        (step_go),
    .best_sym       (best_sym),
    .cov_idle       (cov_idle),
    .rd_req_valid   (chain_rd_req_valid),
    .rd_req_ready   (chain_rd_req_ready),
    .rd_carrier     (chain_rd_carrier),
    .rd_half        (chain_rd_half),
    .rd_word        (chain_rd_word),
    .rd_rot         (chain_rd_rot),
    .rd_rsp_valid   (chain_rd_rsp_valid),
    .rd_rsp_data    (rd_rsp_data),
    .cvs_en         (cvs_en),
    .cvs_we         (cvs_we),
    .cvs_addr       (cvs_addr),
    .cvs_wdata      (cvs_wdata),
    .cvs_rdata      (cvs_rdata)
  );

  sram_sp_wrap #(
    .ADDR_BITS (CVS_ADDR_BITS)
  ) u_cvs (
    .clk   (clk_core),
    .rst_n (rst_n),
    .test_enable (cg_test_enable),
    .en    (cvs_en),
    .we    (cvs_we),
    .addr  (cvs_addr),
    .wdata (cvs_wdata),
    .rdata (cvs_rdata)
  );

  // detector and output port
  logic        burst_sent;
  logic [2:0]  burst_sent_carrier;
  logic [31:0] burst_sent_header;

  det_detector u_det (
    .clk                (clk_gated),
    .rst_n              (rst_n),
    .chain_start        (chain_start),
    .start_carrier      (chain_carrier),
    .start_ts           (chain_ts),
    .start_seq          (res_seq),
    .start_kept         (res_kept),
    .start_weak         (res_weak),
    .start_ed           (res_ed),
    .seed_identity      (seed_identity),
    .half_start         (half_start),
    .half_dir           (half_dir),
    .z_valid            (z_valid),
    .z                  (z),
    .taps               (taps),
    .step_go            (step_go),
    .best_sym           (best_sym),
    .cov_idle           (cov_idle),
    .chain_busy         (chain_busy),
    .chain_done         (chain_done),
    .soft_valid         (soft_valid),
    .soft_data          (soft_data),
    .soft_ready         (soft_ready),
    .burst_sent         (burst_sent),
    .burst_sent_carrier (burst_sent_carrier),
    .burst_sent_header  (burst_sent_header)
  );

  // registers
  reg_block u_reg (
    .pclk               (pclk),
    .presetn            (presetn),
    .test_mode          (test_mode),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .clk                (clk_core),
    .rst_n              (rst_n),
    .cg_test_enable     (cg_test_enable),
    .burst_sent         (burst_sent),
    .burst_sent_carrier (burst_sent_carrier),
    .burst_sent_header  (burst_sent_header),
    .overrun            (overrun),
    .length_error       (length_error),
    .chain_busy         (sch_busy),
    .queue_count        (queue_count),
    .cfg_interferer     (cfg_interferer),
    .cfg_ff_shift       (cfg_ff_shift),
    .cfg_threshold      (cfg_threshold)
  );

endmodule
