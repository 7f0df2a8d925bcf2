// Model of the ASAP7 integrated clock gate
module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  // The enable latch is open while CLK is low.
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// The clock tree upsizes every gate to the x8 cell, which behaves the same.
module ICGx8DC_ASAP7_75t_L (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule
