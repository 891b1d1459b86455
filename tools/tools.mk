GATESYN := gatesyn

# SYNTHESIS
# The script takes its output folder, the functional constraints and the RTL in order,
# and the lane count from LANES in the environment.
$(SYNTH_NETLIST): tools/synth.tcl $(FUNC_SDC) $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	LANES=$(LANES) TMPDIR=/tmp $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(ERROR|Warning)|FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true

# EQUIVALENCE
# The placed netlist is proved equal to the RTL. The checker refuses a path
# through a symbolic link and inputs in its own folder, so it runs in the
# real folder of EQ_DIR with its inputs one folder below.
EQCHECK := eqcheck
EQ_DIR := build/eq
EQ_IN := $(EQ_DIR)/in
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(EQ_LIB_DIR)/fakeram_256x128.lib
EQ_JOB := tools/eqcheck/placed.yaml

.PHONY: equiv equiv-bad

equiv: $(EQ_DIR)/placed.pass

# Reference without the scan outputs, which the RTL ties low
$(EQ_IN)/ref.v: $(RTL_FILES) tools/tools.mk
	mkdir -p $(EQ_IN)
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_IN)/ref.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

# Stages of the synthesis run, which guide the search
$(EQ_IN)/stages/hints.lec: $(SYNTH_NETLIST)
	test -f $(SYNTH_DIR)/stages/hints.lec
	rm -rf $(EQ_IN)/stages
	mkdir -p $(EQ_IN)
	cp -r $(SYNTH_DIR)/stages $(EQ_IN)/stages

# Netlist of the placed database, with more Tcl lines before it is written.
# Its scan outputs are removed as in the reference, and the tap cells, which
# have no pins and no Liberty, are left out.
define placed_netlist
	mkdir -p $(EQ_IN)
	printf '%s\n' 'read_db $(FLOW_RESULTS)/3_place.odb' \
	  'set block [ord::get_db_block]' \
	  'foreach bterm [$$block getBTerms] {' \
	  '  if { [string match {scan_out\[*} [$$bterm getName]] } { odb::dbBTerm_destroy $$bterm }' \
	  '}' \
	  $(2) 'write_verilog -remove_cells TAPCELL_ASAP7_75t_R $(1)' \
	  | $(PNR_EXE) -no_init -no_splash -exit /dev/stdin > $(1).log 2>&1 \
	  || { tail -20 $(1).log; exit 1; }
	test -s $(1)
endef

$(EQ_IN)/placed.v: $(FLOW_RESULTS)/3_place.odb tools/tools.mk
	$(call placed_netlist,$@)

# Only exit 0 passes. Exit 2 is no answer, which a fault can also end in.
$(EQ_DIR)/placed.pass: $(EQ_JOB) $(EQ_IN)/ref.v $(EQ_IN)/stages/hints.lec $(EQ_IN)/placed.v
	rm -f $@
	{ cat $(EQ_JOB); echo 'liberty_files:'; printf "  - '%s'\n" $(EQ_LIBS); } > $(EQ_DIR)/placed.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config placed.yaml > placed.out 2>&1 \
	  || { tail -20 placed.out; exit 1; }
	grep 'Verdict:' $(EQ_DIR)/placed.out
	touch $@

# The check must fail on a copy of the placed netlist whose rpt_valid
# output buffer is an inverter
$(EQ_IN)/damaged.v: $(FLOW_RESULTS)/3_place.odb tools/tools.mk
	$(call placed_netlist,$@,'[[[[$$block findBTerm rpt_valid] getNet] getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]')

equiv-bad: $(EQ_JOB) $(EQ_IN)/ref.v $(EQ_IN)/stages/hints.lec $(EQ_IN)/damaged.v
	{ sed 's/placed/damaged/' $(EQ_JOB); echo 'liberty_files:'; printf "  - '%s'\n" $(EQ_LIBS); } > $(EQ_DIR)/damaged.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config damaged.yaml > damaged.out 2>&1; \
	  status=$$?; grep 'Verdict:' damaged.out; test $$status -eq 1
