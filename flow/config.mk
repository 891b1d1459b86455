# DESIGN
export DESIGN_NAME     = ouidah_csi
export DESIGN_NICKNAME = ouidah_csi
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES ?= build/synth/ouidah_csi.v
export SDC_FILE            ?= constraints/ouidah_csi_1ghz_func.sdc

# LIBRARIES
# Both corners are loaded, so that placement repairs setup at the slow
# corner and hold is seen at the fast one.
export ASAP7_USE_VT    ?= RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT      = 1.6
export FLOORPLAN_MARGIN      = 2.16
export PRE_FLOORPLAN_TCL     = flow/floorplan.tcl
export FOOTPRINT_TCL         = flow/pins.tcl
export POST_FLOORPLAN_TCL    = flow/scan_swap.tcl
export PIN_LAYER_H           = M4
export PIN_LAYER_V           = M5

# MACROS
export MACRO_PLACEMENT_TCL  = flow/macros.tcl
export BANK_SRAMS           = u_cov_banks
export GRID_SRAM            = u_grid
export POST_MACRO_PLACE_TCL = flow/regions.tcl
# The shared pin channel carries the 534 signals of two SRAMs south on M3,
# M5 and M7 at about half their tracks, and its rows stay over 14 um wide
# inside the 2 um halos, so that they get well taps.
export MACRO_CHANNEL        = 18.36
export MACRO_GAP            = 0
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export AHB_INSTANCE         = u_ahb
export AHB_REGION_DENSITY   = 50
export AHB_REGION_GAP       = 6

# POWER GRID
export PDN_TCL = flow/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The placer's own repair passes run while the cells are still spread out
# (overflow 0.3 and 0.18), and buffer wires that the final placement makes
# short; the repair after placement does that work on real distances.
export GPL_KEEP_OVERFLOW      = 0
export PLACE_DENSITY          = 0.55
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = flow/place_repair.tcl
export SCAN_CHAINS            = 16
export SCAN_ASYNC_INPUTS      = rst_n hresetn
export SCAN_OUT_BUFFER        = BUFx4f_ASAP7_75t_R
# Flops that lead paths with less setup slack than SCAN_HOP_SLACK (ps)
# keep their scan hops under SCAN_HOP_LIMIT (um) where they can.
export SCAN_HOP_SLACK         = 100
export SCAN_HOP_LIMIT         = 5
export TNS_END_PERCENT        = 100

# CLOCK TREE
# The SRAM clock pins are held off the tree and hung on it afterwards, and
# timing is repaired only once the constraints have been read again with
# the tree's latencies (flow/cts_prepare.tcl, flow/cts_repair.tcl).
export PRE_CTS_TCL            = flow/cts_prepare.tcl
export POST_CTS_TCL           = flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of LVT buffers from a BUFx24 root. At 1 GHz the RVT
# tree took 410 to 430 ps to reach the registers at SS, against 348 to
# 385 ps for LVT, and every picosecond that two registers do not share
# carries the 5% derate on both sides.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -buf_list {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L
export FLOW_TIMING_SDC        = $(SDC_FILE)
export FLOW_SHIFT_SDC        ?= constraints/ouidah_csi_shift.sdc
export SCAN_ENABLE_PORT       = scan_en
export SRAM_CLOCK_PIN         = clk
export SRAM_CLOCK_BUFFER      = BUFx8_ASAP7_75t_R
export SRAM_CLOCK_SCENE       = fast
export SRAM_CLOCK_ADVANCE     = 45
export HOLD_SLACK_MARGIN      = 10
# Delay cells that the platform bars and the hold repair after the tree may use
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# GLOBAL ROUTE
# The repair after global routing covers hold in scan shift too.
export PRE_GLOBAL_ROUTE_TCL   = flow/shift_mode.tcl
export POST_GLOBAL_ROUTE_TCL  = flow/port_repair.tcl
# The repair of this stage runs in flow/port_repair.tcl, where hold repair
# pads only the ends under GRT_HOLD_MARGIN (ps, fast corner, global-route
# estimate). The flow's metrics of this stage are taken before it.
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_HOLD_MARGIN        = 12
# Buffer for an input port whose buffer a repair took out
export PORT_BUFFER_CELL       = BUFx2_ASAP7_75t_R
# Hold slack (ps, fast corner, global-route estimate) that input ports keep
# after the repair, and the setup slack (ps) that padding leaves them at least
export PORT_HOLD_MARGIN       = 20
export SCAN_INPUT_PORTS       = scan_in*
# The scan inputs' margin covers the estimate: in release-06 the routed
# slack of a scan input's path came out between 22 ps under and 4 ps over
# this stage's estimate, and a margin of 80 ps left 58 to 95 ps after
# routing.
export SCAN_INPUT_HOLD_MARGIN = 40
export PORT_SETUP_RESERVE     = 100
export PORT_HOLD_CELL         = HB1xp67_ASAP7_75t_R

# FROZEN OUTLINE
# Computed by flow/floorplan.tcl at 54% starting utilization from the
# three-lane synthesized netlist of run lanes-01 (10,022.1 um2 of cells and
# 9,831.4 um2 of macros), with the die at 1.6:1, and fixed from then on.
export DIE_AREA               = 0 0 247.968 154.980
export CORE_AREA              = 2.160 2.160 245.808 152.820
