# Lahore-SCE sign-off configuration, on the functional ECO's database
include = ["signoff/lahore_sce.limits.toml", "signoff/lahore_sce.common.toml", "signoff/lahore_sce.modes.toml"]

# The RTL and bench of release 1.2 are rtl/ and tb/ with eco/rtl.patch and
# eco/bench.patch applied, in a copy that make eco-sources writes.
design = "$build/eco/design.json"

# another layout folder can be judged with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/eco/synth.v"
odb = "$build/eco/final.odb"
gds = "$build/eco/final.gds"

# The functional ECO adds cells and moves pins on the closed database of
# release 1.1, rebuilt by make in the same folder, and moves no base cell.
[frozen]
start = "$build/final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports"]
reason = "the AXI4-Lite write channel registered by a functional ECO on the routed, signed-off layout of release 1.1"
