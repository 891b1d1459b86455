# Place-and-route tool behind the layout flow (flow/flow.mk)

ifndef FLOW_TOOLS_MK
FLOW_TOOLS_MK := 1

PNR_EXE ?= /usr/local/bin/laypnr

endif
