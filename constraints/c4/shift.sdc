# Lahore-SCE four-column derivative, scan shift and capture (ps, fF)

# Tester clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# test_mode bypasses the divider and the reset synchronizers. scan_en is left free,
# so both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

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

# Tester ports
# The tester drives every port, the resets too, at 40% of the period.
set tester_side [port_reference scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$tester_side -max 4000 $tester_inputs
set_input_delay {*}$tester_side -min 0 $tester_inputs
set_output_delay {*}$tester_side -max 4000 [all_outputs]
set_output_delay {*}$tester_side -min 0 [all_outputs]

# Resets
# Test mode bypasses the reset synchronizers, so the removal of their clear
# pins against scan_clk has no effect. Its hold buffers would delay the
# assertion path that func bounds (flow/reset_assert.tcl).
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -to [all_registers -async_pins]
