// Joint estimator: least-squares channel of the desired user and one co-channel
// interferer from the midamble, on four branches. We read the 18 midamble
// words once and run the fits that the interferer setting asks for through
// one datapath of two multipliers, keeping only the latest fit and
// recomputing an earlier one when it wins. The threshold then chooses between
// the new estimate, which is written back to the channel store, and the
// stored one.
module est_estimator
  import gardant_rx_pkg::*;
  import est_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // scheduler
  input  logic         est_start,
  input  logic [2:0]   start_carrier,
  input  logic [1:0]   start_ts,
  input  logic         start_half,
  input  logic [1:0]   start_interferer,
  input  logic [31:0]  start_threshold,
  output logic         est_busy,
  output logic         est_done,
  input  logic         est_take,

  // results, held until est_take
  output logic         res_seq,
  output logic [407:0] res_hu,
  output logic [31:0]  res_pres,
  output logic [31:0]  res_ed,
  output logic         res_kept,
  output logic         res_weak,

  // slot-buffer read port
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [2:0]   rd_carrier,
  output logic         rd_half,
  output logic [8:0]   rd_word,
  output logic [2:0]   rd_rot,
  input  logic         rd_rsp_valid,
  input  logic [47:0]  rd_rsp_data,

  // channel store
  output logic         chs_en,
  output logic         chs_we,
  output logic [8:0]   chs_addr,
  output logic [63:0]  chs_wdata,
  input  logic [63:0]  chs_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    MAC,
    MAC_DRAIN,
    ZERO_FILL,
    RESIDUAL,
    ENERGY,
    STATS_DRAIN,
    DECIDE,
    THRESHOLD,
    LOAD,
    WRITE,
    WRITE_FLUSH,
    WRITE_TAIL,
    WRITE_END,
    DONE
  } state_t;

  state_t state;

  // burst settings
  logic [2:0]  carrier;
  logic [1:0]  timeslot;
  logic        half;
  logic [1:0]  interferer;
  logic [31:0] threshold;
  logic        accept;

  assign accept = est_start && (state == IDLE || (state == DONE && est_take));

  // The read port's carrier and half are seen by the read mux while idle too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier    <= '0;
      timeslot   <= '0;
      half       <= 1'b0;
      interferer <= '0;
    end else if (accept) begin
      carrier    <= start_carrier;
      timeslot   <= start_ts;
      half       <= start_half;
      interferer <= start_interferer;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      threshold <= start_threshold;
    end
  end

  assign est_busy = state != IDLE && state != DONE;
  assign est_done = state == DONE;

  // midamble reads, phase 0 of k = 112..120 and then phase 1
  logic       request_phase;
  logic [3:0] request_position;
  logic       request_done;
  logic       response_phase;
  logic [3:0] response_position;
  logic       response_accept;
  logic       responses_complete;

  assign rd_req_valid = state == READ && !request_done;
  assign rd_carrier   = carrier;
  assign rd_half      = half;
  assign rd_word      = 9'(2 * (FIRST_POSITION + BURST_FIRST_SYM)) + {4'd0, request_position, request_phase};
  assign rd_rot       = request_position[2:0];

  assign response_accept    = rd_rsp_valid && state == READ;
  assign responses_complete = response_accept && response_phase && response_position == 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_phase     <= 1'b0;
      request_position  <= '0;
      request_done      <= 1'b0;
      response_phase    <= 1'b0;
      response_position <= '0;
    end else if (accept) begin
      request_phase     <= 1'b0;
      request_position  <= '0;
      request_done      <= 1'b0;
      response_phase    <= 1'b0;
      response_position <= '0;
    end else begin
      if (rd_req_valid && rd_req_ready) begin
        if (request_position == 4'd8) begin
          request_position <= '0;
          request_phase    <= 1'b1;
          request_done     <= request_phase;
        end else begin
          request_position <= request_position + 4'd1;
        end
      end
      if (response_accept) begin
        if (response_position == 4'd8) begin
          response_position <= '0;
          response_phase    <= 1'b1;
        end else begin
          response_position <= response_position + 4'd1;
        end
      end
    end
  end

  // pass and issue counters
  logic [2:0] pass_fit;
  logic       pass_swap;
  logic       pass_stats;
  logic       pass_first;
  logic       pass_desired_only;
  logic [2:0] issue_slot;
  logic [1:0] issue_branch;
  logic [3:0] issue_position;
  logic [5:0] step;
  logic [1:0] drain_count;
  logic [2:0] issue_unknown;
  logic [2:0] last_slot;

  assign pass_desired_only = pass_fit == 3'(FIT_D1) || pass_fit == 3'(FIT_D2);
  assign last_slot         = pass_desired_only ? 3'd2 : 3'd5;

  // A swapped fit puts the second user's rows into the desired slots.
  always_comb begin
    if (!pass_swap) begin
      issue_unknown = issue_slot;
    end else if (issue_slot < 3'd3) begin
      issue_unknown = issue_slot + 3'd3;
    end else begin
      issue_unknown = issue_slot - 3'd3;
    end
  end

  // Fit, residual and energy issues take two cycles each, re then im, and
  // their counters move on the second.
  logic paced;
  logic beat;

  assign paced = state == MAC || state == RESIDUAL || state == ENERGY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else begin
      beat <= paced && !beat;
    end
  end

  // statistics of the pass just finished
  logic [31:0] pres;
  logic [31:0] energy_first;
  logic [31:0] energy_second;

  // channel store entry valid bits, by carrier and timeslot
  logic [31:0] entry_valid;
  logic [4:0]  entry;

  assign entry = {carrier, timeslot};

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      pass_fit       <= '0;
      pass_swap      <= 1'b0;
      pass_stats     <= 1'b0;
      pass_first     <= 1'b0;
      issue_slot     <= '0;
      issue_branch   <= '0;
      issue_position <= '0;
      step           <= '0;
      drain_count    <= '0;
      res_seq        <= 1'b0;
      res_kept       <= 1'b0;
      res_weak       <= 1'b0;
      entry_valid    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= READ;
          end
        end

        // the first pass is the sequence 2 hypothesis when two are compared
        READ: begin
          if (responses_complete) begin
            state          <= MAC;
            pass_swap      <= 1'b0;
            pass_stats     <= 1'b1;
            pass_first     <= 1'b1;
            issue_slot     <= '0;
            issue_branch   <= '0;
            issue_position <= '0;
            case (interferer)
              2'd0:    pass_fit <= 3'(FIT_D2);
              2'd3:    pass_fit <= 3'(FIT_J23);
              default: pass_fit <= 3'(FIT_J12);
            endcase
          end
        end

        // slot, then branch, then position, so that results arrive in ring order
        MAC: begin
          if (beat) begin
            issue_position <= issue_position + 4'd1;
            if (issue_position == 4'd8) begin
              issue_position <= '0;
              issue_branch   <= issue_branch + 2'd1;
              if (issue_branch == 2'd3) begin
                issue_slot <= issue_slot + 3'd1;
                if (issue_slot == last_slot) begin
                  state       <= MAC_DRAIN;
                  drain_count <= '0;
                end
              end
            end
          end
        end

        MAC_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          step        <= '0;
          if (drain_count == 2'd2) begin
            if (pass_desired_only) begin
              state <= ZERO_FILL;
            end else begin
              state <= pass_stats ? RESIDUAL : THRESHOLD;
            end
          end
        end

        // interferer slots of a desired-only fit
        ZERO_FILL: begin
          step <= step + 6'd1;
          if (step == 6'd11) begin
            state <= pass_stats ? RESIDUAL : THRESHOLD;
          end
        end

        RESIDUAL: begin
          step <= '0;
          if (beat) begin
            issue_position <= issue_position + 4'd1;
            if (issue_position == 4'd8) begin
              issue_position <= '0;
              issue_branch   <= issue_branch + 2'd1;
              if (issue_branch == 2'd3) begin
                state <= ENERGY;
              end
            end
          end
        end

        ENERGY: begin
          if (beat) begin
            step <= step + 6'd1;
            if (step == 6'd23) begin
              state       <= STATS_DRAIN;
              drain_count <= '0;
            end
          end
        end

        STATS_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= DECIDE;
          end
        end

        // choice of hypothesis
        DECIDE: begin
          state          <= THRESHOLD;
          pass_first     <= 1'b0;
          issue_slot     <= '0;
          issue_branch   <= '0;
          issue_position <= '0;
          if (pass_first) begin
            case (interferer)
              2'd1: begin
                state <= MAC;
                if (energy_second > energy_first) begin
                  res_seq    <= 1'b1;
                  pass_swap  <= 1'b1;
                  pass_stats <= 1'b0;
                end else begin
                  pass_fit <= 3'(FIT_D1);
                end
              end
              2'd2: begin
                if (energy_first > energy_second) begin
                  res_seq <= 1'b0;
                end else begin
                  state    <= MAC;
                  pass_fit <= 3'(FIT_D2);
                end
              end
              default: begin
                res_seq  <= 1'b1;
                state    <= MAC;
                pass_fit <= interferer == 2'd0 ? 3'(FIT_D1) : 3'(FIT_J13);
              end
            endcase
          end else begin
            case (interferer)
              2'd1: begin
                res_seq <= 1'b0;
              end
              2'd2: begin
                res_seq <= 1'b1;
              end
              default: begin
                // sequence 1 wins a tie
                if (pres <= res_pres) begin
                  res_seq <= 1'b0;
                end else begin
                  state      <= MAC;
                  pass_stats <= 1'b0;
                  pass_fit   <= interferer == 2'd0 ? 3'(FIT_D2) : 3'(FIT_J23);
                end
              end
            endcase
          end
        end

        // training energy against the threshold
        THRESHOLD: begin
          step     <= '0;
          res_kept <= 1'b0;
          res_weak <= 1'b0;
          if (res_ed >= threshold) begin
            state              <= WRITE;
            entry_valid[entry] <= 1'b0;
          end else if (entry_valid[entry]) begin
            state    <= LOAD;
            res_kept <= 1'b1;
          end else begin
            state              <= WRITE;
            res_weak           <= 1'b1;
            entry_valid[entry] <= 1'b0;
          end
        end

        LOAD: begin
          step <= step + 6'd1;
          if (step == 6'd28) begin
            state <= DONE;
          end
        end

        WRITE: begin
          step <= step + 6'd1;
          if (step == 6'd47) begin
            state       <= WRITE_FLUSH;
            drain_count <= '0;
          end
        end

        WRITE_FLUSH: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd1) begin
            state       <= WRITE_TAIL;
            drain_count <= '0;
          end
        end

        // Ed, then the dropped bits
        WRITE_TAIL: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd1) begin
            state <= WRITE_END;
          end
        end

        WRITE_END: begin
          state              <= DONE;
          entry_valid[entry] <= 1'b1;
        end

        DONE: begin
          if (accept) begin
            state <= READ;
          end else if (est_take) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Pres and Ed of the chosen hypothesis
  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      if (pass_first) begin
        res_pres <= pres;
        res_ed   <= interferer == 2'd1 ? energy_second : energy_first;
      end else if (interferer == 2'd1 || interferer == 2'd2 || pres <= res_pres) begin
        res_pres <= pres;
        res_ed   <= energy_first;
      end
    end
  end

  // midamble samples
  logic        mac_issue;
  logic        residual_issue;
  logic        energy_issue;
  logic [23:0] sample;

  assign mac_issue      = state == MAC;
  assign residual_issue = state == RESIDUAL;
  assign energy_issue   = state == ENERGY;

  // The multipliers read the sample one cycle after each fit issue, so the
  // store turns one cycle late in a fit.
  logic mac_rotate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_rotate <= 1'b0;
    end else begin
      mac_rotate <= mac_issue && beat;
    end
  end

  est_sample_store u_samples (
    .clk         (clk),
    .shift_in    (response_accept),
    .sample_pair (rd_rsp_data),
    .rotate      (mac_rotate || (residual_issue && beat)),
    .head        (sample)
  );

  // The residuals leave the estimate ring three entries on. The energy steps
  // then read every entry once and rotate it 21 more times, so that it is
  // aligned again: steps 2, 4 and 23 hold it and steps 3 and 5 read entry 20.
  logic             result_valid;
  logic [16:0]      result_re;
  logic [16:0]      result_im;
  logic             fill_result;
  logic             fill_stored;
  logic             load_dropped;
  logic             rotate;
  logic [31:0]      stored_lane;
  logic [47:0]      dropped_bits;
  logic [5:0][16:0] taps_re;
  logic [5:0][16:0] taps_im;
  logic             energy_from_last_tap;
  logic             energy_of_second;

  assign energy_from_last_tap = step == 6'd3 || step == 6'd5;
  assign energy_of_second     = step >= 6'd11 && step <= 6'd22;
  assign stored_lane          = step[0] ? chs_rdata[31:0] : chs_rdata[63:32];

  // The accumulators are cleared at the end of a fit, so that the result
  // reads zero for the interferer slots of a desired-only fit.
  assign fill_result = result_valid || state == ZERO_FILL;

  // Word 13 is read first, so that its dropped bits are at hand when words
  // 0 to 5 fill the ring. Each word arrives three steps after its read.
  assign load_dropped = state == LOAD && step == 6'd3;
  assign fill_stored  = state == LOAD && step >= 6'd5 && step <= 6'd16;

  always_comb begin
    case (state)
      RESIDUAL: rotate = beat && issue_position == 4'd8 && issue_branch != 2'd3;
      ENERGY:   rotate = beat && step != 6'd2 && step != 6'd4 && step != 6'd23;
      LOAD:     rotate = step >= 6'd17;
      WRITE:    rotate = step[0];
      default:  rotate = 1'b0;
    endcase
  end

  est_estimate_ring u_ring (
    .clk            (clk),
    .fill_result    (fill_result),
    .fill_stored    (fill_stored),
    .rotate         (rotate),
    .result_re      (result_re),
    .result_im      (result_im),
    .stored         (stored_lane),
    .stored_dropped (dropped_bits[1:0]),
    .taps_re        (taps_re),
    .taps_im        (taps_im),
    .used           (res_hu)
  );

  est_datapath u_datapath (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mac_issue            (mac_issue),
    .residual_issue       (residual_issue),
    .energy_issue         (energy_issue),
    .part                 (beat),
    .energy_from_last_tap (energy_from_last_tap),
    .energy_of_second     (energy_of_second),
    .stats_clear          (state == MAC_DRAIN && drain_count == 2'd2),
    .fit                  (pass_fit),
    .unknown              (issue_unknown),
    .position             (issue_position),
    .sample               (sample),
    .taps_re              (taps_re),
    .taps_im              (taps_im),
    .result_valid         (result_valid),
    .result_re            (result_re),
    .result_im            (result_im),
    .pres                 (pres),
    .energy_first         (energy_first),
    .energy_second        (energy_second)
  );

  // write-back, word w from entries 2w and 2w + 1, re then im of each
  logic        write_issue;
  logic [16:0] write_component;
  logic        narrow_valid;
  logic        narrow_word_end;
  logic [3:0]  narrow_word;
  logic [15:0] narrowed;
  logic        narrow_dropped;

  assign write_issue     = state == WRITE;
  assign write_component = step[0] ? taps_im[0] : taps_re[0];

  est_narrow u_narrow (
    .clk      (clk),
    .load     (write_issue),
    .estimate (write_component),
    .narrowed (narrowed),
    .dropped  (narrow_dropped)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_valid <= 1'b0;
    end else begin
      narrow_valid <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    narrow_word_end <= step[1:0] == 2'd3;
    narrow_word     <= step[5:2];
  end

  // kept entry reads, word 13 and then words 0 to 5
  logic [3:0] load_word;

  assign load_word = step == 6'd0 ? 4'd13 : {1'b0, step[3:1] - 3'd1};

  // channel store port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chs_en   <= 1'b0;
      chs_we   <= 1'b0;
      chs_addr <= '0;
    end else begin
      chs_en <= 1'b0;
      chs_we <= 1'b0;
      if (narrow_valid && narrow_word_end) begin
        chs_en   <= 1'b1;
        chs_we   <= 1'b1;
        chs_addr <= {entry, narrow_word};
      end
      if (state == WRITE_TAIL) begin
        chs_en   <= 1'b1;
        chs_we   <= 1'b1;
        chs_addr <= {entry, 3'b110, drain_count[0]};
      end
      if (state == LOAD && !step[0] && step <= 6'd12) begin
        chs_en   <= 1'b1;
        chs_addr <= {entry, load_word};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (narrow_valid) begin
      chs_wdata <= {narrowed, chs_wdata[63:16]};
    end else if (state == WRITE_TAIL && !drain_count[0]) begin
      chs_wdata <= {32'd0, res_ed};
    end else if (state == WRITE_TAIL) begin
      chs_wdata <= {16'd0, dropped_bits};
    end
  end

  // Dropped bits, bit 2e for the real part of entry e and the next for the
  // imaginary part. The write-back shifts them in one a cycle as they leave
  // the narrowing, and a kept entry shifts them out two a fill.
  always_ff @(posedge clk) begin
    if (narrow_valid) begin
      dropped_bits <= {narrow_dropped, dropped_bits[47:1]};
    end else if (load_dropped) begin
      dropped_bits <= chs_rdata[47:0];
    end else if (fill_stored) begin
      dropped_bits <= {2'd0, dropped_bits[47:2]};
    end
  end

endmodule
