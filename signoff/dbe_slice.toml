include = ["signoff/dbe_slice.limits.toml", "signoff/implementation.toml"]
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
