source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# PARTITION VIEWS
# The timing model would count the SDC's input drivers, the clock's included,
# into every arc, and the top then reads hold from the partition too kindly.
# The drivers are set to zero drive before the view is written.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
