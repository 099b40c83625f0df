// Midamble samples of one burst, one ring of 36 entries, branch by branch
module est_sample_store (
  input  logic        clk,
  input  logic        shift_in,
  input  logic [47:0] sample_pair,
  input  logic        rotate,
  output logic [23:0] head
);

  // The ring is two chains of 18 entries. While filling, the first chain takes
  // antenna 0 and the second antenna 1, phase 0 and then phase 1 of each
  // position, so that entry 9 * beta + position holds branch beta. A rotation
  // moves every entry one place towards the head, and 36 of them realign it.
  logic [23:0] first_chain [18];
  logic [23:0] second_chain [18];

  always_ff @(posedge clk) begin
    if (shift_in || rotate) begin
      for (int index = 0; index < 17; index++) begin
        first_chain[index]  <= first_chain[index + 1];
        second_chain[index] <= second_chain[index + 1];
      end
      first_chain[17]  <= shift_in ? sample_pair[23:0] : second_chain[0];
      second_chain[17] <= shift_in ? sample_pair[47:24] : first_chain[0];
    end
  end

  assign head = first_chain[0];

endmodule
