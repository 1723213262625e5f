[[mode]]
name = "func"
sdc = ["constraints/csc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_shift.sdc"]

