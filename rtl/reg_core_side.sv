// Core side of the register bridge: takes a request, makes one register
// access with the held address and data, and acknowledges with the read data
module reg_core_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // from the APB side, asynchronous
  input  logic        req,
  input  logic [11:0] held_addr,
  input  logic        held_write,
  input  logic [31:0] held_wdata,

  // to the APB side
  output logic        ack,
  output logic        core_ready,
  output logic [31:0] held_rdata,

  // register file access
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic req_sync;

  sync_2ff u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // out of reset, as seen from the APB side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // one access for each request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      ack <= 1'b0;
    end else begin
      access <= req_sync & ~ack & ~access;
      if (access) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  // Read data has no reset and loads only in the access cycle, while the
  // APB side waits for the acknowledge, so a core reset never changes it
  // under a transfer that is being answered.
  // The read data register takes the clock only in an access cycle.
  logic clk_access;

  clock_gate u_cg_rdata (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (clk_access)
  );

  always_ff @(posedge clk_access) begin
    if (access) begin
      held_rdata <= access_rdata;
    end
  end

endmodule
