set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
puts "Flat timing of siu_top, mode $mode, corner $corner"

# LIBRARIES
foreach library $::env(FLAT_LIBERTY) { read_liberty $library }

# NETLISTS
# The partition netlist defines siu_lane, so the top links with every copy
# flattened in and no Liberty view of the partition is read.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design siu_top

# PARASITICS
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}
read_parasitics $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_parasitics $::env(FLAT_LANE_SPEF) -path $lane
}
report_parasitic_annotation

# CONSTRAINTS
# The SDC takes its port delays from the mean clock arrival, so the tree
# must be marked as built before it is read.
set clock_tree_built $::env(FLAT_TREE_BUILT)
read_sdc $::env(FLAT_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# CLOCK ARRIVAL AT REGISTERS
# Registers are grouped by the partition copy that holds them. Memories are
# left out, since their clock pins join the tree at a register leaf.
proc report_arrivals {lanes} {
  set groups {}
  set unreached {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[string match fake* [get_property $instance ref_name]]} { continue }
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unreached $name
      continue
    }
    set group top
    foreach lane $lanes {
      if {[string match $lane/* $name]} { set group $lane }
    }
    dict lappend groups $group $arrival
  }

  puts ""
  puts "Clock clk at register clock pins (late arrival, ps)"
  puts [format "  %-8s %9s %8s %8s %8s %8s" group registers minimum mean maximum skew]
  set all_arrivals {}
  set means {}
  foreach group [concat top $lanes] {
    if {![dict exists $groups $group]} {
      puts "  $group: no register reached by clk"
      continue
    }
    set arrivals [dict get $groups $group]
    set minimum [tcl::mathfunc::min {*}$arrivals]
    set maximum [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $group $mean
    lappend all_arrivals {*}$arrivals
    puts [format "  %-8s %9d %8.1f %8.1f %8.1f %8.1f" $group [llength $arrivals] $minimum $mean $maximum \
      [expr {$maximum - $minimum}]]
  }
  if {[llength $all_arrivals]} {
    set spread [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]
    puts [format "  %-8s %9d %8s %8s %8s %8.1f" all [llength $all_arrivals] "" "" "" $spread]
  }
  foreach lane $lanes {
    if {[dict exists $means $lane] && [dict exists $means top]} {
      puts [format "  %s mean minus top mean %+.1f ps" $lane [expr {[dict get $means $lane] - [dict get $means top]}]]
    }
  }
  if {[llength $unreached]} {
    puts "  [llength $unreached] register clock pins without a rising arrival, such as [lrange $unreached 0 2]"
  }
}

# Ideal clocks time every register at zero latency, and the arrivals through
# an unbuilt tree would mean nothing.
if {$clock_tree_built} {
  report_arrivals $lanes
  report_clock_skew -setup
  report_clock_skew -hold
} else {
  puts ""
  puts "Clocks are ideal, because the databases hold no clock tree: insertion delay and skew not measured."
}

# RESULT
puts ""
puts [format "worst setup slack %.1f ps, total negative setup slack %.1f ps, worst hold slack %.1f ps" \
  $setup $setup_total $hold]
set failures {}
if {$setup < 0} { lappend failures setup }
if {$hold < 0} { lappend failures hold }
if {[llength $failures]} {
  puts "flat timing $mode $corner: FAIL, negative [join $failures { and }] slack"
  exit 1
}
puts "flat timing $mode $corner: PASS"
