// Store activity that the SRAM macro models report to the testbench
package lahore_sce_tb_pkg;
  int store_macros = 0;
  longint store_enables = 0;
endpackage
