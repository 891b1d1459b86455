# HAND-OFF VIEWS

include tools/flow_tools.mk
include tools/views_tools.mk

FLOW_HOME     ?= /opt/orfs/flow
FLOW_RESULTS  ?= build/flow/results/asap7/ouidah_csi/base
# The views can be written from another run's results, which make then
# leaves as they are.
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 4
VIEWS_DESIGN  := ouidah_csi
VIEWS_FUNC_SDC  := constraints/ouidah_csi_func.sdc
VIEWS_1GHZ_SDC  := constraints/ouidah_csi_1ghz_func.sdc
VIEWS_SHIFT_SDC := constraints/ouidah_csi_shift.sdc
VIEWS_MODEL_SDC := constraints/ouidah_csi_views.sdc

VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_LIB_DIR  := $(VIEWS_PLATFORM)/lib/NLDM
VIEWS_LEF_DIR  := $(VIEWS_PLATFORM)/lef
VIEWS_TECH_LEF := $(VIEWS_LEF_DIR)/asap7_tech_1x_201209.lef
VIEWS_LEF_FILES := $(VIEWS_TECH_LEF) $(sort $(wildcard $(VIEWS_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef)) \
  $(VIEWS_LEF_DIR)/fakeram_256x128.lef

# Standard cells of the three threshold flavors at a corner, and the SRAM
define views_libs
$(foreach vt,RVT LVT SLVT,\
  $(foreach group,AO OA SIMPLE,$(VIEWS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(VIEWS_LIB_DIR)/fakeram_256x128.lib
endef

views_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

VIEWS_CORNERS := ss tt ff
VIEWS_MODEL_CORNERS := ss ff
VIEWS = $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN),.gds .lef .v .sdc _1ghz.sdc _shift.sdc \
  $(foreach corner,$(VIEWS_MODEL_CORNERS),_$(corner).lib) $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef))

# The final step writes the database, netlist and DEF ahead of the GDS, so
# every view also waits for the GDS.
VIEWS_FINAL := $(VIEWS_RESULTS)/6_final.gds

VIEWS_SESSION = $(PNR_EXE) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/write_views.tcl
VIEWS_EXTRACT_EXE ?= openroad

# One session, its log in the views folder and its last lines on failure
define views_run
	mkdir -p $(VIEWS_DIR)
	$(1) > $(VIEWS_DIR)/$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(2).log; exit 1; }
endef

.PHONY: views

views: $(VIEWS)

# GDS AND NETLIST
$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_FINAL)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_DESIGN).v: $(VIEWS_RESULTS)/6_final.v $(VIEWS_FINAL)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# PARASITICS
# Sign-off extracts the DEF in OpenROAD with the platform's rules, which the
# place-and-route tool's own extraction does not reproduce, so the views take
# the same route. The kit has one set of rules, so every corner's SPEF is the
# same extraction.
$(VIEWS_DIR)/$(VIEWS_DESIGN)_ss.spef: $(VIEWS_RESULTS)/6_final.def $(VIEWS_FINAL) flow/write_views.tcl
	$(call views_run,VIEWS_STEP=parasitics VIEWS_LEF_FILES='$(VIEWS_LEF_FILES)' VIEWS_DEF=$< \
	  VIEWS_RC_FILE=$(VIEWS_PLATFORM)/setRC.tcl VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules VIEWS_SPEF=$@ \
	  $(VIEWS_EXTRACT_EXE) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/write_views.tcl,$(VIEWS_DESIGN)_spef)
	test -s $@

$(VIEWS_DIR)/$(VIEWS_DESIGN)_tt.spef $(VIEWS_DIR)/$(VIEWS_DESIGN)_ff.spef: $(VIEWS_DIR)/$(VIEWS_DESIGN)_ss.spef
	cp $< $@

# ABSTRACT
$(VIEWS_DIR)/$(VIEWS_DESIGN).lef: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_FINAL) flow/write_views.tcl tools/views_tools.mk
	$(call views_run,VIEWS_STEP=abstract VIEWS_ODB=$< VIEWS_LEF=$@ VIEWS_ABSTRACT_ARGS='$(VIEWS_ABSTRACT_ARGS)' \
	  $(VIEWS_SESSION),$(VIEWS_DESIGN)_lef)
	test -s $@

# TIMING MODELS
# One session a corner writes the model, with that corner's cells, the SRAM's
# own view and the corner's SPEF. The model is then read back against the
# flat netlist under the delivered constraints, and the hand-off copy has its
# output arcs moved by the worst excess that this comparison finds
# (flow/write_views.tcl, OUTPUT ARC MARGINS).
VIEWS_MODEL_DIR := $(VIEWS_DIR)/model
VIEWS_WRITTEN_MODELS := $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_MODEL_DIR)/$(VIEWS_DESIGN)_$(corner).lib)
VIEWS_MODEL_PORTS := $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_MODEL_DIR)/ports_$(corner).tsv)
VIEWS_MODEL_COMPARISONS := $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_MODEL_DIR)/outputs_$(corner).tsv)

$(VIEWS_WRITTEN_MODELS): $(VIEWS_MODEL_DIR)/$(VIEWS_DESIGN)_%.lib: $(VIEWS_RESULTS)/6_final.odb \
  $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.spef $(VIEWS_FINAL) $(VIEWS_MODEL_SDC) $(VIEWS_FUNC_SDC) flow/write_views.tcl
	mkdir -p $(VIEWS_MODEL_DIR)
	$(call views_run,VIEWS_STEP=model VIEWS_ODB=$< VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$*.spef VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	  VIEWS_LIBERTY_FILES='$(strip $(call views_libs,$(call views_upper,$*)))' \
	  VIEWS_LIBRARY=$(VIEWS_DESIGN)_$* VIEWS_LIBERTY=$@ $(VIEWS_SESSION),model/$(VIEWS_DESIGN)_$*)
	test -s $@

$(VIEWS_MODEL_PORTS): $(VIEWS_MODEL_DIR)/ports_%.tsv: $(VIEWS_DIR)/$(VIEWS_DESIGN).v $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.spef \
  $(VIEWS_DIR)/$(VIEWS_DESIGN).sdc flow/read_back_views.tcl tools/views_tools.mk
	mkdir -p $(VIEWS_MODEL_DIR)
	$(call views_checked_run,$(VIEWS_MODEL_DIR)/netlist_$*.log,$(call views_readback_netlist,$*,$(VIEWS_DIR)/$(VIEWS_DESIGN).sdc) \
	  READBACK_PORTS=$@)

$(VIEWS_MODEL_COMPARISONS): $(VIEWS_MODEL_DIR)/outputs_%.tsv: $(VIEWS_MODEL_DIR)/$(VIEWS_DESIGN)_%.lib \
  $(VIEWS_MODEL_DIR)/ports_%.tsv $(VIEWS_DIR)/$(VIEWS_DESIGN).sdc flow/read_back_views.tcl tools/views_tools.mk
	$(call views_checked_run,$(VIEWS_MODEL_DIR)/model_$*.log,READBACK_STEP=model \
	  READBACK_LIBERTY_FILES='$(strip $(call views_libs,$(call views_upper,$*))) $<' \
	  READBACK_SDC=$(VIEWS_DIR)/$(VIEWS_DESIGN).sdc READBACK_PORTS=$(VIEWS_MODEL_DIR)/ports_$*.tsv \
	  READBACK_WRAPPER=$(VIEWS_MODEL_DIR)/$(VIEWS_DESIGN)_wrapper_$*.v READBACK_COMPARISON=$@)

$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.lib: $(VIEWS_MODEL_DIR)/$(VIEWS_DESIGN)_%.lib $(VIEWS_MODEL_DIR)/outputs_%.tsv flow/write_views.tcl
	$(call views_run,VIEWS_STEP=margin VIEWS_RAW_LIBERTY=$< VIEWS_COMPARISON=$(VIEWS_MODEL_DIR)/outputs_$*.tsv \
	  VIEWS_LIBERTY=$@ $(VIEWS_SESSION),$(VIEWS_DESIGN)_$*)
	test -s $@

# CHIP CONSTRAINTS
# Each mode's constraints with the reference pins of the routed design, at
# the corners of the timing models
$(VIEWS_DIR)/$(VIEWS_DESIGN).sdc: VIEWS_MODE_SDC = $(VIEWS_FUNC_SDC)
$(VIEWS_DIR)/$(VIEWS_DESIGN)_1ghz.sdc: VIEWS_MODE_SDC = $(VIEWS_1GHZ_SDC)
$(VIEWS_DIR)/$(VIEWS_DESIGN)_shift.sdc: VIEWS_MODE_SDC = $(VIEWS_SHIFT_SDC)

$(VIEWS_DIR)/$(VIEWS_DESIGN).sdc $(VIEWS_DIR)/$(VIEWS_DESIGN)_1ghz.sdc $(VIEWS_DIR)/$(VIEWS_DESIGN)_shift.sdc: \
  $(VIEWS_RESULTS)/6_final.odb $(VIEWS_FINAL) \
  $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).spef) \
  $(VIEWS_FUNC_SDC) $(VIEWS_1GHZ_SDC) $(VIEWS_SHIFT_SDC) flow/write_views.tcl
	$(call views_run,VIEWS_STEP=constraints VIEWS_ODB=$< VIEWS_CORNERS='$(VIEWS_MODEL_CORNERS)' \
	  $(foreach corner,$(VIEWS_MODEL_CORNERS),VIEWS_LIBERTY_FILES_$(corner)='$(strip $(call views_libs,$(call views_upper,$(corner))))' \
	    VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).spef) \
	  VIEWS_MODE_SDC=$(VIEWS_MODE_SDC) VIEWS_CHIP_SDC=$@ $(VIEWS_SESSION),$(notdir $(basename $@))_sdc)
	test -s $@

# READ-BACK
# The views are read back as the chip reads them: the GDS by the merge, the
# netlist flat against the cell libraries with each corner's SPEF and each
# mode's constraints, and the abstract and timing models through a wrapper
# that instantiates the block. Each session fails on any error, and on any
# warning that tools/views_tools.mk does not list.
VIEWS_READBACK_DIR ?= $(VIEWS_DIR)/readback
VIEWS_READBACK_SDC ?= $(VIEWS_DIR)/$(VIEWS_DESIGN).sdc
VIEWS_READBACK_SHIFT_SDC ?= $(VIEWS_DIR)/$(VIEWS_DESIGN)_shift.sdc
VIEWS_READBACK_LEF ?= $(VIEWS_DIR)/$(VIEWS_DESIGN).lef
VIEWS_READBACK_MODEL_DIR ?= $(VIEWS_DIR)
VIEWS_READBACK_SESSION = $(PNR_EXE) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/read_back_views.tcl

# The kit ships only an abstract of its SRAM, and no layout.
VIEWS_NO_LAYOUT := fakeram_256x128

# Signals use M1 to M7, so the abstract must block them over the whole block
# inside the edge band.
VIEWS_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7

# A session and its log: the log, then the session's settings
define views_checked_run
	READBACK_DESIGN=$(VIEWS_DESIGN) $(2) $(VIEWS_READBACK_SESSION) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	$(call views_log_check,$(1))
endef

views_readback = $(call views_checked_run,$(VIEWS_READBACK_DIR)/$(1).log,$(2))

# The netlist at a corner (ss, ff) under a mode's constraints
views_readback_netlist = READBACK_STEP=netlist READBACK_NETLIST=$(VIEWS_DIR)/$(VIEWS_DESIGN).v \
  READBACK_LIBERTY_FILES='$(strip $(call views_libs,$(call views_upper,$(1))))' \
  READBACK_SPEF=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).spef READBACK_SDC=$(2)

# The abstract and the corner's model, beside the kit's cells and SRAM
views_readback_abstract = READBACK_STEP=abstract READBACK_LEF_FILES='$(VIEWS_LEF_FILES) $(2)' \
  READBACK_LIBERTY_FILES='$(strip $(call views_libs,$(call views_upper,$(1)))) $(VIEWS_READBACK_MODEL_DIR)/$(VIEWS_DESIGN)_$(1).lib' \
  READBACK_SDC=$(VIEWS_READBACK_SDC) READBACK_PORTS=$(VIEWS_READBACK_DIR)/ports_$(1).tsv \
  READBACK_WRAPPER=$(VIEWS_READBACK_DIR)/$(VIEWS_DESIGN)_wrapper.v READBACK_COMPARISON=$(VIEWS_READBACK_DIR)/outputs_$(1).tsv \
  READBACK_EDGE_DETAIL=$(VIEWS_EDGE_DETAIL) READBACK_BLOCKED_LAYERS='$(VIEWS_BLOCKED_LAYERS)'

.PHONY: views-readback views-readback-1ghz views-readback-bad

views-readback: $(VIEWS) flow/read_back_views.tcl flow/read_back_gds.py
	mkdir -p $(VIEWS_READBACK_DIR)
	$(PYTHON) flow/read_back_gds.py --gds $(VIEWS_DIR)/$(VIEWS_DESIGN).gds --lef $(VIEWS_READBACK_LEF) \
	  --netlist $(VIEWS_DIR)/$(VIEWS_DESIGN).v --design $(VIEWS_DESIGN) $(addprefix --empty ,$(VIEWS_NO_LAYOUT)) \
	  > $(VIEWS_READBACK_DIR)/gds.log || { cat $(VIEWS_READBACK_DIR)/gds.log; exit 1; }
	$(call views_readback,netlist_ss,$(call views_readback_netlist,ss,$(VIEWS_READBACK_SDC)) \
	  READBACK_PORTS=$(VIEWS_READBACK_DIR)/ports_ss.tsv)
	$(call views_readback,netlist_ff,$(call views_readback_netlist,ff,$(VIEWS_READBACK_SDC)) \
	  READBACK_PORTS=$(VIEWS_READBACK_DIR)/ports_ff.tsv)
	$(call views_readback,netlist_shift_ss,$(call views_readback_netlist,ss,$(VIEWS_READBACK_SHIFT_SDC)))
	$(call views_readback,netlist_shift_ff,$(call views_readback_netlist,ff,$(VIEWS_READBACK_SHIFT_SDC)))
	$(call views_readback,abstract_ss,$(call views_readback_abstract,ss,$(VIEWS_READBACK_LEF)))
	$(call views_readback,abstract_ff,$(call views_readback_abstract,ff,$(VIEWS_READBACK_LEF)))
	cat $(VIEWS_READBACK_DIR)/gds.log
	grep -E '^(worst slack|model|outputs|abstract|timing model|supply pin|signal pins|obstruction)' \
	  $(addprefix $(VIEWS_READBACK_DIR)/,$(addsuffix .log,netlist_ss netlist_ff netlist_shift_ss netlist_shift_ff abstract_ss abstract_ff))

# The same read-back with the 1 GHz grade's constraints
views-readback-1ghz: $(VIEWS) flow/read_back_views.tcl flow/read_back_gds.py
	$(MAKE) --no-print-directory views-readback VIEWS_READBACK_DIR=$(VIEWS_READBACK_DIR)/1ghz \
	  VIEWS_READBACK_SDC=$(VIEWS_DIR)/$(VIEWS_DESIGN)_1ghz.sdc

# The read-back must fail on constraints whose core reference pin the netlist
# lacks, on an abstract without the rpt_valid pin, and on an FF model whose
# early ahb_hreadyout arcs are 10 ps later than delivered.
VIEWS_BAD_DIR := $(VIEWS_READBACK_DIR)/bad
VIEWS_BAD_MODEL_EDIT := if (/^\s*pin\("ahb_hreadyout"\)/ .. /^    \}$$/) { $$early = 1 if /sdf_cond/; \
  $$early = 0 if /^      \}$$/; $$delay = 1 if /cell_(rise|fall)\(/; $$delay = 0 if /_transition\(/; \
  s/(\d+\.\d+)/$$1 + 10/ge if $$early && $$delay && /^\s*(values\()?"/ }

views-readback-bad: $(VIEWS) flow/read_back_views.tcl flow/read_back_gds.py
	mkdir -p $(VIEWS_BAD_DIR)
	sed '0,/-reference_pin \[get_pins {/s//&missing_/' $(VIEWS_DIR)/$(VIEWS_DESIGN).sdc > $(VIEWS_BAD_DIR)/$(VIEWS_DESIGN).sdc
	sed '/^  PIN rpt_valid$$/,/^  END rpt_valid$$/d' $(VIEWS_DIR)/$(VIEWS_DESIGN).lef > $(VIEWS_BAD_DIR)/$(VIEWS_DESIGN).lef
	! $(MAKE) --no-print-directory views-readback VIEWS_READBACK_DIR=$(VIEWS_BAD_DIR)/sdc \
	  VIEWS_READBACK_SDC=$(VIEWS_BAD_DIR)/$(VIEWS_DESIGN).sdc > $(VIEWS_BAD_DIR)/sdc.log 2>&1
	grep -h "missing_" $(VIEWS_BAD_DIR)/sdc/netlist_ss.log
	! $(MAKE) --no-print-directory views-readback VIEWS_READBACK_DIR=$(VIEWS_BAD_DIR)/lef \
	  VIEWS_READBACK_LEF=$(VIEWS_BAD_DIR)/$(VIEWS_DESIGN).lef > $(VIEWS_BAD_DIR)/lef.log 2>&1
	grep -h "rpt_valid" $(VIEWS_BAD_DIR)/lef/abstract_ss.log
	mkdir -p $(VIEWS_BAD_DIR)/lib
	cp $(VIEWS_DIR)/$(VIEWS_DESIGN)_ss.lib $(VIEWS_BAD_DIR)/lib/
	perl -pe '$(VIEWS_BAD_MODEL_EDIT)' $(VIEWS_DIR)/$(VIEWS_DESIGN)_ff.lib > $(VIEWS_BAD_DIR)/lib/$(VIEWS_DESIGN)_ff.lib
	! cmp -s $(VIEWS_DIR)/$(VIEWS_DESIGN)_ff.lib $(VIEWS_BAD_DIR)/lib/$(VIEWS_DESIGN)_ff.lib
	! $(MAKE) --no-print-directory views-readback VIEWS_READBACK_DIR=$(VIEWS_BAD_DIR)/lib \
	  VIEWS_READBACK_MODEL_DIR=$(VIEWS_BAD_DIR)/lib > $(VIEWS_BAD_DIR)/lib.log 2>&1
	grep -h "unsafe" $(VIEWS_BAD_DIR)/lib/abstract_ff.log
