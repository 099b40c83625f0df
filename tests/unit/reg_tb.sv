// APB bridge and registers, with each reset in each phase of a transfer
`timescale 1ns / 1ps

module reg_tb;

  localparam logic [31:0] ID_VALUE = 32'h4752_5801;
  localparam real CORE_HALF = 4.96;
  localparam real APB_HALF = 10.0;
  localparam real RESET_NS = 100.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         presetn = 1'b0;
  logic         rst_n;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         burst_sent;
  logic         sent_pulse = 1'b0;
  logic         sent_on_access = 1'b0;
  logic [2:0]   burst_sent_carrier = '0;
  logic [31:0]  burst_sent_header = '0;
  logic [7:0]   overrun = '0;
  logic [7:0]   length_error = '0;
  logic         chain_busy = 1'b0;
  logic [4:0]   queue_count = '0;
  logic [15:0]  cfg_interferer;
  logic [15:0]  cfg_ff_shift;
  logic [255:0] cfg_threshold;

  always #(CORE_HALF) clk = ~clk;
  always #(APB_HALF) pclk = ~pclk;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  reg_block dut (
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (1'b0),
    .clk         (clk),
    .rst_n       (rst_n),
    .cg_test_enable (1'b0),
    .*
  );

  // a burst-done event in the very cycle of a register access
  assign burst_sent = sent_pulse | (sent_on_access & dut.u_core.access);

  int errors = 0;
  int transfers = 0;
  int refused = 0;

  task automatic fail(input string text);
    $display("%0t: %s", $time, text);
    errors++;
  endtask

  // APB master; a transfer is abandoned when presetn falls
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error, output bit done);
    int waited;
    done = 1'b0;
    rdata = 'x;
    error = 1'bx;
    @(posedge pclk);
    #1;
    if (!presetn) begin
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("transfer to %h never completed", addr));
        break;
      end
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    done = 1'b1;
    transfers++;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    apb(1'b1, addr, wdata, rdata, error, done);
    if (!done || error !== 1'b0) begin
      fail($sformatf("write %h: done %0d error %b", addr, done, error));
    end
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    apb(1'b0, addr, '0, rdata, error, done);
    if (!done || error !== 1'b0 || rdata !== value) begin
      fail($sformatf("read %h: done %0d error %b data %h, expected %h", addr, done, error, rdata, value));
    end
  endtask

  task automatic core_event(input logic [2:0] carrier, input logic [31:0] header,
                            input logic [7:0] over, input logic [7:0] length);
    @(negedge clk);
    sent_pulse = (header != 0);
    burst_sent_carrier = carrier;
    burst_sent_header = header;
    overrun = over;
    length_error = length;
    @(negedge clk);
    sent_pulse = 1'b0;
    overrun = '0;
    length_error = '0;
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // register map
  task automatic test_map();
    expect_reg(12'h000, ID_VALUE);
    expect_reg(12'h004, 32'h0);
    expect_reg(12'h008, 32'h0);
    expect_reg(12'h00C, 32'h0);
    for (int c = 0; c < 8; c++) begin
      write_reg(12'h100 + 12'(16 * c), 32'hFFFF_FFFF);
      write_reg(12'h104 + 12'(16 * c), 32'h1000_0000 * c + 32'h1234);
    end
    for (int c = 0; c < 8; c++) begin
      expect_reg(12'h100 + 12'(16 * c), 32'h33);
      expect_reg(12'h104 + 12'(16 * c), 32'h1000_0000 * c + 32'h1234);
      expect_reg(12'h108 + 12'(16 * c), 32'h0);
      expect_reg(12'h10C + 12'(16 * c), 32'h0);
      if (cfg_interferer[2*c +: 2] != 2'd3 || cfg_ff_shift[2*c +: 2] != 2'd3
          || cfg_threshold[32*c +: 32] != 32'h1000_0000 * c + 32'h1234) begin
        fail($sformatf("configuration of carrier %0d not at the outputs", c));
      end
    end
    write_reg(12'h100, 32'h21);
    expect_reg(12'h100, 32'h21);

    // unlisted and unaligned addresses
    write_reg(12'h010, 32'hFFFF_FFFF);
    write_reg(12'h180, 32'hFFFF_FFFF);
    write_reg(12'h105, 32'hFFFF_FFFF);
    write_reg(12'hFFC, 32'hFFFF_FFFF);
    expect_reg(12'h010, 32'h0);
    expect_reg(12'h180, 32'h0);
    expect_reg(12'h105, 32'h0);
    expect_reg(12'h001, 32'h0);
    expect_reg(12'h800, 32'h0);
    expect_reg(12'h104, 32'h1234);
    expect_reg(12'h100, 32'h21);

    // status inputs
    chain_busy = 1'b1;
    queue_count = 5'd16;
    expect_reg(12'h00C, 32'h101);
    chain_busy = 1'b0;
    queue_count = 5'd5;
    expect_reg(12'h00C, 32'h50);
    queue_count = 5'd0;
  endtask

  // events, interrupt and counters
  task automatic test_events();
    core_event(3'd5, 32'h8000_1234, 8'h00, 8'h00);
    core_event(3'd5, 32'h8000_5678, 8'h00, 8'h00);
    core_event(3'd0, 32'h0, 8'h81, 8'h40);
    core_event(3'd0, 32'h0, 8'h01, 8'h00);
    expect_reg(12'h004, 32'h40_8120);
    expect_reg(12'h158, 32'h8000_5678);
    expect_reg(12'h15C, 32'h0000_0002);
    expect_reg(12'h10C, 32'h0002_0000);
    expect_reg(12'h17C, 32'h0001_0000);
    wait_pclk(4);
    if (irq !== 1'b0) begin
      fail("irq high with no enable");
    end
    write_reg(12'h008, 32'h00_0020);
    wait_pclk(4);
    if (irq !== 1'b1) begin
      fail("irq low with an enabled status bit");
    end
    write_reg(12'h004, 32'h00_0020);
    wait_pclk(4);
    if (irq !== 1'b0) begin
      fail("irq still high after the status bit was cleared");
    end
    expect_reg(12'h004, 32'h40_8100);
    write_reg(12'h004, 32'hFFFF_FFFF);
    expect_reg(12'h004, 32'h0);

    // a set in the cycle of the clearing write wins
    burst_sent_carrier = 3'd2;
    burst_sent_header = 32'h8000_0002;
    core_event(3'd2, 32'h8000_0002, 8'h00, 8'h00);
    sent_on_access = 1'b1;
    write_reg(12'h004, 32'h0000_0004);
    sent_on_access = 1'b0;
    expect_reg(12'h004, 32'h0000_0004);
    write_reg(12'h004, 32'h0000_0004);
    expect_reg(12'h004, 32'h0);
    write_reg(12'h008, 32'h0);
  endtask

  // an access while the core is held in reset
  task automatic test_core_held();
    logic [31:0] rdata;
    logic        error;
    bit          done;
    write_reg(12'h104, 32'hCAFE_0001);
    rst_core_n = 1'b0;
    wait_pclk(6);
    apb(1'b0, 12'h000, '0, rdata, error, done);
    if (!done || error !== 1'b1 || rdata !== 32'h0) begin
      fail($sformatf("read in core reset: error %b data %h", error, rdata));
    end
    apb(1'b1, 12'h114, 32'h5555_5555, rdata, error, done);
    if (!done || error !== 1'b1) begin
      fail($sformatf("write in core reset: error %b", error));
    end
    if (irq !== 1'b0) begin
      fail("irq high in core reset");
    end
    rst_core_n = 1'b1;
    wait_pclk(5);
    expect_reg(12'h114, 32'h0);
    expect_reg(12'h104, 32'h0);
  endtask

  // A reset of one side at every offset into a transfer. A read must end
  // with the value from before the reset or with PSLVERR and 0, never a mix.
  task automatic test_reset_sweep(input bit core_side, input bit write);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    logic [31:0] old_value;
    logic [31:0] new_value;
    for (int offset = 0; offset < 360; offset += 3) begin
      old_value = $urandom;
      new_value = ~old_value;
      write_reg(12'h134, old_value);
      fork
        begin
          if (write) begin
            apb(1'b1, 12'h134, new_value, rdata, error, done);
          end else begin
            apb(1'b0, 12'h134, '0, rdata, error, done);
          end
        end
        begin
          #(real'(offset) + 0.37);
          if (core_side) begin
            rst_core_n = 1'b0;
          end else begin
            presetn = 1'b0;
          end
          #(RESET_NS);
          rst_core_n = 1'b1;
          presetn = 1'b1;
        end
      join

      // outcome of the transfer that met the reset
      if (core_side) begin
        if (!done) begin
          fail($sformatf("offset %0d: transfer lost in a core reset", offset));
        end else if (error === 1'b1) begin
          refused++;
          if (rdata !== 32'h0) begin
            fail($sformatf("offset %0d: PSLVERR with data %h", offset, rdata));
          end
        end else if (!write && rdata !== old_value) begin
          fail($sformatf("offset %0d: read %h, expected %h", offset, rdata, old_value));
        end
      end

      // the first access after the reset ends
      if (!core_side) begin
        if (write) begin
          apb(1'b0, 12'h134, '0, rdata, error, done);
          if (!done || error !== 1'b0 || (rdata !== old_value && rdata !== new_value)) begin
            fail($sformatf("offset %0d: first read after APB reset %h, error %b", offset, rdata, error));
          end
        end else begin
          expect_reg(12'h134, old_value);
        end
      end else begin
        apb(1'b0, 12'h000, '0, rdata, error, done);
        if (!done || !(error === 1'b1 && rdata === 32'h0) && !(error === 1'b0 && rdata === ID_VALUE)) begin
          fail($sformatf("offset %0d: first read after core reset %h, error %b", offset, rdata, error));
        end
        wait_pclk(5);
        expect_reg(12'h134, 32'h0);
      end
      wait_pclk(4);
      if (dut.u_core.ack !== 1'b0 || dut.u_apb.req !== 1'b0) begin
        fail($sformatf("offset %0d: handshake not idle", offset));
      end
    end
  endtask

  // both resets at the minimum length, at random times
  task automatic test_both_resets();
    logic [31:0] rdata;
    logic        error;
    bit          done;
    for (int trial = 0; trial < 40; trial++) begin
      fork
        apb(1'b0, 12'h000, '0, rdata, error, done);
        begin
          #(real'($urandom_range(0, 2000)) / 10.0);
          rst_core_n = 1'b0;
          #(real'($urandom_range(0, 300)) / 10.0);
          presetn = 1'b0;
          #(RESET_NS);
          rst_core_n = 1'b1;
          #(real'($urandom_range(0, 300)) / 10.0);
          presetn = 1'b1;
        end
      join
      wait_pclk(5);
      expect_reg(12'h000, ID_VALUE);
    end
  endtask

  initial begin
    #(RESET_NS);
    rst_core_n = 1'b1;
    presetn = 1'b1;

    // an access in the first cycle after presetn rises
    expect_reg(12'h000, ID_VALUE);

    $display("%0t: %s", $time, "test_map");
    test_map();
    $display("%0t: %s", $time, "test_events");
    test_events();
    $display("%0t: %s", $time, "test_core_held");
    test_core_held();
    test_reset_sweep(1'b1, 1'b0);
    test_reset_sweep(1'b1, 1'b1);
    test_reset_sweep(1'b0, 1'b0);
    test_reset_sweep(1'b0, 1'b1);
    $display("%0t: %s", $time, "test_both_resets");
    test_both_resets();

    $display("transfers %0d, refused in core reset %0d, errors %0d", transfers, refused, errors);
    if (errors == 0 && refused > 20) begin
      $display("TEST PASS");
    end else begin
      $error("register block test failed");
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
