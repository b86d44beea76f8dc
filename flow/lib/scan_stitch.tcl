source $::env(BLOCK_FLOW)/setup.tcl

# SCAN CHAIN STITCHING
# Chains are stitched once the cells have locations. Each clock's flops are
# cut into stripes, one a chain, and each stripe is walked north along its
# west half and back south along its east half, row band by row band.

proc ::siu::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# The clock port that reaches a clock pin through buffers, inverters and gates.
proc ::siu::clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [::siu::driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc ::siu::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in one band order, alternating direction from band to band.
proc ::siu::serpentine {flops band north} {
  set bands {}
  foreach inst $flops {
    lassign [::siu::centre $inst] x y
    dict lappend bands [expr {$y / $band}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$north} { set keys [lreverse $keys] }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$forward} { set row [lreverse $row] }
    foreach entry $row { lappend order [lindex $entry 1] }
    set forward [expr {!$forward}]
  }
  return $order
}

# Flops grouped by the net at their clock pin, that is by clock gate, each
# group in band order and the groups in the order of their mean row. A scan
# path inside a group shares the clock path down to the gate's subtree,
# while one between two gates sees the derate on both gated branches.
proc ::siu::gate_groups {flops band north} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {net members} $groups {
    set sum 0
    foreach inst $members { incr sum [lindex [::siu::centre $inst] 1] }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set ranked [lsort -real -index 0 $ranked]
  if {!$north} { set ranked [lreverse $ranked] }
  set order {}
  foreach entry $ranked {
    lappend order {*}[::siu::serpentine [lindex $entry 1] $band $north]
  }
  return $order
}

proc ::siu::split_by_x {flops parts} {
  set sorted {}
  foreach inst $flops { lappend sorted [list [lindex [::siu::centre $inst] 0] $inst] }
  set sorted [lsort -integer -index 0 $sorted]
  set count [llength $sorted]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set group {}
    foreach entry [lrange $sorted $first $last] { lappend group [lindex $entry 1] }
    lappend groups $group
  }
  return $groups
}

# The net that feeds a port's input buffer, or the port's own net.
proc ::siu::scan_input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Hang the port buffer of an output port on the chain's last net, and keep the
# port's own net from timing repair. The last flop's output also feeds its own
# logic, and repair otherwise removes the buffer and drives the port from that
# net. A port without a buffer, driven by a tie, gets one in the tie's place.
proc ::siu::connect_scan_output {block port net} {
  set port_net [[$block findBTerm $port] getNet]
  set driver [::siu::driver_of $port_net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    $port_net setDoNotTouch 1
    ::siu::remove_orphan_ties $old
    return
  }

  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    $driver disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  set master [[ord::get_db] findMaster $::siu::scan_out_buffer]
  regsub -all {[^A-Za-z0-9]} $port _ label
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_$label"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  # Beside the port, inside the core; legalization finds the row.
  set core [$block getCoreArea]
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $port_net setDoNotTouch 1
}

proc ::siu::remove_orphan_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { lappend ties [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0} {
    foreach inst $ties {
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
  }
}

proc ::siu::output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $qn connect $net
  }
  return $net
}

set block [ord::get_db_block]
set ::siu::scan_out_buffer BUFx4_ASAP7_75t_L

# FLOPS BY CLOCK
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  dict lappend domains [::siu::clock_root [$inst findITerm CLK]] $inst
}
dict for {clock flops} $domains {
  utl::info FLW 910 "Clock '$clock': [llength $flops] scan flops."
}
if {[dict exists $domains ""]} {
  utl::error FLW 911 "[llength [dict get $domains {}]] scan flops reach no clock port."
}

# CHAINS
set chains_by_clock {}
foreach chain $::siu::scan_chains {
  dict lappend chains_by_clock [lindex $chain 2] $chain
}
set band [expr {int(2.16 * [$block getDbUnitsPerMicron])}]
set report {}

dict for {clock chains} $chains_by_clock {
  if {![dict exists $domains $clock]} {
    utl::error FLW 912 "No scan flops on clock '$clock'."
  }
  set stripes [::siu::split_by_x [dict get $domains $clock] [llength $chains]]
  foreach chain $chains stripe $stripes {
    lassign $chain scan_in scan_out
    lassign [::siu::split_by_x $stripe 2] west east
    if {[info exists ::siu::scan_by_gate] && $::siu::scan_by_gate} {
      set order [concat [::siu::gate_groups $west $band 1] [::siu::gate_groups $east $band 0]]
    } else {
      set order [concat [::siu::serpentine $west $band 1] [::siu::serpentine $east $band 0]]
    }

    # A chain must not end on a synchronizer's first stage.
    set last [lindex $order end]
    if {[string match $::siu::sync_first_stage [$last getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
    }

    set net [::siu::scan_input_net $block $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [::siu::output_net $block $inst]
    }
    ::siu::connect_scan_output $block $scan_out $net
    lappend report "$scan_in -> $scan_out: [llength $order] flops on $clock"
  }
}

dict for {clock flops} $domains {
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 913 "Clock '$clock' has scan flops but no chain."
  }
}
foreach line $report { utl::info FLW 914 $line }
