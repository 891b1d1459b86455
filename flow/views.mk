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
VIEWS = $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN),.gds .lef .v .sdc _shift.sdc \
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
# One session a corner, with that corner's cells, the SRAM's own view and the
# corner's SPEF
$(VIEWS_DIR)/$(VIEWS_DESIGN)_ss.lib: VIEWS_CORNER = SS
$(VIEWS_DIR)/$(VIEWS_DESIGN)_ff.lib: VIEWS_CORNER = FF

$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.lib: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.spef $(VIEWS_FINAL) \
  $(VIEWS_MODEL_SDC) $(VIEWS_FUNC_SDC) flow/write_views.tcl
	$(call views_run,VIEWS_STEP=model VIEWS_ODB=$< VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$*.spef VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	  VIEWS_LIBERTY_FILES='$(strip $(call views_libs,$(VIEWS_CORNER)))' \
	  VIEWS_LIBRARY=$(VIEWS_DESIGN)_$* VIEWS_LIBERTY=$@ $(VIEWS_SESSION),$(VIEWS_DESIGN)_$*)
	test -s $@

# CHIP CONSTRAINTS
# Each mode's constraints with the reference pins of the routed design, at
# the corners of the timing models
$(VIEWS_DIR)/$(VIEWS_DESIGN).sdc: VIEWS_MODE_SDC = $(VIEWS_FUNC_SDC)
$(VIEWS_DIR)/$(VIEWS_DESIGN)_shift.sdc: VIEWS_MODE_SDC = $(VIEWS_SHIFT_SDC)

$(VIEWS_DIR)/$(VIEWS_DESIGN).sdc $(VIEWS_DIR)/$(VIEWS_DESIGN)_shift.sdc: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_FINAL) \
  $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).spef) \
  $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) flow/write_views.tcl
	$(call views_run,VIEWS_STEP=constraints VIEWS_ODB=$< VIEWS_CORNERS='$(VIEWS_MODEL_CORNERS)' \
	  $(foreach corner,$(VIEWS_MODEL_CORNERS),VIEWS_LIBERTY_FILES_$(corner)='$(strip $(call views_libs,$(call views_upper,$(corner))))' \
	    VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).spef) \
	  VIEWS_MODE_SDC=$(VIEWS_MODE_SDC) VIEWS_CHIP_SDC=$@ $(VIEWS_SESSION),$(notdir $(basename $@))_sdc)
	test -s $@

