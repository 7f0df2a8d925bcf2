// Reset synchronizer, asynchronous assertion and two-edge release
module lahore_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_q;

  // asynchronous clear, release on the clock
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // Scan bypasses the stages, so the pin controls the reset directly.
  assign rst = test_mode ? ~reset_n : ~release_q[1];

endmodule
