// Unit testbench of the weight engine's job length at two ACS units
`timescale 1ns / 1ps

module wce_tb;
  import gardant_rx_pkg::*;

  // Longest job that the combiner takes without a wait. The snap_take of
  // one block and the step_go that ends the next are a block apart. Three
  // cycles of it go before the job's first busy cycle (the update of the
  // first word, the word itself, then busy) and two after its last (done,
  // then z_valid, which the detector answers a cycle later). The first z
  // of the block after next gives the same figure.
  localparam int BLOCK_CYCLES = BLOCK_STEPS * STEP_CYCLES;
  localparam int JOB_BOUND = BLOCK_CYCLES - 5;
  localparam int JOB_TIMEOUT = 1000;
  localparam int RANDOM_JOBS = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // device under test
  logic         load_valid = 1'b0;
  logic [63:0]  load_word = '0;
  logic [311:0] hh = '0;
  logic         busy;
  logic         done;
  logic [431:0] weights;
  logic [159:0] taps;

  wcb_weight_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .load_valid (load_valid),
    .load_word  (load_word),
    .hh         (hh),
    .out_free   (1'b1),
    .busy       (busy),
    .done       (done),
    .weights    (weights),
    .taps       (taps)
  );

  // busy cycles of each job, counted as the combiner testbench does
  int job_cycles = 0;
  int last_job = 0;
  bit job_finished = 0;

  always @(posedge clk) begin
    if (rst_n && busy) begin
      job_cycles++;
    end
    if (rst_n && done) begin
      last_job = job_cycles;
      job_cycles = 0;
      job_finished = 1;
    end
  end

  int    jobs = 0;
  int    errors = 0;
  int    longest = 0;
  string longest_name = "";
  int    random_longest = 0;

  // One job: the eight covariance words on consecutive cycles, as the
  // tracker delivers a snapshot, with hh held until done.
  task automatic run_job(input string name, input logic [63:0] words [8], input logic [311:0] channel,
                         input bit show);
    int waited;
    job_finished = 0;
    hh <= channel;
    for (int word = 0; word < 8; word++) begin
      load_valid <= 1'b1;
      load_word <= words[word];
      @(posedge clk);
    end
    load_valid <= 1'b0;
    load_word <= '0;

    waited = 0;
    while (!job_finished && waited < JOB_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (!job_finished) begin
      $fatal(1, "job %s: no done within %0d cycles", name, JOB_TIMEOUT);
    end
    jobs++;

    if ($isunknown({weights, taps}) || last_job > JOB_BOUND) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL job %s: %0d busy cycles, bound %0d%s", name, last_job, JOB_BOUND,
                 $isunknown({weights, taps}) ? ", weights or taps unknown" : "");
      end
    end
    if (last_job > longest) begin
      longest = last_job;
      longest_name = name;
    end
    if (show) begin
      $display("job %s: %0d busy cycles", name, last_job);
    end
    repeat (2) @(posedge clk);
  endtask

  // covariance words in store order from the four diagonal values and the
  // pairs 01, 02, 03, 12, 13, 23
  function automatic void pack(output logic [63:0] words [8], input longint diagonal [4],
                               input longint pair_re [6], input longint pair_im [6]);
    words[0] = {clamp32(diagonal[1]), clamp32(diagonal[0])};
    words[1] = {clamp32(diagonal[3]), clamp32(diagonal[2])};
    for (int pair = 0; pair < 6; pair++) begin
      words[2 + pair] = {clamp32(pair_im[pair]), clamp32(pair_re[pair])};
    end
  endfunction

  function automatic logic [31:0] clamp32(input longint value);
    if (value > 64'sh7fff_ffff) begin
      return 32'h7fff_ffff;
    end else if (value < -64'sh8000_0000) begin
      return 32'h8000_0000;
    end
    return 32'(value);
  endfunction

  function automatic logic [311:0] channel_all(input logic [12:0] value);
    logic [311:0] channel;
    for (int index = 0; index < 24; index++) begin
      channel[13 * index +: 13] = value;
    end
    return channel;
  endfunction

  function automatic logic [311:0] channel_random();
    logic [311:0] channel;
    for (int index = 0; index < 24; index++) begin
      channel[13 * index +: 13] = 13'($urandom);
    end
    return channel;
  endfunction

  // Sum of the outer products of a few random error vectors, each at a
  // random scale, so that the smaller pivots range from zero upwards.
  function automatic void covariance_random(output logic [63:0] words [8], input int vectors);
    longint diagonal [4];
    longint pair_re [6];
    longint pair_im [6];
    longint error_re [4];
    longint error_im [4];
    int     pair;
    int     width;
    for (int index = 0; index < 4; index++) begin
      diagonal[index] = 0;
    end
    for (int index = 0; index < 6; index++) begin
      pair_re[index] = 0;
      pair_im[index] = 0;
    end
    for (int vector = 0; vector < vectors; vector++) begin
      width = 1 + ($urandom % 15);
      for (int branch = 0; branch < 4; branch++) begin
        error_re[branch] = longint'($urandom_range((1 << width) - 1)) - (longint'(1) << (width - 1));
        error_im[branch] = longint'($urandom_range((1 << width) - 1)) - (longint'(1) << (width - 1));
      end
      pair = 0;
      for (int first = 0; first < 4; first++) begin
        diagonal[first] += error_re[first] * error_re[first] + error_im[first] * error_im[first];
        for (int second = first + 1; second < 4; second++) begin
          pair_re[pair] += error_re[first] * error_re[second] + error_im[first] * error_im[second];
          pair_im[pair] += error_im[first] * error_re[second] - error_re[first] * error_im[second];
          pair++;
        end
      end
    end
    pack(words, diagonal, pair_re, pair_im);
  endfunction

  initial begin
    logic [63:0] words [8];
    longint      diagonal [4];
    longint      pair_re [6];
    longint      pair_im [6];

    if (ACS_UNITS != 2) begin
      $fatal(1, "wce_tb is built at two ACS units, not %0d", ACS_UNITS);
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // all zero: every pivot clamps to the smallest divisor
    for (int index = 0; index < 8; index++) begin
      words[index] = '0;
    end
    run_job("zero", words, '0, 1);
    run_job("zero, largest hh", words, channel_all(13'h0fff), 1);
    run_job("zero, smallest hh", words, channel_all(13'h1000), 1);
    run_job("zero, random hh", words, channel_random(), 1);

    // largest values
    for (int index = 0; index < 8; index++) begin
      words[index] = {32'h7fff_ffff, 32'h7fff_ffff};
    end
    run_job("largest", words, channel_all(13'h0fff), 1);
    for (int index = 2; index < 8; index++) begin
      words[index] = {32'h8000_0000, 32'h8000_0000};
    end
    run_job("largest diagonal, smallest pairs", words, channel_all(13'h1000), 1);
    for (int index = 0; index < 8; index++) begin
      words[index] = {32'h8000_0000, 32'h8000_0000};
    end
    run_job("smallest", words, channel_random(), 1);

    // a single non-zero diagonal value
    foreach (diagonal[position]) begin
      foreach (diagonal[index]) begin
        diagonal[index] = 0;
      end
      foreach (pair_re[index]) begin
        pair_re[index] = 0;
        pair_im[index] = 0;
      end
      diagonal[position] = 1;
      pack(words, diagonal, pair_re, pair_im);
      run_job($sformatf("diagonal %0d at 1", position), words, channel_random(), 1);
      diagonal[position] = 64'sh7fff_ffff;
      pack(words, diagonal, pair_re, pair_im);
      run_job($sformatf("diagonal %0d at largest", position), words, channel_random(), 1);
    end

    // random words, then random covariances of rank one to four
    for (int job = 0; job < RANDOM_JOBS; job++) begin
      if (job % 2 == 0) begin
        for (int index = 0; index < 8; index++) begin
          words[index] = {$urandom, $urandom};
        end
      end else begin
        covariance_random(words, 1 + (job / 2) % 4);
      end
      run_job($sformatf("random %0d", job), words, channel_random(), 0);
      if (last_job > random_longest) begin
        random_longest = last_job;
      end
    end
    $display("random jobs: longest %0d busy cycles", random_longest);

    $display("FIGURE wce_engine_cycles %0d", longest);
    if (errors == 0 && jobs > 0) begin
      $display("PASS wce_tb: %0d jobs, longest %0d busy cycles (%s), bound %0d", jobs, longest, longest_name, JOB_BOUND);
      $finish;
    end else begin
      $display("FAIL wce_tb: %0d of %0d jobs failed, longest %0d busy cycles (%s), bound %0d",
               errors, jobs, longest, longest_name, JOB_BOUND);
      $fatal(1, "wce_tb failed");
    end
  end

endmodule
