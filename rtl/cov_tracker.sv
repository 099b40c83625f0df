// Interference-plus-noise covariance of the four branches. R is held as
// eight 64-bit words in covariance-store order and rotates through one
// update stage, so a pass of eight words updates every value or moves every
// word to or from the store. An update takes one cycle a word on four
// multipliers, or two cycles on the two fitted at one ACS unit. A read pass
// fetches a seed entry, or makes a scaled identity, either into R or out to
// the weight engine, which also receives the updated words of each
// snapshot pass.
module cov_tracker
  import gardant_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // burst and half
  input  logic         chain_start,
  input  logic [2:0]   start_carrier,
  input  logic [1:0]   start_ts,
  input  logic [1:0]   start_ff_shift,
  input  logic [31:0]  start_pres,
  input  logic         half_start,
  input  logic         half_dir,
  input  logic         seed_request,
  output logic         seed_identity,

  // covariance words to the weight engine
  input  logic         stream_request,
  input  logic         stream_next,
  output logic         stream_accept,
  output logic         load_valid,
  output logic [63:0]  load_word,

  // update
  input  logic         update_go,
  input  logic         update_last,
  input  logic         update_snapshot,
  input  logic [5:0]   best_sym,
  input  logic [47:0]  sample,
  output logic         sample_late,
  input  logic [311:0] hh,
  output logic         accept,
  output logic         cov_idle,

  // covariance store
  output logic         cvs_en,
  output logic         cvs_we,
  output logic [7:0]   cvs_addr,
  output logic [63:0]  cvs_wdata,
  input  logic [63:0]  cvs_rdata
);

  // real multipliers of the update
  localparam int PRODUCTS = (ACS_UNITS >= 2) ? 4 : 2;
  localparam int UPDATE_CYCLES = 8 * 4 / PRODUCTS;

  // burst descriptor
  logic [2:0]  carrier;
  logic [1:0]  timeslot;
  logic [2:0]  forget;
  logic [31:0] pres;
  logic        backward;

  // the entry address is reset so that the store address is never unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= 3'd0;
      timeslot <= 2'd0;
    end else if (chain_start) begin
      carrier <= start_carrier;
      timeslot <= start_ts;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_start) begin
      forget <= 3'd3 + 3'(start_ff_shift);
      pres <= start_pres;
    end
    if (half_start) begin
      backward <= half_dir;
    end
  end

  // store valid bits
  logic [31:0] entry_valid;
  logic [4:0]  entry;
  logic [4:0]  next_entry;

  assign entry = {carrier, timeslot};
  assign next_entry = {start_carrier, start_ts};

  // Read passes. A pass for the prepared burst takes its entry, Pres and
  // forgetting shift straight from the descriptor inputs, which hold until
  // its chain_start.
  logic       pass_active;
  logic       pass_to_stage;
  logic       pass_next;
  logic       pass_from_store;
  logic [3:0] pass_count;
  logic       stage_pending;
  logic       writeback_done;
  logic       stage_begin;
  logic       stream_blocked;
  logic [4:0] pass_entry;

  assign pass_entry = pass_next ? next_entry : entry;

  // identity seed value max(1, min(2^31 - 1, (Pres << F) >> 5))
  logic [31:0] pass_pres;
  logic [2:0]  pass_forget;
  logic [37:0] scaled_pres;
  logic [31:0] identity_value;

  assign pass_pres = pass_next ? start_pres : pres;
  assign pass_forget = pass_next ? 3'd3 + 3'(start_ff_shift) : forget;
  assign scaled_pres = ({6'd0, pass_pres} << pass_forget) >> 5;

  always_comb begin
    if (scaled_pres > 38'h007fff_ffff) begin
      identity_value = 32'h7fff_ffff;
    end else if (scaled_pres == 38'd0) begin
      identity_value = 32'd1;
    end else begin
      identity_value = scaled_pres[31:0];
    end
  end

  // update and write-back sequencing
  logic       updating;
  logic [4:0] update_count;
  logic [2:0] update_word;
  logic       update_half;
  logic       snapshot_pass;
  logic       write_pending;
  logic       writing;
  logic [2:0] write_count;
  logic       stage_pass;

  assign stage_pass = pass_active && pass_to_stage;
  assign cov_idle = !stage_pending && !stage_pass && !updating && !writing && !write_pending;

  // The last cycle of an update only rotates the last word in, from
  // products already registered, so the next update may start there.
  assign accept = !stage_pending && !stage_pass && !writing && !write_pending && (!updating || update_count == 5'(UPDATE_CYCLES));

  // The prepared burst's entry is read only after the current burst has
  // written the same entry back.
  assign stream_blocked = stream_next && (next_entry == entry) && !writeback_done;
  assign stage_begin = stage_pending && !pass_active && !updating && !writing && !write_pending;
  assign stream_accept = stream_request && !stream_blocked && !stage_pending && !pass_active && !writing && !write_pending;

  // error vector
  logic signed [11:0] error_re [4];
  logic signed [11:0] error_im [4];

  function automatic logic signed [11:0] clamp12(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'sh7ff;
    end else if (value < -17'sd2048) begin
      return 12'sh800;
    end
    return 12'(value);
  endfunction

  function automatic logic signed [31:0] clamp32(input logic signed [33:0] value);
    if (value > 34'sh0_7fff_ffff) begin
      return 32'sh7fff_ffff;
    end else if (value < -34'sh0_8000_0000) begin
      return 32'sh8000_0000;
    end
    return 32'(value);
  endfunction

  // Branches 0 and 1 are formed with the update and branches 2 and 3 a
  // cycle later, just in time for the second store word.
  logic               error_late;
  logic [5:0]         symbols_held;
  logic [5:0]         symbols;
  logic signed [11:0] error_next_re [2];
  logic signed [11:0] error_next_im [2];

  assign error_late = updating && (update_count == 5'd0);
  assign sample_late = error_late;
  assign symbols = error_late ? symbols_held : best_sym;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0]         branch;
      logic signed [15:0] model_re;
      logic signed [15:0] model_im;
      branch = {error_late, 1'(lane)};
      model_re = 16'sd0;
      model_im = 16'sd0;
      for (int tap = 0; tap < 3; tap++) begin
        logic signed [12:0] channel_re;
        logic signed [12:0] channel_im;
        logic [1:0]         symbol;
        logic signed [12:0] selected_re;
        logic signed [12:0] selected_im;
        channel_re = hh[(2 * (4 * tap + 32'(branch))) * 13 +: 13];
        channel_im = hh[(2 * (4 * tap + 32'(branch)) + 1) * 13 +: 13];
        symbol = backward ? symbols[2 * (2 - tap) +: 2] : symbols[2 * tap +: 2];
        // j^a: swap for odd a, negate re for a = 1, 2 and im for a = 2, 3
        selected_re = symbol[0] ? channel_im : channel_re;
        selected_im = symbol[0] ? channel_re : channel_im;
        model_re = model_re + ((symbol[1] ^ symbol[0]) ? -16'(selected_re) : 16'(selected_re));
        model_im = model_im + (symbol[1] ? -16'(selected_im) : 16'(selected_im));
      end
      error_next_re[lane] = clamp12(17'(signed'(sample[24 * lane +: 12])) - 17'(model_re));
      error_next_im[lane] = clamp12(17'(signed'(sample[24 * lane + 12 +: 12])) - 17'(model_im));
    end
  end

  // four products of one store word
  logic               product_diagonal;
  logic               product_valid;
  logic signed [23:0] product [4];
  logic signed [11:0] factor_a [4];
  logic signed [11:0] factor_b [4];
  logic [1:0]         pair_first;
  logic [1:0]         pair_second;

  always_comb begin
    // words 2..7 hold pairs 01, 02, 03, 12, 13, 23
    case (update_word)
      3'd2: begin
        pair_first = 2'd0;
        pair_second = 2'd1;
      end
      3'd3: begin
        pair_first = 2'd0;
        pair_second = 2'd2;
      end
      3'd4: begin
        pair_first = 2'd0;
        pair_second = 2'd3;
      end
      3'd5: begin
        pair_first = 2'd1;
        pair_second = 2'd2;
      end
      3'd6: begin
        pair_first = 2'd1;
        pair_second = 2'd3;
      end
      default: begin
        pair_first = 2'd2;
        pair_second = 2'd3;
      end
    endcase

    if (update_word[2:1] == 2'd0) begin
      // two diagonal entries
      factor_a[0] = error_re[2 * update_word[0]];
      factor_b[0] = error_re[2 * update_word[0]];
      factor_a[1] = error_im[2 * update_word[0]];
      factor_b[1] = error_im[2 * update_word[0]];
      factor_a[2] = error_re[2 * update_word[0] + 1];
      factor_b[2] = error_re[2 * update_word[0] + 1];
      factor_a[3] = error_im[2 * update_word[0] + 1];
      factor_b[3] = error_im[2 * update_word[0] + 1];
    end else begin
      // conj(e_j) e_i
      factor_a[0] = error_re[pair_first];
      factor_b[0] = error_re[pair_second];
      factor_a[1] = error_im[pair_first];
      factor_b[1] = error_im[pair_second];
      factor_a[2] = error_im[pair_first];
      factor_b[2] = error_re[pair_second];
      factor_a[3] = error_re[pair_first];
      factor_b[3] = error_im[pair_second];
    end
  end

  // With two multipliers a word takes two cycles, the low half first.
  logic multiply;
  logic word_done;

  assign multiply = updating && (update_count < 5'(UPDATE_CYCLES));
  assign word_done = multiply && (PRODUCTS == 4 || update_half);

  if (PRODUCTS == 4) begin : g_four
    assign update_word = update_count[2:0];
    assign update_half = 1'b0;

    always_ff @(posedge clk) begin
      if (multiply) begin
        for (int index = 0; index < 4; index++) begin
          product[index] <= factor_a[index] * factor_b[index];
        end
      end
    end
  end else begin : g_two
    assign update_word = update_count[3:1];
    assign update_half = update_count[0];

    always_ff @(posedge clk) begin
      if (multiply) begin
        for (int index = 0; index < 2; index++) begin
          product[2 * 32'(update_half) + index] <= factor_a[2 * 32'(update_half) + index] * factor_b[2 * 32'(update_half) + index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      product_diagonal <= (update_word[2:1] == 2'd0);
    end
  end

  // head word update
  logic [63:0]        stage [8];
  logic signed [31:0] head_low;
  logic signed [31:0] head_high;
  logic signed [31:0] updated_low;
  logic signed [31:0] updated_high;
  logic signed [33:0] increment_low;
  logic signed [33:0] increment_high;

  assign head_low = stage[0][31:0];
  assign head_high = stage[0][63:32];
  assign increment_low = 34'(product[0]) + 34'(product[1]);
  assign increment_high = product_diagonal ? 34'(product[2]) + 34'(product[3]) : 34'(product[2]) - 34'(product[3]);
  assign updated_low = clamp32(34'(head_low) - 34'(head_low >>> forget) + increment_low);
  assign updated_high = clamp32(34'(head_high) - 34'(head_high >>> forget) + increment_high);

  // incoming word of a read pass
  logic [63:0] seed_word;
  logic        seed_diagonal;

  // words 0 and 1 arrive at counts 2 and 3
  assign seed_diagonal = (pass_count[3:1] == 3'd1);

  always_comb begin
    if (pass_from_store) begin
      seed_word = cvs_rdata;
    end else if (seed_diagonal) begin
      seed_word = {identity_value, identity_value};
    end else begin
      seed_word = 64'd0;
    end
  end

  // rotation
  logic        rotate;
  logic [63:0] rotate_in;

  always_comb begin
    rotate = 1'b0;
    rotate_in = stage[0];
    if (stage_pass && pass_count >= 4'd2) begin
      rotate = 1'b1;
      rotate_in = seed_word;
    end else if (product_valid) begin
      rotate = 1'b1;
      rotate_in = {updated_high, updated_low};
    end else if (writing) begin
      rotate = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rotate) begin
      for (int index = 0; index < 7; index++) begin
        stage[index] <= stage[index + 1];
      end
      stage[7] <= rotate_in;
    end
    if (update_go) begin
      symbols_held <= best_sym;
      error_re[0] <= error_next_re[0];
      error_im[0] <= error_next_im[0];
      error_re[1] <= error_next_re[1];
      error_im[1] <= error_next_im[1];
    end
    if (error_late) begin
      error_re[2] <= error_next_re[0];
      error_im[2] <= error_next_im[0];
      error_re[3] <= error_next_re[1];
      error_im[3] <= error_next_im[1];
    end
  end

  // words to the engine
  assign load_valid = (pass_active && !pass_to_stage && pass_count >= 4'd2) || (product_valid && snapshot_pass);
  assign load_word = pass_active ? seed_word : {updated_high, updated_low};

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_to_stage <= 1'b0;
      pass_next <= 1'b0;
      pass_from_store <= 1'b0;
      pass_count <= 4'd0;
      stage_pending <= 1'b0;
      writeback_done <= 1'b1;
      seed_identity <= 1'b0;
      updating <= 1'b0;
      update_count <= 5'd0;
      snapshot_pass <= 1'b0;
      product_valid <= 1'b0;
      write_pending <= 1'b0;
      writing <= 1'b0;
      write_count <= 3'd0;
      entry_valid <= 32'd0;
    end else begin
      // seed of R at the burst start and when the forward half is prepared
      if (chain_start) begin
        seed_identity <= !entry_valid[next_entry];
        writeback_done <= 1'b0;
      end
      if (chain_start || seed_request) begin
        stage_pending <= 1'b1;
      end else if (stage_begin) begin
        stage_pending <= 1'b0;
      end

      // read passes
      if (stage_begin || stream_accept) begin
        pass_active <= 1'b1;
        pass_to_stage <= stage_begin;
        pass_next <= !stage_begin && stream_next && !chain_start;
        pass_count <= 4'd0;
      end else if (pass_active) begin
        pass_count <= pass_count + 4'd1;
        if (pass_count == 4'd9) begin
          pass_active <= 1'b0;
        end
        if (chain_start) begin
          pass_next <= 1'b0;
        end
      end
      if (pass_active && pass_count == 4'd0) begin
        pass_from_store <= entry_valid[pass_entry];
      end

      // update pass
      product_valid <= word_done;
      if (update_go) begin
        updating <= 1'b1;
        update_count <= 5'd0;
        snapshot_pass <= update_snapshot;
        write_pending <= update_last;
      end else if (updating) begin
        update_count <= update_count + 5'd1;
        if (update_count == 5'(UPDATE_CYCLES)) begin
          updating <= 1'b0;
        end
      end

      // write-back pass after the last update
      if (write_pending && !updating && !pass_active) begin
        write_pending <= 1'b0;
        writing <= 1'b1;
        write_count <= 3'd0;
        entry_valid[entry] <= 1'b0;
      end else if (writing) begin
        write_count <= write_count + 3'd1;
        if (write_count == 3'd7) begin
          writing <= 1'b0;
          writeback_done <= 1'b1;
          entry_valid[entry] <= 1'b1;
        end
      end
    end
  end

  // The first read goes out in the cycle the valid bit is looked up.
  logic pass_from_store_now;

  assign pass_from_store_now = (pass_count == 4'd0) ? entry_valid[pass_entry] : pass_from_store;

  // store port
  always_comb begin
    cvs_en = 1'b0;
    cvs_we = 1'b0;
    cvs_addr = {pass_entry, pass_count[2:0]};
    cvs_wdata = stage[0];
    if (writing) begin
      cvs_en = 1'b1;
      cvs_we = 1'b1;
      cvs_addr = {entry, write_count};
    end else if (pass_active && pass_from_store_now && pass_count < 4'd8) begin
      cvs_en = 1'b1;
    end
  end

endmodule
