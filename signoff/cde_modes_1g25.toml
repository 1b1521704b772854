# Modes of the 1.25 GHz speed grade: the functional constraints take the
# grade's core clock from CDE_CLK_PERIOD, in ps

[[mode]]
name = "func"
sdc = ["constraints/cde_func.sdc"]
vars = { CDE_CLK_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/cde_shift.sdc"]
