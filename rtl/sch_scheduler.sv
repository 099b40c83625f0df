// Burst scheduler and root clock-gate control.
// Completed bursts wait in the queue. The head is popped when the estimator
// is free, with its carrier's configuration sampled at that moment. Once the
// estimate is done the burst is announced to the chain with chain_prepare,
// and it moves on to the chain once the previous burst has left. The
// chain's end releases the slot-buffer half.
module sch_scheduler
  import gardant_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // completed bursts from capture
  input  logic         push_valid,
  input  logic [2:0]   push_carrier,
  input  logic [1:0]   push_ts,
  input  logic         push_half,

  // half release to capture
  output logic         release_valid,
  output logic [2:0]   release_carrier,
  output logic         release_half,

  // carrier configuration
  input  logic [15:0]  cfg_interferer,
  input  logic [15:0]  cfg_ff_shift,
  input  logic [255:0] cfg_threshold,

  // estimator
  output logic         est_start,
  output logic [2:0]   start_carrier,
  output logic [1:0]   start_ts,
  output logic         start_half,
  output logic [1:0]   start_interferer,
  output logic [31:0]  start_threshold,
  input  logic         est_busy,
  input  logic         est_done,
  output logic         est_take,

  // chain
  output logic         chain_prepare,
  output logic         chain_start,
  output logic [2:0]   chain_carrier,
  output logic [1:0]   chain_ts,
  output logic         chain_half,
  output logic [1:0]   chain_ff_shift,
  input  logic         chain_busy,
  input  logic         chain_done,
  input  logic         soft_valid,

  // status and clock gate
  output logic [4:0]   queue_count,
  output logic         busy,
  output logic         gate_enable
);

  // queue
  logic       pop;
  logic [5:0] head_entry;
  logic [2:0] head_carrier;
  logic [1:0] head_ts;
  logic       head_half;

  sch_burst_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .push       (push_valid),
    .push_entry ({push_carrier, push_ts, push_half}),
    .pop        (pop),
    .head_entry (head_entry),
    .count      (queue_count)
  );

  assign {head_carrier, head_ts, head_half} = head_entry;

  // occupancy of the estimator and the chain
  logic est_loaded;
  logic chain_loaded;
  logic prepared;
  logic prepare;
  logic move_to_chain;
  logic [1:0] est_ff_shift;

  assign pop = gate_enable & (queue_count != 5'd0) & ~est_loaded;
  assign prepare = est_loaded & est_done & ~est_start & ~prepared;
  assign move_to_chain = est_loaded & est_done & ~est_start & prepared & ~chain_loaded & ~chain_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_loaded <= 1'b0;
      chain_loaded <= 1'b0;
      est_start <= 1'b0;
      est_take <= 1'b0;
      chain_prepare <= 1'b0;
      chain_start <= 1'b0;
      prepared <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      est_start <= pop;
      est_take <= move_to_chain;
      chain_prepare <= prepare;
      chain_start <= move_to_chain;
      if (prepare) begin
        prepared <= 1'b1;
      end else if (move_to_chain) begin
        prepared <= 1'b0;
      end
      release_valid <= chain_loaded & chain_done;
      if (pop) begin
        est_loaded <= 1'b1;
      end else if (move_to_chain) begin
        est_loaded <= 1'b0;
      end
      if (move_to_chain) begin
        chain_loaded <= 1'b1;
      end else if (chain_done) begin
        chain_loaded <= 1'b0;
      end
    end
  end

  // configuration is sampled at the pop, by registers that take the clock
  // only then
  logic clk_pop;

  clock_gate u_cg_pop (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (clk_pop)
  );

  always_ff @(posedge clk_pop or negedge rst_n) begin
    if (!rst_n) begin
      start_carrier <= '0;
      start_ts <= '0;
      start_half <= 1'b0;
      start_interferer <= '0;
      start_threshold <= '0;
      est_ff_shift <= '0;
    end else if (pop) begin
      start_carrier <= head_carrier;
      start_ts <= head_ts;
      start_half <= head_half;
      start_interferer <= cfg_interferer[2*head_carrier +: 2];
      start_threshold <= cfg_threshold[32*head_carrier +: 32];
      est_ff_shift <= cfg_ff_shift[2*head_carrier +: 2];
    end
  end

  // The descriptor goes out with chain_prepare and holds through
  // chain_start, while the burst in the chain keeps its own copy for the
  // release.
  logic [2:0] run_carrier;
  logic       run_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_carrier <= '0;
      chain_ts <= '0;
      chain_half <= 1'b0;
      chain_ff_shift <= '0;
    end else if (prepare) begin
      chain_carrier <= start_carrier;
      chain_ts <= start_ts;
      chain_half <= start_half;
      chain_ff_shift <= est_ff_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_carrier <= '0;
      run_half <= 1'b0;
    end else if (move_to_chain) begin
      run_carrier <= chain_carrier;
      run_half <= chain_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_carrier <= '0;
      release_half <= 1'b0;
    end else if (chain_loaded && chain_done) begin
      release_carrier <= run_carrier;
      release_half <= run_half;
    end
  end

  assign busy = est_loaded | chain_loaded;

  // Root clock gate. The gate stays open for a few cycles after the last
  // activity so that pulses and read requests from the gated units have
  // returned to zero before their clock stops. A pop waits for the gate to
  // be open, so est_start always meets a running clock. The gate is also
  // open during reset and for the tail after it, because a simulator applies
  // an asynchronous reset only at an edge, and a gated register that sees
  // neither a reset edge nor a clock would keep its power-up value.
  localparam int TAIL_CYCLES = 15;

  logic       active;
  logic [3:0] tail;

  assign active = (queue_count != 5'd0) | est_loaded | chain_loaded | est_busy | est_done
                  | chain_busy | soft_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 4'(TAIL_CYCLES);
      gate_enable <= 1'b1;
    end else begin
      if (active) begin
        tail <= 4'(TAIL_CYCLES);
      end else if (tail != '0) begin
        tail <= tail - 1'b1;
      end
      gate_enable <= active | (tail != '0);
    end
  end

endmodule
