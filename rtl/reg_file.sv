// Configuration, status and interrupt registers
module reg_file
  import gardant_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // access from the bridge
  input  logic         access,
  input  logic         access_write,
  input  logic [11:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,

  // events
  input  logic         burst_sent,
  input  logic [2:0]   burst_sent_carrier,
  input  logic [31:0]  burst_sent_header,
  input  logic [7:0]   overrun,
  input  logic [7:0]   length_error,

  // status
  input  logic         chain_busy,
  input  logic [4:0]   queue_count,

  // configuration by carrier
  output logic [15:0]  cfg_interferer,
  output logic [15:0]  cfg_ff_shift,
  output logic [255:0] cfg_threshold,

  output logic         irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h4752_5801;

  // address decode; an address off the word grid is unlisted
  logic       aligned;
  logic       global_page;
  logic       carrier_page;
  logic [2:0] carrier;
  logic [1:0] offset;

  assign aligned = (access_addr[1:0] == 2'd0);
  assign global_page = aligned & (access_addr[11:4] == 8'h00);
  assign carrier_page = aligned & (access_addr[11:7] == 5'b00010);
  assign carrier = access_addr[6:4];
  assign offset = access_addr[3:2];

  logic write;
  logic irq_write;
  logic irq_enable_write;
  logic cfg_write;
  logic thr_write;

  assign write = access & access_write;
  assign irq_write = write & global_page & (offset == 2'd1);
  assign irq_enable_write = write & global_page & (offset == 2'd2);
  assign cfg_write = write & carrier_page & (offset == 2'd0);
  assign thr_write = write & carrier_page & (offset == 2'd1);

  // Clock gates: the configuration and interrupt enables take the clock
  // only in a register access, the last headers and sent counts only when a
  // burst is sent, the drop counts only when a slot is dropped. The
  // registers keep their own enables behind the gates.
  logic clk_access;
  logic clk_sent;
  logic clk_drop;
  logic drop_any;

  assign drop_any = |overrun;

  clock_gate u_cg_access (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (clk_access)
  );

  clock_gate u_cg_sent (
    .clk         (clk),
    .enable      (burst_sent),
    .test_enable (test_enable),
    .gated_clk   (clk_sent)
  );

  clock_gate u_cg_drop (
    .clk         (clk),
    .enable      (drop_any),
    .test_enable (test_enable),
    .gated_clk   (clk_drop)
  );

  // configuration
  logic [1:0]  interferer [CARRIERS];
  logic [1:0]  ff_shift   [CARRIERS];
  logic [31:0] threshold  [CARRIERS];

  always_ff @(posedge clk_access or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        interferer[c] <= '0;
        ff_shift[c] <= '0;
        threshold[c] <= '0;
      end
    end else begin
      if (cfg_write) begin
        interferer[carrier] <= access_wdata[1:0];
        ff_shift[carrier] <= access_wdata[5:4];
      end
      if (thr_write) begin
        threshold[carrier] <= access_wdata;
      end
    end
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : g_cfg
    assign cfg_interferer[2*c +: 2] = interferer[c];
    assign cfg_ff_shift[2*c +: 2] = ff_shift[c];
    assign cfg_threshold[32*c +: 32] = threshold[c];
  end

  // interrupt status; a set in the same cycle as a clearing write wins
  logic [23:0] irq_status;
  logic [23:0] irq_enable;
  logic [7:0]  sent_by_carrier;
  logic [23:0] irq_set;
  logic [23:0] irq_clear;

  assign sent_by_carrier = burst_sent ? (8'b1 << burst_sent_carrier) : '0;
  assign irq_set = {length_error, overrun, sent_by_carrier};
  assign irq_clear = irq_write ? access_wdata[23:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge clk_access or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      if (irq_enable_write) begin
        irq_enable <= access_wdata[23:0];
      end
    end
  end

  // last header and counters by carrier
  logic [31:0] last_header  [CARRIERS];
  logic [15:0] sent_count   [CARRIERS];
  logic [15:0] drop_count   [CARRIERS];

  always_ff @(posedge clk_sent or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        last_header[c] <= '0;
        sent_count[c] <= '0;
      end
    end else begin
      if (burst_sent) begin
        last_header[burst_sent_carrier] <= burst_sent_header;
        sent_count[burst_sent_carrier] <= sent_count[burst_sent_carrier] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_drop or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        drop_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (overrun[c]) begin
          drop_count[c] <= drop_count[c] + 1'b1;
        end
      end
    end
  end

  // read data
  always_comb begin
    access_rdata = '0;
    if (global_page) begin
      case (offset)
        2'd0: access_rdata = ID_VALUE;
        2'd1: access_rdata = {8'd0, irq_status};
        2'd2: access_rdata = {8'd0, irq_enable};
        default: access_rdata = {23'd0, queue_count, 3'd0, chain_busy};
      endcase
    end else if (carrier_page) begin
      case (offset)
        2'd0: access_rdata = {26'd0, ff_shift[carrier], 2'd0, interferer[carrier]};
        2'd1: access_rdata = threshold[carrier];
        2'd2: access_rdata = last_header[carrier];
        default: access_rdata = {drop_count[carrier], sent_count[carrier]};
      endcase
    end
  end

endmodule
