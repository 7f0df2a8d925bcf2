// Register clock and reset generation.
//
// The fabric marks its register clock's phase on reg_phase, which we take
// into a port flop and then into the divider flop, so reg_clk rises two core
// edges after the phase was driven, together with the fabric's register
// clock. The divider is placed at the clock pin and clocked from the root,
// outside the balanced clk tree. Each domain has its own reset synchronizer.
module lahore_clkgen (
  input  logic clk,
  input  logic reg_phase,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic reg_clk,
  output logic reg_clk_rising,
  output logic rst,
  output logic reg_rst
);

  logic phase_q;
  logic divider_q;

  // phase port flop and divider
  always_ff @(posedge clk) begin
    phase_q <= reg_phase;
  end

  always_ff @(posedge clk) begin
    divider_q <= phase_q;
  end

  // The next core edge raises reg_clk whenever the phase flop holds 1. In
  // test mode reg_clk is clk itself and every edge is a register edge, so
  // reg_phase is ignored there. Pacing by it would let the core miss a
  // one-cycle start request and never answer it.
  assign reg_clk_rising = phase_q & ~test_mode;

  // scan takes clk directly
  lahore_clock_mux u_clock_mux (
    .clock0    (divider_q),
    .clock1    (clk),
    .select    (test_mode),
    .clock_out (reg_clk)
  );

  // reset synchronizers
  lahore_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  lahore_reset_sync u_register_reset (
    .clk       (reg_clk),
    .reset_n   (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

endmodule
