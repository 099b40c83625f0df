// Least-squares fit and statistics datapath of the joint estimator.
// Every issue takes two cycles on two real multipliers. A fit issue is one
// complex multiply-accumulate, PQ times y, with the real part in the first
// cycle and the imaginary part in the second, and nine of them make one
// estimate. For the statistics each cycle squares one component of a
// residual or an estimate into the residual power or a user's energy.
module est_datapath
  import est_tables_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mac_issue,
  input  logic             residual_issue,
  input  logic             energy_issue,
  input  logic             part,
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

  // |PQ| summed over a row, re and im, is at most 34,270, so a fit sum stays
  // within 2048 * 34,270 < 2**27 and 28 bits hold it.
  localparam int SUM_BITS = 28;

  function automatic logic signed [16:0] saturate17(logic signed [SUM_BITS-1:0] value);
    logic signed [SUM_BITS-11:0] shifted;
    shifted = (SUM_BITS-10)'(value >>> 10);
    if (shifted > $signed((SUM_BITS-10)'(65535))) begin
      return 17'sd65535;
    end else if (shifted < $signed(-(SUM_BITS-10)'(65536))) begin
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

  // Residual y - sum of rot(h >>> 4, symbol) over the six slots, re in the
  // first cycle and im in the second. Each term is one component of the tap,
  // inverted where rot negates it, and the count of inversions is added once
  // to complete the two's complement negations.
  logic signed [15:0] residual;

  always_comb begin
    logic [1:0]         symbol;
    logic [3:0]         age;
    logic signed [12:0] tap_re;
    logic signed [12:0] tap_im;
    logic signed [12:0] term;
    logic signed [16:0] sum;
    logic [2:0]         inversions;

    sum        = 17'(part ? sample_im : sample_re);
    inversions = '0;
    for (int slot = 0; slot < 6; slot++) begin
      // TRAIN_SYM starts at d_109 and the positions at k = 112
      age    = position + 4'd3 - 4'(slot % 3);
      symbol = 2'd0;
      if (age < 4'd12) begin
        symbol = TRAIN_SYM[slot < 3 ? first_sequence : second_sequence][age];
      end
      tap_re = 13'($signed(taps_re[slot]) >>> 4);
      tap_im = 13'($signed(taps_im[slot]) >>> 4);
      term   = (symbol[0] ^ part) ? tap_im : tap_re;
      // -rot re: -hr, +hi, +hr, -hi; -rot im: -hi, -hr, +hi, +hr
      if (symbol == 2'd0 || symbol == (part ? 2'd1 : 2'd3)) begin
        term       = ~term;
        inversions = inversions + 3'd1;
      end
      sum = sum + 17'(term);
    end
    // The residual never exceeds 2048 + 6 * 4096 in magnitude, so 16 bits hold it.
    residual = 16'(sum + 17'(inversions));
  end

  // estimate >>> 4 for the energies, re then im
  logic signed [16:0] energy_tap;
  logic signed [15:0] scaled;

  always_comb begin
    if (energy_from_last_tap) begin
      energy_tap = part ? taps_im[5] : taps_re[5];
    end else begin
      energy_tap = part ? taps_im[0] : taps_re[0];
    end
  end

  assign scaled = 16'(energy_tap >>> 4);

  // operand stage
  // fit: operand0/1 = PQ re/im, with y read from the store a cycle later
  // statistics: operand0 = the component to square
  logic signed [15:0] operand0;
  logic signed [15:0] operand1;
  logic               operand_mac;
  logic               operand_mac_valid;
  logic               operand_part;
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
    operand_part <= part;
    if (mac_issue) begin
      operand0      <= coefficient_re;
      operand1      <= coefficient_im;
      operand_first <= position == 4'd0;
      operand_last  <= position == 4'd8;
    end else if (residual_issue) begin
      operand0 <= residual;
    end else if (energy_issue) begin
      operand0 <= scaled;
    end
  end

  // multipliers
  // fit, first cycle: PQr * yr and PQi * yi; second cycle: PQr * yi and PQi * yr
  // A square x * x is taken as x * x[10:0] + (x * (x >>> 11) << 11), so that
  // the second factors stay within 12 bits. With |PQ| <= 5120 a fit product
  // takes 25 bits, and the two parts of a square 27 and 21 bits.
  logic signed [15:0] factor0;
  logic signed [15:0] factor1;
  logic signed [11:0] multiplier0;
  logic signed [11:0] multiplier1;

  always_comb begin
    if (operand_mac) begin
      factor0     = operand0;
      factor1     = operand1;
      multiplier0 = operand_part ? sample_im : sample_re;
      multiplier1 = operand_part ? sample_re : sample_im;
    end else begin
      factor0     = operand0;
      factor1     = operand0;
      multiplier0 = {1'b0, operand0[10:0]};
      multiplier1 = 12'(operand0 >>> 11);
    end
  end

  logic signed [26:0] product0;
  logic signed [24:0] product1;
  logic               product_mac_valid;
  logic               product_part;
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
    product0      <= 27'(factor0 * multiplier0);
    product1      <= 25'(factor1 * multiplier1);
    product_part  <= operand_part;
    product_first <= operand_first;
    product_last  <= operand_last;
  end

  // Accumulators. One adder serves the fit and the statistics, which never
  // overlap. The fit sums share their registers with the residual power and
  // the first energy, which are cleared at the start of every statistics pass
  // and read before the next fit.
  logic [31:0] sum_first;
  logic [29:0] sum_second;
  logic [29:0] sum_third;
  logic        error_saturated;
  logic        accumulator_last;
  logic [32:0] adder_base;
  logic [32:0] adder_second;
  logic [32:0] adder_next;

  always_comb begin
    if (product_mac_valid) begin
      if (product_first) begin
        adder_base = '0;
      end else if (product_part) begin
        adder_base = 33'($signed(sum_second[SUM_BITS-1:0]));
      end else begin
        adder_base = 33'($signed(sum_first[SUM_BITS-1:0]));
      end
    end else begin
      case (product_kind)
        KIND_FIRST:  adder_base = 33'(sum_second);
        KIND_SECOND: adder_base = 33'(sum_third);
        default:     adder_base = 33'(sum_first);
      endcase
    end
  end

  // PQi * yi is subtracted in the first cycle of a fit issue, as its inverse
  // plus one. A square adds its upper product 11 places up.
  always_comb begin
    if (!product_mac_valid) begin
      adder_second = 33'(product1) <<< 11;
    end else if (product_part) begin
      adder_second = 33'(product1);
    end else begin
      adder_second = ~33'(product1);
    end
  end

  assign adder_next = adder_base + 33'(product0) + adder_second + 33'(product_mac_valid && !product_part);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_last <= 1'b0;
    end else begin
      accumulator_last <= product_mac_valid && product_part && product_last;
    end
  end

  // The residual power only grows, so a carry out of 32 bits saturates it for
  // the rest of the pass.
  always_ff @(posedge clk) begin
    if (stats_clear) begin
      sum_first       <= '0;
      sum_second      <= '0;
      sum_third       <= '0;
      error_saturated <= 1'b0;
    end else if (product_mac_valid) begin
      if (product_part) begin
        sum_second <= adder_next[29:0];
      end else begin
        sum_first <= adder_next[31:0];
      end
    end else begin
      case (product_kind)
        KIND_PRES: begin
          sum_first       <= adder_next[31:0];
          error_saturated <= error_saturated || adder_next[32];
        end
        KIND_FIRST:  sum_second <= adder_next[29:0];
        KIND_SECOND: sum_third  <= adder_next[29:0];
        default:     ;
      endcase
    end
  end

  assign result_valid = accumulator_last;
  assign result_re    = saturate17(sum_first[SUM_BITS-1:0]);
  assign result_im    = saturate17(sum_second[SUM_BITS-1:0]);

  // usat32
  assign pres          = error_saturated ? 32'hFFFF_FFFF : sum_first;
  assign energy_first  = {2'b00, sum_second};
  assign energy_second = {2'b00, sum_third};

endmodule
