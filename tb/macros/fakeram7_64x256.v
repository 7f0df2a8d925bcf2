// Simulation model of fakeram7_64x256 with a plain write
module fakeram7_64x256 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 256;
   parameter WORD_DEPTH = 64;
   parameter ADDR_WIDTH = 6;

   output reg [BITS-1:0]   rd_out;
   input  [ADDR_WIDTH-1:0] addr_in;
   input                   we_in;
   input  [BITS-1:0]       wd_in;
   input                   clk;
   input                   ce_in;

   reg    [BITS-1:0]       mem [0:WORD_DEPTH-1];

   integer j;

   // chip enables counted for the testbench
   import lahore_sce_tb_pkg::store_macros;
   import lahore_sce_tb_pkg::store_enables;

   initial store_macros = store_macros + 1;

   always @(posedge clk)
      if (ce_in !== 1'b0) store_enables = store_enables + 1;

   always @(posedge clk) begin
      if (ce_in === 1'b1) begin
         // an unknown write enable or address spoils the whole array
         if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
         end else if (we_in) begin
            mem[addr_in] <= wd_in;
         end
         rd_out <= mem[addr_in];
      end else begin
         // read data is lost after a cycle without ce_in
         if ((ce_in !== 1'b0) && (we_in !== 1'b0)) begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
         end
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
