# Lahore-SCE, 1.2 GHz speed grade: the same block and outline as the 1.067 GHz
# grade, timed at the LPDDR5X-9600 command clock
kind = "block"
kit = "asap7"

# planned size is about 48,000 cells; this ceiling is twice that
cells = 96000

# static drop per rail
[limits]
ir_drop_pct = 3

# signals on M1 to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis: the specification's figures scaled with
# the clock, 1,200 / 1,066.7 MHz
[power]
macro_mw.fakeram_256x64 = 5.625
macro_mw.fakeram_256x128 = 7.875
macro_mw.fakeram7_64x256 = 6.75

# clocks
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 1.6666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The neighbours' delays are wire and flop delays, so they keep their
# absolute values at the faster clock.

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

# time for the workload tile at this grade's clock, recorded
[[goal]]
figure = "tile_time_us"
value = "bench_tile_cycles * period_ns / 1000"

# a drop-in for the 1.067 GHz grade: the same 199.206 x 154.170 um die
[[goal]]
figure = "die_area_um2"
max = 30712
