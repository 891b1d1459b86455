# ABSTRACT OF THE HAND-OFF VIEWS (flow/views.mk)
# The place-and-route tool closes each busy layer inside the block and keeps
# its shapes in detail only within 2 um of the edge. A layer blocked over the
# whole die would also cover the signal pins on M4 and M5 and the M9 supply
# straps, which the router of the top may then fail to reach (DRT-0073).
VIEWS_ABSTRACT_ARGS := -edge_detail 2
