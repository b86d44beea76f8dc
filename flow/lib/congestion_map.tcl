# GLOBAL ROUTING CONGESTION
# The global routes of a database are made again, so that the routing
# congestion heat map of the GUI holds them, and the map is written as a
# table of gcells with their usage, beside the outlines of the macros.
# The GUI writes no picture on this machine, so scripts/congestion_map.py
# draws it from the table.
read_db $::env(SIU_GRT_DB)
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_report_file $::env(SIU_MAP_STEM).overflow.rpt
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(SIU_MAP_STEM).csv

set macros [open $::env(SIU_MAP_STEM).macros w]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
puts $macros "die [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  puts $macros "[string map {\\ {}} [$inst getName]] [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]"
}
close $macros
exit
