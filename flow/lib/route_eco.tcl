source $::env(BLOCK_FLOW)/setup.tcl

# ROUTED ECO
# Setup, hold and slew are repaired once more on the routed database, timed on its
# extracted parasitics at each corner, because the global-route estimate
# that the route stage repairs against read up to 26 ps kinder than
# sign-off's extraction (top run 10). New, resized and moved cells and their
# nets change; every other cell is locked and every other wire kept.
# Sourced by the fill step before the fillers go in.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
# Rerouting every wire took 8.7 ps of hold back in a trial on top run 10.
set hold_margin 15.0
set setup_margin 10.0

# PARASITICS
proc ::siu::extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}
::siu::extract 5_3_eco_before

set ::clock_tree_built 1
read_sdc $::env(SIU_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -violators

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# The tree builder hung a few lone registers under the partitions on one
# leaf 160 um wide (130 ps of clock-pin slew against 60 ps at TT, top run
# 12), so long clock wires are buffered first.
global_route -start_incremental
repair_clock_nets -max_wire_length 50
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# repair_timing leaves a few endpoints in a round (RSZ-0064). A delay cell
# in front of each such input, where its setup slack allows, mends them.
set added 0
set passes [expr {[info exists ::siu::port_hold_cell] ? 3 : 0}]
for {set pass 0} {$pass < $passes} {incr pass} {
  set loads {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    if {$setup ne "" && $setup < $setup_margin + 40.0} { continue }
    if {[sta::sta_to_db_pin $pin] eq "NULL"} { continue }
    lappend loads $pin
  }
  if {![llength $loads]} { break }
  foreach pin $loads {
    insert_buffer -buffer_cell $::siu::port_hold_cell -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $pin] -buffer_name ecohold_$added -net_name ecohold_${added}_net
    incr added
  }
  utl::info FLW 970 "ECO hold pass $pass: [llength $loads] inputs delayed, $added cells so far."
}

# LEGALIZATION
# Only new and resized cells may move.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# NETS TO ROUTE AGAIN
set changed {}
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed [$net getName] $net }
  }
}
utl::info FLW 971 "ECO: $cells cells new, resized or moved, [dict size $changed] nets changed."
global_route -end_incremental

# DETAILED ROUTING
# With only the changed nets' wires taken out, the router's first pass laid
# new wires over the kept ones (over 800,000 markers on the top). Every
# signal wire is taken out instead and routed again along its guide.
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
}

# RESULT
::siu::extract 5_3_eco_after
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -violators
