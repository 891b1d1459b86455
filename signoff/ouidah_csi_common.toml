# Ouidah-CSI sign-off settings shared by both speed grades: the built files,
# the SRAM, scan, structure allowances, crossings, power workload and the
# frozen pins and outline. Each grade's own file names its locked limits,
# its design description and its modes' constraints.

[files]
synth = "build/synth/ouidah_csi.v"
def = "build/flow/results/asap7/ouidah_csi/base/6_final.def"
gds = "build/flow/results/asap7/ouidah_csi/base/6_final.gds"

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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from one clock's flops to the other's"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "read-data bits that no register of the map uses read 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "only word transfers are accepted; the slave treats SEQ as NONSEQ and BUSY as IDLE, and it needs neither the burst type nor the protection"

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
workload = "$workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# FROZEN PINS AND OUTLINE
# Both speed grades are drop-ins for release 1.1: the die, the core and every
# pin's shape, edge and order stay those of its final layout. The start view
# holds only that layout's outline, rows and pins; scripts/frozen_start.py
# writes it from release 1.1's final DEF.
[frozen]
start = "signoff/start/ouidah_csi_release_1.1.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1 GHz grade keeps release 1.1's outline and pins, so that either grade drops into the same place in the modem"
