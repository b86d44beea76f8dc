# ECO HELPERS
namespace eval ::siu {}

# NETLIST EDITS
# The commands of the edit lists that scripts/eco_cones.py writes.
namespace eval ::eco {
  variable changed [dict create]
  variable added 0
  variable removed 0
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_instance {name master x y} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} { utl::error FLW 981 "Cannot create $name ($master)." }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr ::eco::added
}

proc eco_connect {name pin net} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [$block findNet $net]
  dict set ::eco::changed $net 1
}

proc eco_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco::changed [$old getName] 1
    $bterm disconnect
  }
  $bterm connect [$block findNet $net]
  dict set ::eco::changed $net 1
}

proc eco_remove {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::eco::changed [$net getName] 1 }
  }
  odb::dbInst_destroy $inst
  incr ::eco::removed
}


proc ::siu::eco_report {label} {
  utl::info FLW 973 [format "ECO %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)." $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# {instance {master x y}} of every placed cell
proc ::siu::cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Signal and clock nets on cells that are new, moved or of another footprint
# since the snapshot. A change of flavour keeps the footprint and the pins.
proc ::siu::changed_nets {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master x y
      if {[list $x $y] eq [$inst getLocation] && [::siu::footprint $old_master] eq [::siu::footprint $master]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}

# Cells that are new, moved or of another footprint since the snapshot
proc ::siu::changed_cells {before} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master x y
      if {[list $x $y] eq [$inst getLocation] && [::siu::footprint $old_master] eq [::siu::footprint [[$inst getMaster] getName]]} {
        continue
      }
    }
    lappend cells $inst
  }
  return $cells
}

# Signal and clock nets on the cells within the reach (um) of the given
# cells. A new cell next to an old one can take the access point of the
# old one's pin, and the router then stops on it (DRT-1231) unless that
# pin's net is routed again too.
proc ::siu::neighbour_nets {cells reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set margin [expr {round($reach * $units)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} { continue }
    dict lappend rows [expr {[[$inst getBBox] yMin] / $row_height}] $inst
  }
  set nets [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    set first [expr {([$box yMin] - $margin) / $row_height - 1}]
    set last [expr {([$box yMax] + $margin) / $row_height + 1}]
    for {set row $first} {$row <= $last} {incr row} {
      if {![dict exists $rows $row]} { continue }
      foreach other [dict get $rows $row] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} { continue }
        if {[$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} { continue }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
        }
      }
    }
  }
  return [dict values $nets]
}

# Signal and clock nets with two or more pins and no wire
proc ::siu::unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}

proc ::siu::footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} cell
  return $cell
}

# Cells added, removed, resized (other footprint), swapped (other flavour)
# and moved since the snapshot
proc ::siu::eco_counts {before} {
  set now [::siu::cell_states]
  set counts [dict create added 0 removed 0 resized 0 swapped 0 moved 0]
  dict for {name state} $now {
    lassign $state master x y
    if {[string match FILLER* $name] || [string match TAP* $name]} { continue }
    if {![dict exists $before $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y
    if {[::siu::footprint $old_master] ne [::siu::footprint $master]} {
      dict incr counts resized
    } elseif {$old_master ne $master} {
      dict incr counts swapped
    }
    if {[list $old_x $old_y] ne [list $x $y]} { dict incr counts moved }
  }
  dict for {name state} $before {
    if {![dict exists $now $name]} { dict incr counts removed }
  }
  utl::info FLW 974 "ECO cells: [join [lmap {key value} $counts {list $key $value}] {, }]."
  return $counts
}

# FLAVOUR SWAPS
# Logic cells on failing paths change flavour in place, since the kit's
# flavours share footprint and pins: slower ones on hold paths where setup
# keeps the floor, faster ones on setup paths where hold keeps its margin.
# Clock tree cells and registers stay as they are.

proc ::siu::flavour_step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  return $stem[lindex $order $index]
}

# Logic cells on the data part of a path, with their output pins. The path
# lists its pins from the end back to the clock source. A slack query frees
# the paths of an earlier one, so callers collect every path's cells before
# they ask for a slack.
proc ::siu::path_cells {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set cells {}
  set data 0
  foreach pin [lreverse [[$path_end path] pins]] {
    set name [get_full_name $pin]
    if {$name eq $start} {
      set data 1
      continue
    }
    if {!$data || $name eq $end} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$iterm getNet] getSigType] eq "CLOCK"} { continue }
    lappend cells [list $inst $pin]
  }
  return $cells
}

proc ::siu::swap_flavours {hold_margin setup_floor passes} {
  set db [ord::get_db]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set slower 0
    set faster 0

    # Hold: the cell with the most setup slack on each failing path
    set paths [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                                -group_path_count 10000 -endpoint_path_count 1] { ::siu::path_cells $path_end }]
    foreach cells $paths {
      set best ""
      set best_setup $setup_floor
      foreach entry $cells {
        lassign $entry inst pin
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $best_setup} { continue }
        if {[::siu::flavour_step [[$inst getMaster] getName] slower] eq ""} { continue }
        set best $inst
        set best_setup $setup
      }
      if {$best eq ""} { continue }
      $best swapMaster [$db findMaster [::siu::flavour_step [[$best getMaster] getName] slower]]
      incr slower
    }

    # Setup: every cell of a failing path that hold allows
    set paths [lmap path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
                                -endpoint_path_count 1] { ::siu::path_cells $path_end }]
    foreach cells $paths {
      foreach entry $cells {
        lassign $entry inst pin
        set hold [get_property $pin slack_min]
        if {$hold eq "" || $hold < $hold_margin + 10.0} { continue }
        set master [::siu::flavour_step [[$inst getMaster] getName] faster]
        if {$master eq ""} { continue }
        $inst swapMaster [$db findMaster $master]
        incr faster
      }
    }
    utl::info FLW 975 "Flavour pass $pass: $slower cells slower for hold, $faster faster for setup."
    if {!$slower && !$faster} { break }
  }
}

# DELAY CELLS
# An input that still misses hold gets a delay cell. It goes in front of the
# pin on the hold path nearest the endpoint whose setup slack allows it, so
# that a register whose own setup is short takes the delay on a branch that
# only the hold path uses. The cell is put at the pin's instance and
# legalized later, and its new net has no parasitics yet, which near the pin
# is close to true. A cell that leaves its pin less setup slack than the
# floor comes out again: on top run 14 an HB4xp67 in front of a register
# file pin took 156 ps at SS, twice its nominal delay.

# Input pins on the data part of a path, from its end back to its start
proc ::siu::path_inputs {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set pins {}
  foreach pin [[$path_end path] pins] {
    if {[get_full_name $pin] eq $start} { break }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} { continue }
    lappend pins $pin
  }
  return $pins
}

proc ::siu::delay_hold_inputs {cell hold_margin setup_floor passes} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {![info exists ::siu::eco_delay_count]} { set ::siu::eco_delay_count 0 }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set paths [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 \
                                -endpoint_path_count 1] { ::siu::path_inputs $path_end }]
    set added 0
    set refused 0
    set taken {}
    foreach inputs $paths {
      set done 0
      foreach pin $inputs {
        if {[get_property $pin slack_min] >= $hold_margin} { break }
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $setup_floor || [dict exists $taken [get_full_name $pin]]} { continue }
        if {[::siu::try_delay_cell $pin $master $setup_floor]} {
          dict set taken [get_full_name $pin] 1
          set done 1
          break
        }
      }
      if {$done} { incr added } else { incr refused }
    }
    utl::info FLW 976 "ECO hold pass $pass: $added delay cells, $refused paths without room for one."
    if {!$added} { break }
  }
}

# A delay cell in front of one input pin, kept if the pin's setup slack stays
# above the floor
proc ::siu::try_delay_cell {pin master setup_floor} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  # The start can hold delay cells of an earlier pass (the top's closure),
  # so the next free name is taken.
  while {[$block findInst ecohold_$::siu::eco_delay_count] ne "NULL"} { incr ::siu::eco_delay_count }
  set name ecohold_$::siu::eco_delay_count
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $old_net
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net

  set setup [get_property $pin slack_max]
  if {$setup ne "" && $setup < $setup_floor} {
    $iterm disconnect
    $iterm connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    return 0
  }
  incr ::siu::eco_delay_count
  return 1
}

# BUFFERS
# A buffer of the given master, named NAME and placed at x, y, takes the
# given loads of the net onto a new net NAME with _net after its stem
# (eco_slew_1 drives eco_slew_net_1).
proc ::siu::buffer_loads {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  regsub {_([0-9]+)$} $name {_net_\1} output_name
  set output [odb::dbNet_create $block $output_name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}

# WIDE NETS OF AN EDIT
# Each changed net with at least $limit loads gets one buffer of the given
# master at the centre of its loads, which then hang on the buffer. The new
# nets join the edit's changed nets. Returns the number of buffers.
proc ::siu::buffer_wide_nets {limit master} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set count 0
  foreach name [lsort [dict keys $::eco::changed]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { continue }
    set loads {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend loads $iterm
      incr x $pin_x
      incr y $pin_y
    }
    if {[llength $loads] < $limit} { continue }

    incr count
    ::siu::buffer_loads $net $loads $cell eco_fanout_$count [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    dict set ::eco::changed eco_fanout_net_$count 1
    utl::info FLW 983 "ECO: $name ([llength $loads] loads) buffered by eco_fanout_$count."
  }
  return $count
}

# Signal nets with wires and global routes
proc ::siu::routed_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL RESET} || [$net getWire] eq "NULL" || ![llength [$net getGuides]]} { continue }
    lappend nets $net
  }
  return $nets
}

# SLEW
# Every net with a load pin over its slew limit, as timed now, takes one
# buffer of the given master at its driver, and the loads hang on the
# buffer. Nets driven by ports or clock nets are left alone. The violators
# are read from the report written to the given file. Returns the number of
# buffers.
proc ::siu::buffer_slew_nets {master report} {
  report_check_types -max_slew -violators > $report
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set nets [dict create]
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} { continue }
    set slash [string last / $pin]
    if {$slash < 0} { continue }
    set inst_name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 984 "Slew violator $pin is not in the database." }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { continue }
    dict set nets [$net getName] $net
  }
  close $stream

  set count 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getType] eq "BLOCK"} { continue }

    incr count
    lassign [$driver getAvgXY] found x y
    ::siu::buffer_loads $net $loads $cell eco_slew_$count $x $y
    utl::info FLW 985 "ECO: $name ([llength $loads] loads) buffered by eco_slew_$count for slew."
  }
  return $count
}

# PARTITION INPUTS
# A net that drives inputs of two or more partitions takes one buffer of the
# given master at each partition, chained in order of distance from the
# driver, so that each buffer drives its partition's pins and the wire to the
# next. Synthesis keeps one register for a bit that every partition takes,
# and on the revised top one INVx5 drove cfg_round across 290 um to four
# partitions (96 fF). The top times a partition by its view, whose setup
# does not grow with the input slew, so only flat timing saw the 882 ps slew
# at lane 3's input buffer. Returns the number of buffers.
proc ::siu::buffer_partition_nets {master} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL RESET} || [llength [$net getBTerms]]} { continue }
    set driver ""
    set partitions [dict create]
    foreach iterm [$net getITerms] {
      set instance [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && $instance in $::siu::lane_instances} {
        dict lappend partitions $instance $iterm
      }
    }
    if {$driver eq "" || [dict size $partitions] < 2} { continue }

    lassign [$driver getAvgXY] found driver_x driver_y
    set order {}
    dict for {instance pins} $partitions {
      lassign [[lindex $pins 0] getAvgXY] found x y
      lappend order [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $instance $x $y]
    }
    set name [$net getName]
    set remaining [lsort -integer -index 0 $order]
    while {[llength $remaining]} {
      set loads {}
      foreach entry $remaining {
        lappend loads {*}[dict get $partitions [lindex $entry 1]]
      }
      lassign [lindex $remaining 0] distance instance x y
      incr count
      ::siu::buffer_loads $net $loads $cell eco_partition_$count $x $y
      set net [$block findNet eco_partition_net_$count]
      utl::info FLW 986 "ECO: $name into $instance buffered by eco_partition_$count."
      set remaining [lrange $remaining 1 end]
    }
  }
  return $count
}

# Buffers on the nets that the edit changed, for slew, capacitance and
# fanout, with every other net kept as it is. A net of the limit's loads or
# more first takes one strong buffer at the centre of its loads, since repair
# alone put 64 small buffers on the top revision's ten pick nets of 64 to 80
# loads. Repair needs the kit's wire resistance, without which it read the
# wires as free.
proc ::siu::buffer_edited_nets {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  ::siu::buffer_wide_nets $::siu::eco_fanout_limit $::siu::eco_fanout_buffer
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL RESET} || [dict exists $::eco::changed [$net getName]]} { continue }
    $net setDoNotTouch 1
    lappend kept $net
  }
  estimate_parasitics -placement
  repair_design
  foreach net $kept { $net setDoNotTouch 0 }
}

# Legalization of the cells that are new or of another footprint since the
# snapshot, with every other placed cell locked. Repair resizes gates of the
# edited nets, and a resized gate locked in place overlapped its neighbour on
# a probe of the top (DPL-0033). Where the block asks for it, new cells keep sites clear
# on either side: in the top revision's first try a new cell beside a
# transport flop left that flop's scan input without an access point
# (DRT-1231), however many wires around it were taken out.
proc ::siu::legalize_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      if {[info exists ::siu::eco_padding]} { dpl::set_padding_inst $inst $::siu::eco_padding $::siu::eco_padding }
      continue
    }
    set old_master [lindex [dict get $before [$inst getName]] 0]
    if {[::siu::footprint $old_master] ne [::siu::footprint [[$inst getMaster] getName]]} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
