# Lahore-SCE modes of the 1.2 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/g1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1200/shift.sdc"]
