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
