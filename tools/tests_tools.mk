# SIMULATOR OF THE TESTS
POPPY := poppy
POPPY_THREADS := --threads 4 --build-threads 4

# The scan flush compiles and runs in one command. Left empty, it is built
# and run in Verilator instead.
SCAN_SIMULATOR ?= $(POPPY) sim $(POPPY_THREADS) --timescale 1ns/1ps

# FOUR-STATE CHECK
xcheck: $(XCHECK_FILES)
	mkdir -p $(XCHECK_BUILD)
	$(POPPY) sim $(POPPY_THREADS) --timescale 1ns/1ps --top xcheck_tb $(XCHECK_FILES) > $(XCHECK_BUILD)/xcheck.log 2>&1 \
	  || { grep -v warning $(XCHECK_BUILD)/xcheck.log; exit 1; }
	grep -E '^(pass|XCHECK)|samples from|passed,' $(XCHECK_BUILD)/xcheck.log
	grep -qx 'XCHECK PASS' $(XCHECK_BUILD)/xcheck.log

# The check must fail on the copy without the reset of rpt_valid.
xcheck-bad: $(XCHECK_BAD_FILES)
	! $(POPPY) sim $(POPPY_THREADS) --timescale 1ns/1ps --top xcheck_tb $(XCHECK_BAD_FILES) > $(XCHECK_BUILD)/bad/xcheck.log 2>&1
	grep -E '^(pass|XCHECK FAIL)' $(XCHECK_BUILD)/bad/xcheck.log
	grep -q '^XCHECK FAIL rpt_valid ' $(XCHECK_BUILD)/bad/xcheck.log

# The same bench on the placed netlist
xcheck-netlist: $(SCAN_MODELS) $(XCHECK_NETLIST_FILES)
	mkdir -p $(XCHECK_BUILD)/netlist
	$(POPPY) sim $(POPPY_THREADS) --timescale 1ns/1ps --top xcheck_tb $(SCAN_BUILD)/models/*.v $(XCHECK_NETLIST_FILES) \
	  > $(XCHECK_BUILD)/netlist/xcheck.log 2>&1 || { grep -v warning $(XCHECK_BUILD)/netlist/xcheck.log; exit 1; }
	grep -E '^(pass|XCHECK)|samples from|bits unknown|passed,' $(XCHECK_BUILD)/netlist/xcheck.log
	grep -qx 'XCHECK PASS' $(XCHECK_BUILD)/netlist/xcheck.log
