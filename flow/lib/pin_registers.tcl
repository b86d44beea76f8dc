# PARTITION PIN REGISTERS
# A top register that drives a partition input, or captures a partition
# output, has one wire on each side, so global placement leaves it anywhere
# between its two ends. Left near the crossbar, the lane 3 transport
# registers were 130 um from their clock leaf and drove 200 um wires into
# the partition (top run 10). After global placement each such register is
# moved under the pin that it serves, in the top rows of the strip, and the
# legalizer then settles it.

proc ::siu::is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers that reach the iterm through at most two buffers or inverters,
# driving it (input) or loaded by it (output).
proc ::siu::pin_registers {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      foreach other [$net getITerms] {
        if {[$other getIoType] eq [$iterm getIoType]} { continue }
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} { continue }
        if {[[$inst getMaster] isSequential]} {
          if {[$iterm getIoType] eq "INPUT" || [[$other getMTerm] getName] eq "D"} { lappend found $inst }
        } elseif {[::siu::is_buffer $inst]} {
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$iterm getIoType] eq "INPUT"} { lappend next [$pin getNet] }
            if {[$pin isOutputSignal] && [$iterm getIoType] eq "OUTPUT"} { lappend next [$pin getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc ::siu::clamp {x box inst} {
  return [expr {max([$box xMin], min([$box xMax] - [[$inst getMaster] getWidth], round($x)))}]
}

proc ::siu::place_pin_registers {instances gap rows} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Shared registers
  # Synthesis merges equal registers of the four ports (the gradient write
  # valid), and such a register stays where placement put it. Moved under
  # lane 3 in top run 12, it drove 300 um to lane 0 and made its clock leaf
  # span 160 um.
  set served {}
  foreach name $instances {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} { continue }
      foreach inst [::siu::pin_registers $iterm] {
        dict set served [$inst getName] $name 1
      }
    }
  }
  set shared {}
  dict for {register partitions} $served {
    if {[dict size $partitions] > 1} { dict set shared $register 1 }
  }
  utl::info FLW 962 "[dict size $shared] registers serve several partitions and stay in place."

  foreach name $instances {
    set partition [$block findInst $name]
    set box [$partition getBBox]
    set ceiling [expr {[$box yMin] - round($gap * $units)}]

    # Top rows of the strip under the partition
    set levels {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] > $ceiling} { continue }
      if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} { continue }
      lappend levels [$row_box yMin]
    }
    set levels [lrange [lsort -integer -decreasing -unique $levels] 0 [expr {$rows - 1}]]
    if {[llength $levels] < $rows} {
      utl::error FLW 960 "Fewer than $rows rows under $name."
    }

    # Registers in pin order, west to east
    set placed {}
    set targets {}
    foreach iterm [$partition getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} { continue }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} { continue }
      foreach inst [::siu::pin_registers $iterm] {
        if {[dict exists $placed [$inst getName]] || [dict exists $shared [$inst getName]]} { continue }
        dict set placed [$inst getName] 1
        lappend targets [list $pin_x $inst]
      }
    }

    set count 0
    set gates {}
    foreach target [lsort -integer -index 0 $targets] {
      lassign $target pin_x inst
      set x [::siu::clamp [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $box $inst]
      $inst setLocation $x [lindex $levels [expr {$count % $rows}]]
      $inst setPlacementStatus PLACED
      incr count

      foreach clock_pin [[[$inst findITerm CLK] getNet] getITerms] {
        set gate [$clock_pin getInst]
        if {[[$clock_pin getMTerm] getName] ne "GCLK"} { continue }
        dict lappend gates [$gate getName] $x
      }
    }

    # A clock gate whose registers all moved follows them, to their mean.
    dict for {gate_name xs} $gates {
      set gate [$block findInst $gate_name]
      set total 0
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { incr total }
      }
      if {$total != [llength $xs]} { continue }
      set mean [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      $gate setLocation [::siu::clamp $mean $box $gate] [lindex $levels end]
      $gate setPlacementStatus PLACED
    }
    utl::info FLW 961 "$count registers and [dict size $gates] clock gates moved under the pins of $name."
  }
}
