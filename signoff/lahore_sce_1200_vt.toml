# Lahore-SCE 1.2 GHz grade after leakage recovery
include = ["signoff/lahore_sce_1200.limits.toml", "signoff/lahore_sce.common.toml", "signoff/lahore_sce_1200.modes.toml"]
design = "$build/g1200/design.json"

# another layout folder can be judged with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/g1200/synth.v"
odb = "$build/g1200/recovered/final.odb"
gds = "$build/g1200/recovered/final.gds"

# The recovery changes the threshold voltage of cells and nothing else.
[frozen]
start = "$build/g1200/final.odb"
keep = ["logic", "placement", "ports", "pins", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "leakage recovery by Vt swaps on the routed, timing-closed database, so no cell moves and no wire changes"

# The locked bench loads no weight image of an odd number of beats.
[[extra_bench]]
top = "weight_tail_tb"
files = ["tests/weight_tail/weight_tail_tb.sv"]
plusargs = ["+columns=2"]
