// Sequence detector of the chain. For each burst it queues the header word,
// runs the backward half and then the forward half from the known training
// state, and flushes each half's last dibits from its final paths. A step
// starts only with the combiner's z ready and room in the output FIFO for the
// word it can complete, and otherwise waits at the step boundary.
module det_detector (
  input  logic         clk,
  input  logic         rst_n,

  // burst descriptor
  input  logic         chain_start,
  input  logic [2:0]   start_carrier,
  input  logic [1:0]   start_ts,
  input  logic         start_seq,
  input  logic         start_kept,
  input  logic         start_weak,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  start_ed,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         seed_identity,

  // combiner and tracker
  output logic         half_start,
  output logic         half_dir,
  input  logic         z_valid,
  input  logic [31:0]  z,
  input  logic [159:0] taps,
  output logic         step_go,
  output logic [5:0]   best_sym,
  input  logic         cov_idle,

  // scheduler
  output logic         chain_busy,
  output logic         chain_done,

  // soft bits to the decoder
  output logic         soft_valid,
  output logic [31:0]  soft_data,
  input  logic         soft_ready,

  // register file
  output logic         burst_sent,
  output logic [2:0]   burst_sent_carrier,
  output logic [31:0]  burst_sent_header
);

  localparam int STEP_CYCLES = gardant_rx_pkg::STEP_CYCLES;
  localparam logic [6:0] HALF_STEPS = 7'(gardant_rx_pkg::HALF_STEPS);
  localparam logic [6:0] FIRST_DIBIT_STEP = 7'(gardant_rx_pkg::DECISION_DELAY - 1);
  localparam logic [6:0] FIRST_WORD_STEP = 7'(gardant_rx_pkg::DECISION_DELAY);
  localparam logic [6:0] FIRST_FORCED_STEP = HALF_STEPS - 7'd2;
  localparam logic [2:0] DECISION_AGE = 3'(gardant_rx_pkg::DECISION_DELAY - 1);
  localparam logic [2:0] FLUSH_PASSES = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    HALF_INIT,
    STEPS,
    FLUSH_WAIT,
    FLUSH,
    FLUSH_END,
    DONE
  } sequence_state_t;

  sequence_state_t state;

  // burst descriptor
  logic [2:0]  carrier;
  logic [1:0]  timeslot;
  logic        sequence2;
  logic        kept_estimate;
  logic        weak_estimate;
  logic [15:0] energy_high;

  always_ff @(posedge clk) begin
    if (chain_start && state == IDLE) begin
      carrier <= start_carrier;
      timeslot <= start_ts;
      sequence2 <= start_seq;
      kept_estimate <= start_kept;
      weak_estimate <= start_weak;
      energy_high <= start_ed[31:16];
    end
  end

  // header
  // The tracker's identity flag settles two cycles after chain_start.
  logic        header_delay;
  logic        header_push;
  logic [31:0] header_word;

  assign header_word = {1'b1, carrier, timeslot, sequence2, kept_estimate, weak_estimate, seed_identity, 6'd0, energy_high};

  // start state of a half from the known training symbols d_109 .. d_120
  logic [11:0][1:0] training;
  logic             backward;
  logic [3:0]       init_state;
  logic [13:0]      init_survivor;
  logic [5:0]       init_best_symbols;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      training[i] = sequence2 ? est_tables_pkg::TRAIN_SYM[1][i] : est_tables_pkg::TRAIN_SYM[0][i];
    end
  end

  // Forward, ages 0 to 8 are d_120 down to d_112. Backward, d_109 up to d_117.
  always_comb begin
    if (backward) begin
      init_state = {training[0], training[1]};
      for (int age = 2; age <= 8; age++) begin
        init_survivor[2 * (age - 2) +: 2] = training[age];
      end
    end else begin
      init_state = {training[11], training[10]};
      for (int age = 2; age <= 8; age++) begin
        init_survivor[2 * (age - 2) +: 2] = training[11 - age];
      end
    end
    init_best_symbols = init_survivor[7:2];
  end

  // sequencer
  logic       step_start;
  logic       step_busy;
  logic       step_done;
  logic       step_forced;
  logic       step_forced_ones;
  logic       step_makes_word;
  logic [6:0] steps_started;
  logic [6:0] steps_done;
  logic [2:0] flush_count;
  logic       last_word_seen;
  logic       room_one;
  logic       room_three;
  logic       fifo_empty;
  logic       last_word_pushed;
  logic       pass_start;
  logic [2:0] pass_age;
  logic       pass_ready;
  logic       step_pass;
  logic       flush_pass;
  logic       flush_claim;
  logic       init;

  // A word completes at every even step from the decision delay on.
  assign step_makes_word = !steps_started[0]
                        && steps_started >= FIRST_WORD_STEP
                        && steps_started < HALF_STEPS;
  // The first step of a half waits until the combiner has seen half_start.
  assign step_start = state == STEPS
                   && !half_start
                   && !step_busy
                   && z_valid
                   && (room_one || !step_makes_word);
  // The last two steps follow the tail dibits, 11 then 00 forward and 00
  // then 11 backward, so only the choice between the two is passed on.
  assign step_forced = steps_started >= FIRST_FORCED_STEP;
  assign step_forced_ones = !(steps_started[0] ^ backward);

  assign init = state == HALF_INIT;
  assign header_push = state == HEADER && !header_delay && room_one;
  assign flush_claim = state == FLUSH_WAIT
                    && steps_done == HALF_STEPS
                    && pass_ready
                    && room_three;
  // soft value passes, one per step from the first data dibit, then the flush
  assign step_pass = step_done && steps_done >= FIRST_DIBIT_STEP;
  assign flush_pass = state == FLUSH && pass_ready;
  assign pass_start = step_pass || flush_pass;
  assign pass_age = step_pass ? DECISION_AGE : DECISION_AGE - 3'd1 - flush_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      header_delay <= 1'b0;
      backward <= 1'b1;
      steps_started <= '0;
      steps_done <= '0;
      flush_count <= '0;
      last_word_seen <= 1'b0;
      half_start <= 1'b0;
      chain_done <= 1'b0;
      chain_busy <= 1'b0;
    end else begin
      half_start <= init;
      chain_done <= 1'b0;
      chain_busy <= state != IDLE || chain_start || !fifo_empty;
      if (last_word_pushed) begin
        last_word_seen <= 1'b1;
      end
      if (step_start) begin
        steps_started <= steps_started + 7'd1;
      end
      if (step_done) begin
        steps_done <= steps_done + 7'd1;
      end
      if (flush_pass) begin
        flush_count <= flush_count + 3'd1;
      end
      case (state)
        IDLE: begin
          if (chain_start) begin
            state <= HEADER;
            header_delay <= 1'b1;
            backward <= 1'b1;
            last_word_seen <= 1'b0;
          end
        end
        HEADER: begin
          if (header_delay) begin
            header_delay <= 1'b0;
          end else if (room_one) begin
            state <= HALF_INIT;
          end
        end
        HALF_INIT: begin
          steps_started <= '0;
          steps_done <= '0;
          state <= STEPS;
        end
        STEPS: begin
          if (step_start && steps_started == HALF_STEPS - 7'd1) begin
            state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (flush_claim) begin
            flush_count <= '0;
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_pass && flush_count == FLUSH_PASSES - 3'd1) begin
            state <= FLUSH_END;
          end
        end
        FLUSH_END: begin
          if (pass_ready) begin
            if (backward) begin
              backward <= 1'b0;
              state <= HALF_INIT;
            end else begin
              state <= DONE;
            end
          end
        end
        DONE: begin
          if (last_word_seen && cov_idle) begin
            chain_done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // trellis
  logic [15:0][15:0] committed_metric;
  logic [15:0][13:0] committed_survivor;

  det_trellis u_trellis (
    .clk                (clk),
    .rst_n              (rst_n),
    .init               (init),
    .init_backward      (backward),
    .init_state         (init_state),
    .init_survivor      (init_survivor),
    .init_best_symbols  (init_best_symbols),
    .step_start         (step_start),
    .step_forced        (step_forced),
    .step_forced_ones   (step_forced_ones),
    .step_busy          (step_busy),
    .step_done          (step_done),
    .z                  (z),
    .taps               (taps),
    .step_go            (step_go),
    .best_sym           (best_sym),
    .backward           (half_dir),
    .committed_metric   (committed_metric),
    .committed_survivor (committed_survivor)
  );

  // soft values
  logic        dibit_valid;
  logic [11:0] dibit_soft;

  det_soft u_soft (
    .clk                (clk),
    .rst_n              (rst_n),
    .pass_start         (pass_start),
    .pass_age           (pass_age),
    .pass_ready         (pass_ready),
    .backward           (half_dir),
    .committed_metric   (committed_metric),
    .committed_survivor (committed_survivor),
    .dibit_valid        (dibit_valid),
    .dibit_soft         (dibit_soft)
  );

  // output words
  det_output u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .claim_one          (header_push || (step_start && step_makes_word)),
    .claim_three        (flush_claim),
    .room_one           (room_one),
    .room_three         (room_three),
    .fifo_empty         (fifo_empty),
    .header_push        (header_push),
    .header_word        (header_word),
    .dibit_valid        (dibit_valid),
    .dibit_soft         (dibit_soft),
    .last_word_pushed   (last_word_pushed),
    .soft_valid         (soft_valid),
    .soft_data          (soft_data),
    .soft_ready         (soft_ready),
    .burst_sent         (burst_sent),
    .burst_sent_carrier (burst_sent_carrier),
    .burst_sent_header  (burst_sent_header)
  );

  // step length
  // A shift register of step starts checks each step against the schedule
  // that the trellis pipeline relies on.
  logic [STEP_CYCLES-1:0] start_history;
  logic                 checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_history <= '0;
      checking <= 1'b0;
    end else begin
      start_history <= {start_history[STEP_CYCLES-2:0], step_start};
      checking <= 1'b1;
    end
  end

  // Sampled on the falling edge and only after a reset has been seen.
  // From a random start the history, its guard and rst_n itself can read
  // "out of reset" before the reset has acted. Simulation only, so nothing
  // here reaches the netlist.
  bit reset_seen = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (reset_seen && rst_n && checking) begin
      if (step_start) begin
        assert (start_history[STEP_CYCLES-2:0] == '0)
          else $error("step started before the previous step's %0d cycles", STEP_CYCLES);
      end
      if (start_history[STEP_CYCLES-2:0] != '0) begin
        assert (step_busy)
          else $error("step ended before %0d cycles", STEP_CYCLES);
      end
      if (start_history[STEP_CYCLES-1]) begin
        assert (!step_busy)
          else $error("step lasted more than %0d cycles", STEP_CYCLES);
      end
      if (step_done) begin
        assert (start_history[STEP_CYCLES-1])
          else $error("step results out of schedule");
      end
      if (step_go) begin
        assert (z_valid)
          else $error("step_go without z_valid");
      end
      if (pass_start) begin
        assert (pass_ready)
          else $error("soft value pass started while busy");
      end
      if (chain_start) begin
        assert (state == IDLE)
          else $error("chain_start while a burst is in the detector");
      end
    end
  end

endmodule
