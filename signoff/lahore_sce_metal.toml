# Lahore-SCE release 1.3, the metal-only ECO on the recovered base, as built
# by make signoff up to commit fb16a1e; release 1.3 is now laid out from its
# own RTL (signoff/lahore_sce_13.toml).
include = ["signoff/lahore_sce.limits.toml", "signoff/lahore_sce.common.toml", "signoff/lahore_sce.modes.toml"]

# Release 1.3's RTL and bench: release 1.2's with their own patches on top
design = "$build/r13/metal/design.json"

# another layout folder can be judged with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/r13/metal/synth.v"
odb = "$build/r13/metal/final.odb"
gds = "$build/r13/metal/final.gds"

# Only wires and vias change: spare cells are connected in place.
[frozen]
start = "$build/r13/recovered/final.odb"
keep = ["base_layers", "outline", "pins", "pin_order", "ports"]
reason = "LAYER.PERR_LANE made with the base's spare cells and metal alone, on release 1.3's recovered base layers"
