// Two-flop synchronizer for one level
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], d};
  end

  assign q = stages[1];

endmodule
