include = "signoff/ouidah_csi.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ouidah_csi.v"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ouidah_csi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ouidah_csi_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched during layout; the RTL declares the scan ports and ties the outputs low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter two-stage reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync_core.stage_2*", "u_rst_sync_fabric.stage_2*"]
reason = "each domain sees the other's synchronized reset through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_ahb.u_grid_handshake.request*",
  "u_ahb.u_grid_handshake.answer*",
  "u_ahb.u_cfg_handshake.request*",
  "u_ahb.u_cfg_handshake.answer*",
]
reason = "four-phase request and answer of the grid-table write and the configuration copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.dirty_h*", "u_ahb.busy_c*", "u_ahb.frame_toggle_c*"]
reason = "configuration change flag, busy level and framing-error toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.commit_data*", "u_ahb.commit_addr*", "u_ahb.snapshot*", "u_ahb.grid_accept_hold*"]
reason = "holding registers loaded only at a request's launch and read while the synchronized request or answer is held"

# POWER
[power]
workload = "test=full"
