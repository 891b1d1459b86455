# ABSTRACT OF THE HAND-OFF VIEWS (flow/views.mk)
# The place-and-route tool closes each busy layer inside the block and keeps
# its shapes in detail only within 2 um of the edge. A layer blocked over the
# whole die would also cover the signal pins on M4 and M5 and the M9 supply
# straps, which the router of the top may then fail to reach (DRT-0073).
VIEWS_EDGE_DETAIL := 2
VIEWS_ABSTRACT_ARGS := -edge_detail $(VIEWS_EDGE_DETAIL)

# READ-BACK MESSAGES
# A read-back session fails on any warning or error except these:
# LPN-0068  the netlist is linked from Liberty alone, which a timing-only read
#           needs
# STA-9716  an output that no clock reaches (the read-data bits tied low) has
#           no arc in the model; the session matches these outputs against
#           the netlist's own
VIEWS_READBACK_ALLOWED := LPN-0068 STA-9716
views_empty :=
views_space := $(views_empty) $(views_empty)
views_log_check = ! grep -E '^\[(WARNING|ERROR) ' $(1) | grep -v -E '^\[WARNING ($(subst $(views_space),|,$(VIEWS_READBACK_ALLOWED)))\]'
