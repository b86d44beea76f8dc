# CLOCK HELPERS

proc ::siu::detach_clock_pins {master_pins} {
  set ::siu::detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach entry $master_pins {
      lassign [split $entry /] pin_master pin
      if {$master ne $pin_master} { continue }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      lappend ::siu::detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 930 "Detached [llength $::siu::detached] macro clock pins before the tree."
}

# Each detached pin joins the leaf buffer of its old clock nearest to it.
# Where the block names a memory clock buffer, the memories near one leaf
# instead share a feed buffer beside that leaf, on the leaf buffer's input
# net, and each memory has a buffer of its own at its clock pins, so that it
# arrives with the leaf's registers. Hung on the leaf itself, the top's
# register files arrived 270 ps after the leaf buffer, which also drives the
# leaf's flops, and missed hold by 213 ps. With their own buffers hung
# straight on the leaf's input net (top run 14), that net's wire reached
# 40 um further west and its far leaves read 257 ps of slew at their inputs,
# which clocked the setup port registers 64 ps late.
proc ::siu::attach_clock_pins {} {
  if {![info exists ::siu::detached]} { return }
  set block [ord::get_db_block]
  set memory_pins {}
  set memory_leaf {}
  foreach entry $::siu::detached {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    # Where memories get buffers of their own, only leaves of the clock's
    # register tree serve, since the leaves of its clock gates stand a gated
    # subtree earlier. In top run 14 four register files joined such a leaf
    # and missed setup by 170 ps.
    set best ""
    set best_distance -1
    foreach inst [$block getInsts] {
      if {![string match clkbuf_leaf_* [$inst getName]]} { continue }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
      if {[::siu::tree_root [$output getNet]] ne $root_name} { continue }
      if {[info exists ::siu::memory_clock_buffer] && [::siu::leaf_tree $inst] ne "${root_name}_regs"} { continue }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    # The partitions' clk pins stay off until their own feeds are built
    # (::siu::balance_partitions). Hung on leaves meanwhile, they made the
    # leaf balance move those leaves' registers behind buffers of their own.
    set name [[$iterm getInst] getName]
    if {[info exists ::siu::lane_instances] && $name in $::siu::lane_instances} { continue }
    if {$best eq ""} {
      $iterm connect [$block findNet $root_name]
    } elseif {[info exists ::siu::memory_clock_buffer]} {
      dict lappend memory_pins $name $iterm
      dict set memory_leaf $name [$best getName]
      continue
    } else {
      $iterm connect [[$best findITerm Y] getNet]
    }
    utl::info FLW 931 "$name/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]."
  }

  # Feed buffers and own buffers of the memories
  set units [$block getDbUnitsPerMicron]
  foreach leaf_name [lsort -unique [dict values $memory_leaf]] {
    set leaf [$block findInst $leaf_name]
    lassign [$leaf getLocation] leaf_x leaf_y
    set half [expr {[[[ord::get_db] findMaster $::siu::memory_clock_buffer] getWidth] / 2}]
    set x [expr {[::siu::nearest_strap VDD M5 $leaf_x $leaf_y] - $half}]
    set location [list [expr {double($x) / $units}] [expr {double($leaf_y) / $units}]]
    set feed [::siu::clock_buffer $::siu::memory_clock_buffer $location {} clkmem_feed_$leaf_name \
      [[$leaf findITerm A] getNet]]
    set taken {}
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set feed_net [[$feed findITerm Y] getNet]
    dict for {name pins} $memory_pins {
      if {[dict get $memory_leaf $name] ne $leaf_name} { continue }
      lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
      regsub -all {[^A-Za-z0-9]+} $name _ label
      # A memory's buffer draws more current than any other cell of the strip
      # and stood 4.7 um along the rails from the nearest strap in top run 14
      # (9.25 mV), so it stands on the nearest power strap. The buffers of a
      # mirrored pair would share one rail and its vias there, so the second
      # stands four rows higher.
      set x [expr {[::siu::nearest_strap VDD M5 $pin_x $pin_y] - $half}]
      set y $pin_y
      foreach other $taken {
        lassign $other other_x other_y
        if {$other_x == $x && abs($other_y - $y) < 4 * $row_height} { set y [expr {$other_y + 4 * $row_height}] }
      }
      lappend taken [list $x $y]
      set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      ::siu::clock_buffer $::siu::memory_clock_buffer $location $pins clkmem_$label $feed_net
      utl::info FLW 931 "$name on its own buffer, fed beside $leaf_name."
    }
  }
  estimate_parasitics -placement
}

# The x in database units of the centre of the strap of the net on the layer
# nearest to the point, among the straps that pass it over a row, where a
# cell can stand.
proc ::siu::nearest_strap {net_name layer x y} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] - [$box dy] && $y <= [$box yMax] + [$box dy]} {
      lappend rows [list [$box xMin] [$box xMax]]
    }
  }
  set best $x
  set best_distance -1
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
      if {$y < [$box yMin] || $y > [$box yMax]} { continue }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set over 0
      foreach row $rows {
        lassign $row left right
        if {$centre > $left + 500 && $centre < $right - 500} { set over 1 }
      }
      if {!$over} { continue }
      set distance [expr {abs($centre - $x)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $centre
        set best_distance $distance
      }
    }
  }
  return $best
}

# The tree that the builder made a leaf buffer for, from its name
# (clkbuf_leaf_11_clk_regs is a leaf of clk_regs). The register tree of a
# clock and the tree of its clock gates share one root but not their depth.
proc ::siu::leaf_tree {inst} {
  regsub {^clkbuf_leaf_[0-9]+_} [$inst getName] {} tree
  regsub {^clkbuf_[0-9_]+__f_} $tree {} tree
  return $tree
}

# FAR SINKS
# The tree builder can hang a few sparse registers on one leaf buffer far
# from them. In top run 12 one leaf spanned 160 um under lanes 2 and 3, and
# three of its clock pins read 130 ps of slew at TT against 60. A register
# farther than the reach from its leaf buffer moves to the nearest leaf
# buffer of the same tree, where that one is nearer.

proc ::siu::rehome_far_sinks {reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  # Leaves of the register trees, and the last level of each clock gate's
  # subtree (clkbuf_4_0__f_u_quad_ingress.ingress_clk), whose registers
  # stood up to 105 um away in top run 17 (105 ps of slew at TT).
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_(leaf_|[0-9_]+__f_)} [$inst getName]]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { continue }
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $net [::siu::leaf_tree $inst] $x $y]
  }

  set moved 0
  set repeaters 0
  set ::siu::repeater_count 0
  foreach leaf $leaves {
    lassign $leaf inst net tree leaf_x leaf_y
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[$iterm getIoType] ne "INPUT" || ![[$sink getMaster] isSequential] || [string match ICG* $master]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)}]
      if {$distance <= $reach * $units} { continue }
      set best ""
      set from_x $leaf_x
      set from_y $leaf_y
      foreach other $leaves {
        lassign $other other_inst other_net other_tree x y
        if {$other_tree ne $tree} { continue }
        set other_distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$other_distance < $distance} {
          set best $other_net
          set distance $other_distance
          set from_x $x
          set from_y $y
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr moved
        utl::info FLW 938 [format "%s moves to %s, %.1f um from its buffer." [$sink getName] [$best getName] \
          [expr {double($distance) / $units}]]
      }

      # Repeaters
      # A register with no leaf of its tree within the reach gets repeaters
      # on the way from its leaf. In top run 14 a lone return FIFO register
      # 78 um from its leaf read 86 ps of slew at TT against 60.
      if {$distance > $reach * $units} {
        incr repeaters [::siu::repeat_to_pin $iterm $from_x $from_y $distance $reach]
      }
    }
  }

  # Clock gates
  # A clock gate hangs on the trunk ahead of its leaves, so it keeps its net
  # and takes repeaters instead. In top run 17 a setup buffer gate 80 um
  # from its trunk buffer read 80 ps of slew at TT.
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    lassign [[$driver getInst] getLocation] from_x from_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $from_x) + abs($pin_y - $from_y)}]
    if {$distance > $reach * $units} {
      incr repeaters [::siu::repeat_to_pin $iterm $from_x $from_y $distance $reach]
    }
  }
  utl::info FLW 939 "$moved registers moved to a nearer leaf, $repeaters repeaters."
}

# Repeaters from a clock driver at (from_x, from_y) in database units to one
# clock pin, one every reach or less, made only where the top names a cell.
proc ::siu::repeat_to_pin {iterm from_x from_y distance reach} {
  if {![info exists ::siu::leaf_repeater_cell]} { return 0 }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set count [expr {int(ceil(double($distance) / ($reach * $units))) - 1}]
  set load $iterm
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [expr {($from_x + ($pin_x - $from_x) * $index / ($count + 1.0)) / $units}]
    set y [expr {($from_y + ($pin_y - $from_y) * $index / ($count + 1.0)) / $units}]
    set name clkleaf_repeat_$::siu::repeater_count
    incr ::siu::repeater_count
    set repeater [::siu::clock_buffer $::siu::leaf_repeater_cell [list $x $y] [list $load] $name]
    set load [$repeater findITerm A]
  }
  utl::info FLW 936 [format "%s takes %d repeaters over %.1f um from its driver." [[$iterm getInst] getName] \
    $count [expr {double($distance) / $units}]]
  return $count
}

# LEAF BALANCE
# The tree builder leaves the leaves behind clock gates up to 100 ps apart,
# and some ungated leaves up to 250 ps early. Every leaf whose registers
# arrive more than the window before the target takes delay buffers in front
# of its driver. Buffers are made and connected in the database, since the
# flat names of the tree's cells carry escaped brackets that get_pins reads
# as patterns.

proc ::siu::clock_buffer {cell location loads name {net ""}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if {$net eq ""} { set net [[lindex $loads 0] getNet] }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation [expr {round([lindex $location 0] * $units)}] [expr {round([lindex $location 1] * $units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

# {net {register clock iterms}} and {net mean arrival in ps} of one clock at one corner.
proc ::siu::leaf_arrivals {clock corner} {
  set leaves {}
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [[$iterm getNet] getName]
    dict lappend leaves $net $iterm
    dict lappend sums $net [expr {[dict get $corners $corner] * 1e12}]
  }
  set means [dict map {net times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
  return [list $leaves $means]
}

proc ::siu::balance_leaves {clock corner window delay_cells split_cell} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [::siu::leaf_arrivals $clock $corner] leaves means

  # The registers of a net that also drives further tree cells move to a
  # buffer of their own, so that a delay there does not move the leaves below.
  # The tree builder's dummy loads (clkload) drive nothing and stay, and a
  # repeater to a far register is delayed with the leaf's registers.
  set split 0
  dict for {net iterms} $leaves {
    set registers [lmap iterm $iterms { [$iterm getInst] getName }]
    set tree_loads 0
    foreach iterm [[$block findNet $net] getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm getIoType] ne "INPUT" || $name in $registers || [string match clkload* $name]} { continue }
      if {[string match clkleaf_repeat_* $name]} { continue }
      incr tree_loads
    }
    if {!$tree_loads} { continue }
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $iterms]
    set location [list [expr {double($x) / $count / $units}] [expr {double($y) / $count / $units}]]
    ::siu::clock_buffer $split_cell $location $iterms clkleaf_${clock}_split_$split
    incr split
  }
  estimate_parasitics -placement
  lassign [::siu::leaf_arrivals $clock $corner] leaves means
  set values [lsort -real [dict values $means]]
  set target [lindex $values [expr {int(0.95 * ([llength $values] - 1))}]]
  utl::info FLW 935 [format "%d leaves of %s after %d splits, leaf means %.1f to %.1f ps, target %.1f ps." \
    [dict size $means] $clock $split [lindex $values 0] [lindex $values end] $target]

  # Delay buffers
  # Each pass puts one buffer in front of up to four early leaf drivers that
  # share an input net, so siblings share their delay chain. The buffer grows
  # with the drivers that it feeds, because one BUFx4 in front of four leaf
  # drivers took 44 ps at once where one step should stay near 20 ps. Two
  # drivers 60 um apart took 50 ps, so a chunk stays within the reach.
  set group_size [llength $delay_cells]
  set reach 15.0
  set added 0
  for {set pass 0} {$pass < 12} {incr pass} {
    set groups {}
    dict for {net mean} $means {
      if {$mean >= $target - $window} { continue }
      set driver ""
      foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { continue }
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set input [$driver findITerm A]
      } elseif {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } else {
        continue
      }
      dict lappend groups [[$input getNet] getName] $input
    }
    if {![dict size $groups]} { break }
    set early 0
    set chunks {}
    dict for {input_net inputs} $groups {
      set left $inputs
      while {[llength $left]} {
        lassign [[[lindex $left 0] getInst] getLocation] first_x first_y
        set chunk {}
        set rest {}
        foreach input $left {
          lassign [[$input getInst] getLocation] x y
          set distance [expr {double(abs($x - $first_x) + abs($y - $first_y)) / $units}]
          if {[llength $chunk] < $group_size && $distance <= $reach} {
            lappend chunk $input
          } else {
            lappend rest $input
          }
        }
        lappend chunks $chunk
        set left $rest
      }
    }
    foreach inputs $chunks {
      set x 0.0
      set y 0.0
      foreach input $inputs {
        lassign [[$input getInst] getLocation] driver_x driver_y
        set x [expr {$x + $driver_x}]
        set y [expr {$y + $driver_y}]
      }
      set count [llength $inputs]
      set location [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
      set cell [lindex $delay_cells [expr {$count - 1}]]
      ::siu::clock_buffer $cell $location $inputs clkleaf_${clock}_delay_$added
      incr added
      incr early $count
    }
    estimate_parasitics -placement
    lassign [::siu::leaf_arrivals $clock $corner] leaves means
    set values [lsort -real [dict values $means]]
    utl::info FLW 937 [format "Pass %d: %d early leaves, %d buffers so far, leaf means %.1f to %.1f ps." \
      $pass $early $added [lindex $values 0] [lindex $values end]]
  }
}

# The net at the root of a clock tree net, through buffers and inverters.
proc ::siu::tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return [$net getName] }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

# PARTITION CLOCK PINS
# A partition's registers sit the insertion delay of its view behind its clk
# pin, so the top must reach that pin earlier by as much.

proc ::siu::view_insertion_delay {view pin} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first max_clock_tree_path $text $start]
  if {$start < 0 || $arc < 0 || ![regexp -start $arc {values\("([-0-9.eE+]+)"\)} $text -> delay]} {
    utl::error FLW 932 "No max_clock_tree_path on $pin in $view."
  }
  return $delay
}

# Clock arrival in ps at one corner, midway between early and late. The
# worst slack query brings the arrivals up to date after an edit.
proc ::siu::arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc ::siu::remove_dead_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq ""} { return }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} { return }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# A chain of clock buffers from the clock's root net to a partition clk pin,
# one every spacing um along the way: up from the port to the corridor, then
# along it to the pin. The last buffer stands under the pin.
proc ::siu::feed_partition {iterm clock cell spacing corridor} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set root [$block findNet $clock]
  set port [[lindex [$root getBTerms] 0] getBBox]
  set start_x [expr {([$port xMin] + [$port xMax]) / 2}]
  set start_y [[$block getCoreArea] yMin]
  set corridor_y [expr {round($corridor * $units)}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set rise [expr {$corridor_y - $start_y}]
  set length [expr {$rise + abs($pin_x - $start_x)}]
  set count [expr {max(1, int(ceil(double($length) / ($spacing * $units))))}]

  set label [[$iterm getInst] getName]
  set net $root
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= $rise} {
      set x $start_x
      set y [expr {$start_y + $along}]
    } else {
      set x [expr {$start_x + ($pin_x > $start_x ? 1 : -1) * ($along - $rise)}]
      set y $corridor_y
    }
    set buffer [odb::dbInst_create $block $master "clkfeed_${label}_$index"]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clkfeed_${label}_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm disconnect
  $iterm connect $net
  return $count
}

# The partition clk pins come off the net before the tree is built, like the
# memories, since the tree builder would hang them on long macro leaves. Each
# gets a buffer chain of its own from the root net. Where a partition still
# lands late, the top's own tree is delayed as a whole by buffers at its root,
# which moves every top register alike and costs no slack inside the top.
# Partitions that are then early take delay buffers at their pins.
proc ::siu::balance_partitions {instances view clock corner feed_cell spacing corridor delay_cell} {
  set insertion [::siu::view_insertion_delay $view clk]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Feeds
  set feeds {}
  foreach name $instances {
    set iterm [[$block findInst $name] findITerm clk]
    set old [$iterm getNet]
    dict set feeds $name [::siu::feed_partition $iterm $clock $feed_cell $spacing $corridor]
    ::siu::remove_dead_buffers $old
  }
  estimate_parasitics -placement

  # Root delay of the top's own tree
  set root [$block findNet $clock]
  set registers [::siu::register_arrival $clock $corner]
  set late 0.0
  foreach name $instances {
    set late [expr {max($late, [::siu::arrival $name/clk $clock $corner] + $insertion - $registers)}]
  }
  set start $registers
  set root_buffers 0
  while {$root_buffers < 8 && $registers - $start < $late} {
    set loads {}
    foreach iterm [[$block findNet [::siu::top_tree_net $root]] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![string match clkfeed_* [[$iterm getInst] getName]]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell $feed_cell -net [::siu::top_tree_net $root] -load_pins $loads \
      -buffer_name clkroot_delay_$root_buffers -net_name clkroot_delay_${root_buffers}_net
    estimate_parasitics -placement
    set registers [::siu::register_arrival $clock $corner]
    incr root_buffers
  }
  set target [expr {$registers - $insertion}]
  utl::info FLW 933 [format "Top registers at %.1f ps after %d root buffers, partition insertion %.1f ps, clk pin target %.1f ps." \
    $registers $root_buffers $insertion $target]

  # Delay at the partition pins
  foreach name $instances {
    set iterm [[$block findInst $name] findITerm clk]
    set pin_name $name/clk
    lassign [$iterm getAvgXY] found pin_x pin_y
    set location [list [expr {double($pin_x) / $units}] $corridor]
    set early [expr {$target - [::siu::arrival $pin_name $clock $corner]}]
    set delays 0
    for {set count 0} {$count < 8 && $early > 0} {incr count} {
      set feed [$iterm getNet]
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin_name] -location $location \
        -buffer_name clkdelay_${name}_$count -net_name clkdelay_${name}_${count}_net
      estimate_parasitics -placement
      set after [expr {$target - [::siu::arrival $pin_name $clock $corner]}]
      if {abs($after) < abs($early)} {
        set early $after
        incr delays
        continue
      }

      # The last buffer overshot, so it comes out again.
      set added [$iterm getNet]
      $iterm disconnect
      $iterm connect $feed
      ::siu::remove_dead_buffers $added
      estimate_parasitics -placement
      break
    }
    utl::info FLW 934 [format "%s at %.1f ps after %d feed and %d delay buffers, partition registers %+.1f ps from the top's." \
      $pin_name [::siu::arrival $pin_name $clock $corner] [dict get $feeds $name] $delays \
      [expr {[::siu::arrival $pin_name $clock $corner] - $target}]]
  }
}

proc ::siu::register_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

# The net below the root delay buffers, where the top's own tree begins.
proc ::siu::top_tree_net {root} {
  set net $root
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[string match clkroot_delay_* [[$iterm getInst] getName]] && [$iterm getIoType] eq "INPUT"} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} { return [$net getName] }
    set net $next
  }
}
