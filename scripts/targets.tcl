namespace eval ::targets {
  variable failures {}
  variable root [file normalize [file join [file dirname [info script]] ..]]
}

proc ::targets::fail {message} {
  lappend ::targets::failures $message
  puts "FAIL    $message"
}

proc ::targets::pass {message} {
  puts "pass    $message"
}

proc ::targets::report {message} {
  puts "figure  $message"
}

proc ::targets::expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} { ::targets::pass $message } else { ::targets::fail $message }
}

proc ::targets::microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc ::targets::physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# A level's database from the environment, or its final one. The placed
# database stands in before routing, and the level fails for it.
proc ::targets::database_of {level variable} {
  if {[info exists ::env($variable)]} { return $::env($variable) }
  set final [file join $::targets::root build $level final.odb]
  if {[file exists $final]} { return $final }
  ::targets::fail "$level: no final database, so the figures below are those of the placed one"
  return [file join $::targets::root build $level placed.odb]
}

proc ::targets::open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc ::targets::utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$used / ([$core dx] * double([$core dy]))}]
}

# Routing layers carried by a net's wire, vias by their upper layer.
proc ::targets::wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} { break }
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      dict set layers [[[$decoder getVia] getTopLayer] getName] 1
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                           $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

proc ::targets::highest {tech layers} {
  set best ""
  set best_level 0
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
    if {[$layer getRoutingLevel] > $best_level} {
      set best $name
      set best_level [$layer getRoutingLevel]
    }
  }
  return $best
}

# LEVEL FIGURES
proc ::targets::check_level {level file planned_cells estimated_cells layer_limit} {
  puts ""
  puts "== $level: $file"
  set block [::targets::open_block $file]
  set tech [[$block getDb] getTech]

  # Cells as placed
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [::targets::physical_only $master]} { continue }
    incr cells
  }
  set low [expr {round($planned_cells * (1.0 - $::targets::cell_tolerance))}]
  set high [expr {round($planned_cells * (1.0 + $::targets::cell_tolerance))}]
  ::targets::expect {$cells >= $low && $cells <= $high} [format \
    "cells as placed %d, planned %d within %.0f%% (%d to %d, %+.1f%%); specification's estimate %d (%+.1f%%)" \
    $cells $planned_cells [expr {100.0 * $::targets::cell_tolerance}] $low $high \
    [expr {100.0 * ($cells - $planned_cells) / $planned_cells}] $estimated_cells \
    [expr {100.0 * ($cells - $estimated_cells) / $estimated_cells}]]
  set ::targets::cells($level) $cells

  # Outline
  set die [$block getDieArea]
  set width [::targets::microns $block [$die dx]]
  set height [::targets::microns $block [$die dy]]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  set utilization [::targets::utilization $block]

  # Top layer
  set signal_layers {}
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL"} { dict set supply_layers [$layer getName] 1 }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    foreach name [::targets::wire_layers $wire] { dict set signal_layers $name 1 }
  }
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
    }
  }
  set limit_level [[$tech findLayer $layer_limit] getRoutingLevel]
  foreach {kind layers} [list "signal routing" [dict keys $signal_layers] "supply wiring" [dict keys $supply_layers] \
                           "pins" [dict keys $pin_layers]] {
    set top [::targets::highest $tech $layers]
    if {$top eq ""} {
      ::targets::fail "$kind: none in this database, so its top layer is not checked"
      continue
    }
    ::targets::expect {[[$tech findLayer $top] getRoutingLevel] <= $limit_level} \
      "$kind up to $top, at most $layer_limit"
  }
  return [list $block $width $height $aspect $utilization]
}

# PLANNED SIZE
# Cells as placed in partition run 7 and top run 17, rounded. The tolerance
# holds both ECOs (800 cells at most per level) and the spread of repair
# between routed runs. A level below the range has lost logic.
set ::targets::cell_tolerance 0.05
set ::targets::planned_cells {siu_lane 36300 siu_top 32600}
set ::targets::estimated_cells {siu_lane 27000 siu_top 18000 block 126000}

# PARTITION
set lane_file [::targets::database_of siu_lane TARGETS_LANE_ODB]
lassign [::targets::check_level siu_lane $lane_file [dict get $::targets::planned_cells siu_lane] \
  [dict get $::targets::estimated_cells siu_lane] M6] block width height aspect utilization
::targets::report [format "utilization %.1f%% of the core" [expr {100 * $utilization}]]
set floorplan_file [file join $::targets::root build flow results asap7 siu_lane base 2_floorplan.odb]
if {[file exists $floorplan_file]} {
  set start [::targets::utilization [::targets::open_block $floorplan_file]]
  ::targets::expect {abs($start - 0.50) <= 0.05} \
    [format "starting utilization %.1f%%, planned 50%% within 5 points (%s)" [expr {100 * $start}] $floorplan_file]
} else {
  ::targets::fail "starting utilization: no floorplan database at $floorplan_file"
}
::targets::expect {$aspect <= 2.0 + 1e-3} [format "outline %.3f x %.3f um, aspect 1:%.3f, at most 1:2" $width $height $aspect]

# TOP
set top_file [::targets::database_of siu_top TARGETS_TOP_ODB]
lassign [::targets::check_level siu_top $top_file [dict get $::targets::planned_cells siu_top] \
  [dict get $::targets::estimated_cells siu_top] M7] block width height aspect utilization
set block_cells [expr {4 * $::targets::cells(siu_lane) + $::targets::cells(siu_top)}]
set block_plan [expr {4 * [dict get $::targets::planned_cells siu_lane] + [dict get $::targets::planned_cells siu_top]}]
::targets::report [format "block cells as placed %d (four partitions and the top), planned %d, specification's estimate about %d" \
  $block_cells $block_plan [dict get $::targets::estimated_cells block]]
::targets::expect {abs($width / $height - 2.0) <= 0.005} \
  [format "outline %.3f x %.3f um, aspect %.3f:1, wanted 2:1" $width $height [expr {$width / $height}]]
::targets::expect {$width > $height} "long edge [expr {$width > $height ? {south} : {west}}], wanted south"

# Channels between the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "siu_lane"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
::targets::expect {[llength $partitions] == 4} "[llength $partitions] partitions in the row, wanted 4"
for {set i 1} {$i < [llength $partitions]} {incr i} {
  lassign [lindex $partitions [expr {$i - 1}]] west_x0 west_y0 west_x1 west_y1 west_name
  lassign [lindex $partitions $i] east_x0 east_y0 east_x1 east_y1 east_name
  set gap [::targets::microns $block [expr {$east_x0 - $west_x1}]]
  ::targets::expect {$gap <= 12.0 + 1e-3} [format "channel %s to %s %.3f um, at most 12" $west_name $east_name $gap]

  # A plain channel holds no standard cell.
  set low [expr {max($west_y0, $east_y0)}]
  set high [expr {min($west_y1, $east_y1)}]
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box xMin] < $east_x0 && [$box xMax] > $west_x1 && [$box yMin] < $high && [$box yMax] > $low} { incr inside }
  }
  ::targets::expect {$inside == 0} "channel $west_name to $east_name plain ($inside cells inside)"
}

# SLVT SHARE
# The project's SLVT script reads its database into the session, so each
# level runs it in an OpenROAD of its own. The revised levels have no placed
# database to stand in, so a level without its final one fails.
puts ""
set slvt_files [list siu_lane $lane_file siu_top $top_file]
foreach {level variable} {siu_lane_eco TARGETS_LANE_ECO_ODB siu_top_eco TARGETS_TOP_ECO_ODB} {
  set file [file join $::targets::root build $level final.odb]
  if {[info exists ::env($variable)]} { set file $::env($variable) }
  lappend slvt_files $level $file
}

foreach {level file} $slvt_files {
  if {![file exists $file]} {
    ::targets::fail "$level SLVT share: no database at $file"
    continue
  }
  set ::env(CHECK_ODB) $file
  set status [catch {exec openroad -no_splash -exit -threads 1 [file join $::targets::root scripts slvt_share.tcl]} output]
  set line [lindex [regexp -inline -line {^SLVT share .*$} $output] 0]
  if {$line eq ""} {
    ::targets::fail "$level SLVT share: the script gave no result"
    puts $output
    continue
  }
  ::targets::expect {$status == 0} "$level: $line ($file)"
}

# RESULT
puts ""
if {[llength $::targets::failures]} {
  puts "database targets: FAIL, [llength $::targets::failures] limits missed"
  exit 1
}
puts "database targets: PASS"
