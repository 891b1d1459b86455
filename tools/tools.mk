GATESYN := gatesyn

# SYNTHESIS
# The script takes its output folder, the functional constraints and the RTL in order.
$(SYNTH_NETLIST): tools/synth.tcl $(FUNC_SDC) $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(ERROR|Warning)|FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
