// APB side of the register bridge.
// A transfer is taken from the registered port signals, its address and
// write data are held, and a request crosses to the core with a four-phase
// handshake. The response returns with the acknowledge. While the core is in
// reset a transfer ends at once with PSLVERR and read data 0.
module reg_apb_side (
  input  logic        pclk,
  input  logic        rst_n,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // to the core side
  output logic        req,
  output logic [11:0] held_addr,
  output logic        held_write,
  output logic [31:0] held_wdata,

  // from the core side, asynchronous
  input  logic        ack,
  input  logic        core_ready,
  input  logic        irq_level,
  input  logic [31:0] held_rdata
);

  // port registers
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_psel) begin
      pwrite_q <= apb_pwrite;
      paddr_q <= apb_paddr;
      pwdata_q <= apb_pwdata;
    end
  end

  // synchronizers
  logic ack_sync;
  logic core_ready_sync;

  sync_2ff u_sync_ack (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_2ff u_sync_core_ready (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  sync_2ff u_sync_irq (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (irq_level),
    .q     (irq)
  );

  // The synchronizers read 0 for two cycles after our own reset, which would
  // look like a core in reset. Transfers wait until they have settled.
  logic [1:0] settle;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // transfer detection
  logic answered;
  logic transfer;

  // The port registers still show the access phase in the cycle after
  // PREADY, so an answered transfer is ignored until PENABLE has fallen.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      answered <= 1'b0;
    end else begin
      answered <= apb_pready | (answered & penable_q);
    end
  end

  assign transfer = psel_q & ~apb_pready & ~(answered & penable_q) & settle[1];

  // four-phase handshake; req leaves from its own flop
  logic returning;
  logic start;
  logic refuse;
  logic abort;
  logic respond;

  assign start = ~req & ~returning & transfer & core_ready_sync & ~ack_sync;
  assign refuse = ~req & ~returning & transfer & ~core_ready_sync;
  assign abort = req & ~core_ready_sync;
  assign respond = req & core_ready_sync & ack_sync;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      returning <= 1'b0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (abort || respond) begin
        req <= 1'b0;
      end
      if (abort || respond) begin
        returning <= 1'b1;
      end else if (!ack_sync) begin
        returning <= 1'b0;
      end
    end
  end

  // Held transfer. These registers have no reset and change only while the
  // handshake is idle, so a reset on either side never changes them under a
  // request that the core side may be taking.
  always_ff @(posedge pclk) begin
    if (start) begin
      held_addr <= paddr_q;
      held_write <= pwrite_q;
      held_wdata <= pwdata_q;
    end
  end

  // response
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= refuse | abort | respond;
      if (refuse || abort) begin
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (respond) begin
        apb_pslverr <= 1'b0;
        apb_prdata <= held_rdata;
      end
    end
  end

endmodule
