# Lahore-SCE four-column derivative, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 937.5 [get_ports clk]

# Register clock
# The mux output is the one pin of the mux wrapper that feeds no cell inside it.
set reg_clock_mux u_clkgen/u_clock_mux
set mux_cells [get_cells $reg_clock_mux/*]
set mux_inner_nets {}
foreach net [get_nets -of_objects [get_pins -of_objects $mux_cells -filter "direction == input"]] {
  lappend mux_inner_nets [get_full_name $net]
}
foreach pin [get_pins -of_objects $mux_cells -filter "direction == output"] {
  if {[get_full_name [get_nets -of_objects $pin]] ni $mux_inner_nets} {
    set reg_clock_pin $pin
  }
}
# reg_clk is declared on the clock mux output rather than on the divider flop,
# so that its own tree is built from the mux.
create_generated_clock -name reg_clk -source [get_ports clk] -master_clock clk -divide_by 2 $reg_clock_pin

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# The mux passes the divided clock and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional operation holds scan_en low. Its paths to the scan flops' SE pins
# are timed in the shift mode, where it is left free.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
source constraints/c4/port_reference.tcl

# Register interface
set register_side [port_reference reg_clk]
set register_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* irq}]
set_input_delay {*}$register_side -max 845 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 845 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# Load port
set core_side [port_reference clk]
set load_inputs [get_ports {load_valid load_data* load_dest* load_last}]
set_input_delay {*}$core_side -max 470 $load_inputs
set_input_delay {*}$core_side -min 0 $load_inputs
set_output_delay {*}$core_side -max 470 [get_ports load_ready]
set_output_delay {*}$core_side -min 0 [get_ports load_ready]

# Output port
set_input_delay {*}$core_side -max 375 [get_ports out_ready]
set_input_delay {*}$core_side -min 0 [get_ports out_ready]
set output_port [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$core_side -max 375 $output_port
set_output_delay {*}$core_side -min 0 $output_port

# Clock phase and test ports
set other_inputs [get_ports {reg_phase test_mode scan_en scan_in*}]
set_input_delay {*}$core_side -max 470 $other_inputs
set_input_delay {*}$core_side -min 0 $other_inputs
set_output_delay {*}$core_side -max 470 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# Resets
# rst_n is asynchronous to clk. Its assertion is bounded by the core period
# from the pin, and the hold check is dropped. The timer stops at the
# synchronizer's clear pins, so the paths on through the clear arcs to
# load_ready and out_valid are timed by flow/reset_assert.tcl against the
# core period less each port's output delay.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is bounded the same way by the register period, and its paths
# to the AXI4-Lite ready and valid outputs are timed by the same check.
set_max_delay 1875 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
