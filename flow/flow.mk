# LAYOUT FLOW
# OpenROAD-flow-scripts on the synthesized netlist, with the floorplan,
# macro, pin, power-grid, scan and placement scripts of flow/.

include tools/flow_tools.mk

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= build/flow
FLOW_THREADS ?= 8
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/ouidah_csi.v)
FLOW_SDC     ?= $(or $(FUNC_SDC),constraints/ouidah_csi_1ghz_func.sdc)
FLOW_SHIFT_SDC ?= $(or $(SHIFT_SDC),constraints/ouidah_csi_shift.sdc)
FLOW_VIEWER  ?= openroad
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/ouidah_csi/base
FLOORPLAN_DEF ?= $(FLOW_RESULTS)/2_floorplan.def
FLOORPLAN_SCRIPTS = flow/config.mk flow/layer_rc.tcl flow/floorplan.tcl flow/pins.tcl flow/macro_row.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/place_repair.tcl
CTS_SCRIPTS = flow/cts_prepare.tcl flow/cts_repair.tcl flow/clock_arrival.tcl flow/shift_mode.tcl
GRT_SCRIPTS = flow/port_repair.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC)

# DEF copy of a stage's database, for restarts in other tools and pictures
define flow_def
	$(ORFS) run RUN_SCRIPT=flow/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def \
	  LAYOUT_ODB=$(FLOW_RESULTS)/$(1).odb LAYOUT_DEF=$(FLOW_RESULTS)/$(1).def
endef

.PHONY: floorplan place place-picture check-floorplan check-floorplan-bad place-report \
  cts cts-report grt route final route-picture readme-picture clock-plan clock-plan-bad hold-groups hold-groups-bad

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOORPLAN_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call flow_def,2_floorplan)

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place
	$(call flow_def,3_3_place_gp)
	$(call flow_def,3_place)

place-report: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Picture from the DEF; the place-and-route tool draws none
place-picture: $(FLOW_WORK)/ouidah_csi_placed.png

$(FLOW_WORK)/ouidah_csi_placed.png: $(FLOW_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(FLOW_VIEWER) RUN_SCRIPT=flow/picture.tcl \
	  RUN_LOG_NAME_STEM=3_picture LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def LAYOUT_PNG=$@

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check \
	  LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb

# The check must fail on a damaged copy of the placed design, and on the
# placed design held to the outline of release 1.0
check-floorplan-bad: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=flow/damage_layout.tcl RUN_LOG_NAME_STEM=3_damage \
	  LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb DAMAGED_ODB=$(FLOW_WORK)/3_place_damaged.odb
	! $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_damaged \
	  LAYOUT_ODB=$(FLOW_WORK)/3_place_damaged.odb
	! $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_outline \
	  LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb DIE_AREA="0 0 250.830 158.490"

# Clock report of a saved stage: CLOCK_REPORT_STAGE and its parasitics
define clock_report
	$(ORFS) run RUN_SCRIPT=flow/report_clock.tcl RUN_LOG_NAME_STEM=$(1)_clock \
	  CLOCK_REPORT_STAGE=$(1) CLOCK_REPORT_PARASITICS=$(2)
endef

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_SCRIPTS) $(FLOW_SDC) $(FLOW_SHIFT_SDC)
	$(ORFS) do-cts
	$(call flow_def,4_cts)

cts-report: $(FLOW_RESULTS)/4_cts.odb
	$(call clock_report,4_cts,placement)

grt: $(FLOW_RESULTS)/5_1_grt.odb

# Hold cells of a saved stage grouped by the path that each one fixes
# (HOLD_REPORT_PARASITICS: placement, global_routing, or spef for a stage
# with its own SPEF)
HOLD_REPORT_STAGE ?= 6_final
HOLD_REPORT_PARASITICS ?= spef

hold-groups:
	$(ORFS) run RUN_SCRIPT=flow/report_hold_groups.tcl RUN_LOG_NAME_STEM=$(HOLD_REPORT_STAGE)_hold_groups \
	  HOLD_REPORT_STAGE=$(HOLD_REPORT_STAGE) HOLD_REPORT_PARASITICS=$(HOLD_REPORT_PARASITICS)

# The report's arrival parser must fail on a report line of another form
hold-groups-bad:
	tclsh tests/hold/parse_arrival.tcl tests/cases/hold/arrival_good.txt
	! tclsh tests/hold/parse_arrival.tcl tests/cases/hold/arrival_bad.txt

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(GRT_SCRIPTS)
	$(ORFS) do-5_1_grt
	$(call flow_def,5_1_grt)

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_def,5_route)

# Final database, its DEF for sign-off and the merged GDS
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(call flow_def,6_final)
	$(ORFS) do-gds
	$(call clock_report,6_final,extraction)

route-picture: $(FLOW_WORK)/ouidah_csi_routed.png

$(FLOW_WORK)/ouidah_csi_routed.png: $(FLOW_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(FLOW_VIEWER) RUN_SCRIPT=flow/picture.tcl \
	  RUN_LOG_NAME_STEM=6_picture LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_PNG=$@ PICTURE_WIDTH=1000

# Small copy of the routed picture for the README
readme-picture: $(FLOW_WORK)/ouidah_csi_routed.png
	convert $< -resize 700x -colors 64 doc/images/ouidah_csi_routed.png

# CLOCK PLAN
# The cells above the branch gate and above the ungated branch, the cells
# from the clk port to every register, and the clock buffers that drive one
# load, counted on the final netlist or on that of the stage named by
# CLOCK_PLAN_STAGE. The limits are the aims of the Clock tree section of the
# floorplan: the root buffer alone above both branches, fewer than nine cells
# from the port to any register, and no single-load buffer that the plan does
# not ask for.
CLOCK_PLAN_STAGE ?= 6_final
CLOCK_PLAN_NETLIST ?= $(FLOW_RESULTS)/$(CLOCK_PLAN_STAGE)_plan.v
CLOCK_PLAN_PATHS = --path "clkbuf_0_clk u_core_branch_gate.u_cell" --path "clkbuf_0_clk clkbuf_1_0_0_clk"
CLOCK_PLAN_LIMITS = --max-cells 8 --max-single 0

$(FLOW_RESULTS)/%_plan.v: $(FLOW_RESULTS)/%.odb flow/write_netlist.tcl
	$(ORFS) run RUN_SCRIPT=flow/write_netlist.tcl RUN_LOG_NAME_STEM=$*_plan \
	  LAYOUT_ODB=$(FLOW_RESULTS)/$*.odb LAYOUT_NETLIST=$@

clock-plan: $(CLOCK_PLAN_NETLIST) scripts/check_clock_plan.py
	$(PYTHON) scripts/check_clock_plan.py $(CLOCK_PLAN_NETLIST) $(CLOCK_PLAN_PATHS) $(CLOCK_PLAN_LIMITS)

# The check must fail on small netlists that break a plan (a buffer added
# above a tap, two single-load buffers in series) and on a missing netlist,
# and pass on one that keeps it.
CLOCK_PLAN_CASE_PATHS = \
  --path "clock_trunk_root u_core_branch_gate.u_cell clock_trunk_gate_buffer" \
  --path "clock_trunk_root clock_trunk_ungated clock_trunk_ungated_delay* clock_trunk_ungated_buffer" \
  --delay clock_trunk_ungated --delay "clock_trunk_ungated_delay*" --max-cells 5 --max-single 0

clock-plan-bad: scripts/check_clock_plan.py
	! $(PYTHON) scripts/check_clock_plan.py tests/cases/clock_plan/fail_trunk.v $(CLOCK_PLAN_CASE_PATHS)
	! $(PYTHON) scripts/check_clock_plan.py tests/cases/clock_plan/fail_chain.v $(CLOCK_PLAN_CASE_PATHS)
	! $(PYTHON) scripts/check_clock_plan.py $(FLOW_RESULTS)/missing_plan.v $(CLOCK_PLAN_PATHS) $(CLOCK_PLAN_LIMITS)
	$(PYTHON) scripts/check_clock_plan.py tests/cases/clock_plan/pass.v $(CLOCK_PLAN_CASE_PATHS)
