// Unit testbench of det_detector against the reference model's burst dumps
module det_tb;

  // Stimulus from initial blocks uses non-blocking assignments, so the
  // design's flops sample it in the next cycle without a race.
  /* verilator lint_off INITIALDLY */

  localparam int HALF_STEPS = 110;
  localparam int WORDS = 109;
  localparam int MAX_BURSTS = 8;
  localparam int STEP_CYCLES = gardant_rx_pkg::STEP_CYCLES;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         chain_start = 1'b0;
  logic [2:0]   start_carrier = '0;
  logic [1:0]   start_ts = '0;
  logic         start_seq = 1'b0;
  logic         start_kept = 1'b0;
  logic         start_weak = 1'b0;
  logic [31:0]  start_ed = '0;
  logic         seed_identity = 1'b0;
  logic         half_start;
  logic         half_dir;
  logic         z_valid = 1'b0;
  logic [31:0]  z = '0;
  logic [159:0] taps = '0;
  logic         step_go;
  logic [5:0]   best_sym;
  logic         cov_idle = 1'b1;
  logic         chain_busy;
  logic         chain_done;
  logic         soft_valid;
  logic [31:0]  soft_data;
  logic         soft_ready = 1'b0;
  logic         burst_sent;
  logic [2:0]   burst_sent_carrier;
  logic [31:0]  burst_sent_header;

  always #5 clk = ~clk;

  det_detector dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .chain_start        (chain_start),
    .start_carrier      (start_carrier),
    .start_ts           (start_ts),
    .start_seq          (start_seq),
    .start_kept         (start_kept),
    .start_weak         (start_weak),
    .start_ed           (start_ed),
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

  // settings
  int    seed = 1;
  int    ready_percent = 100;
  int    ready_gaps = 0;
  int    z_delay = 0;
  int    z_least = 0;
  int    abort = 0;
  int    bursts = 0;
  string folder [MAX_BURSTS];

  // expected values of the burst in the detector, half 0 backward and 1 forward
  logic [31:0] backward_z [HALF_STEPS];
  logic [31:0] forward_z [HALF_STEPS];
  logic [31:0] backward_taps [5 * HALF_STEPS];
  logic [31:0] forward_taps [5 * HALF_STEPS];
  logic [7:0]  backward_best [HALF_STEPS];
  logic [7:0]  forward_best [HALF_STEPS];
  logic [15:0] backward_metrics [16 * HALF_STEPS];
  logic [15:0] forward_metrics [16 * HALF_STEPS];
  logic [15:0] backward_min [HALF_STEPS];
  logic [15:0] forward_min [HALF_STEPS];
  logic [31:0] estimate [6];
  logic [31:0] burst_words [WORDS];

  // words expected at the port, across bursts
  logic [31:0] expected [$];
  logic [31:0] headers [$];

  int errors = 0;
  int metric_checks = 0;
  int best_checks = 0;
  int words_checked = 0;
  int sent_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic load_burst(input string path);
    $readmemh({path, "/backward_z.hex"}, backward_z);
    $readmemh({path, "/forward_z.hex"}, forward_z);
    $readmemh({path, "/backward_taps.hex"}, backward_taps);
    $readmemh({path, "/forward_taps.hex"}, forward_taps);
    $readmemh({path, "/backward_best_sym.hex"}, backward_best);
    $readmemh({path, "/forward_best_sym.hex"}, forward_best);
    $readmemh({path, "/backward_metrics.hex"}, backward_metrics);
    $readmemh({path, "/forward_metrics.hex"}, forward_metrics);
    $readmemh({path, "/backward_min.hex"}, backward_min);
    $readmemh({path, "/forward_min.hex"}, forward_min);
    $readmemh({path, "/estimate.hex"}, estimate);
    $readmemh({path, "/words.hex"}, burst_words);
  endtask

  // combiner and tracker side
  // z and the taps of step n are offered after a random delay and held until
  // step_go. cov_idle drops after every step_go and for longer after the last.
  logic backward_half = 1'b1;
  int   step_index = 0;
  int   z_wait = -1;
  int   busy_wait = 0;

  function automatic logic [31:0] step_z(input int n);
    return backward_half ? backward_z[n] : forward_z[n];
  endfunction

  function automatic logic [159:0] step_taps(input int n);
    logic [159:0] value;
    for (int i = 0; i < 5; i++) begin
      value[32 * i +: 32] = backward_half ? backward_taps[5 * n + i] : forward_taps[5 * n + i];
    end
    return value;
  endfunction

  // z_valid rises z_least + 2 cycles after step_go at the earliest
  function automatic int next_delay();
    if (z_delay == 0) begin
      return z_least;
    end
    return z_least + $urandom_range(z_delay, 0);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_wait <= -1;
    end else if (half_start) begin
      backward_half <= half_dir;
      step_index <= 0;
      z_wait <= next_delay();
    end else if (step_go) begin
      z_valid <= 1'b0;
      z <= 'x;
      taps <= 'x;
      step_index <= step_index + 1;
      z_wait <= (step_index + 1 < HALF_STEPS) ? next_delay() : -1;
    end else if (z_wait == 0 && !z_valid) begin
      z_valid <= 1'b1;
      z <= step_z(step_index);
      taps <= step_taps(step_index);
      z_wait <= -1;
    end else if (z_wait > 0) begin
      z_wait <= z_wait - 1;
    end

    if (step_go) begin
      busy_wait <= (!backward_half && step_index == HALF_STEPS - 1) ? $urandom_range(300, 20) : 3;
      cov_idle <= 1'b0;
    end else if (busy_wait > 1) begin
      busy_wait <= busy_wait - 1;
    end else begin
      busy_wait <= 0;
      cov_idle <= 1'b1;
    end
  end

  // best path at step_go
  always @(posedge clk) begin
    if (rst_n && step_go) begin
      logic [7:0] want;
      want = backward_half ? backward_best[step_index] : forward_best[step_index];
      best_checks++;
      if (!z_valid) begin
        fail("step_go without z_valid");
      end
      if (best_sym != want[5:0]) begin
        fail($sformatf("%s step %0d best_sym %h, model %h",
                       backward_half ? "backward" : "forward", step_index, best_sym, want[5:0]));
      end
    end
  end

  // metrics after every step
  int  steps_seen = 0;
  logic min_due = 1'b0;

  always @(posedge clk) begin
    if (half_start) begin
      steps_seen <= 0;
    end
    min_due <= 1'b0;
    if (rst_n && dut.u_trellis.step_done) begin
      for (int s = 0; s < 16; s++) begin
        logic [15:0] want;
        want = backward_half ? backward_metrics[16 * steps_seen + s] : forward_metrics[16 * steps_seen + s];
        if (dut.u_trellis.committed_metric[s] !== want) begin
          fail($sformatf("%s step %0d metric %0d is %h, model %h", backward_half ? "backward" : "forward",
                         steps_seen, s, dut.u_trellis.committed_metric[s], want));
        end
      end
      metric_checks++;
      min_due <= 1'b1;
      steps_seen <= steps_seen + 1;
    end
    if (min_due) begin
      logic [15:0] want;
      want = backward_half ? backward_min[steps_seen - 1] : forward_min[steps_seen - 1];
      if (dut.u_trellis.norm_metric !== want) begin
        fail($sformatf("step %0d minimum %h, model %h", steps_seen - 1, dut.u_trellis.norm_metric, want));
      end
    end
  end

  // decoder side
  int low_run = 0;

  always @(posedge clk) begin
    if (low_run > 0) begin
      soft_ready <= 1'b0;
      low_run <= low_run - 1;
    end else if (ready_gaps != 0 && $urandom_range(999, 0) == 0) begin
      soft_ready <= 1'b0;
      low_run <= $urandom_range(400, 100);
    end else begin
      soft_ready <= $urandom_range(99, 0) < ready_percent;
    end
  end

  logic [31:0] last_taken = '0;

  always @(posedge clk) begin
    if (rst_n && soft_valid && soft_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word %h", soft_data));
      end else begin
        logic [31:0] want;
        want = expected.pop_front();
        if (soft_data !== want) begin
          fail($sformatf("word %0d of the burst is %h, model %h", words_checked % WORDS, soft_data, want));
        end
      end
      words_checked++;
      last_taken <= soft_data;
    end
    if (rst_n && burst_sent) begin
      logic [31:0] header;
      header = headers.pop_front();
      sent_count++;
      if (last_taken[31] || last_taken[30:24] != 7'd107) begin
        fail("burst_sent not after data word 107");
      end
      if (burst_sent_header !== header || burst_sent_carrier !== header[30:28]) begin
        fail($sformatf("burst_sent header %h, expected %h", burst_sent_header, header));
      end
    end
  end

  // chain_done waits for cov_idle
  logic   idle_before = 1'b1;
  longint last_push_time = 0;

  always @(posedge clk) begin
    if (dut.last_word_pushed) begin
      last_push_time = $time;
    end
  end

  always @(posedge clk) begin
    idle_before <= cov_idle;
    if (rst_n && chain_done && !idle_before) begin
      fail("chain_done while the tracker was busy");
    end
  end

  // soft_valid and soft_data hold until taken
  logic        held_valid = 1'b0;
  logic [31:0] held_data = '0;

  always @(posedge clk) begin
    if (rst_n && held_valid && (!soft_valid || soft_data !== held_data)) begin
      fail("output word changed before it was taken");
    end
    held_valid <= soft_valid && !soft_ready;
    held_data <= soft_data;
  end

  // outputs are known whenever reset is off
  always @(posedge clk) begin
    if (rst_n && $isunknown({half_start, half_dir, step_go, best_sym, chain_busy, chain_done,
                             soft_valid, burst_sent, burst_sent_carrier, burst_sent_header})) begin
      fail("control output unknown");
    end
    if (rst_n && soft_valid && $isunknown(soft_data)) begin
      fail("soft_data unknown with soft_valid");
    end
  end

  task automatic start_burst(input int k);
    load_burst(folder[k]);
    for (int i = 0; i < WORDS; i++) begin
      expected.push_back(burst_words[i]);
    end
    headers.push_back(burst_words[0]);
    @(posedge clk);
    chain_start <= 1'b1;
    start_carrier <= burst_words[0][30:28];
    start_ts <= burst_words[0][27:26];
    start_seq <= estimate[0] == 32'd2;
    start_kept <= estimate[3][0];
    start_weak <= estimate[4][0];
    start_ed <= estimate[2];
    seed_identity <= 1'bx;
    @(posedge clk);
    chain_start <= 1'b0;
    @(posedge clk);
    seed_identity <= estimate[5][0];
  endtask

  // bursts
  initial begin
    string name;
    longint start_time;
    int     cycles;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("gaps=%d", ready_gaps));
    void'($value$plusargs("zdelay=%d", z_delay));
    void'($value$plusargs("zleast=%d", z_least));
    void'($value$plusargs("abort=%d", abort));
    for (int k = 0; k < MAX_BURSTS; k++) begin
      if ($value$plusargs($sformatf("dump%0d=%%s", k), name)) begin
        folder[bursts] = name;
        bursts++;
      end
    end
    if (bursts == 0) begin
      $fatal(1, "no burst dump given (+dump0=FOLDER)");
    end
    void'($urandom(seed));

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // A core reset part way through a burst must leave the detector idle
    // with its output empty, ready for the next burst.
    if (abort != 0) begin
      start_burst(0);
      repeat ($urandom_range(2 * HALF_STEPS * STEP_CYCLES, 20)) @(posedge clk);
      rst_n <= 1'b0;
      repeat (3) @(posedge clk);
      if (soft_valid || chain_busy || step_go || half_start) begin
        fail("outputs active in reset");
      end
      expected.delete();
      headers.delete();
      rst_n <= 1'b1;
      metric_checks = 0;
      best_checks = 0;
      words_checked = 0;
      sent_count = 0;
      $display("reset during burst 0 at %0t", $time);
    end

    for (int k = 0; k < bursts; k++) begin
      // The next burst's descriptor arrives before the last one's words have
      // all left, as the scheduler may start it at chain_done.
      start_time = $time;
      start_burst(k);
      @(posedge clk iff chain_done);
      cycles = int'((last_push_time - start_time) / 10) - 1;
      $display("burst %0d (%s): chain_start to last word in the FIFO %0d cycles, to chain_done %0d",
               k, folder[k], cycles, int'(($time - start_time) / 10) - 1);

      // With the decoder always ready and z in time, steps run back to back.
      if (ready_percent >= 100 && ready_gaps == 0 && z_delay == 0 && z_least + 2 <= STEP_CYCLES - 1
          && cycles > 2 * HALF_STEPS * STEP_CYCLES + 10 * (STEP_CYCLES - 2) + 80) begin
        fail("steps did not run back to back");
      end
      repeat ($urandom_range(3, 0)) @(posedge clk);
    end

    while (expected.size() != 0 || soft_valid) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);

    if (chain_busy) begin
      fail("chain_busy still high with the output empty");
    end
    if (sent_count != bursts) begin
      fail($sformatf("%0d burst_sent pulses for %0d bursts", sent_count, bursts));
    end
    if (metric_checks != 2 * HALF_STEPS * bursts || best_checks != 2 * HALF_STEPS * bursts) begin
      fail($sformatf("%0d metric and %0d best_sym checks for %0d bursts", metric_checks, best_checks, bursts));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d bursts, %0d words, %0d steps of metrics and best paths checked (ACS_UNITS %0d)",
             bursts, words_checked, metric_checks, gardant_rx_pkg::ACS_UNITS);
    $finish;
  end

  // watchdog
  initial begin
    #50000000;
    $fatal(1, "FAIL: timeout");
  end

  /* verilator lint_on INITIALDLY */

endmodule
