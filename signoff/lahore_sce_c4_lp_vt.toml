# Lahore-SCE four-column derivative, release 3.1, after leakage recovery
include = ["signoff/lahore_sce_c4.limits.toml", "signoff/lahore_sce.common.toml", "signoff/lahore_sce_c4.modes.toml"]
design = "$build/c4lp/design.json"

# another layout folder can be judged with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/c4lp/synth.v"
odb = "$build/c4lp/recovered/final.odb"
gds = "$build/c4lp/recovered/final.gds"

# The recovery changes the threshold voltage of cells and nothing else.
[frozen]
start = "$build/c4lp/final.odb"
keep = ["logic", "placement", "ports", "pins", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "leakage recovery by Vt swaps on the routed, timing-closed database, so no cell moves and no wire changes"

# Standard-cell energy on the workload at most 85% of release 3.0's. Release
# 3.0's recovered database (run 031) gave power_mw 89.739 and macro_power_mw
# 72.149 over a workload_ns of 33,052.688, so 581.40 nJ.
[[goal]]
figure = "cell_energy_nj"
value = "(power_mw - macro_power_mw) * workload_ns / 1000"
max = 494.19

# the same workload run as release 3.0's
[[goal]]
figure = "workload_ns"
min = 33052.688
max = 33052.688

# The locked bench loads no weight image of an odd number of beats.
[[extra_bench]]
top = "weight_tail_tb"
files = ["tests/weight_tail/weight_tail_tb.sv"]
plusargs = ["+columns=4"]
