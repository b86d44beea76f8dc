source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS AND CONSTRAINTS
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SIU_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ECO RESERVES
# Each ECO's stage keeps 140 ps of setup slack in the base, at SS.
set stages {
  siu_lane {
    "multiply stage 2, low adder" {u_mult_*.low_carry_s2* u_mult_*.low_top_s2*}
    "multiply stage 2, upper adders" {u_mult_*.upper_sum_s2* u_mult_*.upper_sum_carry_s2*}
    "multiply stage 3" {u_mult_*.product*}
  }
}
set failed 0
foreach {label patterns} [dict get $stages $::env(DESIGN_NAME)] {
  set pins {}
  foreach cell [get_cells $patterns] {
    set pin [get_pins -quiet [get_full_name $cell]/D]
    if {[llength $pin]} { lappend pins $pin }
  }
  if {![llength $pins]} {
    puts "FAIL  $label: no register matches $patterns"
    incr failed
    continue
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
  set slack [expr {[get_property $path slack]}]
  set verdict [expr {$slack >= 140.0 ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts [format "%-5s %s: %.1f ps over %d registers, worst at %s" $verdict $label $slack [llength $pins] \
    [get_full_name [get_property $path endpoint]]]
}
if {$failed} { error "$failed ECO stages below their reserve" }
