# HAND-OFF VIEWS

include tools/flow_tools.mk
include tools/views_tools.mk

FLOW_HOME    ?= /opt/orfs/flow
FLOW_RESULTS ?= build/flow/results/asap7/ouidah_csi/base
VIEWS_DIR    ?= build/views
VIEWS_THREADS ?= 4
VIEWS_FUNC_SDC := constraints/ouidah_csi_func.sdc
VIEWS_MODEL_SDC := constraints/ouidah_csi_views.sdc

VIEWS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# Standard cells of the three threshold flavors at a corner, and the SRAM
define views_libs
$(foreach vt,RVT LVT SLVT,\
  $(foreach group,AO OA SIMPLE,$(VIEWS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(VIEWS_LIB_DIR)/fakeram_256x128.lib
endef

VIEWS = $(addprefix $(VIEWS_DIR)/ouidah_csi,.gds .lef _ss.lib _ff.lib .v .spef .sdc)

# The final step writes the database, netlist and parasitics ahead of the GDS,
# so every view also waits for the GDS.
VIEWS_FINAL := $(FLOW_RESULTS)/6_final.gds

VIEWS_SESSION = $(PNR_EXE) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/write_views.tcl

.PHONY: views

views: $(VIEWS)

$(VIEWS_DIR)/ouidah_csi.gds: $(VIEWS_FINAL)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/ouidah_csi.v: $(FLOW_RESULTS)/6_final.v $(VIEWS_FINAL)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/ouidah_csi.spef: $(FLOW_RESULTS)/6_final.spef $(VIEWS_FINAL)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/ouidah_csi.sdc: $(VIEWS_FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/ouidah_csi.lef: $(FLOW_RESULTS)/6_final.odb $(VIEWS_FINAL) flow/write_views.tcl tools/views_tools.mk
	mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$< VIEWS_LEF=$@ VIEWS_ABSTRACT_ARGS='$(VIEWS_ABSTRACT_ARGS)' $(VIEWS_SESSION) > $(VIEWS_DIR)/ouidah_csi_lef.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/ouidah_csi_lef.log; exit 1; }
	test -s $@

# One session a corner, with the SS or FF cells and the SRAM's own view
$(VIEWS_DIR)/ouidah_csi_ss.lib: VIEWS_CORNER = SS
$(VIEWS_DIR)/ouidah_csi_ff.lib: VIEWS_CORNER = FF

$(VIEWS_DIR)/ouidah_csi_%.lib: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(VIEWS_FINAL) \
  $(VIEWS_MODEL_SDC) $(VIEWS_FUNC_SDC) flow/write_views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$< VIEWS_SPEF=$(FLOW_RESULTS)/6_final.spef VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	  VIEWS_LIBERTY_FILES='$(strip $(call views_libs,$(VIEWS_CORNER)))' \
	  VIEWS_LIBRARY=ouidah_csi_$* VIEWS_LIBERTY=$@ \
	  $(VIEWS_SESSION) > $(VIEWS_DIR)/ouidah_csi_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/ouidah_csi_$*.log; exit 1; }
	test -s $@
