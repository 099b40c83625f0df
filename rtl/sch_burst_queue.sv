// Queue of completed bursts, one entry for each busy half
module sch_burst_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic       push,
  input  logic [5:0] push_entry,

  input  logic       pop,
  output logic [5:0] head_entry,
  output logic [4:0] count
);

  logic [5:0] entries [16];
  logic [3:0] write_index;
  logic [3:0] read_index;

  // The entries take the clock only at a push.
  logic clk_push;

  clock_gate u_cg_push (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (clk_push)
  );

  always_ff @(posedge clk_push) begin
    if (push) begin
      entries[write_index] <= push_entry;
    end
  end

  // The checks wait for a first reset, because from a random start rst_n
  // can read "out of reset" before the reset has acted. Simulation only.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end

      // one entry for each of the sixteen halves
      if (reset_seen) begin
        no_overflow : assert (!push || pop || count < 5'd16)
          else $error("burst queue overflow");
        no_underflow : assert (!pop || count != 5'd0)
          else $error("burst queue underflow");
      end
    end
  end

  assign head_entry = entries[read_index];

endmodule
