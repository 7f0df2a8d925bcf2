// Two-flop synchronizer
module lahore_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stages_q;

  always_ff @(posedge clk) begin
    stages_q <= {stages_q[0], data_in};
  end

  assign data_out = stages_q[1];

endmodule
