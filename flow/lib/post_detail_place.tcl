# SETUP REPAIR AT PLACEMENT
# The stock placement step repairs only slew and capacitance. One setup pass
# here rebuffers the scan enable tree, which spans thousands of pins, and sizes
# the worst paths, so the placed database and the partition views start from
# the slack that the tree and routing stages will see.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp -sequence unbuffer,sizeup,swap,buffer,vt_swap
detailed_placement
global_connect
estimate_parasitics -placement
