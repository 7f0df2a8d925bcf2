# Lahore-SCE four-column derivative, modes at 937.5 ps
[[mode]]
name = "func"
sdc = ["constraints/c4/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/c4/shift.sdc"]
