DESIGN := ouidah_csi
# One layout, closed at 1 GHz, is signed off at both speed grades.
GRADES := ouidah_csi ouidah_csi_1ghz
CONFIG := signoff/$(DESIGN).toml
CONFIG_1GHZ := signoff/$(DESIGN)_1ghz.toml
BUILD := build/f1
PYTHON ?= python3
MUTANT_JOBS ?= 4
GATING_JOBS ?= 4

# Lane count of the design; empty keeps the RTL's default.
LANES ?=
LANES_SUFFIX := $(if $(LANES),_lanes$(LANES))
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# SOURCES
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS := tb/models/fakeram_256x128.v
CELL_MODELS := $(BUILD)/models/cells.v

# SYNTHESIS OUTPUT
SYNTH_DIR := build/synth$(LANES_SUFFIX)
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FUNC_SDC := constraints/$(DESIGN)_1ghz_func.sdc

.PHONY: test model-test bench signoff-quick coverage-mutants gating-check gating-check-registers gating-check-bad lint synth early checks utilization

# TESTS
test: model-test bench gridmeet signoff-quick

model-test:
	$(PYTHON) -m pytest -q tests model/tests

bench: $(CELL_MODELS)
	$(PYTHON) scripts/run_bench.py --build $(BUILD)/bench$(LANES_SUFFIX) $(addprefix --model ,$(MACRO_MODELS) $(CELL_MODELS)) \
	  $(if $(LANES),--lanes $(LANES))

signoff-quick:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/$(DESIGN).quick
	signoff run $(CONFIG_1GHZ) --only lock,design,bench --out build/signoff/$(DESIGN)_1ghz.quick

# Every bench run with the core branch clock gate working and held open:
# equal outputs, and no unit's clock gate enabled behind the stopped branch
GATING_RUN = $(PYTHON) scripts/gating_check.py $(addprefix --model ,$(MACRO_MODELS) $(CELL_MODELS)) --jobs $(GATING_JOBS)
GATING_BAD := $(BUILD)/gating_bad

gating-check: $(CELL_MODELS)
	$(GATING_RUN) --build $(BUILD)/gating$(LANES_SUFFIX) $(if $(LANES),--lanes $(LANES))

# The trace's register list against the synthesized netlist's registers
# that the branch gate clocks with no gate of their own between
gating-check-registers: $(SYNTH_NETLIST)
	$(PYTHON) scripts/gating_check.py --build unused --registers $(SYNTH_NETLIST) $(if $(LANES),--lanes $(LANES))

# The check must fail on two traces that differ in a line and on a trace cut
# before its closing line; the four-lane bench must not build with a trace
# that keeps the three-lane product-stream registers; and the three-lane
# netlist must not match the four-lane register list.
gating-check-bad: $(CELL_MODELS)
	$(MAKE) synth LANES=
	mkdir -p $(GATING_BAD)
	! $(PYTHON) scripts/gating_check.py --build unused --compare tests/cases/gating/changed.trace \
	  tests/cases/gating/reference.trace > $(GATING_BAD)/compare.txt
	grep -qx "FAIL: line 2: gated '2176 0c', open '2176 0b'" $(GATING_BAD)/compare.txt
	! $(PYTHON) scripts/gating_check.py --build unused --compare tests/cases/gating/cut.trace \
	  tests/cases/gating/reference.trace > $(GATING_BAD)/cut.txt
	grep -q 'does not end with its closing line' $(GATING_BAD)/cut.txt
	sed '/^`ifndef OCSI_TRACE_LANES_4/,/^`endif/{/^`/d}' tests/gating/port_trace.sv > $(GATING_BAD)/port_trace.sv
	! cmp -s tests/gating/port_trace.sv $(GATING_BAD)/port_trace.sv
	! $(GATING_RUN) --build $(GATING_BAD)/lanes4 --lanes 4 --trace $(GATING_BAD)/port_trace.sv \
	  > $(GATING_BAD)/lanes4.txt 2>&1
	grep -q 'does not build' $(GATING_BAD)/lanes4.txt
	grep -q 'g_product_stream' $(GATING_BAD)/lanes4/gated/build.log
	! $(PYTHON) scripts/gating_check.py --build unused --registers build/synth/$(DESIGN).v --lanes 4 \
	  > $(GATING_BAD)/registers.txt
	grep -q 'FAIL: u_cov_banks.g_product_stream.head_valid is behind the branch gate only' $(GATING_BAD)/registers.txt
	grep -q 'FAIL: u_opsel.g_lane.3..valid_value is in the trace and not behind' $(GATING_BAD)/registers.txt
	cat $(GATING_BAD)/compare.txt $(GATING_BAD)/cut.txt $(GATING_BAD)/lanes4.txt
	grep -m 3 '%Error' $(GATING_BAD)/lanes4/gated/build.log
	grep '^FAIL' $(GATING_BAD)/registers.txt

coverage-mutants:
	signoff run $(CONFIG) --only coverage,mutants -j $(MUTANT_JOBS) --out build/signoff/$(DESIGN).mutants

lint: $(CELL_MODELS)
	verilator --lint-only --top-module $(DESIGN) $(if $(LANES),-GLANES=$(LANES)) $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)

# The clock gate that the RTL instantiates needs a model for Verilator.
$(CELL_MODELS): scripts/cell_models.py rtl/ocsi_icg.sv
	$(PYTHON) scripts/cell_models.py --lib $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --cell $$(sed -n 's/^ *\(ICG[A-Za-z0-9_]*\) u_cell.*/\1/p' rtl/ocsi_icg.sv) -o $@

# SYNTHESIS
synth: $(SYNTH_NETLIST)

early: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out build/signoff/$(DESIGN).early
	signoff run $(CONFIG_1GHZ) --early $(SYNTH_NETLIST) --out build/signoff/$(DESIGN)_1ghz.early

# PROJECT CHECKS
checks: $(SYNTH_NETLIST)
	$(PYTHON) scripts/vt_share.py $(SYNTH_NETLIST)
	$(PYTHON) scripts/clock_gating.py $(SYNTH_NETLIST)

utilization: $(SYNTH_NETLIST)
	$(PYTHON) scripts/utilization.py $(SYNTH_NETLIST) \
	  $(addprefix --lib ,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*) $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib) \
	  --lef $(ASAP7_DIR)/lef/fakeram_256x128.lef \
	  $(if $(FLOORPLAN_DEF),--def $(FLOORPLAN_DEF),$(error FLOORPLAN_DEF names no floorplan yet))

# The layout rules come first, since the tool rules read the placed database.
-include flow/flow.mk
include flow/views.mk
include tools/tools.mk
include tests/tests.mk

# EARLY SIGN-OFF OF THE PLACED DESIGN
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: early-place

early-place: $(FLOW_RESULTS)/3_place.odb
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/$(DESIGN).early_place
	signoff run $(CONFIG_1GHZ) --early $(PLACED_DEF) --out build/signoff/$(DESIGN)_1ghz.early_place

# SIGN-OFF
# The whole run judges the routed design; the project's own scripts cover
# the scan chains, the four-state reset check, the shares of gated flops and
# SLVT cells in the final netlist and the power of the three workloads.
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
POWER_DIR := build/power
WORKLOADS := full partial idle

.PHONY: signoff signoff-record final-checks power-reports power-ratio

signoff: final views scan-flush xcheck final-checks
	signoff run $(CONFIG) --out build/signoff/$(DESIGN)
	signoff run $(CONFIG_1GHZ) --out build/signoff/$(DESIGN)_1ghz
	$(MAKE) -j 3 power-ratio

signoff-record: final views
	signoff run $(CONFIG) --record --out build/signoff/$(DESIGN)
	signoff run $(CONFIG_1GHZ) --record --out build/signoff/$(DESIGN)_1ghz

final-checks: final
	$(PYTHON) scripts/vt_share.py $(FINAL_NETLIST)
	$(PYTHON) scripts/clock_gating.py $(FINAL_NETLIST)

# One rule a grade and workload, so that make -j runs them side by side.
# Each grade's power is taken at its own clock.
.DELETE_ON_ERROR:
POWER_REPORTS := $(foreach grade,$(GRADES),$(foreach workload,$(WORKLOADS),$(POWER_DIR)/$(grade)/$(workload)/report.json))

power-reports: $(POWER_REPORTS)

$(POWER_DIR)/%/report.json: $(FLOW_RESULTS)/6_final.gds
	signoff run signoff/$(word 1,$(subst /, ,$*)).toml --only power -D workload=test=$(word 2,$(subst /, ,$*)) --out $(POWER_DIR)/$*

power-ratio: power-reports
	$(foreach grade,$(GRADES),$(PYTHON) scripts/power_ratio.py \
	  $(foreach workload,$(WORKLOADS),--$(workload) $(POWER_DIR)/$(grade)/$(workload)/report.json) &&) true

# Cells by kind at synthesis, placement, global route and the final layout,
# and what the synthesized netlist's inverters sit between
.PHONY: cell-kinds

cell-kinds: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON) scripts/cell_kinds.py $(SYNTH_NETLIST) $(addprefix $(FLOW_RESULTS)/,3_place.def 5_1_grt.def 6_final.def) \
	  --inverters $(SYNTH_NETLIST) > build/cell_kinds.txt
	cat build/cell_kinds.txt

# Excerpts of a release's sign-off runs and clock report, for runs/excerpts,
# one folder a grade
.PHONY: excerpts

excerpts:
	$(if $(RUN),,$(error RUN names no run, for example RUN=release-06))
	$(foreach grade,$(GRADES),mkdir -p runs/excerpts/$(grade) && \
	  $(PYTHON) scripts/signoff_excerpts.py build/signoff/$(grade) --run $(RUN) --out-dir runs/excerpts/$(grade) \
	  --clock-report $(FLOW_WORK)/reports/asap7/ouidah_csi/base/6_final_clock.rpt &&) true

# Clock power by tree level, from each power run's activity and parasitics
CLOCK_POWER_DIR := build/clock_power
CLOCK_POWER_TABLES := $(foreach grade,$(GRADES),$(foreach workload,$(WORKLOADS),$(CLOCK_POWER_DIR)/$(grade)/$(workload)/clock_power.txt))

.PHONY: clock-power

clock-power: $(CLOCK_POWER_TABLES)

$(CLOCK_POWER_DIR)/%/clock_power.txt: $(POWER_DIR)/%/report.json $(FINAL_NETLIST) scripts/clock_power.py scripts/clock_power.tcl scripts/netlist.py
	$(PYTHON) scripts/clock_power.py --netlist $(FINAL_NETLIST) --power-run $(POWER_DIR)/$* --out $(CLOCK_POWER_DIR)/$*
