include = ["signoff/dbe_slice_1100.limits.toml", "signoff/implementation.toml"]
design = "design_1100.json"

# MODES
# The functional constraints take the grade's periods from the file read ahead of them. Scan shift is the same at
# both grades.
[[mode]]
name = "func"
sdc = ["constraints/grade_1100.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
