# FUNCTIONAL CONSTRAINTS WITHOUT INPUT DRIVERS
# The timing models are written from the functional constraints with the
# set_driving_cell line left out. The model writer would otherwise count the
# driving cell into every arc, the clock ports' arcs included, and the top
# adds its own drivers on top of that. The functional file is read here with
# that line dropped, because no SDC command takes a driving cell off again,
# and a second copy of the constraints would drift from the first.
set functional_sdc [open constraints/ouidah_csi_func.sdc]
set functional_text [read $functional_sdc]
close $functional_sdc
eval [regsub -all -line {^\s*set_driving_cell\M.*$} $functional_text {}]
