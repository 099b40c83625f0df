// Unit testbench of the whitening combiner against reference-model dumps
`timescale 1ns / 1ps

module wcb_tb;
  import gardant_rx_pkg::*;

  localparam int MAX_BURSTS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // device under test
  logic         chain_prepare = 1'b0;
  logic         chain_start = 1'b0;
  logic [2:0]   start_carrier = '0;
  logic [1:0]   start_ts = '0;
  logic         start_half = 1'b0;
  logic [1:0]   start_ff_shift = '0;
  logic         start_seq = 1'b0;
  logic [407:0] start_hu = '0;
  logic [31:0]  start_pres = '0;
  logic         seed_identity;
  logic         half_start = 1'b0;
  logic         half_dir = 1'b0;
  logic         z_valid;
  logic [31:0]  z;
  logic [159:0] taps;
  logic         step_go = 1'b0;
  logic [5:0]   best_sym = '0;
  logic         cov_idle;
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [2:0]   rd_carrier;
  logic         rd_half;
  logic [8:0]   rd_word;
  logic [2:0]   rd_rot;
  logic         rd_rsp_valid;
  logic [47:0]  rd_rsp_data;
  logic         cvs_en;
  logic         cvs_we;
  logic [7:0]   cvs_addr;
  logic [63:0]  cvs_wdata;
  logic [63:0]  cvs_rdata;

  wcb_combiner dut (.*);

  // expected values of the current burst
  logic [47:0] y_words [462];
  logic [33:0] hu_lines [12];
  logic [31:0] estimate [6];
  logic [63:0] seed_r [8];
  logic [31:0] backward_z [110];
  logic [31:0] forward_z [110];
  logic [31:0] backward_taps [550];
  logic [31:0] forward_taps [550];
  logic [7:0]  backward_best [110];
  logic [7:0]  forward_best [110];
  logic [63:0] backward_r [880];
  logic [63:0] forward_r [880];
  logic [63:0] backward_snap [48];
  logic [63:0] forward_snap [48];
  logic [35:0] backward_w [84];
  logic [35:0] forward_w [84];
  logic [31:0] backward_g [35];
  logic [31:0] forward_g [35];

  // descriptor of the burst that is prepared next
  logic [33:0] next_hu_lines [12];
  logic [31:0] next_estimate [6];

  function automatic logic [31:0] exp_z(input int half, input int index);
    return (half == 0) ? backward_z[index] : forward_z[index];
  endfunction

  function automatic logic [31:0] exp_taps(input int half, input int index);
    return (half == 0) ? backward_taps[index] : forward_taps[index];
  endfunction

  function automatic logic [7:0] exp_best(input int half, input int index);
    return (half == 0) ? backward_best[index] : forward_best[index];
  endfunction

  function automatic logic [63:0] exp_r(input int half, input int index);
    return (half == 0) ? backward_r[index] : forward_r[index];
  endfunction

  function automatic logic [63:0] exp_snap(input int half, input int index);
    return (half == 0) ? backward_snap[index] : forward_snap[index];
  endfunction

  function automatic logic [35:0] exp_w(input int half, input int index);
    return (half == 0) ? backward_w[index] : forward_w[index];
  endfunction

  function automatic logic [31:0] exp_g(input int half, input int index);
    return (half == 0) ? backward_g[index] : forward_g[index];
  endfunction
  logic [63:0] exp_entry [8];

  int errors = 0;
  int checks = 0;
  string dump_dir;
  string reset_dir;
  int ff_shift = 0;
  int carrier = 3;
  int timeslot = 2;
  int buffer_half = 1;
  int rd_latency = 5;
  int step_slack = 0;
  int bursts = 1;
  int prepare_step = 40;
  int prepare_gap = 1;
  bit no_prepare = 0;
  int current_half = 0;
  int cycle = 0;
  bit pace = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic load_burst(input string folder);
    $readmemh({folder, "/y.hex"}, y_words);
    $readmemh({folder, "/hu.hex"}, hu_lines);
    $readmemh({folder, "/estimate.hex"}, estimate);
    $readmemh({folder, "/seed_r.hex"}, seed_r);
    $readmemh({folder, "/covariance_entry.hex"}, exp_entry);
    $readmemh({folder, "/backward_z.hex"}, backward_z);
    $readmemh({folder, "/forward_z.hex"}, forward_z);
    $readmemh({folder, "/backward_taps.hex"}, backward_taps);
    $readmemh({folder, "/forward_taps.hex"}, forward_taps);
    $readmemh({folder, "/backward_best_sym.hex"}, backward_best);
    $readmemh({folder, "/forward_best_sym.hex"}, forward_best);
    $readmemh({folder, "/backward_r.hex"}, backward_r);
    $readmemh({folder, "/forward_r.hex"}, forward_r);
    $readmemh({folder, "/backward_snapshots.hex"}, backward_snap);
    $readmemh({folder, "/forward_snapshots.hex"}, forward_snap);
    $readmemh({folder, "/backward_w.hex"}, backward_w);
    $readmemh({folder, "/forward_w.hex"}, forward_w);
    $readmemh({folder, "/backward_g.hex"}, backward_g);
    $readmemh({folder, "/forward_g.hex"}, forward_g);
  endtask

  function automatic void check(input string what, input logic [511:0] got, input logic [511:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s: got %h want %h", what, got, want);
      end
    end
  endfunction

  // slot-buffer reads: never two in consecutive cycles, fixed latency
  logic        accepted_last = 1'b0;
  logic [47:0] response_data [16];
  logic        response_valid [16];

  assign rd_req_ready = !accepted_last;
  assign rd_rsp_valid = response_valid[rd_latency - 1];
  assign rd_rsp_data = response_data[rd_latency - 1];

  initial begin
    for (int index = 0; index < 16; index++) begin
      response_valid[index] = 1'b0;
      response_data[index] = '0;
    end
  end

  always @(posedge clk) begin
    int symbol;
    int phase;
    accepted_last <= rst_n && rd_req_valid && rd_req_ready;
    for (int index = 15; index > 0; index--) begin
      response_valid[index] <= response_valid[index - 1];
      response_data[index] <= response_data[index - 1];
    end
    response_valid[0] <= 1'b0;
    if (rst_n && rd_req_valid && rd_req_ready) begin
      symbol = int'(rd_word[8:1]) - 17;
      phase = int'(rd_word[0]);
      check("read carrier", 512'(rd_carrier), 512'(carrier));
      check("read half", 512'(rd_half), 512'(buffer_half));
      check("read rotation", 512'(rd_rot), 512'(symbol % 8));
      if (symbol < 0 || symbol > 230) begin
        errors++;
        $display("read outside the burst: word %0d", rd_word);
      end else begin
        response_valid[0] <= 1'b1;
        response_data[0] <= y_words[2 * symbol + phase];
      end
    end
  end

  // covariance store, read data two cycles after the request
  logic [63:0] cvs_memory [256];
  logic        cvs_read_q = 1'b0;
  logic [7:0]  cvs_addr_q = '0;

  initial begin
    for (int index = 0; index < 256; index++) begin
      cvs_memory[index] = {2{32'hdead_beef}};
    end
  end

  always @(posedge clk) begin
    cvs_read_q <= rst_n && cvs_en && !cvs_we;
    cvs_addr_q <= cvs_addr;
    if (rst_n && cvs_en && cvs_we) begin
      cvs_memory[cvs_addr] <= cvs_wdata;
    end
    if (cvs_read_q) begin
      cvs_rdata <= cvs_memory[cvs_addr_q];
    end
  end

  // Weight engine results against the model's blocks. Seed weights of a
  // prepared burst are kept and checked once that burst's dump is loaded.
  int engine_cycles = 0;
  int engine_longest = 0;
  bit          prepared_result = 0;
  logic [35:0] prepared_w [12];
  logic [31:0] prepared_g [5];

  always @(posedge clk) begin
    if (rst_n && dut.u_engine.busy) begin
      engine_cycles++;
    end
    if (rst_n && dut.u_engine.done) begin
      int block;
      block = (dut.job_block == 3'd1) ? 0 : int'(dut.job_block);
      if (engine_cycles > engine_longest) begin
        engine_longest = engine_cycles;
      end
      $display("engine job %0s block %0d: %0d cycles", dut.job_for_next ? "prepared seed" : (block == 0 ? "seed" : "snapshot"), block, engine_cycles);
      engine_cycles = 0;
      if (dut.job_for_next) begin
        prepared_result = 1;
        for (int index = 0; index < 12; index++) begin
          prepared_w[index] = {dut.u_engine.weights[(2 * index + 1) * 18 +: 18], dut.u_engine.weights[(2 * index) * 18 +: 18]};
        end
        for (int index = 0; index < 5; index++) begin
          prepared_g[index] = dut.u_engine.taps[32 * index +: 32];
        end
      end else begin
        for (int index = 0; index < 12; index++) begin
          check($sformatf("half %0d block %0d w[%0d]", current_half, block, index),
                512'({dut.u_engine.weights[(2 * index + 1) * 18 +: 18], dut.u_engine.weights[(2 * index) * 18 +: 18]}),
                512'(exp_w(current_half, 12 * block + index)));
        end
        for (int index = 0; index < 5; index++) begin
          check($sformatf("half %0d block %0d g[%0d]", current_half, block, index),
                512'(dut.u_engine.taps[32 * index +: 32]), 512'(exp_g(current_half, 5 * block + index)));
        end
      end
    end
  end

  task automatic check_prepared();
    if (!prepared_result) begin
      return;
    end
    prepared_result = 0;
    for (int index = 0; index < 12; index++) begin
      check($sformatf("prepared seed w[%0d]", index), 512'(prepared_w[index]), 512'(backward_w[index]));
    end
    for (int index = 0; index < 5; index++) begin
      check($sformatf("prepared seed g[%0d]", index), 512'(prepared_g[index]), 512'(backward_g[index]));
    end
  endtask

  // engine phase trace of the first job
  logic [3:0] traced_state = '0;
  int         trace_start = 0;
  bit         trace_engine = 0;
  bit         trace_stalls = 0;

  always @(posedge clk) begin
    if (rst_n && trace_engine && dut.u_engine.state != traced_state) begin
      if (dut.u_engine.state == 4'd1) begin
        trace_start = cycle;
      end
      $display("engine at %0d: state %0d", cycle - trace_start, dut.u_engine.state);
      traced_state = dut.u_engine.state;
      if (dut.u_engine.done) begin
        trace_engine = 0;
      end
    end
  end

  // snapshots as the engine takes them from the update pass
  int snapshot_word = 0;

  always @(posedge clk) begin
    if (rst_n && dut.load_valid && !dut.u_cov.pass_active) begin
      check($sformatf("half %0d snapshot of block %0d word %0d", current_half, int'(dut.job_block) - 2, snapshot_word),
            512'(dut.load_word), 512'(exp_snap(current_half, 8 * (int'(dut.job_block) - 2) + snapshot_word)));
      snapshot_word = (snapshot_word + 1) % 8;
    end
  end

  // R once each update pass has finished, at the falling edge so that the
  // last rotation has landed
  int   updates_checked = 0;
  logic updating_before = 1'b0;

  always @(negedge clk) begin
    if (rst_n && updating_before && !dut.u_cov.updating) begin
      for (int word = 0; word < 8; word++) begin
        check($sformatf("half %0d R after step %0d word %0d", current_half, updates_checked, word),
              512'(dut.u_cov.stage[word]), 512'(exp_r(current_half, 8 * updates_checked + word)));
      end
      updates_checked++;
    end
    updating_before = dut.u_cov.updating;
  end

  // First z of a half held back by its weights alone, the samples being
  // in the ring already
  int weight_wait = 0;

  always @(posedge clk) begin
    if (rst_n && dut.half_begin) begin
      weight_wait = 0;
    end else if (rst_n && dut.active && dut.produced == 7'd0 && !dut.have_weights && !dut.next_valid
                 && !dut.stream_busy && 8'(dut.arrived) >= 8'd5) begin
      weight_wait++;
    end
  end

  // A seed job runs ahead of its burst when it is accepted before
  // chain_start and was not held until the running burst had written back
  // the same store entry.
  bit seed_accepted = 0;
  bit seed_held = 0;
  bit seed_ahead = 0;

  always @(posedge clk) begin
    if (!rst_n || dut.chain_start) begin
      seed_ahead = rst_n && seed_accepted && !seed_held;
      seed_accepted = 0;
      seed_held = 0;
    end else begin
      if (dut.stream_accept && dut.stream_next) begin
        seed_accepted = 1;
      end
      if (dut.stream_request && dut.stream_next && dut.u_cov.stream_blocked) begin
        seed_held = 1;
      end
    end
  end

  // The next burst's descriptor is put on the start inputs with
  // chain_prepare, as the scheduler does once its estimate is done.
  string next_folder = "";

  task automatic prepare(input string folder);
    $readmemh({folder, "/hu.hex"}, next_hu_lines);
    $readmemh({folder, "/estimate.hex"}, next_estimate);
    chain_prepare <= 1'b1;
    start_carrier <= 3'(carrier);
    start_ts <= 2'(timeslot);
    start_half <= 1'(buffer_half);
    start_ff_shift <= 2'(ff_shift);
    start_seq <= (next_estimate[0] == 2);
    start_pres <= next_estimate[1];
    for (int index = 0; index < 12; index++) begin
      start_hu[34 * index +: 34] <= next_hu_lines[index];
    end
    @(posedge clk);
    chain_prepare <= 1'b0;
  endtask

  // detector side of one half
  int step_cycles_total = 0;
  int stall_cycles = 0;

  task automatic run_half(input int half, input bit abort_in_writeback);
    int since_step;
    current_half = half;
    updates_checked = 0;
    @(posedge clk);
    half_start <= 1'b1;
    half_dir <= (half == 0);
    @(posedge clk);
    half_start <= 1'b0;
    since_step = STEP_CYCLES;
    for (int step = 0; step < HALF_STEPS; step++) begin
      int extra;
      int stall_before;
      stall_before = stall_cycles;
      extra = (step_slack > 0) ? ($urandom % (step_slack + 1)) : 0;
      while (!(z_valid && since_step >= STEP_CYCLES + extra)) begin
        if (since_step >= STEP_CYCLES + extra) begin
          stall_cycles++;
        end
        @(posedge clk);
        since_step++;
      end
      if (trace_stalls && stall_cycles != stall_before) begin
        $display("half %0d step %0d waited %0d cycles for z_valid", half, step, stall_cycles - stall_before);
      end
      if (trace_stalls && step == 0 && weight_wait > 0) begin
        $display("half %0d first z waited %0d cycles for its weights", half, weight_wait);
      end

      // pace
      if (pace && step > 0 && stall_cycles != stall_before) begin
        errors++;
        $display("PACE FAIL half %0d step %0d: waited %0d cycles for z_valid", half, step, stall_cycles - stall_before);
      end

      // A backward half whose seed job could not run ahead of the burst may
      // wait for its seed weights.
      if (pace && step == 0 && weight_wait > 0 && (half == 1 || seed_ahead)) begin
        errors++;
        $display("PACE FAIL half %0d: first z waited %0d cycles for its weights with its samples ready", half, weight_wait);
      end

      check($sformatf("half %0d step %0d z", half, step), 512'(z), 512'(exp_z(half, step)));
      for (int age = 0; age < 5; age++) begin
        check($sformatf("half %0d step %0d f_%0d", half, step, age),
              512'(taps[32 * age +: 32]), 512'(exp_taps(half, 5 * step + age)));
      end
      step_go <= 1'b1;
      best_sym <= 6'(exp_best(half, step));
      @(posedge clk);
      step_go <= 1'b0;
      if (half == 1 && step == prepare_step && next_folder != "" && !no_prepare) begin
        prepare(next_folder);
      end
      since_step = 1;
      step_cycles_total++;
    end

    // last update, and the write-back after the forward half
    repeat (2) @(posedge clk);
    if (abort_in_writeback) begin
      while (!dut.u_cov.writing) begin
        @(posedge clk);
      end
      repeat (3) @(posedge clk);
      reset_core();
      return;
    end
    while (!cov_idle) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    check($sformatf("half %0d updates checked", half), 512'(updates_checked), 512'(HALF_STEPS));
  endtask

  // core reset of three cycles, then every control output checked idle
  task automatic reset_core();
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    check("z_valid after reset", 512'(z_valid), 512'(0));
    check("rd_req_valid after reset", 512'(rd_req_valid), 512'(0));
    check("cvs_en after reset", 512'(cvs_en), 512'(0));
    check("cov_idle after reset", 512'(cov_idle), 512'(1));
    check("seed_identity after reset", 512'(seed_identity), 512'(0));
    if ($isunknown({z_valid, rd_req_valid, rd_carrier, rd_half, rd_word, rd_rot, cvs_en, cvs_we, cvs_addr, cov_idle, seed_identity})) begin
      errors++;
      $display("unknown control output after reset");
    end
    @(posedge clk);
  endtask

  // one burst
  task automatic run_burst(input string folder, input string following, input bit abort_in_writeback, input bit prepared);
    int start_cycle;
    int end_cycle;
    load_burst(folder);
    check_prepared();
    next_folder = following;
    @(posedge clk);
    if (!prepared && !no_prepare) begin
      prepare(folder);
      repeat (prepare_gap - 1) @(posedge clk);
    end
    chain_start <= 1'b1;
    start_carrier <= 3'(carrier);
    start_ts <= 2'(timeslot);
    start_half <= 1'(buffer_half);
    start_ff_shift <= 2'(ff_shift);
    start_seq <= (estimate[0] == 2);
    start_pres <= estimate[1];
    for (int index = 0; index < 12; index++) begin
      start_hu[34 * index +: 34] <= hu_lines[index];
    end
    start_cycle = cycle;
    @(posedge clk);
    chain_start <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    check("seed_identity", 512'(seed_identity), 512'(estimate[5][0]));

    run_half(0, 1'b0);
    repeat (12) @(posedge clk);
    run_half(1, abort_in_writeback);
    end_cycle = cycle;
    if (abort_in_writeback) begin
      $display("burst %s: reset during the write-back", folder);
      return;
    end

    for (int word = 0; word < 8; word++) begin
      check($sformatf("store entry word %0d", word), 512'(cvs_memory[{3'(carrier), 2'(timeslot), 3'(word)}]), 512'(exp_entry[word]));
    end
    $display("burst %s: %0d cycles from chain_start to write-back end, %0d stall cycles so far, longest engine job %0d cycles",
             folder, end_cycle - start_cycle, stall_cycles, engine_longest);
  endtask

  initial begin
    if (!$value$plusargs("dump=%s", dump_dir)) begin
      $fatal(1, "no +dump=DIR given");
    end
    void'($value$plusargs("ff_shift=%d", ff_shift));
    void'($value$plusargs("carrier=%d", carrier));
    void'($value$plusargs("timeslot=%d", timeslot));
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("rd_latency=%d", rd_latency));
    void'($value$plusargs("step_slack=%d", step_slack));
    void'($value$plusargs("prepare_step=%d", prepare_step));
    void'($value$plusargs("prepare_gap=%d", prepare_gap));
    no_prepare = $test$plusargs("no_prepare");
    trace_engine = $test$plusargs("trace_engine");
    trace_stalls = $test$plusargs("trace_stalls");
    pace = $test$plusargs("pace");
    if (pace && (step_slack != 0 || rd_latency != 5 || prepare_gap != 1)) begin
      $fatal(1, "+pace needs the default step slack, read latency and prepare gap");
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // a burst cut short by a reset in its write-back, then the checked ones
    if ($value$plusargs("reset_dump=%s", reset_dir)) begin
      run_burst(reset_dir, "", 1'b1, 1'b0);
    end
    if (bursts == 1) begin
      run_burst(dump_dir, "", 1'b0, 1'b0);
    end else begin
      for (int burst = 0; burst < bursts && burst < MAX_BURSTS; burst++) begin
        run_burst($sformatf("%s/b%0d", dump_dir, burst),
                  (burst + 1 < bursts && burst + 1 < MAX_BURSTS) ? $sformatf("%s/b%0d", dump_dir, burst + 1) : "",
                  1'b0, burst > 0);
      end
    end

    $display("FIGURE wcb_stall_cycles %0d", stall_cycles);
    $display("FIGURE wcb_engine_cycles %0d", engine_longest);
    if (errors == 0 && checks > 0) begin
      $display("PASS wcb_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL wcb_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1, "wcb_tb failed");
    end
  end

  initial begin
    #20ms;
    $fatal(1, "timeout");
  end

endmodule
