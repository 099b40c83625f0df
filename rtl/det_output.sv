// Output words: dibit pairing, the four-word FIFO and the port. Every word
// that may enter the FIFO is claimed before the step that makes it starts, so
// a push always finds room. The FIFO shifts toward entry 0, which drives the
// port, so soft_valid and soft_data come straight from flops and soft_ready
// only steers the shift.
module det_output (
  input  logic        clk,
  input  logic        rst_n,

  // room
  input  logic        claim_one,
  input  logic        claim_three,
  output logic        room_one,
  output logic        room_three,
  output logic        fifo_empty,

  // words
  input  logic        header_push,
  input  logic [31:0] header_word,
  input  logic        dibit_valid,
  input  logic [11:0] dibit_soft,
  output logic        last_word_pushed,

  // port
  output logic        soft_valid,
  output logic [31:0] soft_data,
  input  logic        soft_ready,

  // burst sent
  output logic        burst_sent,
  output logic [2:0]  burst_sent_carrier,
  output logic [31:0] burst_sent_header
);

  localparam logic [6:0] LAST_BACKWARD_WORD = 7'd0;
  localparam logic [6:0] FIRST_BACKWARD_WORD = 7'd53;
  localparam logic [6:0] FIRST_FORWARD_WORD = 7'd54;
  localparam logic [6:0] LAST_FORWARD_WORD = 7'd107;

  // dibit pairing
  // The backward half sends words 53 down to 0 and the forward half 54 up to
  // 107, so the index and direction run on by themselves from burst to burst.
  logic        pending;
  logic [11:0] held_soft;
  logic [6:0]  word_index;
  logic        backward;
  logic        data_push;
  logic [31:0] data_word;

  assign data_push = dibit_valid && pending;

  always_comb begin
    if (backward) begin
      data_word = {1'b0, word_index, held_soft, dibit_soft};
    end else begin
      data_word = {1'b0, word_index, dibit_soft, held_soft};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      word_index <= FIRST_BACKWARD_WORD;
      backward <= 1'b1;
      last_word_pushed <= 1'b0;
    end else begin
      last_word_pushed <= data_push && !backward && word_index == LAST_FORWARD_WORD;
      if (dibit_valid) begin
        pending <= !pending;
      end
      if (data_push) begin
        if (backward) begin
          if (word_index == LAST_BACKWARD_WORD) begin
            word_index <= FIRST_FORWARD_WORD;
            backward <= 1'b0;
          end else begin
            word_index <= word_index - 7'd1;
          end
        end else begin
          if (word_index == LAST_FORWARD_WORD) begin
            word_index <= FIRST_BACKWARD_WORD;
            backward <= 1'b1;
          end else begin
            word_index <= word_index + 7'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dibit_valid && !pending) begin
      held_soft <= dibit_soft;
    end
  end

  // claims
  logic [2:0] claimed;
  logic       pop;

  assign pop = soft_valid && soft_ready;
  assign room_one = claimed <= 3'd3;
  assign room_three = claimed <= 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
    end else begin
      claimed <= claimed + {2'd0, claim_one} + {claim_three, claim_three} - {2'd0, pop};
    end
  end

  // FIFO
  logic             push;
  logic [31:0]      push_word;
  logic [3:0]       valid;
  logic [4:0]       valid_above;
  logic [31:0]      head;
  logic [3:1][31:0] body;
  logic [3:0]       write_slot;

  assign push = header_push || data_push;
  assign push_word = header_push ? header_word : data_word;
  assign fifo_empty = !valid[0];
  assign valid_above = {1'b0, valid};

  // The valid bits fill from entry 0, so the write slot is the first empty
  // entry, one lower when the same cycle pops.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (pop) begin
        write_slot[k] = valid[k] && !valid_above[k + 1];
      end else if (k == 0) begin
        write_slot[k] = !valid[0];
      end else begin
        write_slot[k] = !valid[k] && valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (push && write_slot[k]) begin
          valid[k] <= 1'b1;
        end else if (pop) begin
          valid[k] <= valid_above[k + 1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (push && write_slot[0]) begin
      head <= push_word;
    end else if (pop) begin
      head <= body[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 4; k++) begin
      if (push && write_slot[k]) begin
        body[k] <= push_word;
      end else if (pop && k < 3) begin
        body[k] <= body[k + 1];
      end
    end
  end

  assign soft_valid = valid[0];
  assign soft_data = head;

  // burst sent
  // The header leaves ahead of its data words, so the register holds the
  // burst's own header when its last word is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_sent <= 1'b0;
      burst_sent_header <= '0;
    end else begin
      burst_sent <= pop && !head[31] && head[30:24] == LAST_FORWARD_WORD;
      if (pop && head[31]) begin
        burst_sent_header <= head;
      end
    end
  end

  assign burst_sent_carrier = burst_sent_header[30:28];

endmodule
