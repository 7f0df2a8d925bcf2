// Static clock select, clock1 when select is high
module lahore_clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // The kit has no mux cell, so an AO22 selects the clock. The select is
  // static in each mode, so the AND-OR cannot glitch, and the generated clock
  // is declared on u_mux/Y.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clock1),
    .A2 (select),
    .B1 (clock0),
    .B2 (select_n),
    .Y  (clock_out)
  );

endmodule
