# Lahore-SCE four-column derivative, release 3.1, closed database
include = ["signoff/lahore_sce_c4.limits.toml", "signoff/lahore_sce.common.toml", "signoff/lahore_sce_c4.modes.toml"]

# Release 3.0's RTL with clock gates on the hit lists and the walker
design = "$build/c4lp/design.json"

# another layout folder can be judged with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/c4lp/synth.v"
odb = "$build/c4lp/final.odb"
gds = "$build/c4lp/final.gds"

# A drop-in for release 3.0 in a chip's library.
[frozen]
start = "$build/c4/recovered/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1 replaces release 3.0's macro in place, so its ports, pin shapes, pin order and outline are those of release 3.0's recovered database"

# The locked bench loads no weight image of an odd number of beats.
[[extra_bench]]
top = "weight_tail_tb"
files = ["tests/weight_tail/weight_tail_tb.sv"]
plusargs = ["+columns=4"]
