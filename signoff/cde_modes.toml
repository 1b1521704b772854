# Modes of the 1.0625 GHz releases, 1.0 to 1.5

[[mode]]
name = "func"
sdc = ["constraints/cde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cde_shift.sdc"]
