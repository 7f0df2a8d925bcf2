# Lahore-SCE release 1.2, closed database
include = ["signoff/lahore_sce.limits.toml", "signoff/lahore_sce.common.toml", "signoff/lahore_sce.modes.toml"]

# The RTL and bench of release 1.2 are rtl/ and tb/ with eco/rtl.patch,
# eco/bench.patch and eco/rtl_weight_tail.patch applied, in a copy that make
# eco-sources writes.
design = "$build/eco/design.json"

# another layout folder can be judged with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/eco/synth.v"
odb = "$build/eco/final.odb"
gds = "$build/eco/final.gds"

# The locked bench loads no weight image of an odd number of beats.
[[extra_bench]]
top = "weight_tail_tb"
files = ["tests/weight_tail/weight_tail_tb.sv"]
plusargs = ["+columns=2"]
