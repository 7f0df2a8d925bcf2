# Lahore-SCE release 1.3, closed database
include = ["signoff/lahore_sce.limits.toml", "signoff/lahore_sce.common.toml", "signoff/lahore_sce.modes.toml"]

# Release 1.3's RTL and bench, patched into the build's own copy
design = "$build/r13/design.json"

# another layout folder can be judged with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/r13/synth.v"
odb = "$build/r13/final.odb"
gds = "$build/r13/final.gds"

# Release 1.3 drops into the slot of release 1.2.
[frozen]
start = "$build/eco/final.odb"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "release 1.3's RTL implemented with spare cells, on release 1.2's outline, pins and ports, so that the chip can take it in release 1.2's place"

# The locked bench loads no weight image of an odd number of beats.
[[extra_bench]]
top = "weight_tail_tb"
files = ["tests/weight_tail/weight_tail_tb.sv"]
plusargs = ["+columns=2"]
