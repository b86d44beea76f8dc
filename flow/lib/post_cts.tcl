source $::env(BLOCK_FLOW)/setup.tcl
source $::env(SIU_FLOW)/lib/floorplan.tcl
source $::env(SIU_FLOW)/lib/clock.tcl
source $::env(SIU_FLOW)/lib/hold.tcl

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean arrival at the registers, which exists
# only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SIU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FAR SINKS
if {[info exists ::siu::leaf_reach]} {
  ::siu::rehome_far_sinks $::siu::leaf_reach
  estimate_parasitics -placement
}

# MEMORY CLOCK PINS
# The memories join before the leaves are balanced, so that the balance sees
# the load that they add to the tree.
::siu::attach_clock_pins
estimate_parasitics -placement

# LEAF BALANCE
if {[info exists ::siu::leaf_window]} {
  foreach clock [all_clocks] {
    ::siu::balance_leaves [get_name $clock] WC $::siu::leaf_window $::siu::leaf_delay_cells \
      $::siu::leaf_split_cell
  }
}

# PARTITION CLOCK PINS
# Balanced at the slow corner against the partition's slow view. The feeds
# run 2 um below the partitions as placed.
if {[info exists ::siu::lane_instances]} {
  set view [lsearch -inline $::env(WC_LIB_FILES) *siu_lane_WC.lib]
  set corridor [expr {[::siu::strip_top $::siu::lane_instances] - 2.0}]
  ::siu::balance_partitions $::siu::lane_instances $view clk WC $::siu::partition_feed_cell \
    $::siu::partition_feed_spacing $corridor $::siu::partition_delay_cell
}

# PORT AND MEMORY HOLD
if {[info exists ::siu::port_hold_cell]} {
  set selectors [list [list -from [all_inputs -no_clocks]]]
  if {[info exists ::siu::hold_memories]} {
    set inputs [get_pins -of_objects [get_cells -filter "ref_name =~ $::siu::hold_memories"] -filter "direction == input"]
    lappend selectors [list -to $inputs]
  }
  set margins [list $::siu::port_hold_margin $::siu::memory_hold_margin]
  foreach selector $selectors margin $margins {
    ::siu::delay_hold_endpoints $selector $::siu::port_hold_cell $margin $::env(SETUP_SLACK_MARGIN) 8
  }
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
