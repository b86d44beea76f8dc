source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(BLOCK_FLOW)/setup.tcl
source $::env(SIU_FLOW)/lib/eco.tcl

# ROUTED ECO
# Edits and repairs on a routed and filled database. Flavour swaps keep the
# footprint and the wires. Cells that are added, moved or resized are
# legalized with every other cell locked, and only the nets on their pins
# are routed again. Inputs: SIU_ECO_START (database), SIU_ECO_SPEF (its
# extracted parasitics), SIU_ECO_EDITS (Tcl files of netlist edits, may be
# empty) and SIU_ECO_REPAIR (any of flavour, hold, slew, partition and size).
read_db $::env(SIU_ECO_START)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set repairs $::env(SIU_ECO_REPAIR)
set hold_margin  $::siu::eco_hold_margin
set setup_margin $::siu::eco_setup_margin

# PARASITICS AND CONSTRAINTS
# As in the corner reports, the SPEF is read again after the constraints.
set spef $::env(SIU_ECO_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SIU_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
::siu::eco_report before

# FLAVOUR SWAPS BEFORE ANY EDIT
# Incremental global routing takes a swapped cell's nets for changed and
# drops their wires. Without netlist edits the swaps therefore come before
# its snapshot, and keep every wire (top run 14 lost 352 nets' wires
# otherwise).
set edit_files $::env(SIU_ECO_EDITS)
if {"flavour" in $repairs && ![llength $edit_files]} {
  ::siu::swap_flavours $hold_margin $setup_margin 8
  ::siu::eco_report flavours
}

# CELLS BEFORE
remove_fillers
set before [::siu::cell_states]
global_route -start_incremental

# NETLIST EDITS
foreach edits $edit_files {
  source $edits
}

# DELAY CELLS
if {"hold" in $repairs} {
  ::siu::delay_hold_inputs $::siu::eco_hold_cell $::siu::eco_delay_margin $::siu::eco_delay_setup 8
  ::siu::eco_report delays
}

# BUFFERS FOR SLEW
# Where the repairs ask for it, each net with a load pin over its slew limit
# on the start's extraction takes one buffer beside its driver, which then
# drives the loads. The revised top's edit reuses gates of the base where
# they stand, and 27 pins of its first routed build, on eight nets, were
# 0.1 to 75 ps over the 320 ps limit at SS.
if {"slew" in $repairs} {
  ::siu::buffer_slew_nets $::siu::eco_slew_buffer $::env(REPORTS_DIR)/5_eco_slew.rpt
}

# BUFFERS AT PARTITION INPUTS
if {"partition" in $repairs} {
  ::siu::buffer_partition_nets $::siu::eco_partition_buffer
}

# GATE SIZING
# Where the repairs ask for it, cells on failing setup paths take a larger
# drive or a faster flavour, and buffers where that falls short, timed on the
# start's extraction. Flavour swaps alone left the revised top at -211 ps on
# the compaction's credit counters, whose paths run through gates of the
# edit that drive up to 13 loads at 150 to 250 ps of slew, from a register
# of drive 1 with nine loads.
if {"size" in $repairs} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -setup_margin $::siu::eco_size_margin -max_passes 200
  ::siu::eco_report sizes
  repair_timing -setup -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -setup_margin $::siu::eco_size_margin -max_passes 200
  ::siu::eco_report buffers
}

# BUFFERS ON THE EDITED NETS
# The edit copies the revision's synthesized netlist, which has no buffers:
# in the top revision's first build it hung gates of the compaction pick on
# 71 and 80 loads that the base had buffered (660 and 779 ps of slew, setup
# -412 ps at sign-off). This comes after the delay cells, which are timed
# on the start's extraction, since repair needs placement estimates.
if {[llength $edit_files] && [info exists ::siu::eco_buffer_edits] && $::siu::eco_buffer_edits} {
  ::siu::buffer_edited_nets
  ::siu::eco_counts $before
}

# LEGALIZATION
::siu::legalize_new_cells $before

# NETS TO ROUTE AGAIN
# The nets on changed cells and on their neighbours lose their wires.
set cells [::siu::changed_cells $before]
set changed [::siu::changed_nets $before]
set neighbours [::siu::neighbour_nets $cells 1.0]
set rerouted 0
foreach net [concat $changed $neighbours] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 972 "ECO: [llength $cells] cells changed, [llength $changed] nets on them and [llength $neighbours] on their neighbours, $rerouted wires taken out."
global_route -end_incremental

# FLAVOUR SWAPS AFTER THE EDITS
# With netlist edits the swaps wait for the new cells' places and global
# routes. Taken before legalization, on unplaced cells at the centres of
# their connections, they read -912 ps where the edit alone read -200 ps and
# went to the wrong cells (first build of the revised partition). The swapped
# cells keep their wires, since incremental global routing has ended. The
# nets of the start keep their extraction: timed on global routes alone the
# unchanged top read -191 ps and took 1,244 swaps (top revision, first try).
# The top revision skips this pass: it read -706.7 ps there and made 1,122
# swaps that its own extraction did not need (second try).
set early_swaps [expr {![info exists ::siu::eco_early_swaps] || $::siu::eco_early_swaps}]
if {"flavour" in $repairs && [llength $edit_files] && $early_swaps} {
  estimate_parasitics -global_routing
  read_spef $spef
  ::siu::swap_flavours $hold_margin $setup_margin 8
  ::siu::eco_report flavours
}

# EVERY SIGNAL NET
# Where the block asks for it, after netlist edits every signal net but the
# clock's that has guides loses its wires and is routed again. In the top
# revision a transport flop's scan input had no access point in three
# tries, with wires taken out to 9 um around the changed cells and with a
# site kept clear beside each new cell.
if {[llength $edit_files] && [info exists ::siu::eco_route_all] && $::siu::eco_route_all} {
  set rerouted 0
  foreach net [::siu::routed_signal_nets] {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  utl::info FLW 979 "ECO: every signal net is routed again, $rerouted wires taken out."
}

# DETAILED ROUTING
# A pin without an access point (DRT-1231) stops the router. The wires of
# the nets within a wider reach of the changed cells then go as well, and
# routing starts again, last with every signal net's wires taken out, as
# the top revision needed. Nets left without wires are routed in any case.
set unrouted [::siu::unrouted_nets]
utl::info FLW 978 "ECO: $unrouted signal nets without wires before detailed routing."
if {[llength $cells] || $unrouted} {
  set drc $::env(REPORTS_DIR)/5_eco_drc.rpt
  set reach 1.0
  while {[catch {detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1} message]} {
    set reach [expr {$reach * 3.0}]
    if {$reach > 30.0} { error $message }
    if {$reach > 10.0} {
      set nets [::siu::routed_signal_nets]
    } else {
      set nets [::siu::neighbour_nets $cells $reach]
    }
    set wider 0
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wider
      }
    }
    utl::warn FLW 977 "Detailed routing stopped ($message), $wider more wires taken out (reach $reach um)."
  }
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# The database is written before extraction, which drops the router's
# patches (on top run 14, 16,572 M2 minimum-area markers at sign-off).
# The result is then timed on the extraction of the changed layout.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_after $::env(RESULTS_DIR)/6_1_fill_eco.spef
write_spef $spef_after
read_spef $spef_after
::siu::eco_report after
::siu::eco_counts $before
