# SCAN FLUSH
# The placed layout's netlist is written from its DEF, and the chain file is
# copied beside it, so that the flush reads one consistent pair. Neither is
# remade here: run the placement first.
SCAN_BUILD      := build/scan
SCAN_RESULTS    ?= build/flow/results/asap7/ouidah_csi/base
SCAN_NETLIST    := $(SCAN_BUILD)/ouidah_csi_placed.v
SCAN_CHAIN_FILE := $(SCAN_BUILD)/scan_chains.txt
SCAN_LIBS       := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)
SCAN_SCRIPTS    := tests/scan/scan_flush.py tests/scan/scan_flush_tb.sv scripts/cell_models.py scripts/netlist.py

.PHONY: scan-flush scan-flush-bad xcheck xcheck-bad xcheck-netlist

$(SCAN_NETLIST): $(SCAN_RESULTS)/3_place.def $(SCAN_RESULTS)/scan_chains.txt tests/scan/write_netlist.tcl
	mkdir -p $(SCAN_BUILD)
	cp $(SCAN_RESULTS)/scan_chains.txt $(SCAN_CHAIN_FILE)
	LAYOUT_DEF=$(SCAN_RESULTS)/3_place.def NETLIST=$@ openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl \
	  > $(SCAN_BUILD)/write_netlist.log 2>&1 || { tail -20 $(SCAN_BUILD)/write_netlist.log; exit 1; }

define scan_flush
$(PYTHON) tests/scan/scan_flush.py --netlist $(1) --chains $(SCAN_CHAIN_FILE) --build $(2) \
	  $(addprefix --liberty ,$(SCAN_LIBS)) $(addprefix --model ,$(MACRO_MODELS)) \
	  $(if $(SCAN_SIMULATOR),--simulator '$(SCAN_SIMULATOR)')
endef

SCAN_MODELS := $(SCAN_BUILD)/models/liberty_cells.v

$(SCAN_MODELS): $(SCAN_NETLIST) tests/scan/scan_flush.py scripts/cell_models.py
	$(call scan_flush,$(SCAN_NETLIST),$(SCAN_BUILD)) --models-only

scan-flush: $(SCAN_NETLIST) $(SCAN_SCRIPTS)
	$(call scan_flush,$(SCAN_NETLIST),$(SCAN_BUILD))

# The flush must fail on a copy with scan_out[3] and scan_out[4] swapped and
# chain 7 cut at its middle flop.
scan-flush-bad: $(SCAN_NETLIST) $(SCAN_SCRIPTS) tests/scan/damage_netlist.py
	mkdir -p $(SCAN_BUILD)/bad
	$(PYTHON) tests/scan/damage_netlist.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  -o $(SCAN_BUILD)/bad/ouidah_csi_damaged.v
	! $(call scan_flush,$(SCAN_BUILD)/bad/ouidah_csi_damaged.v,$(SCAN_BUILD)/bad) > $(SCAN_BUILD)/bad/result.txt
	grep -q 'SCAN FAIL unload: chain 3 carries the pattern of chain 4' $(SCAN_BUILD)/bad/result.txt
	grep -q 'SCAN FAIL unload: chain 7 carries no chain' $(SCAN_BUILD)/bad/result.txt
	grep -E 'SCAN FAIL (chain|unload)' $(SCAN_BUILD)/bad/result.txt

# FOUR-STATE CHECK
# The RTL runs from unknown registers through the minimum resets and idle
# traffic. The simulator's recipes are in tools/tests_tools.mk.
XCHECK_BUILD     := build/xcheck
XCHECK_FILES     := $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) tests/xcheck/xcheck_tb.sv
XCHECK_BAD_FILES := $(subst rtl/ocsi_pack.sv,$(XCHECK_BUILD)/bad/ocsi_pack.sv,$(XCHECK_FILES))

# The same bench on the placed netlist, whose cells propagate unknowns
# without the RTL's optimism at an unknown condition
XCHECK_NETLIST_FILES := $(MACRO_MODELS) $(SCAN_NETLIST) tests/xcheck/xcheck_tb.sv

# Copy of the report buffer whose rpt_valid flop has lost its reset
$(XCHECK_BUILD)/bad/ocsi_pack.sv: rtl/ocsi_pack.sv
	mkdir -p $(@D)
	sed '/if (rst) begin/,/end else/{/rpt_valid <= 1.b0;/d}' $< > $@
	! cmp -s $< $@

include tools/tests_tools.mk

# BENCH RUNS OUTSIDE THE LOCKED SET
# Made by scripts/run_bench.py from the bench's own build in a folder of
# their own; the locked runs are those of design.json.
COMMA      := ,
BENCH_JOBS ?= 4

# READ INDEX ASSERTIONS
# Synthesis warns (SV-276) of six reads that can pass the end of an array; an
# assertion beside each checks its index in every bench run. Each must fire on
# a copy whose index is forced past the end, at the default three lanes. The
# copies come from the sed scripts in tests/cases/range_bad, whose faults are
# off unless a run gives a fault's plusarg, so one build serves six runs.
RANGE_BAD := $(BUILD)/range_bad
RANGE_BAD_MODULES := ocsi_cov_banks ocsi_beam_sel ocsi_regfile ocsi_eigen
RANGE_FAULTS := fault_read_bank fault_compare_lane fault_qnt_lane fault_qnt_lane_q fault_upd_group fault_blane
RANGE_MESSAGES := 'a_read_bank_range: bank read data selected from bank 6 of 6' \
  'a_compare_lane_range: beam power compared from lane 3 of 3' \
  'a_qnt_lane_range: quantizer mirror read from lane 3 of 3' \
  'a_qnt_lane_q_range: quantizer row read from lane 3 of 3' \
  'a_upd_group_range: rotation update reads the lanes of group 3 of 3' \
  'a_blane_range: broadcast or pivot read from lane 3 of 3'

$(RANGE_BAD)/%.sv: rtl/%.sv tests/cases/range_bad/%.sed
	mkdir -p $(@D)
	sed -f tests/cases/range_bad/$*.sed $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq $$(grep -c '^s' tests/cases/range_bad/$*.sed)

.PHONY: range-asserts-bad

range-asserts-bad: $(CELL_MODELS) $(addprefix $(RANGE_BAD)/,$(addsuffix .sv,$(RANGE_BAD_MODULES)))
	! $(PYTHON) scripts/run_bench.py --build $(RANGE_BAD) --jobs $(BENCH_JOBS) \
	  $(foreach fault,$(RANGE_FAULTS),--run '+test=l2_8x1 +$(fault)') \
	  $(addprefix --model ,$(MACRO_MODELS) $(CELL_MODELS)) \
	  $(foreach module,$(RANGE_BAD_MODULES),--swap rtl/$(module).sv=$(RANGE_BAD)/$(module).sv)
	set -- $(RANGE_MESSAGES); for fault in $(RANGE_FAULTS); do \
	  grep -m 1 "Assertion failed in .*$$1" $(RANGE_BAD)/test=l2_8x1$(COMMA)$$fault.log \
	    || { echo "$$fault: no assertion $$1"; exit 1; }; shift; done

# GRID WRITE AGAINST A FIRST BEAT
# The run test=gridmeet is not one of the locked runs. It is made at the clk
# period of each grade, and counts the phases that its case places.
GRIDMEET_BUILD   := $(BUILD)/gridmeet
GRIDMEET_PERIODS := $(foreach file,design.json design_1ghz.json,$(shell $(PYTHON) -c \
  'import json; print(json.load(open("$(file)"))["clocks"][0]["period_ns"])'))
GRIDMEET_LOGS    = $(foreach period,$(GRIDMEET_PERIODS),$(1)/test=gridmeet$(2),period_ns=$(period).log)

define gridmeet_bench
$(PYTHON) scripts/run_bench.py --build $(1) --jobs $(BENCH_JOBS) $(addprefix --period ,$(GRIDMEET_PERIODS)) \
	  $(addprefix --model ,$(MACRO_MODELS) $(CELL_MODELS)) --swap tb/ouidah_csi_tb.sv=$(GRIDMEET_BENCH)
endef

# The locked bench stays as it is. The run's task, its case-format flag and
# its phase count are a patch on a copy of it, which fails to apply if the
# locked bench changes under it.
GRIDMEET_BENCH := $(GRIDMEET_BUILD)/ouidah_csi_tb.sv

$(GRIDMEET_BENCH): tb/ouidah_csi_tb.sv tests/gridmeet/ouidah_csi_tb.patch
	mkdir -p $(@D)
	patch --quiet --output=- tb/ouidah_csi_tb.sv tests/gridmeet/ouidah_csi_tb.patch > $@

.PHONY: gridmeet gridmeet-bad

gridmeet: $(CELL_MODELS) $(GRIDMEET_BENCH) tests/cases/gridmeet.hex
	$(call gridmeet_bench,$(GRIDMEET_BUILD)) --run '+test=gridmeet'
	grep -E '^(test|PHASE|[0-9]+ phases|BENCH)' $(call GRIDMEET_LOGS,$(GRIDMEET_BUILD))

# Copy of the grid table that takes a write decided in the cycle of a first beat
$(GRIDMEET_BUILD)/bad/ocsi_grid.sv: rtl/ocsi_grid.sv
	mkdir -p $(@D)
	sed 's/decide \&\& !table_in_use \&\& !first_beat_accept;/decide \&\& !table_in_use;/' $< > $@
	! cmp -s $< $@

# The run must fail on that copy at offset 0 at both periods, and on the
# RTL itself when every first beat comes one edge late, by the phase check.
gridmeet-bad: $(CELL_MODELS) $(GRIDMEET_BENCH) $(GRIDMEET_BUILD)/bad/ocsi_grid.sv
	! $(call gridmeet_bench,$(GRIDMEET_BUILD)/bad) --run '+test=gridmeet +verilator+error+limit+100' \
	  --swap rtl/ocsi_grid.sv=$(GRIDMEET_BUILD)/bad/ocsi_grid.sv
	for log in $(call GRIDMEET_LOGS,$(GRIDMEET_BUILD)/bad,$(COMMA)verilatorerrorlimit100); do \
	  grep -q 'BENCH FAIL grid write with the first beat at offset 0: OKAY, the interface gives ERROR' $$log || exit 1; \
	  grep -q 'BENCH FAIL occasion .* report beat' $$log || exit 1; \
	  grep -m 3 'BENCH FAIL' $$log; done
	! $(call gridmeet_bench,$(GRIDMEET_BUILD)) --run '+test=gridmeet +beat_delay=1 +verilator+error+limit+100'
	for log in $(call GRIDMEET_LOGS,$(GRIDMEET_BUILD),$(COMMA)beat_delay=1$(COMMA)verilatorerrorlimit100); do \
	  grep -q 'BENCH FAIL occasion 0: first beat at offset -2 lead 0, the case places offset -3 lead 0' $$log \
	    || exit 1; \
	  grep -m 2 'BENCH FAIL occasion' $$log; done

# PORT TIMING OF THE INTERFACE DESCRIPTION
# The bench tests/ports/ports_tb.sv measures the intake rate, the length of a
# configuration copy, the end of the grid table's use, the setting of
# FRAME_ERR and what raises the configuration change flag, and checks PRB
# indices past 511, the slave's outputs without a transfer and rpt_valid
# within a report. Its runs are made at the clk period of each grade at three
# lanes, and intake and gridend again at four.
PORTS_BUILD  := $(BUILD)/ports
PORTS_DESIGN := $(PORTS_BUILD)/design.json
PORTS_JOBS   ?= 2
PORTS_LOGS   := $(PORTS_BUILD)/lanes3/*.log $(PORTS_BUILD)/lanes4/*.log $(PORTS_BUILD)/range/*.log

$(PORTS_DESIGN): design.json tests/ports/bench.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  design["bench"] = json.load(open("tests/ports/bench.json")); json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

define ports_bench
$(PYTHON) scripts/run_bench.py --design $(PORTS_DESIGN) --jobs $(PORTS_JOBS) $(addprefix --model ,$(MACRO_MODELS) $(CELL_MODELS))
endef

.PHONY: ports ports-bad

# CONFIG values out of range trip two of the RTL's own assertions (the angle
# unit's result at L = 0, the report buffer's write range at 19 subbands), so
# that run fails in the simulator. It must fail only by those two, and the
# bench's own checks must pass in it.
ports: $(CELL_MODELS) $(PORTS_DESIGN) tests/ports/ports_tb.sv
	$(call ports_bench) --build $(PORTS_BUILD)/lanes3 $(addprefix --period ,$(GRIDMEET_PERIODS))
	$(call ports_bench) --build $(PORTS_BUILD)/lanes4 --lanes 4 --run '+test=intake' --run '+test=gridend'
	! $(call ports_bench) --build $(PORTS_BUILD)/range --run '+test=range +verilator+error+limit+100'
	log=$(PORTS_BUILD)/range/test=range,verilatorerrorlimit100.log; \
	  test $$(grep -c 'Assertion failed' $$log) -eq 2 && grep -q 'a_angle_result' $$log \
	  && grep -q 'a_write_range' $$log && ! grep -q 'BENCH FAIL' $$log && grep -qx 'BENCH PASS' $$log
	grep -h -E '^(test|INTAKE|COPY|GRIDEND|FRAME|FLAG|RANGE|PRBWRAP|FIGURE|NOTE|BENCH)|Assertion failed' $(PORTS_LOGS)

# Each check of the bench must fail on a copy of the RTL with one fault, or on
# values moved into their ranges for the range run. The faults come from the
# sed scripts in tests/cases/ports_bad and act only under their plusarg, so one
# build serves every run.
PORTS_BAD := $(PORTS_BUILD)/bad
PORTS_BAD_MODULES := ocsi_ahb ocsi_pack ocsi_seq ocsi_grid ocsi_intake
PORTS_BAD_RUNS := flag:fault_flag_any_write flag:fault_no_transfer_error frame:fault_frame_early \
  prbwrap:fault_rpt_valid_drop copy:fault_copy_early copy:fault_copy_slow gridend:fault_table_late intake:fault_intake_slow \
  prbwrap:fault_prb_saturate range:range_in_bounds
PORTS_BAD_MESSAGES := 'STATUS write lowers est_ready' 'data phase without a transfer: ahb_hreadyout 0, ahb_hresp 1' \
  'FRAME_ERR set at hclk edge 1 after' 'rpt_valid fell before the report' 'copy state from cycle' 'est_ready rose in cycle' \
  'write outcome differs from the table' 'took [0-9]* cycles, more than ceil' 'framing error on PRBs that wrap at 512' \
  'L = 0 gave a report'

$(PORTS_BAD)/%.sv: rtl/%.sv tests/cases/ports_bad/%.sed
	mkdir -p $(@D)
	sed -f tests/cases/ports_bad/$*.sed $< > $@
	! cmp -s $< $@

ports-bad: $(CELL_MODELS) $(PORTS_DESIGN) tests/ports/ports_tb.sv $(addprefix $(PORTS_BAD)/,$(addsuffix .sv,$(PORTS_BAD_MODULES)))
	! $(call ports_bench) --build $(PORTS_BAD) \
	  $(foreach run,$(PORTS_BAD_RUNS),--run '+test=$(word 1,$(subst :, ,$(run))) +$(word 2,$(subst :, ,$(run)))') \
	  $(foreach module,$(PORTS_BAD_MODULES),--swap rtl/$(module).sv=$(PORTS_BAD)/$(module).sv)
	set -- $(PORTS_BAD_MESSAGES); for run in $(PORTS_BAD_RUNS); do \
	  log=$(PORTS_BAD)/test=$${run%%:*},$${run#*:}.log; \
	  grep -m 1 "BENCH FAIL .*$$1" $$log || { echo "$$run: no failure $$1"; exit 1; }; shift; done
	grep -q 'BENCH FAIL no subbands gave a report' $(PORTS_BAD)/test=range,range_in_bounds.log
	grep -q 'BENCH FAIL 19 subbands give other than 21 report beats' $(PORTS_BAD)/test=range,range_in_bounds.log
