# Lahore-SCE sign-off configuration, on the closed database
include = ["signoff/lahore_sce.limits.toml", "signoff/lahore_sce.common.toml"]

# another layout folder can be judged with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
