// Whitening combiner with the chain's sample reads, the covariance tracker
// and the weight engine. Symbol vectors are fetched in step order into a
// ring, and z for the next step is formed ahead, one term a cycle on each
// lane. Blocks 0 and 1 of a half use the seed weights and block j + 2 those
// of block j's snapshot, and z_valid waits for them. The seed weights are
// computed again for the forward half during the backward half's last
// block, and those of a prepared burst during the forward half's last block.
module wcb_combiner
  import gardant_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // burst descriptor
  input  logic         chain_prepare,
  input  logic         chain_start,
  input  logic [2:0]   start_carrier,
  input  logic [1:0]   start_ts,
  input  logic         start_half,
  input  logic [1:0]   start_ff_shift,
  input  logic         start_seq,
  input  logic [407:0] start_hu,
  input  logic [31:0]  start_pres,
  output logic         seed_identity,

  // detector
  input  logic         half_start,
  input  logic         half_dir,
  output logic         z_valid,
  output logic [31:0]  z,
  output logic [159:0] taps,
  input  logic         step_go,
  input  logic [5:0]   best_sym,
  output logic         cov_idle,

  // slot-buffer reads
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [2:0]   rd_carrier,
  output logic         rd_half,
  output logic [8:0]   rd_word,
  output logic [2:0]   rd_rot,
  input  logic         rd_rsp_valid,
  input  logic [47:0]  rd_rsp_data,

  // covariance store
  output logic         cvs_en,
  output logic         cvs_we,
  output logic [7:0]   cvs_addr,
  output logic [63:0]  cvs_wdata,
  input  logic [63:0]  cvs_rdata
);

  // Vector s_i of a half is y_(117 + i) forward and y_(114 - i) backward.
  // Step n updates R from s_n and forms z from s_(n+2) .. s_(n+4).
  localparam int VECTORS = HALF_STEPS + 4;
  localparam int FORWARD_FIRST = TRAIN_LAST_SYM + 1 - 4;
  localparam int BACKWARD_FIRST = TRAIN_FIRST_SYM - 2 + 6;
  localparam int WORD_OFFSET = 2 * BURST_FIRST_SYM;

  // sizing by ACS_UNITS
  localparam int Z_LANES = (ACS_UNITS >= 2) ? 2 : 1;
  localparam int Z_SLOTS = 12 / Z_LANES;

  // At one unit the tracker's vector is read again from the slot buffer
  // just before its step, so the ring only holds what z needs.
  localparam bit REFETCH = (ACS_UNITS == 1);
  localparam int RING = REFETCH ? 4 : 8;
  localparam int RING_BITS = $clog2(RING);

  // At one unit the engine keeps its result in its scratch, so a snapshot
  // job starts only once the previous result is in use.
  localparam bit SINGLE_SET = (ACS_UNITS == 1);

  // descriptor
  logic [2:0]   carrier;
  logic         buffer_half;
  logic [311:0] hh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= 3'd0;
      buffer_half <= 1'b0;
    end else if (chain_start) begin
      carrier <= start_carrier;
      buffer_half <= start_half;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_start) begin
      for (int index = 0; index < 24; index++) begin
        hh[13 * index +: 13] <= start_hu[17 * index + 4 +: 13];
      end
    end
  end

  // The low four bits of each estimate component and the training
  // sequence are not used here.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{start_seq, start_hu};
  // verilator lint_on UNUSEDSIGNAL

  // half progress: steps taken, z produced, vectors fetched and arrived.
  // The forward half is prepared as soon as the backward half's last step
  // is taken, and its z is shown once its half_start has come.
  logic       active;
  logic       running;
  logic       prepared;
  logic       reseed_pending;
  logic       seed_request;
  logic       forward_setup;
  logic       half_begin;
  logic       backward;
  logic [6:0] taken;
  logic [6:0] produced;
  logic [6:0] fetched;
  logic       fetch_phase;
  logic       fetch_take;
  logic       ring_arrival;
  logic [6:0] arrived;
  logic       arrive_phase;

  // fetch, two words a vector
  logic       fetch_room;

  // tracker vector reads, ahead of the ring's
  logic [1:0] sample_requested;
  logic [1:0] sample_arrived;
  logic       sample_want;
  logic       ring_want;
  logic       read_vector;
  logic [6:0] read_index;
  logic       read_phase;
  logic [7:0] read_symbol;

  assign fetch_room = REFETCH ? (8'(fetched) < 8'(produced) + 8'd5) : (8'(fetched) < 8'(taken) + 8'(RING));
  assign ring_want = active && (fetched < 7'(VECTORS)) && fetch_room;
  assign sample_want = REFETCH && active && (taken < 7'(HALF_STEPS)) && (sample_requested != 2'd2);
  assign read_vector = sample_want;
  assign read_index = sample_want ? taken : fetched;
  assign read_phase = sample_want ? sample_requested[0] : fetch_phase;
  assign read_symbol = backward ? 8'(BACKWARD_FIRST) - 8'(read_index) : 8'(FORWARD_FIRST) + 8'(read_index);

  assign rd_req_valid = ring_want || sample_want;
  assign rd_carrier = carrier;
  assign rd_half = buffer_half;
  assign rd_word = 9'({read_symbol, 1'b0} + 9'(WORD_OFFSET) + 9'(read_phase));
  assign rd_rot = read_symbol[2:0];

  // Responses come back in request order, and a small queue of tags says
  // which of them belong to the tracker.
  logic response_sample;

  if (REFETCH) begin : g_tags
    logic [15:0] tag;
    logic [3:0]  tag_write;
    logic [3:0]  tag_read;

    assign response_sample = tag[tag_read];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_write <= 4'd0;
        tag_read <= 4'd0;
      end else begin
        if (rd_req_valid && rd_req_ready) begin
          tag_write <= tag_write + 4'd1;
        end
        if (rd_rsp_valid) begin
          tag_read <= tag_read + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rd_req_valid && rd_req_ready) begin
        tag[tag_write] <= read_vector;
      end
    end
  end else begin : g_no_tags
    assign response_sample = 1'b0;
  end

  // sample ring, branches 0 and 2 from phase 0, 1 and 3 from phase 1
  logic signed [11:0] ring_re [RING][4];
  logic signed [11:0] ring_im [RING][4];

  assign fetch_take = rd_req_valid && rd_req_ready && !read_vector;
  assign ring_arrival = rd_rsp_valid && !response_sample;

  always_ff @(posedge clk) begin
    if (ring_arrival) begin
      ring_re[arrived[RING_BITS-1:0]][{1'b0, arrive_phase}] <= rd_rsp_data[11:0];
      ring_im[arrived[RING_BITS-1:0]][{1'b0, arrive_phase}] <= rd_rsp_data[23:12];
      ring_re[arrived[RING_BITS-1:0]][{1'b1, arrive_phase}] <= rd_rsp_data[35:24];
      ring_im[arrived[RING_BITS-1:0]][{1'b1, arrive_phase}] <= rd_rsp_data[47:36];
    end
  end

  // covariance tracker
  logic         tracker_ready;
  logic         tracker_accept;
  logic         update_go;
  logic         update_last;
  logic [47:0]  tracker_sample;
  logic         sample_late;
  logic         snap_step;
  logic         snap_take;
  logic         stream_request;
  logic         stream_next;
  logic         stream_accept;
  logic         load_valid;
  logic [63:0]  load_word;

  assign tracker_ready = cov_idle;
  assign update_go = step_go && running;
  assign update_last = !backward && (taken == 7'(HALF_STEPS - 1));
  assign snap_step = (taken[3:0] == 4'hf) && ((32'(taken[6:4]) + 2) * BLOCK_STEPS < HALF_STEPS);
  assign snap_take = update_go && snap_step;

  // The tracker reads branches 0 and 1 of the vector of the step it
  // updates, then branches 2 and 3 one cycle later once taken has moved on.
  if (REFETCH) begin : g_sample_read
    logic signed [11:0] sample_re [4];
    logic signed [11:0] sample_im [4];
    logic               sample_phase;

    assign sample_phase = sample_arrived[0];

    always_ff @(posedge clk) begin
      if (rd_rsp_valid && response_sample) begin
        sample_re[{1'b0, sample_phase}] <= rd_rsp_data[11:0];
        sample_im[{1'b0, sample_phase}] <= rd_rsp_data[23:12];
        sample_re[{1'b1, sample_phase}] <= rd_rsp_data[35:24];
        sample_im[{1'b1, sample_phase}] <= rd_rsp_data[47:36];
      end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign tracker_sample[24 * lane +: 12] = sample_re[{sample_late, 1'(lane)}];
      assign tracker_sample[24 * lane + 12 +: 12] = sample_im[{sample_late, 1'(lane)}];
    end
  end else begin : g_sample_ring
    logic [RING_BITS-1:0] sample_entry;

    assign sample_entry = sample_late ? RING_BITS'(taken - 7'd1) : RING_BITS'(taken);

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign tracker_sample[24 * lane +: 12] = ring_re[sample_entry][{sample_late, 1'(lane)}];
      assign tracker_sample[24 * lane + 12 +: 12] = ring_im[sample_entry][{sample_late, 1'(lane)}];
    end
  end

  cov_tracker u_cov (
    .clk             (clk),
    .rst_n           (rst_n),
    .chain_start     (chain_start),
    .start_carrier   (start_carrier),
    .start_ts        (start_ts),
    .start_ff_shift  (start_ff_shift),
    .start_pres      (start_pres),
    .half_start      (half_start),
    .half_dir        (half_dir),
    .seed_request    (seed_request),
    .seed_identity   (seed_identity),
    .stream_request  (stream_request),
    .stream_next     (stream_next),
    .stream_accept   (stream_accept),
    .load_valid      (load_valid),
    .load_word       (load_word),
    .update_go       (update_go),
    .update_last     (update_last),
    .update_snapshot (snap_step),
    .best_sym        (best_sym),
    .sample          (tracker_sample),
    .sample_late     (sample_late),
    .hh              (hh),
    .accept          (tracker_accept),
    .cov_idle        (cov_idle),
    .cvs_en          (cvs_en),
    .cvs_we          (cvs_we),
    .cvs_addr        (cvs_addr),
    .cvs_wdata       (cvs_wdata),
    .cvs_rdata       (cvs_rdata)
  );

  // Weight engine jobs: a seed, or one snapshot per block whose weights are
  // used two blocks later. A seed job for the prepared burst reads that
  // burst's channel from the estimator, which holds it until chain_start.
  localparam int LAST_BLOCK = (HALF_STEPS - 1) / BLOCK_STEPS;

  logic         engine_busy;
  logic         engine_done;
  logic [431:0] engine_weights;
  logic [159:0] engine_taps;
  logic [311:0] engine_hh;
  logic [311:0] prepared_hh;
  logic         job_open;
  logic         job_for_next;
  logic [2:0]   job_block;
  logic         result_valid;
  logic         result_for_next;
  logic [2:0]   result_block;
  logic         seed_wanted;
  logic         prepare_wanted;
  logic         prepared_burst;
  logic         burst_released;
  logic         forward_seed_asked;

  for (genvar index = 0; index < 24; index++) begin : g_prepared_hh
    assign prepared_hh[13 * index +: 13] = start_hu[17 * index + 4 +: 13];
  end

  assign engine_hh = job_for_next ? prepared_hh : hh;
  assign stream_next = !seed_wanted;
  assign stream_request = !job_open && !engine_busy && !result_valid && !snap_step && (seed_wanted || (prepare_wanted && burst_released));

  wcb_weight_engine u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .load_valid (load_valid),
    .load_word  (load_word),
    .hh         (engine_hh),
    .out_free   (!result_valid),
    .busy       (engine_busy),
    .done       (engine_done),
    .weights    (engine_weights),
    .taps       (engine_taps)
  );

  // weights in use
  logic signed [17:0] weight_re [12];
  logic signed [17:0] weight_im [12];
  logic [159:0] block_taps;
  logic         weights_valid;
  logic [2:0]   weights_block;

  logic [2:0] wanted_block;
  logic       have_weights;
  logic       source_ready;
  logic       switch_weights;

  // blocks 0 and 1 share the seed weights, kept under block number 1
  assign wanted_block = (produced[6:4] == 3'd0) ? 3'd1 : produced[6:4];
  assign have_weights = weights_valid && (weights_block == wanted_block);
  assign source_ready = result_valid && !result_for_next && (result_block == wanted_block);

  // combined stream
  logic        stream_busy;
  logic [3:0]  stream_count;
  logic [RING_BITS-1:0] stream_index;
  logic        next_valid;
  logic [31:0] next_z;
  logic        out_present;
  logic        stream_start;

  assign switch_weights = active && !have_weights && source_ready && !next_valid && !stream_busy;
  assign stream_start = active && (produced < 7'(HALF_STEPS)) && have_weights && !next_valid && !stream_busy && (8'(arrived) >= 8'(produced) + 8'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_open <= 1'b0;
      job_for_next <= 1'b0;
      job_block <= 3'd0;
      result_valid <= 1'b0;
      result_for_next <= 1'b0;
      result_block <= 3'd0;
      seed_wanted <= 1'b0;
      prepare_wanted <= 1'b0;
      prepared_burst <= 1'b0;
      burst_released <= 1'b1;
      forward_seed_asked <= 1'b0;
      weights_valid <= 1'b0;
      weights_block <= 3'd0;
    end else begin
      if (engine_done) begin
        job_open <= 1'b0;
        result_valid <= 1'b1;
        result_block <= job_block;
        result_for_next <= job_for_next;
      end

      if (stream_accept) begin
        job_open <= 1'b1;
        job_for_next <= stream_next;
        job_block <= 3'd1;
        if (stream_next) begin
          prepare_wanted <= 1'b0;
        end else begin
          seed_wanted <= 1'b0;
        end
      end

      if (snap_take) begin
        job_open <= 1'b1;
        job_for_next <= 1'b0;
        job_block <= taken[6:4] + 3'd2;
      end

      if (switch_weights) begin
        weights_valid <= 1'b1;
        weights_block <= wanted_block;
        result_valid <= 1'b0;
      end

      if (half_begin) begin
        weights_valid <= 1'b0;
      end

      // the engine is free for the forward seed once the backward half's
      // last block has its weights, and for the next burst likewise
      if (active && backward && weights_valid && weights_block == 3'(LAST_BLOCK) && !forward_seed_asked) begin
        seed_wanted <= 1'b1;
        forward_seed_asked <= 1'b1;
      end
      if (active && !backward && weights_valid && weights_block == 3'(LAST_BLOCK)) begin
        burst_released <= 1'b1;
      end

      if (chain_prepare) begin
        prepare_wanted <= 1'b1;
        prepared_burst <= 1'b1;
      end

      // A prepared job still waiting becomes the started burst's seed job,
      // and one already running or done serves it as it is.
      if (chain_start) begin
        seed_wanted <= !prepared_burst || (prepare_wanted && !(stream_accept && stream_next));
        prepare_wanted <= 1'b0;
        prepared_burst <= 1'b0;
        job_for_next <= 1'b0;
        result_for_next <= 1'b0;
        if (result_valid && !result_for_next) begin
          result_valid <= 1'b0;
        end
        burst_released <= 1'b0;
        forward_seed_asked <= 1'b0;
        weights_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (switch_weights) begin
      for (int index = 0; index < 12; index++) begin
        weight_re[index] <= engine_weights[36 * index +: 18];
        weight_im[index] <= engine_weights[36 * index + 18 +: 18];
      end
      block_taps <= engine_taps;
    end
  end

  // Stream operands, one term (tap l, branch) a lane and cycle. The terms
  // of a slot share tap l, and the first slot is read in the start cycle.
  logic       stream_load;
  logic [3:0] stream_slot;
  logic [3:0] stream_term;
  logic [RING_BITS-1:0] stream_base;
  logic [2:0] stream_tap;
  logic [RING_BITS-1:0] stream_entry;

  assign stream_load = stream_start || (stream_busy && stream_count < 4'(Z_SLOTS));
  assign stream_slot = stream_start ? 4'd0 : stream_count;
  assign stream_term = 4'(32'(stream_slot) * Z_LANES);
  assign stream_base = stream_start ? produced[RING_BITS-1:0] : stream_index;
  assign stream_tap = {1'b0, stream_term[3:2]};
  assign stream_entry = backward ? RING_BITS'(3'(stream_base) + 3'd4 - stream_tap) : RING_BITS'(3'(stream_base) + 3'd2 + stream_tap);

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic signed [17:0] operand_w_re [Z_LANES];
  logic signed [17:0] operand_w_im [Z_LANES];
  logic signed [11:0] operand_y_re [Z_LANES];
  logic signed [11:0] operand_y_im [Z_LANES];

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [30:0] product [Z_LANES][3];

  // Three products a term: re = k0 + k2 and im = k0 + k1 give conj(w) y
  // exactly.
  logic signed [18:0] weight_difference [Z_LANES];
  logic signed [12:0] sample_difference [Z_LANES];
  logic signed [12:0] sample_sum [Z_LANES];

  always_comb begin
    for (int lane = 0; lane < Z_LANES; lane++) begin
      weight_difference[lane] = 19'(operand_w_re[lane]) - 19'(operand_w_im[lane]);
      sample_difference[lane] = 13'(operand_y_im[lane]) - 13'(operand_y_re[lane]);
      sample_sum[lane] = 13'(operand_y_re[lane]) + 13'(operand_y_im[lane]);
    end
  end

  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  always_ff @(posedge clk) begin
    if (stream_load) begin
      for (int lane = 0; lane < Z_LANES; lane++) begin
        operand_w_re[lane] <= weight_re[stream_term + 4'(lane)];
        operand_w_im[lane] <= weight_im[stream_term + 4'(lane)];
        operand_y_re[lane] <= ring_re[stream_entry][2'(stream_term) + 2'(lane)];
        operand_y_im[lane] <= ring_im[stream_entry][2'(stream_term) + 2'(lane)];
      end
      operand_first <= (stream_slot == 4'd0);
      operand_last <= (stream_slot == 4'(Z_SLOTS - 1));
    end
    if (operand_valid) begin
      for (int lane = 0; lane < Z_LANES; lane++) begin
        product[lane][0] <= 31'(weight_difference[lane]) * 31'(operand_y_re[lane]);
        product[lane][1] <= 31'(operand_w_re[lane]) * 31'(sample_difference[lane]);
        product[lane][2] <= 31'(operand_w_im[lane]) * 31'(sample_sum[lane]);
      end
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  // conj(w) y summed over the lanes
  logic signed [39:0] term_re;
  logic signed [39:0] term_im;
  logic signed [39:0] total_re;
  logic signed [39:0] total_im;

  always_comb begin
    term_re = 40'sd0;
    term_im = 40'sd0;
    for (int lane = 0; lane < Z_LANES; lane++) begin
      term_re = term_re + 40'(product[lane][0]) + 40'(product[lane][2]);
      term_im = term_im + 40'(product[lane][0]) + 40'(product[lane][1]);
    end
  end
  assign total_re = product_first ? term_re : sum_re + term_re;
  assign total_im = product_first ? term_im : sum_im + term_im;

  function automatic logic signed [15:0] round_out(input logic signed [39:0] value);
    logic signed [39:0] shifted;
    shifted = value >>> 14;
    if (shifted > 40'sd32767) begin
      return 16'sh7fff;
    end else if (shifted < -40'sd32768) begin
      return 16'sh8000;
    end
    return 16'(shifted);
  endfunction

  logic sum_done;

  assign sum_done = product_valid && product_last;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_re <= total_re;
      sum_im <= total_im;
    end
    if (sum_done) begin
      next_z <= {round_out(total_im), round_out(total_re)};
    end
  end

  // stream control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_busy <= 1'b0;
      stream_count <= 4'd0;
      stream_index <= '0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= stream_load;
      product_valid <= operand_valid;
      if (stream_start) begin
        stream_busy <= 1'b1;
        stream_count <= 4'd1;
        stream_index <= produced[RING_BITS-1:0];
      end else if (stream_busy) begin
        stream_count <= stream_count + 4'd1;
        if (sum_done) begin
          stream_busy <= 1'b0;
        end
      end
    end
  end

  // taps by age
  logic [159:0] aged_taps;

  for (genvar age = 0; age < 5; age++) begin : g_aged
    assign aged_taps[32 * age +: 32] = backward ? block_taps[32 * (4 - age) +: 32] : block_taps[32 * age +: 32];
  end

  // half progress and the presented step
  assign forward_setup = active && backward && !prepared && (taken == 7'(HALF_STEPS));
  assign half_begin = forward_setup || (half_start && !(prepared && !half_dir));
  assign seed_request = reseed_pending && tracker_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      running <= 1'b0;
      prepared <= 1'b0;
      reseed_pending <= 1'b0;
      backward <= 1'b0;
      taken <= 7'd0;
      produced <= 7'd0;
      fetched <= 7'd0;
      fetch_phase <= 1'b0;
      arrived <= 7'd0;
      arrive_phase <= 1'b0;
      sample_requested <= 2'd0;
      sample_arrived <= 2'd0;
      next_valid <= 1'b0;
      out_present <= 1'b0;
    end else begin
      if (seed_request) begin
        reseed_pending <= 1'b0;
      end

      if (chain_start) begin
        active <= 1'b0;
        running <= 1'b0;
        prepared <= 1'b0;
        reseed_pending <= 1'b0;
        next_valid <= 1'b0;
        out_present <= 1'b0;
      end else if (half_begin) begin
        active <= 1'b1;
        running <= half_start;
        prepared <= forward_setup;
        reseed_pending <= forward_setup || (half_start && !half_dir);
        backward <= forward_setup ? 1'b0 : half_dir;
        taken <= 7'd0;
        produced <= 7'd0;
        fetched <= 7'd0;
        fetch_phase <= 1'b0;
        arrived <= 7'd0;
        arrive_phase <= 1'b0;
        sample_requested <= 2'd0;
        sample_arrived <= 2'd0;
        next_valid <= 1'b0;
        out_present <= 1'b0;
      end else begin
        if (half_start) begin
          running <= 1'b1;
          prepared <= 1'b0;
        end

        if (fetch_take) begin
          fetch_phase <= !fetch_phase;
          if (fetch_phase) begin
            fetched <= fetched + 7'd1;
          end
        end

        // the tracker's vector is free again after its late cycle
        if (sample_late) begin
          sample_requested <= 2'd0;
          sample_arrived <= 2'd0;
        end else begin
          if (rd_req_valid && rd_req_ready && read_vector) begin
            sample_requested <= sample_requested + 2'd1;
          end
          if (rd_rsp_valid && response_sample) begin
            sample_arrived <= sample_arrived + 2'd1;
          end
        end

        if (ring_arrival) begin
          arrive_phase <= !arrive_phase;
          if (arrive_phase) begin
            arrived <= arrived + 7'd1;
          end
        end

        if (stream_start) begin
          produced <= produced + 7'd1;
        end

        if (update_go) begin
          taken <= taken + 7'd1;
          if (taken == 7'(HALF_STEPS - 1)) begin
            running <= 1'b0;
          end
        end

        // z moves to the output when the presented one is taken
        if (sum_done) begin
          next_valid <= 1'b1;
        end else if (next_valid && (!out_present || update_go)) begin
          next_valid <= 1'b0;
        end
        if (next_valid && (!out_present || update_go)) begin
          out_present <= 1'b1;
        end else if (update_go) begin
          out_present <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid && (!out_present || update_go)) begin
      z <= next_z;
      taps <= aged_taps;
    end
  end

  // A step may start only when the tracker can take its update, and the
  // step that ends a block only when the engine is free to take R.
  assign z_valid = running && out_present && tracker_accept && !(snap_step && (job_open || (SINGLE_SET && result_valid))) && !reseed_pending && (!REFETCH || sample_arrived == 2'd2);

endmodule
