include = ["signoff/ouidah_csi.limits.toml", "signoff/ouidah_csi_common.toml"]
design = "design.json"

# The power workload is the full-load run unless -D workload=... names another
[vars]
workload = "test=full"

# MODES
# The core clock runs at 850 MHz in functional mode.
[[mode]]
name = "func"
sdc = ["constraints/ouidah_csi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ouidah_csi_shift.sdc"]
