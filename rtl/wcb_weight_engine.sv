// Whitening weights and effective taps from one covariance. The eight
// covariance words are shifted in as the tracker or the store delivers
// them, normalized in place, then factored as L D L^H with
// right-looking column updates, so each pivot's divide starts as soon as its
// last update lands and the forward solves run beside it. The back
// substitution interleaves the three taps and never waits, while a smaller
// second multiplier sums the gain and later shares the taps.
module wcb_weight_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_valid,
  input  logic [63:0]  load_word,
  input  logic [311:0] hh,
  input  logic         out_free,
  output logic         busy,
  output logic         done,
  output logic [431:0] weights,
  output logic [159:0] taps
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_LOAD,
    ST_MAX,
    ST_NORM,
    ST_DELTA,
    ST_DIVIDE,
    ST_LOWER,
    ST_OUTER,
    ST_UPDATE,
    ST_SCALE,
    ST_BACKWARD,
    ST_SHIFT,
    ST_TAPS,
    ST_FINISH
  } state_t;

  // multiplier modes
  typedef enum logic [1:0] {
    MODE_MUL,
    MODE_CONJ_A,
    MODE_CONJ_B,
    MODE_WIDE
  } mode_t;

  // result destinations
  typedef enum logic [2:0] {
    POST_LOWER,
    POST_OUTER,
    POST_UPDATE,
    POST_FORWARD,
    POST_SCALE,
    POST_BACKWARD,
    POST_TAP
  } post_t;

  // operand sources
  typedef enum logic [1:0] {
    A_PAIR,
    A_SCRATCH,
    A_WEIGHT
  } a_source_t;

  typedef enum logic [1:0] {
    B_PAIR,
    B_INVERSE,
    B_DIAGONAL,
    B_CHANNEL
  } b_source_t;

  state_t state;

  // Matrix: the diagonal, then the lower pairs (1,0), (2,0), (3,0), (2,1),
  // (3,1), (3,2). They hold R, then A, then the running updates, then D
  // and L.
  logic signed [31:0] diagonal [4];
  logic signed [31:0] pair_re [6];
  logic signed [31:0] pair_im [6];
  logic [30:0]        inverse [4];

  // Scratch holds v, u and wr of tap l and row i at 4l + i. During the
  // factorization the outer products use the slots of rows 2 and 3, which
  // the forward solve reaches only after the columns that need them.
  logic signed [24:0] scratch_re [12];
  logic signed [24:0] scratch_im [12];

  logic [4:0]         norm_shift;
  logic signed [8:0]  loading;
  logic signed [47:0] gain;
  logic signed [5:0]  weight_shift;

  logic [2:0] load_count;
  logic [1:0] column;
  logic [1:0] row;
  logic [2:0] count_a;
  logic [1:0] count_b;
  logic [1:0] count_c;
  logic       issue_done;
  logic [2:0] phase_cycle;

  // hh unpacked
  logic signed [12:0] hh_re [12];
  logic signed [12:0] hh_im [12];

  for (genvar index = 0; index < 12; index++) begin : g_hh
    assign hh_re[index] = hh[(2 * index) * 13 +: 13];
    assign hh_im[index] = hh[(2 * index + 1) * 13 +: 13];
  end

  // helpers
  function automatic logic signed [47:0] clamp(input logic signed [48:0] value, input int bits);
    logic signed [48:0] top;
    logic signed [48:0] bottom;
    top = (49'sd1 <<< (bits - 1)) - 49'sd1;
    bottom = -(49'sd1 <<< (bits - 1));
    if (value > top) begin
      return 48'(top);
    end else if (value < bottom) begin
      return 48'(bottom);
    end
    return 48'(value);
  endfunction

  function automatic logic [2:0] pair_of(input logic [1:0] high, input logic [1:0] low);
    if (low == 2'd0) begin
      return 3'(high) - 3'd1;
    end else if (low == 2'd1) begin
      return 3'(high) + 3'd1;
    end
    return 3'd5;
  endfunction

  // Update list entries 0..5 are (1,1), (2,1), (3,1), (2,2), (3,2) and
  // (3,3). Column j updates the entries whose column is above j.
  function automatic logic [1:0] list_row(input logic [2:0] entry);
    case (entry)
      3'd0: return 2'd1;
      3'd1: return 2'd2;
      3'd3: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] list_column(input logic [2:0] entry);
    case (entry)
      3'd0: return 2'd1;
      3'd1: return 2'd1;
      3'd2: return 2'd1;
      3'd3: return 2'd2;
      3'd4: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [2:0] list_first(input logic [1:0] pivot);
    case (pivot)
      2'd0: return 3'd0;
      2'd1: return 3'd3;
      default: return 3'd5;
    endcase
  endfunction

  function automatic logic [3:0] outer_slot(input logic [2:0] entry);
    case (entry)
      3'd0: return 4'd2;
      3'd1: return 4'd6;
      3'd2: return 4'd10;
      3'd3: return 4'd7;
      3'd4: return 4'd11;
      default: return 4'd3;
    endcase
  endfunction

  // leading one of the largest diagonal entry
  logic signed [31:0] largest;
  logic [4:0]         leading;

  always_comb begin
    largest = diagonal[0];
    for (int index = 1; index < 4; index++) begin
      if (diagonal[index] > largest) begin
        largest = diagonal[index];
      end
    end
    leading = 5'd0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (largest[bit_index] && !largest[31]) begin
        leading = 5'(bit_index);
      end
    end
  end

  // normalization, four values a cycle: the diagonal first, then two pairs
  logic signed [31:0] norm_in [4];
  logic [2:0]         norm_pair;

  assign norm_pair = 3'({count_a[1:0], 1'b0}) - 3'd2;
  logic signed [15:0] normalized [4];
  logic signed [15:0] diagonal_max;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (count_a[1:0] == 2'd0) begin
        norm_in[lane] = diagonal[lane];
      end else if (lane[0]) begin
        norm_in[lane] = pair_im[norm_pair + 3'(lane / 2)];
      end else begin
        norm_in[lane] = pair_re[norm_pair + 3'(lane / 2)];
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_norm
    logic signed [44:0] widened;
    logic signed [44:0] shifted;
    assign widened = {norm_in[lane], 13'd0};
    assign shifted = widened >>> norm_shift;
    assign normalized[lane] = 16'(clamp(49'(shifted), 16));
  end

  always_comb begin
    diagonal_max = normalized[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (normalized[lane] > diagonal_max) begin
        diagonal_max = normalized[lane];
      end
    end
  end

  // weight from wr, shifted either way by ws (-25 .. 14)
  function automatic logic signed [17:0] weight_of(input logic signed [23:0] value, input logic signed [5:0] amount);
    logic signed [48:0] widened;
    logic signed [48:0] shifted;
    widened = {value, 25'd0};
    shifted = widened >>> (6'(amount) + 6'd25);
    return 18'(clamp(shifted, 18));
  endfunction

  logic signed [5:0] gain_shift;

  always_comb begin
    gain_shift = 6'sd0;
    for (int bit_index = 0; bit_index < 47; bit_index++) begin
      if (gain[bit_index] && !gain[47]) begin
        gain_shift = 6'(bit_index - 25);
      end
    end
  end

  // divider
  logic        divider_start;
  logic [15:0] divider_input;
  logic        divider_busy;
  logic [30:0] divider_quotient;
  logic        divide_launched;

  wcb_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divider_start),
    .divisor  (divider_input),
    .busy     (divider_busy),
    .quotient (divider_quotient)
  );

  // operation issue
  logic        issue;
  mode_t       issue_mode;
  post_t       issue_post;
  logic        issue_first;
  logic        issue_last;
  logic [3:0]  issue_dest;
  a_source_t   a_source;
  logic [3:0]  a_index;
  b_source_t   b_source;
  logic [3:0]  b_index;
  logic        phase_end;

  // tap groups: the main multiplier takes n = 0 then -2, the second one
  // n = -1, 1 then 2
  logic signed [2:0] main_offset;
  logic [1:0]        main_low;
  logic [1:0]        main_high;
  logic              main_taps_done;

  always_comb begin
    main_offset = count_a[0] ? -3'sd2 : 3'sd0;
    main_low = count_a[0] ? 2'd2 : 2'd0;
    main_high = 2'd2;
  end

  always_comb begin
    issue = 1'b0;
    issue_mode = MODE_MUL;
    issue_post = POST_LOWER;
    issue_first = 1'b1;
    issue_last = 1'b1;
    issue_dest = 4'd0;
    a_source = A_PAIR;
    a_index = 4'd0;
    b_source = B_PAIR;
    b_index = 4'd0;
    phase_end = 1'b0;

    case (state)
      // forward solve rows, then u of rows 0..2 while the last divide runs
      ST_DIVIDE: begin
        if (!issue_done && column != 2'd0) begin
          issue = 1'b1;
          if (row == 2'd3 && column == 2'd3 && count_a[2]) begin
            // u_i = sat24((v_i * inv_i) >>> 16), tap count_b, row count_c
            issue_mode = MODE_WIDE;
            issue_post = POST_SCALE;
            issue_dest = {count_b, count_c};
            a_source = A_SCRATCH;
            a_index = {count_b, count_c};
            b_source = B_INVERSE;
            b_index = {2'd0, count_c};
            phase_end = (count_b == 2'd2) && (count_c == 2'd2);
          end else begin
            // v_i = sat20(b_i - (sum L_ik v_k) >>> 12), row = column
            issue_mode = MODE_MUL;
            issue_post = POST_FORWARD;
            issue_first = (count_c == 2'd0);
            issue_last = (count_c == column - 2'd1);
            issue_dest = {count_b, column};
            a_source = A_SCRATCH;
            a_index = {count_b, count_c};
            b_source = B_PAIR;
            b_index = {1'b0, pair_of(column, count_c)};
            phase_end = (count_b == 2'd2) && issue_last && (column != 2'd3);
          end
        end
      end

      // L_ij = sat18((num * inv_j) >>> 18), i = column + 1 + count_a
      ST_LOWER: begin
        issue = !issue_done;
        issue_mode = MODE_WIDE;
        issue_post = POST_LOWER;
        issue_dest = {1'b0, pair_of(2'(column + 2'd1 + count_a[1:0]), column)};
        a_source = A_PAIR;
        a_index = issue_dest;
        b_source = B_INVERSE;
        b_index = {2'd0, column};
        phase_end = (2'(count_a) == 2'd2 - column);
      end

      // x = (L_rj * conj(L_cj)) >>> 12
      ST_OUTER: begin
        issue = !issue_done;
        issue_mode = MODE_CONJ_B;
        issue_post = POST_OUTER;
        issue_dest = outer_slot(count_a);
        a_source = A_PAIR;
        a_index = {1'b0, pair_of(list_row(count_a), column)};
        b_source = B_PAIR;
        b_index = {1'b0, pair_of(list_column(count_a), column)};
        phase_end = (count_a == 3'd5);
      end

      // entry (r, c) -= (x * D_j) >>> 12, the next pivot first
      ST_UPDATE: begin
        issue = 1'b1;
        issue_mode = MODE_MUL;
        issue_post = POST_UPDATE;
        issue_dest = {count_a == list_first(column), count_a};
        a_source = A_SCRATCH;
        a_index = outer_slot(count_a);
        b_source = B_DIAGONAL;
        b_index = {2'd0, column};
        phase_end = (count_a == 3'd5);
      end

      // u_3
      ST_SCALE: begin
        issue = !issue_done;
        issue_mode = MODE_WIDE;
        issue_post = POST_SCALE;
        issue_dest = {count_b, 2'd3};
        a_source = A_SCRATCH;
        a_index = {count_b, 2'd3};
        b_source = B_INVERSE;
        b_index = 4'd3;
        phase_end = (count_b == 2'd2);
      end

      // wr_i = sat24(u_i - (sum conj(L_ki) wr_k) >>> 12), row i, tap
      // count_b, k = count_c from 3 down, so wr_(i+1) is read last
      ST_BACKWARD: begin
        issue = !issue_done;
        issue_mode = MODE_CONJ_B;
        issue_post = POST_BACKWARD;
        issue_first = (count_c == 2'd3);
        issue_last = (count_c == row + 2'd1);
        issue_dest = {count_b, row};
        a_source = A_SCRATCH;
        a_index = {count_b, count_c};
        b_source = B_PAIR;
        b_index = {1'b0, pair_of(count_c, row)};
        phase_end = (row == 2'd0) && (count_b == 2'd2) && issue_last;
      end

      // g_n = sat16((sum conj(w_l) hh_(l+n)) >>> 14)
      ST_TAPS: begin
        issue = !main_taps_done;
        issue_mode = MODE_CONJ_A;
        issue_post = POST_TAP;
        issue_first = (count_b == main_low) && (count_c == 2'd0);
        issue_last = (count_b == main_high) && (count_c == 2'd3);
        issue_dest = 4'(32'(main_offset) + 2);
        a_source = A_WEIGHT;
        a_index = {count_b, count_c};
        b_source = B_CHANNEL;
        b_index = 4'(4 * (32'(count_b) + 32'(main_offset)) + 32'(count_c));
        phase_end = count_a[0] && issue_last;
      end

      default: begin
      end
    endcase
  end

  // read ports
  logic signed [17:0] weight_re;
  logic signed [17:0] weight_im;
  logic signed [27:0] read_a_re;
  logic signed [27:0] read_a_im;
  logic signed [17:0] read_b_re;
  logic signed [17:0] read_b_im;

  assign weight_re = weight_of(scratch_re[a_index][23:0], weight_shift);
  assign weight_im = weight_of(scratch_im[a_index][23:0], weight_shift);

  always_comb begin
    case (a_source)
      A_PAIR: begin
        read_a_re = pair_re[a_index[2:0]][27:0];
        read_a_im = pair_im[a_index[2:0]][27:0];
      end
      A_SCRATCH: begin
        read_a_re = 28'(scratch_re[a_index]);
        read_a_im = 28'(scratch_im[a_index]);
      end
      default: begin
        read_a_re = 28'(weight_re);
        read_a_im = 28'(weight_im);
      end
    endcase

    case (b_source)
      B_PAIR: begin
        read_b_re = pair_re[b_index[2:0]][17:0];
        read_b_im = pair_im[b_index[2:0]][17:0];
      end
      B_INVERSE: begin
        read_b_re = {2'b00, inverse[b_index[1:0]][15:0]};
        read_b_im = {3'b000, inverse[b_index[1:0]][30:16]};
      end
      B_DIAGONAL: begin
        read_b_re = diagonal[b_index[1:0]][17:0];
        read_b_im = 18'sd0;
      end
      default: begin
        read_b_re = 18'(hh_re[b_index]);
        read_b_im = 18'(hh_im[b_index]);
      end
    endcase
  end

  // main multiplier pipeline: operands, products, sum, write-back
  logic               operand_valid;
  mode_t              operand_mode;
  post_t              operand_post;
  logic               operand_first;
  logic               operand_last;
  logic [3:0]         operand_dest;
  logic signed [27:0] operand_a_re;
  logic signed [27:0] operand_a_im;
  logic signed [17:0] operand_b_re;
  logic signed [17:0] operand_b_im;

  logic               product_valid;
  mode_t              product_mode;
  post_t              product_post;
  logic               product_first;
  logic               product_last;
  logic [3:0]         product_dest;
  logic signed [45:0] product [4];

  logic               sum_valid;
  post_t              sum_post;
  logic [3:0]         sum_dest;

  logic               pipeline_empty;

  assign pipeline_empty = !operand_valid && !product_valid && !sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      sum_valid <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_mode <= issue_mode;
      operand_post <= issue_post;
      operand_first <= issue_first;
      operand_last <= issue_last;
      operand_dest <= issue_dest;
      operand_a_re <= read_a_re;
      operand_a_im <= read_a_im;
      operand_b_re <= read_b_re;
      operand_b_im <= read_b_im;
    end
    if (operand_valid) begin
      product_mode <= operand_mode;
      product_post <= operand_post;
      product_first <= operand_first;
      product_last <= operand_last;
      product_dest <= operand_dest;
      product[0] <= operand_a_re * operand_b_re;
      product[1] <= operand_a_im * operand_b_im;
      product[2] <= operand_a_re * operand_b_im;
      product[3] <= operand_a_im * operand_b_re;
    end
  end

  logic signed [63:0] combined_re;
  logic signed [63:0] combined_im;
  logic signed [63:0] running_re;
  logic signed [63:0] running_im;
  logic signed [63:0] total_re;
  logic signed [63:0] total_im;

  always_comb begin
    case (product_mode)
      MODE_MUL: begin
        combined_re = 64'(product[0]) - 64'(product[1]);
        combined_im = 64'(product[2]) + 64'(product[3]);
      end
      MODE_CONJ_A: begin
        combined_re = 64'(product[0]) + 64'(product[1]);
        combined_im = 64'(product[2]) - 64'(product[3]);
      end
      MODE_CONJ_B: begin
        combined_re = 64'(product[0]) + 64'(product[1]);
        combined_im = 64'(product[3]) - 64'(product[2]);
      end
      default: begin
        combined_re = 64'(product[0]) + (64'(product[2]) <<< 16);
        combined_im = 64'(product[3]) + (64'(product[1]) <<< 16);
      end
    endcase
    total_re = product_first ? combined_re : running_re + combined_re;
    total_im = product_first ? combined_im : running_im + combined_im;
  end

  // A finished sum is written back in the next cycle, before a later
  // product can have replaced it in the running register.
  logic signed [63:0] sum_re;
  logic signed [63:0] sum_im;

  assign sum_re = running_re;
  assign sum_im = running_im;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      running_re <= total_re;
      running_im <= total_im;
    end
    if (product_valid && product_last) begin
      sum_post <= product_post;
      sum_dest <= product_dest;
    end
  end

  // write-back: one shift, one base and one saturation per component
  logic [1:0]         result_row;
  logic [1:0]         result_column;
  logic               result_on_diagonal;
  logic [2:0]         result_pair;
  logic signed [47:0] scaled_re;
  logic signed [47:0] scaled_im;
  logic signed [47:0] base_re;
  logic signed [47:0] base_im;
  logic signed [48:0] difference_re;
  logic signed [48:0] difference_im;
  logic signed [47:0] result_re;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [47:0] result_im;
  // verilator lint_on UNUSEDSIGNAL

  assign result_row = list_row(sum_dest[2:0]);
  assign result_column = list_column(sum_dest[2:0]);
  assign result_on_diagonal = (result_row == result_column);
  assign result_pair = pair_of(result_row, result_column);

  always_comb begin
    case (sum_post)
      POST_LOWER: begin
        scaled_re = 48'(sum_re >>> 18);
        scaled_im = 48'(sum_im >>> 18);
      end
      POST_SCALE: begin
        scaled_re = 48'(sum_re >>> 16);
        scaled_im = 48'(sum_im >>> 16);
      end
      POST_TAP: begin
        scaled_re = 48'(sum_re >>> 14);
        scaled_im = 48'(sum_im >>> 14);
      end
      default: begin
        scaled_re = 48'(sum_re >>> 12);
        scaled_im = 48'(sum_im >>> 12);
      end
    endcase

    base_re = 48'sd0;
    base_im = 48'sd0;
    case (sum_post)
      POST_UPDATE: begin
        base_re = result_on_diagonal ? 48'(diagonal[result_row]) : 48'(pair_re[result_pair]);
        base_im = result_on_diagonal ? 48'sd0 : 48'(pair_im[result_pair]);
      end
      POST_FORWARD: begin
        base_re = 48'(hh_re[sum_dest]);
        base_im = 48'(hh_im[sum_dest]);
      end
      POST_BACKWARD: begin
        base_re = 48'(scratch_re[sum_dest]);
        base_im = 48'(scratch_im[sum_dest]);
      end
      default: begin
      end
    endcase

    if (sum_post == POST_UPDATE || sum_post == POST_FORWARD || sum_post == POST_BACKWARD) begin
      difference_re = 49'(base_re) - 49'(scaled_re);
      difference_im = 49'(base_im) - 49'(scaled_im);
    end else begin
      difference_re = 49'(scaled_re);
      difference_im = 49'(scaled_im);
    end

    case (sum_post)
      POST_LOWER: begin
        result_re = clamp(difference_re, 18);
        result_im = clamp(difference_im, 18);
      end
      POST_FORWARD: begin
        result_re = clamp(difference_re, 20);
        result_im = clamp(difference_im, 20);
      end
      POST_SCALE,
      POST_BACKWARD: begin
        result_re = clamp(difference_re, 24);
        result_im = clamp(difference_im, 24);
      end
      POST_TAP: begin
        result_re = clamp(difference_re, 16);
        result_im = clamp(difference_im, 16);
      end
      default: begin
        result_re = 48'(difference_re);
        result_im = 48'(difference_im);
      end
    endcase
  end

  // The first update of a column lands on the next pivot, which then
  // starts its divide.
  logic               pivot_landed;
  logic signed [31:0] pivot_value;
  logic signed [31:0] delta_pivot;

  assign pivot_landed = sum_valid && (sum_post == POST_UPDATE) && sum_dest[3];
  assign pivot_value = (result_re < 48'sd1) ? 32'sd1 : 32'(result_re);
  assign delta_pivot = (diagonal[0] + 32'(loading) < 32'sd1) ? 32'sd1 : diagonal[0] + 32'(loading);
  assign divider_start = (state == ST_DELTA) || pivot_landed;
  assign divider_input = (state == ST_DELTA) ? delta_pivot[15:0] : pivot_value[15:0];

  // Second multiplier: the gain terms re(conj(wr) hh), taken in the order
  // wr lands, then the taps n = -1, 1 and 2.
  logic [11:0]        landed;
  logic [1:0]         gain_row;
  logic [1:0]         gain_tap;
  logic               gain_done;
  logic               gain_issue;
  logic signed [2:0]  second_offset;
  logic [1:0]         second_low;
  logic [1:0]         second_high;
  logic [1:0]         second_group;
  logic [1:0]         second_tap;
  logic [1:0]         second_branch;
  logic               tap_issue;
  logic               second_first;
  logic               second_last;
  logic               second_taps_done;
  logic [3:0]         second_weight_index;
  logic [3:0]         second_channel_index;
  logic [3:0]         gain_index;

  assign gain_index = {gain_tap, gain_row};
  assign gain_issue = (state == ST_SCALE || state == ST_BACKWARD) && !gain_done && landed[gain_index];

  always_comb begin
    case (second_group)
      2'd0: second_offset = -3'sd1;
      2'd1: second_offset = 3'sd1;
      default: second_offset = 3'sd2;
    endcase
    second_low = (second_group == 2'd0) ? 2'd1 : 2'd0;
    second_high = (second_group == 2'd0) ? 2'd2 : ((second_group == 2'd1) ? 2'd1 : 2'd0);
    tap_issue = (state == ST_TAPS) && !second_taps_done;
    second_first = (second_tap == second_low) && (second_branch == 2'd0);
    second_last = (second_tap == second_high) && (second_branch == 2'd3);
    second_weight_index = {second_tap, second_branch};
    second_channel_index = 4'(4 * (32'(second_tap) + 32'(second_offset)) + 32'(second_branch));
  end

  logic               second_operand_valid;
  logic               second_operand_gain;
  logic               second_operand_first;
  logic               second_operand_last;
  logic [2:0]         second_operand_dest;
  logic signed [23:0] second_a_re;
  logic signed [23:0] second_a_im;
  logic signed [12:0] second_b_re;
  logic signed [12:0] second_b_im;
  logic               second_product_valid;
  logic               second_product_gain;
  logic               second_product_first;
  logic               second_product_last;
  logic [2:0]         second_product_dest;
  logic signed [36:0] second_product [4];
  logic signed [39:0] second_running_re;
  logic signed [39:0] second_running_im;
  logic signed [39:0] second_total_re;
  logic signed [39:0] second_total_im;
  logic               second_pipeline_empty;

  assign second_pipeline_empty = !second_operand_valid && !second_product_valid;
  assign second_total_re = (second_product_first ? 40'sd0 : second_running_re) + 40'(second_product[0]) + 40'(second_product[1]);
  assign second_total_im = (second_product_first ? 40'sd0 : second_running_im) + 40'(second_product[2]) - 40'(second_product[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_operand_valid <= 1'b0;
      second_product_valid <= 1'b0;
    end else begin
      second_operand_valid <= gain_issue || tap_issue;
      second_product_valid <= second_operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_issue) begin
      second_a_re <= scratch_re[gain_index][23:0];
      second_a_im <= scratch_im[gain_index][23:0];
      second_b_re <= hh_re[gain_index];
      second_b_im <= hh_im[gain_index];
      second_operand_gain <= 1'b1;
      second_operand_first <= 1'b1;
      second_operand_last <= 1'b1;
    end else if (tap_issue) begin
      second_a_re <= 24'(weight_of(scratch_re[second_weight_index][23:0], weight_shift));
      second_a_im <= 24'(weight_of(scratch_im[second_weight_index][23:0], weight_shift));
      second_b_re <= hh_re[second_channel_index];
      second_b_im <= hh_im[second_channel_index];
      second_operand_gain <= 1'b0;
      second_operand_first <= second_first;
      second_operand_last <= second_last;
      second_operand_dest <= 3'(32'(second_offset) + 2);
    end
    if (second_operand_valid) begin
      second_product[0] <= second_a_re * second_b_re;
      second_product[1] <= second_a_im * second_b_im;
      second_product[2] <= second_a_re * second_b_im;
      second_product[3] <= second_a_im * second_b_re;
      second_product_gain <= second_operand_gain;
      second_product_first <= second_operand_first;
      second_product_last <= second_operand_last;
      second_product_dest <= second_operand_dest;
    end
    if (second_product_valid) begin
      second_running_re <= second_total_re;
      second_running_im <= second_total_im;
    end
  end

  // taps and weights out
  logic signed [15:0] tap_re [5];
  logic signed [15:0] tap_im [5];
  logic signed [17:0] out_re [12];
  logic signed [17:0] out_im [12];

  for (genvar index = 0; index < 5; index++) begin : g_taps_out
    assign taps[32 * index +: 32] = {tap_im[index], tap_re[index]};
  end

  for (genvar index = 0; index < 12; index++) begin : g_weights_out
    assign weights[(2 * index) * 18 +: 18] = out_re[index];
    assign weights[(2 * index + 1) * 18 +: 18] = out_im[index];
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      load_count <= 3'd0;
      column <= 2'd0;
      row <= 2'd0;
      count_a <= 3'd0;
      count_b <= 2'd0;
      count_c <= 2'd0;
      issue_done <= 1'b0;
      divide_launched <= 1'b0;
      main_taps_done <= 1'b0;
      second_group <= 2'd0;
      second_tap <= 2'd0;
      second_branch <= 2'd0;
      second_taps_done <= 1'b0;
      phase_cycle <= 3'd0;
      gain_row <= 2'd3;
      gain_tap <= 2'd0;
      gain_done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (phase_cycle != 3'd7) begin
        phase_cycle <= phase_cycle + 3'd1;
      end
      if (gain_issue) begin
        gain_tap <= gain_tap + 2'd1;
        if (gain_tap == 2'd2) begin
          gain_tap <= 2'd0;
          gain_row <= gain_row - 2'd1;
          if (gain_row == 2'd0) begin
            gain_done <= 1'b1;
          end
        end
      end
      if (divider_start) begin
        divide_launched <= 1'b1;
      end

      case (state)
        ST_IDLE: begin
          gain_row <= 2'd3;
          gain_tap <= 2'd0;
          gain_done <= 1'b0;
          load_count <= 3'd1;
          if (load_valid) begin
            busy <= 1'b1;
            state <= ST_LOAD;
          end
        end

        ST_LOAD: begin
          if (load_valid) begin
            load_count <= load_count + 3'd1;
            if (load_count == 3'd7) begin
              state <= ST_MAX;
            end
          end
        end

        ST_MAX: begin
          count_a <= 3'd0;
          state <= ST_NORM;
        end

        ST_NORM: begin
          count_a <= count_a + 3'd1;
          if (count_a == 3'd3) begin
            state <= ST_DELTA;
          end
        end

        ST_DELTA: begin
          column <= 2'd0;
          issue_done <= 1'b0;
          state <= ST_DIVIDE;
        end

        // column's divide, with the forward solve work beside it
        ST_DIVIDE: begin
          if (issue) begin
            if (count_a[2]) begin
              count_c <= count_c + 2'd1;
              if (count_c == 2'd2) begin
                count_c <= 2'd0;
                count_b <= count_b + 2'd1;
              end
            end else if (issue_last) begin
              count_c <= 2'd0;
              count_b <= count_b + 2'd1;
              if (count_b == 2'd2 && column == 2'd3) begin
                count_a <= 3'd4;
                count_b <= 2'd0;
              end
            end else begin
              count_c <= count_c + 2'd1;
            end
            if (phase_end) begin
              issue_done <= 1'b1;
            end
          end
          if ((issue_done || column == 2'd0) && divide_launched && !divider_start && !divider_busy && pipeline_empty) begin
            divide_launched <= 1'b0;
            count_a <= 3'd0;
            count_b <= 2'd0;
            count_c <= 2'd0;
            issue_done <= 1'b0;
            phase_cycle <= 3'd0;
            state <= (column == 2'd3) ? ST_SCALE : ST_LOWER;
          end
        end

        ST_LOWER: begin
          if (!issue_done) begin
            count_a <= count_a + 3'd1;
            if (phase_end) begin
              issue_done <= 1'b1;
            end
          end
          // the first outer product needs only the first L of the column
          if ((issue_done || phase_end) && phase_cycle >= 3'd3) begin
            issue_done <= 1'b0;
            phase_cycle <= 3'd0;
            count_a <= list_first(column);
            state <= ST_OUTER;
          end
        end

        ST_OUTER: begin
          if (!issue_done) begin
            count_a <= count_a + 3'd1;
            if (phase_end) begin
              issue_done <= 1'b1;
              count_a <= list_first(column);
              // six outer products cover the pipeline delay of the first
              if (column == 2'd0) begin
                issue_done <= 1'b0;
                state <= ST_UPDATE;
              end
            end
          end else if (phase_cycle >= 3'd3) begin
            issue_done <= 1'b0;
            state <= ST_UPDATE;
          end
        end

        ST_UPDATE: begin
          count_a <= count_a + 3'd1;
          if (phase_end) begin
            count_a <= 3'd0;
            count_b <= 2'd0;
            count_c <= 2'd0;
            row <= column + 2'd1;
            column <= column + 2'd1;
            state <= ST_DIVIDE;
          end
        end

        // row 2 of tap l needs u_3 of tap l, one pipeline delay later
        ST_SCALE: begin
          if (!issue_done) begin
            count_b <= count_b + 2'd1;
            if (phase_end) begin
              issue_done <= 1'b1;
            end
          end else if (phase_cycle >= 3'd3) begin
            issue_done <= 1'b0;
            row <= 2'd2;
            count_a <= 3'd0;
            count_b <= 2'd0;
            count_c <= 2'd3;
            state <= ST_BACKWARD;
          end
        end

        ST_BACKWARD: begin
          if (!issue_done) begin
            if (issue_last) begin
              count_c <= 2'd3;
              count_b <= count_b + 2'd1;
              if (count_b == 2'd2) begin
                count_b <= 2'd0;
                row <= row - 2'd1;
              end
              if (phase_end) begin
                issue_done <= 1'b1;
              end
            end else begin
              count_c <= count_c - 2'd1;
            end
          end else if (pipeline_empty && gain_done && second_pipeline_empty) begin
            issue_done <= 1'b0;
            state <= ST_SHIFT;
          end
        end

        ST_SHIFT: begin
          count_a <= 3'd0;
          count_b <= 2'd0;
          count_c <= 2'd0;
          main_taps_done <= 1'b0;
          second_group <= 2'd0;
          second_tap <= 2'd1;
          second_branch <= 2'd0;
          second_taps_done <= 1'b0;
          if (out_free) begin
            state <= ST_TAPS;
          end
        end

        ST_TAPS: begin
          if (!main_taps_done) begin
            count_c <= count_c + 2'd1;
            if (count_c == 2'd3) begin
              count_b <= count_b + 2'd1;
            end
            if (issue_last) begin
              count_a <= count_a + 3'd1;
              count_b <= 2'd2;
            end
            if (phase_end) begin
              main_taps_done <= 1'b1;
            end
          end
          if (!second_taps_done) begin
            second_branch <= second_branch + 2'd1;
            if (second_branch == 2'd3) begin
              second_tap <= second_tap + 2'd1;
            end
            if (second_last) begin
              second_group <= second_group + 2'd1;
              second_tap <= 2'd0;
              if (second_group == 2'd2) begin
                second_taps_done <= 1'b1;
              end
            end
          end
          if (main_taps_done && second_taps_done && pipeline_empty && second_pipeline_empty) begin
            state <= ST_FINISH;
          end
        end

        ST_FINISH: begin
          busy <= 1'b0;
          done <= 1'b1;
          state <= ST_IDLE;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // datapath registers
  always_ff @(posedge clk) begin
    // Words arrive in store order, so after eight shifts the first word
    // sits in diagonal 0 and 1.
    if (load_valid && (state == ST_IDLE || state == ST_LOAD)) begin
      diagonal[0] <= diagonal[2];
      diagonal[1] <= diagonal[3];
      diagonal[2] <= pair_re[0];
      diagonal[3] <= pair_im[0];
      for (int index = 0; index < 5; index++) begin
        pair_re[index] <= pair_re[index + 1];
        pair_im[index] <= pair_im[index + 1];
      end
      pair_re[5] <= load_word[31:0];
      pair_im[5] <= load_word[63:32];
    end

    if (state == ST_MAX) begin
      norm_shift <= leading;
    end

    // The pairs are stored below the diagonal, so their imaginary parts
    // are negated after the saturation.
    if (state == ST_NORM) begin
      if (count_a[1:0] == 2'd0) begin
        for (int lane = 0; lane < 4; lane++) begin
          diagonal[lane] <= 32'(normalized[lane]);
        end
        loading <= 9'(diagonal_max >>> 8) + 9'sd1;
      end else begin
        for (int lane = 0; lane < 2; lane++) begin
          pair_re[norm_pair + 3'(lane)] <= 32'(normalized[2 * lane]);
          pair_im[norm_pair + 3'(lane)] <= -32'(normalized[2 * lane + 1]);
        end
      end
    end

    if (state == ST_DELTA) begin
      diagonal[0] <= delta_pivot;
      for (int index = 1; index < 4; index++) begin
        diagonal[index] <= diagonal[index] + 32'(loading);
      end
      for (int tap = 0; tap < 3; tap++) begin
        scratch_re[4 * tap] <= 25'(hh_re[4 * tap]);
        scratch_im[4 * tap] <= 25'(hh_im[4 * tap]);
      end
    end

    if (state == ST_DIVIDE && divide_launched && !divider_start && !divider_busy) begin
      inverse[column] <= divider_quotient;
    end

    if (state == ST_IDLE) begin
      gain <= 48'sd0;
      landed <= 12'd0;
    end

    if (state == ST_SHIFT) begin
      weight_shift <= gain_shift;
    end

    if (issue && state == ST_TAPS && count_a == 3'd0) begin
      out_re[a_index] <= weight_re;
      out_im[a_index] <= weight_im;
    end

    // main results
    if (sum_valid) begin
      case (sum_post)
        POST_LOWER: begin
          pair_re[sum_dest[2:0]] <= 32'(result_re);
          pair_im[sum_dest[2:0]] <= 32'(result_im);
        end
        POST_UPDATE: begin
          if (pivot_landed) begin
            diagonal[result_row] <= pivot_value;
          end else if (result_on_diagonal) begin
            diagonal[result_row] <= 32'(result_re);
          end else begin
            pair_re[result_pair] <= 32'(result_re);
            pair_im[result_pair] <= 32'(result_im);
          end
        end
        POST_TAP: begin
          tap_re[sum_dest[2:0]] <= 16'(result_re);
          tap_im[sum_dest[2:0]] <= 16'(result_im);
        end
        default: begin
          scratch_re[sum_dest] <= 25'(result_re);
          scratch_im[sum_dest] <= 25'(result_im);
          if (sum_post == POST_BACKWARD || (sum_post == POST_SCALE && sum_dest[1:0] == 2'd3)) begin
            landed[sum_dest] <= 1'b1;
          end
        end
      endcase
    end

    // second multiplier results
    if (second_product_valid && second_product_gain) begin
      gain <= gain + 48'(second_total_re);
    end else if (second_product_valid && second_product_last) begin
      tap_re[second_product_dest] <= 16'(clamp(49'(second_total_re >>> 14), 16));
      tap_im[second_product_dest] <= 16'(clamp(49'(second_total_im >>> 14), 16));
    end
  end

endmodule
