# Lahore-SCE release 1.3 base, closed database
include = ["signoff/lahore_sce.limits.toml", "signoff/lahore_sce.common.toml", "signoff/lahore_sce.modes.toml"]

# Release 1.2's RTL and bench, patched into the base's own copy
design = "$build/r13/design.json"

# another layout folder can be judged with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/r13/synth.v"
odb = "$build/r13/final.odb"
gds = "$build/r13/final.gds"

# The base drops into the slot of release 1.2.
[frozen]
start = "$build/eco/final.odb"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "a new implementation of release 1.2's RTL with spare cells, on release 1.2's outline, pins and ports, so that the chip can take it in release 1.2's place"
