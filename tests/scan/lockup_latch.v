// Model of the ASAP7 lockup latch, open while CLK is low
module DLLx1_ASAP7_75t_R (Q, CLK, D);
  output reg Q;
  input CLK;
  input D;

  always @(CLK or D)
    if (!CLK) Q <= D;
endmodule
