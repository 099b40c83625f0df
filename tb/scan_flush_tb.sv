// Scan flush of gardant_rx through every chain in shift mode
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS     = 8;
  localparam int PCLK_CHAIN = 7;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real PCLK_OFFSET_NS  = 13.0;

  // The marker shares no prefix with its own suffix, so it is found at one
  // place only and pins the chain length where 0011 alone would allow any
  // multiple of four.
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_1000;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic [2:0]  smp_carrier = '0;
  logic [1:0]  smp_slot = '0;
  logic        soft_valid;
  logic [31:0] soft_data;
  logic        soft_ready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  gardant_rx dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_carrier (smp_carrier),
    .smp_slot    (smp_slot),
    .soft_valid  (soft_valid),
    .soft_data   (soft_data),
    .soft_ready  (soft_ready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  // shift clocks, both 25 MHz and unrelated in phase
  always #(SHIFT_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(SHIFT_PERIOD_NS / 2) pclk = ~pclk;
  end

  // expected lengths
  int unsigned chain_length [CHAINS];
  logic [CHAINS-1:0] lengths_read = '0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain]))
        $fatal(1, "no +chain_length%0d given", chain);
    end
    lengths_read = '1;
  end

  // 0011 over one chain length, the marker, 1100 over one chain length and
  // the inverted marker
  function automatic logic stream_bit(int unsigned length, int unsigned index);
    if (index < length)
      return index[1];
    index -= length;
    if (index < MARKER_BITS)
      return MARKER[MARKER_BITS - 1 - index];
    index -= MARKER_BITS;
    if (index < length)
      return ~index[1];
    index -= length;
    if (index < MARKER_BITS)
      return ~MARKER[MARKER_BITS - 1 - index];
    return 1'b0;
  endfunction

  // Each chain is driven and sampled on the falling edge of its own clock.
  // The bit driven at falling edge n comes out at falling edge n + length.
  logic [CHAINS-1:0] chain_done = '0;
  int unsigned measured_length [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned unknowns [CHAINS];
  int unsigned compared [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = (chain == PCLK_CHAIN) ? pclk : clk_core;
    int unsigned cycle = 0;
    logic [MARKER_BITS-1:0] history = 'x;

    initial begin
      measured_length[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      compared[chain] = 0;
    end

    always @(negedge shift_clock) begin
      if (lengths_read[chain]) begin
        automatic int unsigned length = chain_length[chain];
        automatic int unsigned stream_bits = 2 * (length + MARKER_BITS);

        if (!chain_done[chain] && cycle >= length) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          else if (scan_out[chain] !== stream_bit(length, cycle - length))
            mismatches[chain]++;

          history = {history[MARKER_BITS-2:0], scan_out[chain]};
          if (measured_length[chain] == 0 && history === MARKER)
            measured_length[chain] = cycle - length - (MARKER_BITS - 1);

          if (cycle + 1 == length + stream_bits)
            chain_done[chain] = 1'b1;
        end

        scan_in[chain] = stream_bit(length, cycle);
        cycle++;
      end
    end
  end

  // results
  initial begin
    automatic int failed = 0;
    automatic int unsigned longest = 0;

    wait (&lengths_read);
    foreach (chain_length[chain])
      if (chain_length[chain] > longest)
        longest = chain_length[chain];

    // Every chain ends within three lengths and two markers of its start.
    fork
      wait (&chain_done);
      begin
        #((3 * longest + 4 * MARKER_BITS) * SHIFT_PERIOD_NS);
        $error("flush did not end, chains done %b", chain_done);
      end
    join_any
    disable fork;
    #(SHIFT_PERIOD_NS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit good = chain_done[chain] && chain_length[chain] > 0 &&
                           measured_length[chain] == chain_length[chain] &&
                           mismatches[chain] == 0 && unknowns[chain] == 0 &&
                           !$isunknown(scan_out[chain]);
      $display("FLUSH chain %0d %s length %0d measured %0d compared %0d mismatches %0d unknown %0d %s",
               chain, chain == PCLK_CHAIN ? "pclk" : "clk_core", chain_length[chain],
               measured_length[chain], compared[chain], mismatches[chain], unknowns[chain],
               good ? "ok" : "FAIL");
      if (!good)
        failed++;
    end

    if (failed != 0) begin
      $error("FLUSH FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("FLUSH PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
