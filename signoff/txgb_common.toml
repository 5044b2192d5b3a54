include = ["signoff/txgb_checks.toml"]

[[mode]]
name = "func"
sdc = ["constraints/txgb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txgb_shift.sdc"]
