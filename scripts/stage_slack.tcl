source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DESIGN
# The routed database with its parasitics, with SIU_STAGE=synth the
# synthesized netlist with ideal clocks, as the ECO trials time it, or with
# SIU_STAGE=grt the globally routed database on its global routes, as a
# floorplan is judged before detailed routing.
set stage [expr {[info exists ::env(SIU_STAGE)] ? $::env(SIU_STAGE) : "final"}]
if {$stage eq "grt"} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(SIU_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif {$stage eq "synth"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
  link_design $::env(DESIGN_NAME)
  read_sdc $::env(SIU_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set spef $::env(RESULTS_DIR)/6_final.spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SIU_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# ECO RESERVES
# Each ECO's stage keeps 140 ps of setup slack in the base, at SS. A stage is
# named by the registers that end it (to) or by those that start it (from).
set stages {
  siu_lane {
    "multiply stage 2, low adder" to {u_mult_*.low_carry_s2* u_mult_*.low_top_s2*}
    "multiply stage 2, upper adders" to {u_mult_*.upper_sum_s2* u_mult_*.upper_sum_carry_s2*}
    "multiply stage 3" to {u_mult_*.product*}
  }
  siu_top {
    "compaction pick" from {u_compact.entry_valid* u_compact.entry_setups* u_compact.entry_order*
      u_compact.entry_left* u_compact.written* u_compact.sequence_number* u_compact.credit_ok*
      u_compact.lane_slot*}
  }
}
set failed 0
foreach {label direction patterns} [dict get $stages $::env(DESIGN_NAME)] {
  set registers {}
  foreach cell [get_cells $patterns] {
    set pin [get_pins -quiet [get_full_name $cell]/[expr {$direction eq "to" ? "D" : "CLK"}]]
    if {[llength $pin]} { lappend registers $pin }
  }
  if {![llength $registers]} {
    puts "FAIL  $label: no register matches $patterns"
    incr failed
    continue
  }
  set path [lindex [find_timing_paths -$direction $registers -path_delay max] 0]
  set slack [expr {[get_property $path slack]}]
  set verdict [expr {$slack >= 140.0 ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts [format "%-5s %s: %.1f ps, %s %d registers, worst from %s to %s" $verdict $label $slack $direction \
    [llength $registers] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "cells [llength [get_cells *]]"
if {$failed} { error "$failed ECO stages below their reserve" }
