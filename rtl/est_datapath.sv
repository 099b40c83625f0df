// Least-squares fit and statistics datapath of the joint estimator.
// A fit issues one complex multiply-accumulate a cycle, PQ times y, and nine
// of them make one estimate. For the statistics the same four multipliers
// square one residual or one estimate a cycle, each real square as two
// 16 x 12 products, into the residual power and the two users' energies.
module est_datapath
  import est_tables_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mac_issue,
  input  logic             residual_issue,
  input  logic             energy_issue,
  input  logic             energy_from_last_tap,
  input  logic             energy_of_second,
  input  logic             stats_clear,
  input  logic [2:0]       fit,
  input  logic [2:0]       unknown,
  input  logic [3:0]       position,
  input  logic [23:0]      sample,
  input  logic [5:0][16:0] taps_re,
  input  logic [5:0][16:0] taps_im,
  output logic             result_valid,
  output logic [16:0]      result_re,
  output logic [16:0]      result_im,
  output logic [31:0]      pres,
  output logic [31:0]      energy_first,
  output logic [31:0]      energy_second
);

  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_PRES   = 2'd1;
  localparam logic [1:0] KIND_FIRST  = 2'd2;
  localparam logic [1:0] KIND_SECOND = 2'd3;

  function automatic logic signed [16:0] saturate17(logic signed [33:0] value);
    logic signed [23:0] shifted;
    shifted = 24'(value >>> 10);
    if (shifted > 24'sd65535) begin
      return 17'sd65535;
    end else if (shifted < -24'sd65536) begin
      return -17'sd65536;
    end
    return shifted[16:0];
  endfunction

  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;

  assign sample_re = sample[11:0];
  assign sample_im = sample[23:12];

  // PQ of this unknown and position
  logic signed [15:0] coefficient_re;
  logic signed [15:0] coefficient_im;

  always_comb begin
    coefficient_re = '0;
    coefficient_im = '0;
    if (fit < 3'(FITS) && unknown < 3'(UNKNOWNS) && position < 4'(POSITIONS)) begin
      coefficient_re = PQ_RE[fit][unknown][position];
      coefficient_im = PQ_IM[fit][unknown][position];
    end
  end

  // training sequences of the fit's two users, 0 to 2 for sequences 1 to 3
  logic [1:0] first_sequence;
  logic [1:0] second_sequence;

  always_comb begin
    case (fit)
      3'(FIT_J13): begin
        first_sequence  = 2'd0;
        second_sequence = 2'd2;
      end
      3'(FIT_J23): begin
        first_sequence  = 2'd1;
        second_sequence = 2'd2;
      end
      3'(FIT_J12): begin
        first_sequence  = 2'd0;
        second_sequence = 2'd1;
      end
      3'(FIT_D2): begin
        first_sequence  = 2'd1;
        second_sequence = 2'd1;
      end
      default: begin
        first_sequence  = 2'd0;
        second_sequence = 2'd0;
      end
    endcase
  end

  // Residual y - sum of rot(h >>> 4, symbol) over the six slots. Each term is
  // one component of the tap, inverted where rot negates it, and the count of
  // inversions is added once to complete the two's complement negations.
  logic signed [15:0] residual_re;
  logic signed [15:0] residual_im;

  always_comb begin
    logic [1:0]         symbol;
    logic [3:0]         age;
    logic signed [12:0] tap_re;
    logic signed [12:0] tap_im;
    logic signed [12:0] term_re;
    logic signed [12:0] term_im;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic [2:0]         inversions_re;
    logic [2:0]         inversions_im;

    sum_re        = 17'(sample_re);
    sum_im        = 17'(sample_im);
    inversions_re = '0;
    inversions_im = '0;
    for (int slot = 0; slot < 6; slot++) begin
      // TRAIN_SYM starts at d_109 and the positions at k = 112
      age    = position + 4'd3 - 4'(slot % 3);
      symbol = 2'd0;
      if (age < 4'd12) begin
        symbol = TRAIN_SYM[slot < 3 ? first_sequence : second_sequence][age];
      end
      tap_re  = 13'($signed(taps_re[slot]) >>> 4);
      tap_im  = 13'($signed(taps_im[slot]) >>> 4);
      term_re = symbol[0] ? tap_im : tap_re;
      term_im = symbol[0] ? tap_re : tap_im;
      // -rot re: -hr, +hi, +hr, -hi; -rot im: -hi, -hr, +hi, +hr
      if (symbol == 2'd0 || symbol == 2'd3) begin
        term_re       = ~term_re;
        inversions_re = inversions_re + 3'd1;
      end
      if (symbol == 2'd0 || symbol == 2'd1) begin
        term_im       = ~term_im;
        inversions_im = inversions_im + 3'd1;
      end
      sum_re = sum_re + 17'(term_re);
      sum_im = sum_im + 17'(term_im);
    end
    // The residual never exceeds 2048 + 6 * 4096 in magnitude, so 16 bits hold it.
    residual_re = 16'(sum_re + 17'(inversions_re));
    residual_im = 16'(sum_im + 17'(inversions_im));
  end

  // estimate >>> 4 for the energies
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;

  assign scaled_re = 16'($signed(energy_from_last_tap ? taps_re[5] : taps_re[0]) >>> 4);
  assign scaled_im = 16'($signed(energy_from_last_tap ? taps_im[5] : taps_im[0]) >>> 4);

  // operand stage
  // fit: operand0/1 = PQ re/im, operand2/3 = y re/im
  // statistics: operand0/1 = the value to square, re/im
  logic signed [15:0] operand0;
  logic signed [15:0] operand1;
  logic signed [11:0] operand2;
  logic signed [11:0] operand3;
  logic               operand_mac;
  logic               operand_mac_valid;
  logic               operand_first;
  logic               operand_last;
  logic [1:0]         operand_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_mac       <= 1'b0;
      operand_mac_valid <= 1'b0;
      operand_kind      <= KIND_NONE;
    end else begin
      operand_mac_valid <= mac_issue;
      if (mac_issue) begin
        operand_mac <= 1'b1;
      end else if (residual_issue || energy_issue) begin
        operand_mac <= 1'b0;
      end
      if (residual_issue) begin
        operand_kind <= KIND_PRES;
      end else if (energy_issue) begin
        operand_kind <= energy_of_second ? KIND_SECOND : KIND_FIRST;
      end else begin
        operand_kind <= KIND_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mac_issue) begin
      operand0      <= coefficient_re;
      operand1      <= coefficient_im;
      operand2      <= sample_re;
      operand3      <= sample_im;
      operand_first <= position == 4'd0;
      operand_last  <= position == 4'd8;
    end else if (residual_issue) begin
      operand0 <= residual_re;
      operand1 <= residual_im;
    end else if (energy_issue) begin
      operand0 <= scaled_re;
      operand1 <= scaled_im;
    end
  end

  // multipliers
  // A square x * x is taken as x * x[10:0] + (x * (x >>> 11) << 11), so that
  // the second factors stay within 12 bits.
  logic signed [15:0] factor0;
  logic signed [15:0] factor1;
  logic signed [15:0] factor2;
  logic signed [15:0] factor3;
  logic signed [11:0] multiplier0;
  logic signed [11:0] multiplier1;
  logic signed [11:0] multiplier2;
  logic signed [11:0] multiplier3;

  assign factor0     = operand0;
  assign factor1     = operand_mac ? operand1 : operand0;
  assign factor2     = operand_mac ? operand0 : operand1;
  assign factor3     = operand1;
  assign multiplier0 = operand_mac ? operand2 : {1'b0, operand0[10:0]};
  assign multiplier1 = operand_mac ? operand3 : 12'(operand0 >>> 11);
  assign multiplier2 = operand_mac ? operand3 : {1'b0, operand1[10:0]};
  assign multiplier3 = operand_mac ? operand2 : 12'(operand1 >>> 11);

  logic signed [27:0] product0;
  logic signed [27:0] product1;
  logic signed [27:0] product2;
  logic signed [27:0] product3;
  logic               product_mac_valid;
  logic               product_first;
  logic               product_last;
  logic [1:0]         product_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_mac_valid <= 1'b0;
      product_kind      <= KIND_NONE;
    end else begin
      product_mac_valid <= operand_mac_valid;
      product_kind      <= operand_kind;
    end
  end

  always_ff @(posedge clk) begin
    product0      <= factor0 * multiplier0;
    product1      <= factor1 * multiplier1;
    product2      <= factor2 * multiplier2;
    product3      <= factor3 * multiplier3;
    product_first <= operand_first;
    product_last  <= operand_last;
  end

  // fit accumulators
  logic signed [33:0] accumulator_re;
  logic signed [33:0] accumulator_im;
  logic signed [33:0] accumulator_base_re;
  logic signed [33:0] accumulator_base_im;
  logic               accumulator_last;

  assign accumulator_base_re = product_first ? 34'sd0 : accumulator_re;
  assign accumulator_base_im = product_first ? 34'sd0 : accumulator_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_last <= 1'b0;
    end else begin
      accumulator_last <= product_mac_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_mac_valid) begin
      accumulator_re <= accumulator_base_re + 34'(product0) - 34'(product1);
      accumulator_im <= accumulator_base_im + 34'(product2) + 34'(product3);
    end
  end

  assign result_valid = accumulator_last;
  assign result_re    = saturate17(accumulator_re);
  assign result_im    = saturate17(accumulator_im);

  // statistics accumulators, one adder shared by the three sums
  logic [30:0] square_pair;
  logic [1:0]  square_kind;
  logic [36:0] error_sum;
  logic [29:0] energy_sum_first;
  logic [29:0] energy_sum_second;
  logic [36:0] statistic_base;
  logic [36:0] statistic_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_kind <= KIND_NONE;
    end else begin
      square_kind <= product_kind;
    end
  end

  // |x| <= 26624, so x**2 + y**2 stays below 2**31
  always_ff @(posedge clk) begin
    square_pair <= 31'(33'(product0) + (33'(product1) <<< 11) + 33'(product2) + (33'(product3) <<< 11));
  end

  always_comb begin
    case (square_kind)
      KIND_FIRST:  statistic_base = 37'(energy_sum_first);
      KIND_SECOND: statistic_base = 37'(energy_sum_second);
      default:     statistic_base = error_sum;
    endcase
  end

  assign statistic_next = statistic_base + 37'(square_pair);

  always_ff @(posedge clk) begin
    if (stats_clear) begin
      error_sum         <= '0;
      energy_sum_first  <= '0;
      energy_sum_second <= '0;
    end else begin
      case (square_kind)
        KIND_PRES:   error_sum         <= statistic_next;
        KIND_FIRST:  energy_sum_first  <= statistic_next[29:0];
        KIND_SECOND: energy_sum_second <= statistic_next[29:0];
        default:     ;
      endcase
    end
  end

  // usat32
  assign pres          = error_sum[36:32] != '0 ? 32'hFFFF_FFFF : error_sum[31:0];
  assign energy_first  = {2'b00, energy_sum_first};
  assign energy_second = {2'b00, energy_sum_second};

endmodule
