// Sample capture into the per-carrier slot buffers.
// Each carrier's slot tag, word count and half are kept here. A slot starts
// when the tag changes, is written to the half that is not the previous one
// and queues its burst at word 496, which also marks that half busy. A slot
// whose half is busy at its first sample is dropped whole.
module cap_capture
  import gardant_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // sample port
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic [2:0]  smp_carrier,
  input  logic [1:0]  smp_slot,

  // busy release from the scheduler
  input  logic        release_valid,
  input  logic [2:0]  release_carrier,
  input  logic        release_half,

  // slot-buffer writes
  output logic [7:0]  wr_valid,
  output logic [9:0]  wr_addr,
  output logic [63:0] wr_data,

  // completed bursts
  output logic        push_valid,
  output logic [2:0]  push_carrier,
  output logic [1:0]  push_ts,
  output logic        push_half,

  // event flags by carrier
  output logic [7:0]  overrun,
  output logic [7:0]  length_error
);

  localparam int COUNT_BITS = 10;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;
  localparam logic [COUNT_BITS-1:0] LAST_SLOT_WORD = COUNT_BITS'(SLOT_WORDS - 1);
  localparam logic [COUNT_BITS-1:0] DONE_WORD = COUNT_BITS'(BURST_DONE_WORD);

  // port registers
  logic        in_valid;
  logic [63:0] in_data;
  logic [2:0]  in_carrier;
  logic [1:0]  in_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_carrier <= '0;
      in_slot <= '0;
    end else begin
      in_valid <= smp_valid;
      in_carrier <= smp_carrier;
      in_slot <= smp_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      in_data <= smp_data;
    end
  end

  // per-carrier state
  logic [1:0]            tag      [CARRIERS];
  logic [COUNT_BITS-1:0] count    [CARRIERS];
  logic [CARRIERS-1:0]   half;
  logic [CARRIERS-1:0]   seen;
  logic [CARRIERS-1:0]   armed;
  logic [CARRIERS-1:0]   dropping;
  logic [CARRIERS-1:0]   busy     [2];

  // state of the sample's carrier
  logic                  cur_seen;
  logic                  cur_armed;
  logic                  cur_half;
  logic                  cur_dropping;
  logic [COUNT_BITS-1:0] cur_count;
  logic                  tag_change;
  logic                  new_half;
  logic                  new_half_busy;
  logic [COUNT_BITS-1:0] next_word;

  assign cur_seen = seen[in_carrier];
  assign cur_armed = armed[in_carrier];
  assign cur_half = half[in_carrier];
  assign cur_dropping = dropping[in_carrier];
  assign cur_count = count[in_carrier];
  assign tag_change = cur_seen & (in_slot != tag[in_carrier]);
  assign new_half = ~cur_half;
  assign new_half_busy = busy[new_half][in_carrier];
  assign next_word = (cur_count == COUNT_MAX) ? COUNT_MAX : cur_count + 1'b1;

  // decisions for this sample
  logic slot_start_write;
  logic word_write;
  logic burst_done;
  logic slot_dropped;
  logic slot_short_or_long;

  assign slot_start_write = in_valid & tag_change & ~new_half_busy;
  assign word_write = in_valid & ~tag_change & cur_armed & ~cur_dropping & (next_word < DONE_WORD);
  assign burst_done = in_valid & ~tag_change & cur_armed & ~cur_dropping & (next_word == DONE_WORD);
  assign slot_dropped = in_valid & tag_change & new_half_busy;
  assign slot_short_or_long = in_valid & tag_change & cur_armed & (cur_count != LAST_SLOT_WORD);

  // state update
  // Each carrier's state takes the clock only when a sample of that carrier
  // arrives.
  logic [CARRIERS-1:0] carrier_sample;
  logic [CARRIERS-1:0] clk_carrier;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_state
    assign carrier_sample[c] = in_valid & (in_carrier == 3'(c));

    clock_gate u_cg_state (
      .clk         (clk),
      .enable      (carrier_sample[c]),
      .test_enable (test_enable),
      .gated_clk   (clk_carrier[c])
    );

    always_ff @(posedge clk_carrier[c] or negedge rst_n) begin
      if (!rst_n) begin
        tag[c] <= '0;
        count[c] <= '0;
        half[c] <= 1'b0;
        seen[c] <= 1'b0;
        armed[c] <= 1'b0;
        dropping[c] <= 1'b0;
      end else if (carrier_sample[c]) begin
        if (!cur_seen) begin
          seen[c] <= 1'b1;
          tag[c] <= in_slot;
          count[c] <= '0;
        end else if (tag_change) begin
          tag[c] <= in_slot;
          count[c] <= '0;
          half[c] <= new_half;
          armed[c] <= 1'b1;
          dropping[c] <= new_half_busy;
        end else begin
          count[c] <= next_word;
        end
      end
    end
  end

  // busy halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy[0] <= '0;
      busy[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        for (int c = 0; c < CARRIERS; c++) begin
          if (burst_done && in_carrier == 3'(c) && cur_half == h[0]) begin
            busy[h][c] <= 1'b1;
          end else if (release_valid && release_carrier == 3'(c) && release_half == h[0]) begin
            busy[h][c] <= 1'b0;
          end
        end
      end
    end
  end

  // slot-buffer write
  logic [7:0] carrier_select;

  assign carrier_select = 8'b1 << in_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= '0;
      wr_addr <= '0;
    end else begin
      wr_valid <= (slot_start_write | word_write) ? carrier_select : '0;
      if (slot_start_write) begin
        wr_addr <= {new_half, 9'd0};
      end else if (word_write) begin
        wr_addr <= {cur_half, next_word[8:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start_write || word_write) begin
      wr_data <= in_data;
    end
  end

  // burst queue entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_carrier <= '0;
      push_ts <= '0;
      push_half <= 1'b0;
    end else begin
      push_valid <= burst_done;
      if (burst_done) begin
        push_carrier <= in_carrier;
        push_ts <= in_slot;
        push_half <= cur_half;
      end
    end
  end

  // flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= '0;
      length_error <= '0;
    end else begin
      overrun <= slot_dropped ? carrier_select : '0;
      length_error <= slot_short_or_long ? carrier_select : '0;
    end
  end

endmodule
