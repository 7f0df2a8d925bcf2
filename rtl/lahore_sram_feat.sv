// Single-port SRAM, read and write requested in different cycles
module lahore_sram_feat (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
