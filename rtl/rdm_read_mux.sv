// Slot-buffer read mux shared by the chain and the estimator.
// One request is granted a cycle, the chain's first, and never to the slot
// buffer read in the cycle before. The read data passes a 4:1 level in each
// macro channel, a 2:1 level and the de-rotation, and returns to its
// requester eight cycles after the grant.
module rdm_read_mux (
  input  logic         clk,
  input  logic         rst_n,

  // chain requester
  input  logic         chain_req_valid,
  output logic         chain_req_ready,
  input  logic [2:0]   chain_carrier,
  input  logic         chain_half,
  input  logic [8:0]   chain_word,
  input  logic [2:0]   chain_rot,
  output logic         chain_rsp_valid,

  // estimator requester
  input  logic         est_req_valid,
  output logic         est_req_ready,
  input  logic [2:0]   est_carrier,
  input  logic         est_half,
  input  logic [8:0]   est_word,
  input  logic [2:0]   est_rot,
  output logic         est_rsp_valid,

  // branch samples to both requesters
  output logic [47:0]  rsp_data,

  // slot buffers
  output logic [7:0]   sb_rd_valid,
  output logic [9:0]   sb_rd_addr,
  input  logic [511:0] sb_rd_data
);

  // pipeline tags, by stage
  localparam int LAST_STAGE = 8;

  logic [LAST_STAGE:1] valid_pipe;
  logic [LAST_STAGE:1] chain_pipe;
  logic [2:0]          carrier_pipe [1:4];
  logic [2:0]          rot_pipe     [1:5];

  // arbitration
  logic chain_free;
  logic est_free;
  logic grant_chain;
  logic grant_est;
  logic grant;

  assign chain_free = ~valid_pipe[1] | (chain_carrier != carrier_pipe[1]);
  assign est_free = ~valid_pipe[1] | (est_carrier != carrier_pipe[1]);
  assign grant_chain = chain_req_valid & chain_free;
  assign grant_est = est_req_valid & est_free & ~grant_chain;
  assign grant = grant_chain | grant_est;
  assign chain_req_ready = grant_chain;
  assign est_req_ready = grant_est;

  logic [2:0] grant_carrier;
  logic [2:0] grant_rot;
  logic [9:0] grant_addr;

  assign grant_carrier = grant_chain ? chain_carrier : est_carrier;
  assign grant_rot = grant_chain ? chain_rot : est_rot;
  assign grant_addr = grant_chain ? {chain_half, chain_word} : {est_half, est_word};

  // issue to the slot buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_rd_valid <= '0;
      sb_rd_addr <= '0;
    end else begin
      sb_rd_valid <= grant ? (8'b1 << grant_carrier) : '0;
      if (grant) begin
        sb_rd_addr <= grant_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      chain_pipe <= '0;
      for (int s = 1; s <= 4; s++) begin
        carrier_pipe[s] <= '0;
      end
      for (int s = 1; s <= 5; s++) begin
        rot_pipe[s] <= '0;
      end
    end else begin
      valid_pipe <= {valid_pipe[LAST_STAGE-1:1], grant};
      chain_pipe <= {chain_pipe[LAST_STAGE-1:1], grant_chain};
      carrier_pipe[1] <= grant_carrier;
      rot_pipe[1] <= grant_rot;
      for (int s = 2; s <= 4; s++) begin
        carrier_pipe[s] <= carrier_pipe[s-1];
      end
      for (int s = 2; s <= 5; s++) begin
        rot_pipe[s] <= rot_pipe[s-1];
      end
    end
  end

  // first level, one in each macro channel
  logic [63:0] group_low;
  logic [63:0] group_high;

  always_ff @(posedge clk) begin
    if (valid_pipe[3] && !carrier_pipe[3][2]) begin
      group_low <= sb_rd_data[64*{1'b0, carrier_pipe[3][1:0]} +: 64];
    end
    if (valid_pipe[3] && carrier_pipe[3][2]) begin
      group_high <= sb_rd_data[64*{1'b1, carrier_pipe[3][1:0]} +: 64];
    end
  end

  // second level
  logic [63:0] sample_word;

  always_ff @(posedge clk) begin
    if (valid_pipe[4]) begin
      sample_word <= carrier_pipe[4][2] ? group_high : group_low;
    end
  end

  // de-rotation, one antenna each
  rdm_derotate u_derotate_ant0 (
    .clk         (clk),
    .load_turn   (valid_pipe[5]),
    .load_scale  (valid_pipe[6]),
    .load_branch (valid_pipe[7]),
    .sample      (sample_word[31:0]),
    .rot         (rot_pipe[5]),
    .branch      (rsp_data[23:0])
  );

  rdm_derotate u_derotate_ant1 (
    .clk         (clk),
    .load_turn   (valid_pipe[5]),
    .load_scale  (valid_pipe[6]),
    .load_branch (valid_pipe[7]),
    .sample      (sample_word[63:32]),
    .rot         (rot_pipe[5]),
    .branch      (rsp_data[47:24])
  );

  assign chain_rsp_valid = valid_pipe[LAST_STAGE] & chain_pipe[LAST_STAGE];
  assign est_rsp_valid = valid_pipe[LAST_STAGE] & ~chain_pipe[LAST_STAGE];

endmodule
