source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(SIU_VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model counts an input's driving cell into every arc, the
# clock's included, and the top would then read hold from the partition too
# kindly. The stage's constraints are read without their set_driving_cell lines.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set kept {}
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} { lappend kept $line }
}
close $source
set filtered $::env(OBJECTS_DIR)/${stage}_views.sdc
set sink [open $filtered w]
puts $sink [join $kept "\n"]
close $sink
read_sdc $filtered
set_clock_latency -source 0 [all_clocks]

# PARASITICS
# A routed partition is timed on its extracted parasitics with the built
# tree, a placed one on placement estimates with ideal clocks.
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# PARTITION VIEWS
set corner [lindex $::env(CORNERS) 0]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
