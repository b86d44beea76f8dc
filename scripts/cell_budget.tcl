namespace eval ::budget {
  variable root [file normalize [file join [file dirname [info script]] ..]]
  variable platform [file join $::env(FLOW_HOME) platforms asap7 lef]
  variable wrappers {siu_clock_gate siu_sync siu_grad_ram}
  variable partitions {siu_lane}
  variable physical_only {^(TAPCELL|FILLER|DECAP)}
}

proc ::budget::path {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
  return $default
}

# RTL UNITS
# A register belongs to the unit instantiated in the level's own RTL file
# that holds it. Clock gate and synchronizer wrappers, and the level's own
# registers, belong to the section (capital comment) around them.
proc ::budget::read_rtl {file} {
  set sections {}
  set instances {}
  set section ""
  set pending ""
  set number 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*// ([A-Z][A-Z0-9 ]+)$} $line -> title]} {
      set section [string totitle $title]
      lappend sections [list $number $section]
      continue
    }
    if {[regexp {^\s*(siu_\w+|fake\w+)\s+(u_\w+)\s*\(} $line -> module name]} {
      dict set instances $name [list $section $module]
    } elseif {[regexp {^\s*(siu_\w+)\s*#} $line -> module]} {
      set pending $module
    } elseif {$pending ne "" && [regexp {^\s*\)\s*(u_\w+)\s*\(} $line -> name]} {
      dict set instances $name [list $section $pending]
      set pending ""
    }
  }
  close $channel
  return [list $sections $instances]
}

proc ::budget::section_at {sections line} {
  set found ""
  foreach entry $sections {
    if {[lindex $entry 0] > $line} { break }
    set found [lindex $entry 1]
  }
  return $found
}

# Unit of a named cell from its hierarchical name and source line.
proc ::budget::unit_of {name source sections instances} {
  foreach part [split $name .] {
    regsub {\[[0-9]+\]$} $part {} part
    if {[string match g_* $part]} { continue }
    if {[dict exists $instances $part]} {
      lassign [dict get $instances $part] section module
      if {$module in $::budget::wrappers} { return $section }
      return "$section|$module"
    }
    break
  }
  if {[regexp {([A-Za-z0-9_]+\.sv):([0-9]+)} $source -> file line] && $file eq "$::budget::level.sv"} {
    return [::budget::section_at $sections $line]
  }
  return "unattributed"
}

proc ::budget::is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc ::budget::is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc ::budget::name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Driving cell of a net, kept for the clock and reset nets with thousands of loads.
proc ::budget::driver {net} {
  variable drivers
  set key [$net getName]
  if {[info exists drivers($key)]} { return $drivers($key) }
  set drivers($key) ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set drivers($key) [::budget::name [$iterm getInst]]
      break
    }
  }
  return $drivers($key)
}

# Distance in cells and unit of the nearest register or memory for every
# gate, walking from the registers through the pins of one direction (INPUT
# walks back to the gates that feed them). Partitions stop the walk.
proc ::budget::nearest {registers unit by_name direction} {
  set found {}
  set queue {}
  foreach inst $registers { lappend queue [list $inst 0 [dict get $unit [::budget::name $inst]]] }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] inst distance owner
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne $direction || [$iterm getNet] eq "NULL"} { continue }
      if {$direction eq "INPUT"} {
        set next [::budget::driver [$iterm getNet]]
        set nexts [expr {$next eq "" ? {} : [list [dict get $by_name $next]]}]
      } else {
        set nexts {}
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getIoType] eq "INPUT"} { lappend nexts [$load getInst] }
        }
      }
      foreach next $nexts {
        set name [::budget::name $next]
        if {[dict exists $unit $name] || [dict exists $found $name] || [[$next getMaster] isBlock]} { continue }
        dict set found $name [list [expr {$distance + 1}] $owner]
        lappend queue [list $next [expr {$distance + 1}] $owner]
      }
    }
  }
  return $found
}

# ONE LEVEL
proc ::budget::measure {level} {
  set ::budget::level $level
  lassign [::budget::read_rtl [file join $::budget::root rtl $level.sv]] sections instances

  # Synthesized netlist
  suppress_message ORD 2011
  read_lef [file join $::budget::platform asap7_tech_1x_201209.lef]
  foreach vt {R L SL} { read_lef [file join $::budget::platform asap7sc7p5t_28_${vt}_1x_220121a.lef] }
  if {$level eq "siu_lane"} {
    read_lef [file join $::budget::platform fakeram7_64x256.lef]
    read_lef [file join $::budget::platform fakeregfile_32x46.lef]
    set netlist [::budget::path BUDGET_LANE_NETLIST build/flow/results/asap7/siu_lane/base/1_2_yosys.v]
    set routed [::budget::path BUDGET_LANE_ODB build/siu_lane/final.odb]
  } else {
    read_lef [file join $::budget::platform fakeregfile_64x64.lef]
    read_lef [::budget::path BUDGET_LANE_LEF build/siu_lane/siu_lane.lef]
    set netlist [::budget::path BUDGET_TOP_NETLIST build/flow/results/asap7/siu_top/base/1_2_yosys.v]
    set routed [::budget::path BUDGET_TOP_ODB build/siu_top/final.odb]
  }
  puts "input\t$level\t$netlist\t$routed"

  # The source attribute stays in the Verilog only, so it is read there.
  set attributes {}
  set channel [open $netlist]
  set source ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*\(\* src = "([^"]*)"} $line -> source]} { continue }
    if {[regexp {^\s*\w+\s+\\?(\S+)\s+\($} $line -> name]} {
      if {$source ne ""} { dict set attributes $name $source }
    }
    set source ""
  }
  close $channel
  read_verilog $netlist
  link_design $level
  set block [ord::get_db_block]

  # Registers and memories
  set unit {}
  set registers {}
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![::budget::is_register $master]} { continue }
    if {[$master getName] in $::budget::partitions} { continue }
    set name [::budget::name $inst]
    set source [expr {[dict exists $attributes $name] ? [dict get $attributes $name] : ""}]
    set owner [::budget::unit_of $name $source $sections $instances]
    dict set unit $name $owner
    if {[::budget::is_flop $master]} { dict incr registers $owner }
  }

  # A gate goes to the unit of the nearest register or memory input that it
  # feeds, counted in cells. Gates that feed none go to the unit of the
  # nearest register that feeds them, or to the unit named by their output
  # net (an unused kept net), or else to no unit (constant outputs). Gates
  # that lie between two units are also counted by the pair.
  foreach inst [$block getInsts] {
    dict set by_name [::budget::name $inst] $inst
    if {[dict exists $unit [::budget::name $inst]]} { lappend queue $inst }
  }
  set crossing {}
  set sinks [::budget::nearest $queue $unit $by_name INPUT]
  set sources [::budget::nearest $queue $unit $by_name OUTPUT]
  foreach inst [$block getInsts] {
    set name [::budget::name $inst]
    if {[dict exists $unit $name]} { continue }
    if {[dict exists $sinks $name]} {
      dict set unit $name [lindex [dict get $sinks $name] 1]
      if {[dict exists $sources $name] && [lindex [dict get $sources $name] 1] ne [dict get $unit $name]} {
        dict incr crossing "[lindex [dict get $sources $name] 1] > [dict get $unit $name]"
      }
    } elseif {[dict exists $sources $name]} {
      dict set unit $name [lindex [dict get $sources $name] 1]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} { continue }
        set owner [::budget::unit_of [string map {\\ {}} [[$iterm getNet] getName]] "" $sections $instances]
        if {$owner ne "unattributed"} { dict set unit $name $owner }
      }
    }
  }

  # Per unit at synthesis
  set synthesized {}
  set copies {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set name [::budget::name $inst]
    if {![dict exists $unit $name]} { dict set unit $name "No register reached" }
    set owner [dict get $unit $name]
    dict incr synthesized $owner
    if {[::budget::is_register $master] && [regexp {^(.*?u_\w+)\.} $name -> prefix]} {
      dict set copies $owner $prefix 1
    }
  }

  # Routed database, counted as scripts/targets.tcl counts
  set db [odb::dbDatabase_create]
  odb::read_db $db $routed
  set placed [[$db getChip] getBlock]
  set survivors {}
  set kinds {}
  set others {}
  set scan_tree [::budget::scan_tree $placed $unit]
  foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $::budget::physical_only [$master getName]]} { continue }
    set name [::budget::name $inst]
    if {[dict exists $unit $name]} {
      dict incr survivors [dict get $unit $name]
      continue
    }
    set kind [::budget::kind $inst $scan_tree]
    dict incr kinds $kind
    if {$kind eq "other"} { lappend others "[$inst getName] ([$master getName])" }
  }

  dict for {owner count} $synthesized {
    set flops [expr {[dict exists $registers $owner] ? [dict get $registers $owner] : 0}]
    set kept [expr {[dict exists $survivors $owner] ? [dict get $survivors $owner] : 0}]
    set instances_of [expr {[dict exists $copies $owner] ? [dict size [dict get $copies $owner]] : 1}]
    puts "unit\t$level\t$owner\t$instances_of\t$flops\t$count\t$kept"
  }
  dict for {kind count} $kinds { puts "kind\t$level\t$kind\t$count" }
  dict for {pair count} $crossing { puts "crossing\t$level\t$pair\t$count" }
  foreach other [lrange $others 0 19] { puts "other\t$level\t$other" }
}

# Buffers and inverters added on the scan enable net, from its port on.
proc ::budget::scan_tree {block synthesized} {
  set tree {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$load getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB)} [$master getName]]} { continue }
      if {[info exists seen([$inst getName])]} { continue }
      set seen([$inst getName]) 1
      if {![dict exists $synthesized [::budget::name $inst]]} { dict set tree [$inst getName] 1 }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $tree
}

# Kind of pin at the end of a chain of delay cells, followed through buffers
# and inverters.
proc ::budget::chain_end {inst pattern} {
  set ends {}
  set insts [list $inst]
  for {set index 0} {$index < [llength $insts]} {incr index} {
    set net [[[lindex $insts $index] findITerm Y] getNet]
    if {$net eq "NULL"} { continue }
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} { continue }
      set next [$load getInst]
      if {[regexp $pattern [$next getName]] || [regexp {^(BUF|INV|HB)} [[$next getMaster] getName]]} {
        lappend insts $next
      } elseif {[[$next getMaster] isBlock]} {
        dict set ends memory 1
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        dict set ends scan 1
      } else {
        dict set ends logic 1
      }
    }
  }
  if {[dict exists $ends memory]} { return memory }
  if {[dict exists $ends logic]} { return logic }
  return scan
}

proc ::budget::kind {inst scan_tree} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} { return "tie cells" }
  if {[regexp {^(clkleaf|clkfeed|clkdelay|clkroot|clkmem)_} $name]} { return "clock tree, balance buffers" }
  if {[regexp {^(clkbuf|clkload|delaybuf)} $name]} { return "clock tree, tree builder" }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return "port buffers" }
  if {[string match porthold_* $name]} {
    return [dict get {memory "memory delay cells" logic "port delay cells" scan "port delay cells"} \
      [::budget::chain_end $inst {^porthold_}]]
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return [dict get {memory "hold buffers, memory inputs" logic "hold buffers, functional paths" \
      scan "hold buffers, scan paths"} [::budget::chain_end $inst {^hold[0-9]+$}]]
  }
  if {[string match scan_* $name] || [dict exists $scan_tree $name]} { return "scan enable and scan port buffers" }
  if {[regexp {^(rebuffer|split|clone|gate_clone)} $name]} { return "setup repair" }
  if {[regexp {^(place|wire|load_slew|fanout|max_cap|max_length|buffer)[0-9]+$} $name]} {
    return "slew, capacitance and wire repair"
  }
  return "other"
}

# BOTH LEVELS AND THE TABLES
proc ::budget::label {key copies} {
  lassign [split $key |] section module
  if {$module eq ""} { return $section }
  if {$copies > 1} { return "$section (``$module`` x $copies)" }
  return "$section (``$module``)"
}

proc ::budget::row {cells} {
  set lines "   * - [lindex $cells 0]\n"
  foreach cell [lrange $cells 1 end] { append lines "     - $cell\n" }
  return $lines
}

proc ::budget::number {value} {
  set text ""
  set digits [string length $value]
  for {set index 0} {$index < $digits} {incr index} {
    if {$index > 0 && ($digits - $index) % 3 == 0} { append text , }
    append text [string index $value $index]
  }
  return $text
}

proc ::budget::report {} {
  set units {}
  set kinds {}
  set crossings {}
  set failed 0
  foreach level {siu_lane siu_top} {
    set status [catch {exec env CELL_BUDGET_LEVEL=$level openroad -no_splash -exit -threads 2 [info script] 2>@1} output]
    foreach line [split $output \n] {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        input { puts ".. $level from [lindex $fields 2] and [lindex $fields 3]" }
        unit  { dict lappend units $level [lrange $fields 2 end] }
        kind  { dict set kinds [lindex $fields 2] $level [lindex $fields 3] }
        crossing { if {[lindex $fields 3] >= 500} { lappend crossings [list $level {*}[lrange $fields 2 3]] } }
        other { puts "# not classified: [lindex $fields 2]"; set failed 1 }
      }
    }
    if {$status || ![dict exists $units $level]} {
      puts $output
      puts "cell budget: FAIL, $level gave no figures"
      exit 1
    }
  }

  foreach level {siu_lane siu_top} {
    puts "\n.. list-table:: ``$level``\n   :header-rows: 1\n   :widths: 52 12 12 12\n"
    puts -nonewline [::budget::row {Unit Flops "At synthesis" "As placed"}]
    set totals {0 0 0}
    foreach entry [lsort -index 3 -integer -decreasing [dict get $units $level]] {
      lassign $entry key copies flops cells kept
      if {$key eq "unattributed" && $flops > 0} { set failed 1 }
      puts -nonewline [::budget::row [list [::budget::label $key $copies] [::budget::number $flops] \
        [::budget::number $cells] [::budget::number $kept]]]
      set totals [list [expr {[lindex $totals 0] + $flops}] [expr {[lindex $totals 1] + $cells}] \
        [expr {[lindex $totals 2] + $kept}]]
    }
    puts -nonewline [::budget::row [list "Synthesized logic" {*}[lmap value $totals {::budget::number $value}]]]
    dict set kinds "synthesized logic" $level [lindex $totals 2]
  }

  puts "\n.. list-table:: Gates between two units, 500 or more\n   :header-rows: 1\n   :widths: 16 34 34 16\n"
  puts -nonewline [::budget::row {Level "Fed by" "Counted in" "Gates"}]
  foreach entry [lsort -index 2 -integer -decreasing [lmap entry $crossings {
      lassign $entry level pair count
      list $level $pair $count}]] {
    lassign $entry level pair count
    lassign [split [string map {" > " "\t"} $pair] \t] from to
    puts -nonewline [::budget::row [list "``$level``" [::budget::label $from 1] [::budget::label $to 1] \
      [::budget::number $count]]]
  }

  puts "\n.. list-table:: Cells as placed by kind\n   :header-rows: 1\n   :widths: 52 16 16\n"
  puts -nonewline [::budget::row {Kind "``siu_lane``" "``siu_top``"}]
  set sums {siu_lane 0 siu_top 0}
  set order {"synthesized logic" "tie cells" "port buffers" "port delay cells" "memory delay cells"
    "clock tree, tree builder" "clock tree, balance buffers" "scan enable and scan port buffers"
    "hold buffers, scan paths" "hold buffers, functional paths" "hold buffers, memory inputs"
    "setup repair" "slew, capacitance and wire repair"}
  foreach kind [dict keys $kinds] {
    if {$kind ni $order} { lappend order $kind }
  }
  foreach kind $order {
    if {![dict exists $kinds $kind]} { continue }
    set cells {}
    foreach level {siu_lane siu_top} {
      set count [expr {[dict exists $kinds $kind $level] ? [dict get $kinds $kind $level] : 0}]
      dict incr sums $level $count
      lappend cells [::budget::number $count]
    }
    puts -nonewline [::budget::row [list "[string toupper [string index $kind 0]][string range $kind 1 end]" {*}$cells]]
  }
  puts -nonewline [::budget::row [list "Cells as placed" [::budget::number [dict get $sums siu_lane]] \
    [::budget::number [dict get $sums siu_top]]]]
  puts ""
  if {$failed} {
    puts "cell budget: FAIL, some registers or cells are not attributed"
    exit 1
  }
  puts "cell budget: PASS"
}

if {[info exists ::env(CELL_BUDGET_LEVEL)]} {
  ::budget::measure $::env(CELL_BUDGET_LEVEL)
} else {
  ::budget::report
}
