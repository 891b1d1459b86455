# The 1 GHz speed grade of the same layout
include = ["signoff/ouidah_csi_1ghz.limits.toml", "signoff/ouidah_csi_common.toml"]
design = "design_1ghz.json"

# The power workload is the full-load run unless -D workload=... names another
[vars]
workload = "test=full"

# MODES
# The core clock runs at 1 GHz in functional mode.
[[mode]]
name = "func"
sdc = ["constraints/ouidah_csi_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ouidah_csi_shift.sdc"]
