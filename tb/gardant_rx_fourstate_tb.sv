// Four-state reset check of gardant_rx: control outputs known after both resets
`timescale 1ns / 1ps

module gardant_rx_fourstate_tb;

  localparam real CORE_PERIOD_NS = 9.92;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 3.37;
  localparam real DRIVE_NS       = 1.0;

  // minimum reset length, as the interface gives it
  localparam int RESET_PCLK_EDGES = 5;
  localparam int RESET_CORE_EDGES = 11;

  // traffic after the reset, in core cycles
  localparam int TRAFFIC_CYCLES = 8000;
  localparam int SLOT_WORDS     = 510;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic [2:0]  smp_carrier = '0;
  logic [1:0]  smp_slot = '0;
  logic        soft_valid;
  logic [31:0] soft_data;
  logic        soft_ready = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn;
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
    .pclk        (pclk),
    .presetn     (presetn),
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

  // clocks
  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // checks
  int  errors = 0;
  int  words = 0;
  int  transfers = 0;
  bit  judging = 1'b0;

  function automatic void flag_error(string message);
    errors++;
    if (errors <= 20) $error("%0.1f ns: %s", $realtime, message);
  endfunction

  always @(negedge clk_core) begin
    if (judging) begin
      if ($isunknown(soft_valid)) begin
        flag_error($sformatf("soft_valid %b", soft_valid));
      end else if (soft_valid && $isunknown(soft_data)) begin
        flag_error($sformatf("soft_data %08h while soft_valid", soft_data));
      end
      if (soft_valid === 1'b1 && soft_ready === 1'b1) words++;
    end
  end

  always @(negedge pclk) begin
    if (judging) begin
      if ($isunknown({apb_pready, apb_pslverr, irq})) begin
        flag_error($sformatf("apb_pready %b apb_pslverr %b irq %b", apb_pready, apb_pslverr, irq));
      end else if (apb_pready && $isunknown(apb_prdata)) begin
        flag_error($sformatf("apb_prdata %08h while apb_pready", apb_prdata));
      end
    end
  end

  // APB master
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data);
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    for (int waited = 0; waited < 100; waited++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    transfers++;
  endtask

  // Register traffic: enables, carrier settings, then reads of every
  // listed register in turn.
  task automatic register_traffic();
    apb_access(1'b1, 12'h008, 32'h00FF_FFFF);
    for (int c = 0; c < 8; c++) begin
      apb_access(1'b1, 12'(12'h100 + 16 * c), 32'(c % 4) | 32'((c / 2) % 4) << 4);
      apb_access(1'b1, 12'(12'h104 + 16 * c), next_random() >> 8);
    end
    forever begin
      logic [11:0] addr = 12'(4 * (next_random() % 4));
      if (next_random() % 2 == 0) addr = 12'(12'h100 + 4 * (next_random() % 32));
      apb_access(1'b0, addr, '0);
      repeat (next_random() % 8) @(posedge pclk);
    end
  endtask

  // Sample traffic: carrier 0 starts a slot at a tag change and completes
  // its burst, the others send random words under changing tags.
  task automatic sample_traffic();
    int word [8];
    int last [8];
    logic [1:0] tag [8];
    for (int c = 0; c < 8; c++) begin
      word[c] = 0;
      last[c] = -10;
      tag[c] = 2'(c);
    end
    for (int cycle = 0; ; cycle++) begin
      int c = (next_random() % 2 == 0) ? 0 : int'(next_random() % 8);
      smp_valid = 1'b0;
      if (cycle - last[c] >= 2) begin
        if (word[c] == ((c == 0) ? 8 : 200)) tag[c] = tag[c] + 2'd1;
        if (word[c] == SLOT_WORDS + 8) begin
          word[c] = 0;
          tag[c] = tag[c] + 2'd1;
        end
        smp_valid = 1'b1;
        smp_carrier = 3'(c);
        smp_slot = tag[c];
        smp_data = {next_random(), next_random()} >> (next_random() % 4);
        word[c]++;
        last[c] = cycle;
      end
      soft_ready = next_random() % 4 != 0;
      @(posedge clk_core);
      #(DRIVE_NS);
    end
  endtask

  // Both resets fall together from an unknown level while every register
  // is unknown, each is held for its minimum, and they rise together.
  initial begin
    rst_core_n = 1'bx;
    presetn = 1'bx;
    #(DRIVE_NS);

    // A simulator that started the registers at 0 would prove nothing here.
    if (!$isunknown({soft_valid, apb_pready, apb_pslverr, irq})) begin
      flag_error("outputs known before the reset, so the registers did not start unknown");
    end
    rst_core_n = 1'b0;
    presetn = 1'b0;
    fork
      repeat (RESET_CORE_EDGES) @(posedge clk_core);
      repeat (RESET_PCLK_EDGES) @(posedge pclk);
      begin
        @(posedge clk_core);
        @(posedge pclk);
        judging = 1'b1;
      end
    join
    #(DRIVE_NS);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    $display("resets released at %0.1f ns", $realtime);

    fork
      register_traffic();
      sample_traffic();
    join_none
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);

    $display("%0d core cycles of traffic, %0d APB transfers, %0d output words", TRAFFIC_CYCLES,
             transfers, words);
    if (errors == 0 && words == 0) flag_error("no output word left the block");
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
