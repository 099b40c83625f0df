// Midamble samples of one burst, one ring of nine positions per branch
module est_sample_store (
  input  logic        clk,
  input  logic        shift_in,
  input  logic        shift_phase,
  input  logic [47:0] sample_pair,
  input  logic        rotate,
  input  logic [1:0]  branch,
  output logic [23:0] head
);

  // ring[beta][0] is the oldest position; a rotation brings the next one up
  logic [23:0] ring [4][9];

  always_ff @(posedge clk) begin
    for (int beta = 0; beta < 4; beta++) begin
      if (shift_in && beta[0] == shift_phase) begin
        for (int position = 0; position < 8; position++) begin
          ring[beta][position] <= ring[beta][position + 1];
        end
        ring[beta][8] <= beta[1] ? sample_pair[47:24] : sample_pair[23:0];
      end else if (rotate && beta[1:0] == branch) begin
        for (int position = 0; position < 8; position++) begin
          ring[beta][position] <= ring[beta][position + 1];
        end
        ring[beta][8] <= ring[beta][0];
      end
    end
  end

  assign head = ring[branch][0];

endmodule
