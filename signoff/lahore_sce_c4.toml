# Lahore-SCE four-column derivative, closed database
include = ["signoff/lahore_sce_c4.limits.toml", "signoff/lahore_sce.common.toml", "signoff/lahore_sce_c4.modes.toml"]

# Release 1.3's RTL and bench with COLUMNS = 4, patched into the derivative's own copy
design = "$build/c4/design.json"

# another layout folder can be judged with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/c4/synth.v"
odb = "$build/c4/final.odb"
gds = "$build/c4/final.gds"

# The locked bench loads no weight image of an odd number of beats.
[[extra_bench]]
top = "weight_tail_tb"
files = ["tests/weight_tail/weight_tail_tb.sv"]
plusargs = ["+columns=4"]
