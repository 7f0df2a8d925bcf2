# Lahore-SCE release 1.2 after leakage recovery
include = ["signoff/lahore_sce.limits.toml", "signoff/lahore_sce.common.toml", "signoff/lahore_sce.modes.toml"]
design = "$build/eco/design.json"

# another layout folder can be judged with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/eco/synth.v"
odb = "$build/eco/recovered/final.odb"
gds = "$build/eco/recovered/final.gds"

# The recovery changes the threshold voltage of cells and nothing else.
[frozen]
start = "$build/eco/final.odb"
keep = ["logic", "placement", "ports", "pins", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "leakage recovery by Vt swaps on the routed, timing-closed database, so no cell moves and no wire changes"

# Standard-cell leakage at TT with the workload's activity, after the SRAMs'
# 8 x 128.9 uW of their typical views (an estimate) is taken off the total.
# The recovered database of run 012 gives 36.5 uW (run 011: 62.5 uW closed,
# 36.4 uW recovered). The specification sets no leakage figure, so the bound
# is the recovered figure with about 4% to spare, and a recovery that swaps
# fewer cells fails it.
# The Vt mix (RVT at least 30%, SLVT at most 35%) is no figure of this
# command, so make signoff-vt judges it with flow/vt_mix.tcl.
[[goal]]
figure = "standard_cell_leakage_mw"
value = "leakage_power_mw - 8 * 0.1289"
max = 0.038

# The locked bench loads no weight image of an odd number of beats.
[[extra_bench]]
top = "weight_tail_tb"
files = ["tests/weight_tail/weight_tail_tb.sv"]
plusargs = ["+columns=2"]
