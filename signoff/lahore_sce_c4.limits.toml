# Lahore-SCE four-column derivative: the specification's targets at the
# planned size of four multiplier columns, on an outline of its own
kind = "block"
kit = "asap7"

# planned size is about 48,000 cells, which the specification gives for four
# columns; this ceiling is twice that
cells = 96000

# static drop per rail
[limits]
ir_drop_pct = 3

# signals on M1 to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram_256x128 = 7.0
macro_mw.fakeram7_64x256 = 6.0

# clocks
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# register interface and interrupt, on reg_clk
[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.845]
output_ns = [0.0, 0.845]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# load port from the DMA, across the die
[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# output port to the abutting post-processing
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# other ports in functional mode get the across-the-die budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, at the tester's 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput on the testbench's workload tile, normalized to the array bound
# of 32 / columns cycles per occupied neighbor
[[goal]]
figure = "tile_rate"
value = "bench_tile_cycles * bench_columns / (32 * bench_tile_neighbors)"
max = 1.06

# the workload tile is full and averages at least nine occupied neighbors
[[goal]]
figure = "bench_tile_voxels"
min = 448

[[goal]]
figure = "bench_tile_neighbors"
min = 4032

# the derivative has four multiplier columns: one occupied neighbor in 8 cycles
[[goal]]
figure = "bench_columns"
min = 4
max = 4

# outline at the derivative's RTL freeze: 54% starting utilization at 1.3:1,
# core 205.632 x 158.220 um, die 209.952 x 162.540 um (34,125.6 um2)
[[goal]]
figure = "die_area_um2"
max = 34126
