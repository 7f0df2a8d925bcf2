# Lahore-SCE 1.2 GHz grade, closed database
include = ["signoff/lahore_sce_1200.limits.toml", "signoff/lahore_sce.common.toml", "signoff/lahore_sce_1200.modes.toml"]

# Release 1.2's RTL and bench, patched into the grade's own copy
design = "$build/g1200/design.json"

# another layout folder can be judged with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/g1200/synth.v"
odb = "$build/g1200/final.odb"
gds = "$build/g1200/final.gds"

# The grade drops into the slot of the 1.067 GHz macro.
[frozen]
start = "$build/eco/final.odb"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "a second implementation of release 1.2 at 833.3 ps, on release 1.2's outline, pins and ports, so that the chip can take either"

# The locked bench loads no weight image of an odd number of beats.
[[extra_bench]]
top = "weight_tail_tb"
files = ["tests/weight_tail/weight_tail_tb.sv"]
plusargs = ["+columns=2"]
