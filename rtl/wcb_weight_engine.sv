// Whitening weights and effective taps from one covariance. The eight
// covariance words are shifted in as the tracker or the store delivers
// them, normalized by rotating them through the shifter, then factored as
// L D L^H with right-looking column updates, so each pivot's divide starts
// as soon as its last update lands and the forward solves run beside it.
// The back substitution interleaves the three taps. From two ACS units on a
// second multiplier sums the gain and shares the taps, the divider takes four
// quotient bits a cycle and the normalization all sixteen values at once, so
// that a job with the smallest pivots still fits the 160-cycle block. At one
// unit the main multiplier does all of it within the 288-cycle block.
module wcb_weight_engine
  import gardant_rx_pkg::*;
(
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
    ST_CONVERT,
    ST_GAIN,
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
    POST_TAP,
    POST_GAIN
  } post_t;

  // operand sources
  typedef enum logic [1:0] {
    A_PAIR,
    A_SCRATCH,
    A_WEIGHT,
    A_CONSTANT
  } a_source_t;

  typedef enum logic [2:0] {
    B_PAIR,
    B_INVERSE,
    B_DIAGONAL,
    B_CHANNEL,
    B_CONSTANT
  } b_source_t;

  // The second multiplier is fitted from two ACS units on, where a block
  // lasts 160 cycles. At one unit the main multiplier also sums the gain
  // and forms every tap.
  localparam bit SECOND = (ACS_UNITS >= 2);
  localparam int MAIN_GROUPS = SECOND ? 2 : 5;
  localparam int NORM_LANES = SECOND ? 16 : 1;
  localparam int NORM_CYCLES = 16 / NORM_LANES;

  // At one unit the main multiplier forms a complex product from three real
  // ones, and an operation on the 31-bit inverse takes two beats.
  localparam bit GAUSS = !SECOND;

  // At one unit the bases b_i of the forward solve and u_i of the back
  // substitution enter the sum as one more product with -4096, which saves
  // their two read ports at the cost of nine cycles each. This is exact
  // because b - (s >>> 12) = -((s - 4096 b) >>> 12).
  localparam bit INJECT = !SECOND;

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

  // Leading one of the largest diagonal entry. The largest is registered
  // first to keep the compare and the priority encoder in separate cycles.
  logic signed [31:0] largest;
  logic signed [31:0] largest_held;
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
      if (largest_held[bit_index] && !largest_held[31]) begin
        leading = 5'(bit_index);
      end
    end
  end

  // Normalization rotates the sixteen matrix values through the shifter,
  // NORM_LANES a cycle, in the order of the load chain: the diagonal, then
  // re and im of each pair.
  logic [3:0]         norm_count;
  logic signed [31:0] chain [16];
  logic signed [31:0] chain_next [16];
  logic signed [15:0] saturated [NORM_LANES];
  logic signed [31:0] normalized [NORM_LANES];
  logic signed [15:0] peak;
  logic signed [15:0] peak_next;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      chain[index] = diagonal[index];
    end
    for (int index = 0; index < 6; index++) begin
      chain[4 + 2 * index] = pair_re[index];
      chain[5 + 2 * index] = pair_im[index];
    end
  end

  for (genvar lane = 0; lane < NORM_LANES; lane++) begin : g_norm
    logic [3:0]         position;
    logic signed [44:0] widened;
    logic signed [44:0] shifted;
    assign position = 4'(32'(norm_count) * NORM_LANES + lane);
    assign widened = {chain[lane], 13'd0};
    assign shifted = widened >>> norm_shift;
    assign saturated[lane] = 16'(clamp(49'(shifted), 16));
    // Pairs are stored below the diagonal, so im is negated after the
    // saturation and can reach 32,768.
    assign normalized[lane] = (position >= 4'd4 && position[0]) ? -32'(saturated[lane]) : 32'(saturated[lane]);
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (index + NORM_LANES < 16) begin
        chain_next[index] = chain[index + NORM_LANES];
      end else begin
        chain_next[index] = normalized[index + NORM_LANES - 16];
      end
    end
    peak_next = peak;
    for (int lane = 0; lane < NORM_LANES; lane++) begin
      if (32'(norm_count) * NORM_LANES + lane < 4 && saturated[lane] > peak_next) begin
        peak_next = saturated[lane];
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

  wcb_divider #(
    .QUAD (SECOND)
  ) u_divider (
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

  // Tap groups n = 0, -2, -1, 1, 2 in that order. The main multiplier
  // takes the first MAIN_GROUPS and the second one the rest.
  function automatic logic signed [2:0] group_offset(input logic [2:0] group);
    case (group)
      3'd0: return 3'sd0;
      3'd1: return -3'sd2;
      3'd2: return -3'sd1;
      3'd3: return 3'sd1;
      default: return 3'sd2;
    endcase
  endfunction

  function automatic logic [1:0] group_low(input logic [2:0] group);
    logic signed [2:0] offset;
    offset = group_offset(group);
    return (offset < 0) ? 2'(-offset) : 2'd0;
  endfunction

  function automatic logic [1:0] group_high(input logic [2:0] group);
    logic signed [2:0] offset;
    offset = group_offset(group);
    return (offset > 0) ? 2'(3'sd2 - offset) : 2'd2;
  endfunction

  logic signed [2:0] main_offset;
  logic [1:0]        main_low;
  logic [1:0]        main_high;
  logic              main_taps_done;

  assign main_offset = group_offset(count_a);
  assign main_low = group_low(count_a);
  assign main_high = group_high(count_a);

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
            issue_last = (count_c == column - 2'(!INJECT));
            issue_dest = {count_b, column};
            a_source = A_SCRATCH;
            a_index = {count_b, count_c};
            b_source = B_PAIR;
            b_index = {1'b0, pair_of(column, count_c)};
            if (INJECT && count_c == column) begin
              a_source = A_CONSTANT;
              b_source = B_CHANNEL;
              b_index = {count_b, column};
            end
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
        issue_last = (count_c == row + 2'(!INJECT));
        issue_dest = {count_b, row};
        a_source = A_SCRATCH;
        a_index = {count_b, count_c};
        b_source = B_PAIR;
        b_index = {1'b0, pair_of(count_c, row)};
        if (INJECT && count_c == row) begin
          b_source = B_CONSTANT;
        end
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
        a_source = INJECT ? A_SCRATCH : A_WEIGHT;
        a_index = {count_b, count_c};
        b_source = B_CHANNEL;
        b_index = 4'(4 * (32'(count_b) + 32'(main_offset)) + 32'(count_c));
        phase_end = (count_a == 3'(MAIN_GROUPS - 1)) && issue_last;
      end

      // w = wr shifted by ws, written over wr through the forward path
      ST_CONVERT: begin
        issue = !issue_done;
        issue_mode = MODE_MUL;
        issue_post = POST_FORWARD;
        issue_dest = {count_b, count_c};
        a_source = A_WEIGHT;
        a_index = {count_b, count_c};
        b_source = B_CONSTANT;
        phase_end = (count_b == 2'd2) && (count_c == 2'd3);
      end

      // G = sum re(conj(wr) hh)
      ST_GAIN: begin
        issue = !issue_done;
        issue_mode = MODE_CONJ_A;
        issue_post = POST_GAIN;
        issue_first = (count_b == 2'd0) && (count_c == 2'd0);
        issue_last = (count_b == 2'd2) && (count_c == 2'd3);
        a_source = A_SCRATCH;
        a_index = {count_b, count_c};
        b_source = B_CHANNEL;
        b_index = {count_b, count_c};
        phase_end = issue_last;
      end

      default: begin
      end
    endcase
  end

  // read ports
  logic signed [17:0] weight_re;
  logic signed [17:0] weight_im;
  logic               wide_beat;
  logic signed [24:0] scratch_read_re;
  logic signed [24:0] scratch_read_im;

  assign scratch_read_re = scratch_re[a_index];
  assign scratch_read_im = scratch_im[a_index];
  logic signed [27:0] read_a_re;
  logic signed [27:0] read_a_im;
  logic signed [17:0] read_b_re;
  logic signed [17:0] read_b_im;

  // At one unit a single shifter converts re in the first beat and im in
  // the second.
  if (GAUSS) begin : g_one_shifter
    logic signed [17:0] weight_value;
    assign weight_value = weight_of(wide_beat ? scratch_read_im[23:0] : scratch_read_re[23:0], weight_shift);
    assign weight_re = wide_beat ? 18'sd0 : weight_value;
    assign weight_im = wide_beat ? weight_value : 18'sd0;
  end else begin : g_two_shifters
    assign weight_re = weight_of(scratch_read_re[23:0], weight_shift);
    assign weight_im = weight_of(scratch_read_im[23:0], weight_shift);
  end

  always_comb begin
    case (a_source)
      A_PAIR: begin
        read_a_re = pair_re[a_index[2:0]][27:0];
        read_a_im = pair_im[a_index[2:0]][27:0];
      end
      A_SCRATCH: begin
        read_a_re = 28'(scratch_read_re);
        read_a_im = 28'(scratch_read_im);
      end
      A_WEIGHT: begin
        read_a_re = 28'(weight_re);
        read_a_im = 28'(weight_im);
      end
      default: begin
        read_a_re = -28'sd4096;
        read_a_im = 28'sd0;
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
      B_CHANNEL: begin
        read_b_re = 18'(hh_re[b_index]);
        read_b_im = 18'(hh_im[b_index]);
      end
      default: begin
        read_b_re = -18'sd4096;
        read_b_im = 18'sd0;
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

  logic               product_valid;
  mode_t              product_mode;
  post_t              product_post;
  logic               product_first;
  logic               product_last;
  logic [3:0]         product_dest;

  logic               sum_valid;
  post_t              sum_post;
  logic [3:0]         sum_dest;

  logic               pipeline_empty;

  // At one unit a wide operation or a conversion takes two beats, re then
  // im, so the sequencer holds for a cycle at its first beat.
  logic               two_beats;
  logic               hold;
  logic               beat_first;
  logic               beat_last;

  assign two_beats = GAUSS && (issue_mode == MODE_WIDE || state == ST_CONVERT);
  assign hold = issue && two_beats && !wide_beat;
  assign beat_first = two_beats ? !wide_beat : issue_first;
  assign beat_last = two_beats ? wide_beat : issue_last;

  assign pipeline_empty = !operand_valid && !product_valid && !sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      wide_beat <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      sum_valid <= product_valid && product_last;
      wide_beat <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_mode <= issue_mode;
      operand_post <= issue_post;
      operand_first <= beat_first;
      operand_last <= beat_last;
      operand_dest <= issue_dest;
    end
    if (operand_valid) begin
      product_mode <= operand_mode;
      product_post <= operand_post;
      product_first <= operand_first;
      product_last <= operand_last;
      product_dest <= operand_dest;
    end
  end

  // A wide product is below 2^59 and a sum of twelve others below 2^49.
  localparam int ACC_BITS = 60;

  logic signed [ACC_BITS-1:0] combined_re;
  logic signed [ACC_BITS-1:0] combined_im;
  logic signed [ACC_BITS-1:0] running_re;
  logic signed [ACC_BITS-1:0] running_im;
  logic signed [ACC_BITS-1:0] total_re;
  logic signed [ACC_BITS-1:0] total_im;

  if (GAUSS) begin : g_three
    // Three products: with a = ar + j ai and b = br + j bi after any
    // conjugation, k0 = br (ar + ai), k1 = ar (bi - br) and k2 = ai (br + bi)
    // give re = k0 - k2 and im = k0 + k1. A wide beat takes ai = 0, so that
    // k0 and k0 + k1 are ar times the low and high halves of the inverse.
    logic signed [27:0] conj_re;
    logic signed [28:0] conj_im;
    logic signed [18:0] conj_b_im;
    logic signed [27:0] operand_a_re;
    logic signed [28:0] operand_a_im;
    logic signed [17:0] operand_b_re;
    logic signed [28:0] operand_a_sum;
    logic signed [19:0] operand_b_difference;
    logic signed [18:0] operand_b_sum;
    logic signed [46:0] product_k0;
    logic signed [47:0] product_k1;
    logic signed [47:0] product_k2;
    logic signed [ACC_BITS-1:0] wide_value;

    always_comb begin
      conj_re = read_a_re;
      conj_im = (issue_mode == MODE_CONJ_A) ? -29'(read_a_im) : 29'(read_a_im);
      conj_b_im = (issue_mode == MODE_CONJ_B) ? -19'(read_b_im) : 19'(read_b_im);
      if (issue_mode == MODE_WIDE) begin
        conj_re = wide_beat ? read_a_im : read_a_re;
        conj_im = 29'sd0;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        operand_a_re <= conj_re;
        operand_a_im <= conj_im;
        operand_b_re <= read_b_re;
        operand_a_sum <= 29'(conj_re) + conj_im;
        operand_b_difference <= 20'(conj_b_im) - 20'(read_b_re);
        operand_b_sum <= 19'(read_b_re) + conj_b_im;
      end
      if (operand_valid) begin
        product_k0 <= 47'(operand_b_re) * 47'(operand_a_sum);
        product_k1 <= 48'(operand_a_re) * 48'(operand_b_difference);
        product_k2 <= 48'(operand_a_im) * 48'(operand_b_sum);
      end
    end

    assign wide_value = ACC_BITS'(product_k0) + ((ACC_BITS'(product_k0) + ACC_BITS'(product_k1)) <<< 16);

    always_comb begin
      if (product_mode == MODE_WIDE) begin
        combined_re = product_last ? '0 : wide_value;
        combined_im = product_last ? wide_value : '0;
      end else begin
        combined_re = ACC_BITS'(product_k0) - ACC_BITS'(product_k2);
        combined_im = ACC_BITS'(product_k0) + ACC_BITS'(product_k1);
      end
    end
  end else begin : g_four
    logic signed [27:0] operand_a_re;
    logic signed [27:0] operand_a_im;
    logic signed [17:0] operand_b_re;
    logic signed [17:0] operand_b_im;
    logic signed [45:0] product [4];

    always_ff @(posedge clk) begin
      if (issue) begin
        operand_a_re <= read_a_re;
        operand_a_im <= read_a_im;
        operand_b_re <= read_b_re;
        operand_b_im <= read_b_im;
      end
      if (operand_valid) begin
        product[0] <= operand_a_re * operand_b_re;
        product[1] <= operand_a_im * operand_b_im;
        product[2] <= operand_a_re * operand_b_im;
        product[3] <= operand_a_im * operand_b_re;
      end
    end

    always_comb begin
      case (product_mode)
        MODE_MUL: begin
          combined_re = ACC_BITS'(product[0]) - ACC_BITS'(product[1]);
          combined_im = ACC_BITS'(product[2]) + ACC_BITS'(product[3]);
        end
        MODE_CONJ_A: begin
          combined_re = ACC_BITS'(product[0]) + ACC_BITS'(product[1]);
          combined_im = ACC_BITS'(product[2]) - ACC_BITS'(product[3]);
        end
        MODE_CONJ_B: begin
          combined_re = ACC_BITS'(product[0]) + ACC_BITS'(product[1]);
          combined_im = ACC_BITS'(product[3]) - ACC_BITS'(product[2]);
        end
        default: begin
          combined_re = ACC_BITS'(product[0]) + (ACC_BITS'(product[2]) <<< 16);
          combined_im = ACC_BITS'(product[3]) + (ACC_BITS'(product[1]) <<< 16);
        end
      endcase
    end
  end

  always_comb begin
    total_re = product_first ? combined_re : running_re + combined_re;
    total_im = product_first ? combined_im : running_im + combined_im;
  end

  // A finished sum is written back in the next cycle, before a later
  // product can have replaced it in the running register.
  logic signed [ACC_BITS-1:0] sum_re;
  logic signed [ACC_BITS-1:0] sum_im;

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
        if (!INJECT) begin
          base_re = 48'(hh_re[sum_dest]);
          base_im = 48'(hh_im[sum_dest]);
        end
      end
      POST_BACKWARD: begin
        if (!INJECT) begin
          base_re = 48'(scratch_re[sum_dest]);
          base_im = 48'(scratch_im[sum_dest]);
        end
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
  logic               second_gain_valid;
  logic signed [39:0] second_gain_term;
  logic               second_tap_valid;
  logic [2:0]         second_tap_dest;
  logic signed [39:0] second_tap_re;
  logic signed [39:0] second_tap_im;
  logic               second_gain_finished;
  logic               second_taps_finished;

  if (SECOND) begin : g_second
    logic [11:0]        landed;
    logic [1:0]         gain_row;
    logic [1:0]         gain_tap;
    logic               gain_done;
    logic               gain_issue;
    logic [3:0]         gain_index;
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

    assign gain_index = {gain_tap, gain_row};
    assign gain_issue = (state == ST_SCALE || state == ST_BACKWARD) && !gain_done && landed[gain_index];

    always_comb begin
      second_offset = group_offset(3'(second_group) + 3'd2);
      second_low = group_low(3'(second_group) + 3'd2);
      second_high = group_high(3'(second_group) + 3'd2);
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

    assign second_gain_valid = second_product_valid && second_product_gain;
    assign second_gain_term = second_total_re;
    assign second_tap_valid = second_product_valid && !second_product_gain && second_product_last;
    assign second_tap_dest = second_product_dest;
    assign second_tap_re = second_total_re;
    assign second_tap_im = second_total_im;
    assign second_gain_finished = gain_done && second_pipeline_empty;
    assign second_taps_finished = second_taps_done && second_pipeline_empty;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_operand_valid <= 1'b0;
        second_product_valid <= 1'b0;
        second_group <= 2'd0;
        second_tap <= 2'd0;
        second_branch <= 2'd0;
        second_taps_done <= 1'b0;
        gain_row <= 2'd3;
        gain_tap <= 2'd0;
        gain_done <= 1'b0;
      end else begin
        second_operand_valid <= gain_issue || tap_issue;
        second_product_valid <= second_operand_valid;

        if (state == ST_IDLE) begin
          gain_row <= 2'd3;
          gain_tap <= 2'd0;
          gain_done <= 1'b0;
        end else if (gain_issue) begin
          gain_tap <= gain_tap + 2'd1;
          if (gain_tap == 2'd2) begin
            gain_tap <= 2'd0;
            gain_row <= gain_row - 2'd1;
            if (gain_row == 2'd0) begin
              gain_done <= 1'b1;
            end
          end
        end

        if (state == ST_SHIFT) begin
          second_group <= 2'd0;
          second_tap <= 2'd1;
          second_branch <= 2'd0;
          second_taps_done <= 1'b0;
        end else if (state == ST_TAPS && !second_taps_done) begin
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
      end
    end

    always_ff @(posedge clk) begin
      if (state == ST_IDLE) begin
        landed <= 12'd0;
      end else if (sum_valid && (sum_post == POST_BACKWARD || (sum_post == POST_SCALE && sum_dest[1:0] == 2'd3))) begin
        landed[sum_dest] <= 1'b1;
      end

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
  end else begin : g_main_only
    assign second_gain_valid = 1'b0;
    assign second_gain_term = 40'sd0;
    assign second_tap_valid = 1'b0;
    assign second_tap_dest = 3'd0;
    assign second_tap_re = 40'sd0;
    assign second_tap_im = 40'sd0;
    assign second_gain_finished = 1'b1;
    assign second_taps_finished = 1'b1;
  end

  // taps and weights out
  logic signed [15:0] tap_re [5];
  logic signed [15:0] tap_im [5];

  for (genvar index = 0; index < 5; index++) begin : g_taps_out
    assign taps[32 * index +: 32] = {tap_im[index], tap_re[index]};
  end

  // At one unit the weights stay in the scratch until the combiner has
  // taken them, and the next job starts only after that.
  if (INJECT) begin : g_weights_scratch
    for (genvar index = 0; index < 12; index++) begin : g_out
      assign weights[(2 * index) * 18 +: 18] = scratch_re[index][17:0];
      assign weights[(2 * index + 1) * 18 +: 18] = scratch_im[index][17:0];
    end
  end else begin : g_weights_held
    logic signed [17:0] out_re [12];
    logic signed [17:0] out_im [12];

    always_ff @(posedge clk) begin
      if (issue && state == ST_TAPS && count_a == 3'd0) begin
        out_re[a_index] <= weight_re;
        out_im[a_index] <= weight_im;
      end
    end

    for (genvar index = 0; index < 12; index++) begin : g_out
      assign weights[(2 * index) * 18 +: 18] = out_re[index];
      assign weights[(2 * index + 1) * 18 +: 18] = out_im[index];
    end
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
      phase_cycle <= 3'd0;
      norm_count <= 4'd0;
    end else begin
      done <= 1'b0;
      if (phase_cycle != 3'd7) begin
        phase_cycle <= phase_cycle + 3'd1;
      end
      if (divider_start) begin
        divide_launched <= 1'b1;
      end

      if (!hold) begin
        case (state)
          ST_IDLE: begin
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
                norm_count <= 4'd0;
                state <= ST_MAX;
              end
            end
          end

          ST_MAX: begin
            norm_count <= 4'd1;
            if (norm_count[0]) begin
              norm_count <= 4'd0;
              state <= ST_NORM;
            end
          end

          ST_NORM: begin
            norm_count <= norm_count + 4'd1;
            if (norm_count == 4'(NORM_CYCLES - 1)) begin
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
            if ((issue_done || phase_end) && (GAUSS ? (issue_done && pipeline_empty) : (phase_cycle >= 3'd3))) begin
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
            end else if ((!SECOND || pipeline_empty) && second_gain_finished) begin
              // The gain sum reads row 0 of tap 0 first, which has landed
              // by then, and the other taps' rows later.
              issue_done <= 1'b0;
              count_b <= 2'd0;
              count_c <= 2'd0;
              state <= SECOND ? ST_SHIFT : ST_GAIN;
            end
          end

          ST_GAIN: begin
            if (!issue_done) begin
              count_c <= count_c + 2'd1;
              if (count_c == 2'd3) begin
                count_b <= count_b + 2'd1;
              end
              if (phase_end) begin
                issue_done <= 1'b1;
              end
            end else if (pipeline_empty) begin
              issue_done <= 1'b0;
              state <= ST_SHIFT;
            end
          end

          ST_SHIFT: begin
            count_a <= 3'd0;
            count_b <= 2'd0;
            count_c <= 2'd0;
            main_taps_done <= 1'b0;
            if (out_free) begin
              state <= INJECT ? ST_CONVERT : ST_TAPS;
            end
          end

          // The taps read each weight well after its conversion has landed.
          ST_CONVERT: begin
            count_c <= count_c + 2'd1;
            if (count_c == 2'd3) begin
              count_b <= count_b + 2'd1;
            end
            if (phase_end) begin
              count_b <= 2'd0;
              count_c <= 2'd0;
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
                count_b <= group_low(count_a + 3'd1);
              end
              if (phase_end) begin
                main_taps_done <= 1'b1;
              end
            end
            if (main_taps_done && second_taps_finished && pipeline_empty) begin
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

    if (state == ST_MAX && !norm_count[0]) begin
      largest_held <= largest;
    end

    if (state == ST_MAX && norm_count[0]) begin
      norm_shift <= leading;
      peak <= 16'sh8000;
    end

    if (state == ST_NORM) begin
      for (int index = 0; index < 4; index++) begin
        diagonal[index] <= chain_next[index];
      end
      for (int index = 0; index < 6; index++) begin
        pair_re[index] <= chain_next[4 + 2 * index];
        pair_im[index] <= chain_next[5 + 2 * index];
      end
      peak <= peak_next;
      loading <= 9'(peak_next >>> 8) + 9'sd1;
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
    end

    if (state == ST_SHIFT) begin
      weight_shift <= gain_shift;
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
        POST_GAIN: begin
          gain <= 48'(sum_re);
        end
        default: begin
          scratch_re[sum_dest] <= 25'(result_re);
          scratch_im[sum_dest] <= 25'(result_im);
        end
      endcase
    end

    // second multiplier results
    if (second_gain_valid) begin
      gain <= gain + 48'(second_gain_term);
    end else if (second_tap_valid) begin
      tap_re[second_tap_dest] <= 16'(clamp(49'(second_tap_re >>> 14), 16));
      tap_im[second_tap_dest] <= 16'(clamp(49'(second_tap_im >>> 14), 16));
    end
  end

endmodule
