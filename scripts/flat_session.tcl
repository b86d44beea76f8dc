set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : ""}]
if {$top_netlist eq ""} {
  set design siu_lane
  set lanes {}
} else {
  set design siu_top
  set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
}

# LIBRARIES
foreach library $::env(FLAT_LIBERTY) { read_liberty $library }

# NETLISTS
# The partition netlist defines siu_lane, so the top links with every copy
# flattened in and no Liberty view of the partition is read.
read_verilog $::env(FLAT_LANE_NETLIST)
if {$design eq "siu_top"} { read_verilog $top_netlist }
link_design $design

# PARASITICS
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}
if {$design eq "siu_top"} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach lane $lanes {
    read_parasitics $::env(FLAT_LANE_SPEF) -path $lane
  }
} else {
  read_parasitics $::env(FLAT_LANE_SPEF)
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

# CLOCK ARRIVAL AT REGISTERS
# Registers are grouped by the partition copy that holds them. Memories are
# left out, since their clock pins join the tree at a register leaf. The
# result maps each group to its count, minimum, mean and maximum arrival.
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
  set figures {}
  foreach group [concat top $lanes] {
    if {![dict exists $groups $group]} {
      puts "  $group: no register reached by clk"
      continue
    }
    set arrivals [dict get $groups $group]
    set minimum [tcl::mathfunc::min {*}$arrivals]
    set maximum [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set figures $group [list [llength $arrivals] $minimum $mean $maximum]
    lappend all_arrivals {*}$arrivals
    puts [format "  %-8s %9d %8.1f %8.1f %8.1f %8.1f" $group [llength $arrivals] $minimum $mean $maximum \
      [expr {$maximum - $minimum}]]
  }
  if {[llength $all_arrivals]} {
    set spread [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]
    puts [format "  %-8s %9d %8s %8s %8s %8.1f" all [llength $all_arrivals] "" "" "" $spread]
  }
  foreach lane $lanes {
    if {[dict exists $figures $lane] && [dict exists $figures top]} {
      puts [format "  %s mean minus top mean %+.1f ps" $lane \
        [expr {[lindex [dict get $figures $lane] 2] - [lindex [dict get $figures top] 2]}]]
    }
  }
  set ::unreached_registers [llength $unreached]
  if {[llength $unreached]} {
    puts "  [llength $unreached] register clock pins without a rising arrival, such as [lrange $unreached 0 2]"
  }
  return $figures
}
