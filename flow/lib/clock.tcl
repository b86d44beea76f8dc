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
proc ::siu::attach_clock_pins {} {
  if {![info exists ::siu::detached]} { return }
  set block [ord::get_db_block]
  foreach entry $::siu::detached {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance -1
    foreach inst [$block getInsts] {
      if {![string match clkbuf_leaf_* [$inst getName]]} { continue }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
      if {[::siu::tree_root [$output getNet]] ne $root_name} { continue }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [$output getNet]
        set best_distance $distance
      }
    }
    if {$best eq ""} { set best [$block findNet $root_name] }
    $iterm connect $best
    utl::info FLW 931 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]."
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

# Clock arrival in ps at one corner, midway between early and late.
proc ::siu::arrival {pin_name clock corner} {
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

# Each partition clk pin moves to the tree net upstream of it whose arrival
# is nearest its target, then takes delay buffers while each brings it nearer.
proc ::siu::balance_partitions {instances view clock corner delay_cell} {
  set insertion [::siu::view_insertion_delay $view clk]
  lassign [::clock_arrival::measure $clock] name pins means
  set registers [expr {[dict get $means $corner] * 1e12}]
  set target [expr {$registers - $insertion}]
  utl::info FLW 933 [format "Top registers at %.1f ps, partition insertion %.1f ps, clk pin target %.1f ps." \
    $registers $insertion $target]

  set block [ord::get_db_block]
  foreach name $instances {
    set iterm [[$block findInst $name] findITerm clk]
    set pin_name $name/clk
    set net [$iterm getNet]
    set best $net
    set best_error [expr {abs([::siu::arrival $pin_name $clock $corner] - $target)}]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
      }
      if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} { break }
      set input [[$driver getInst] findITerm A]
      set net [$input getNet]
      set error [expr {abs([::siu::arrival [[$driver getInst] getName]/A $clock $corner] - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    set old [$iterm getNet]
    if {$best ne $old} {
      $iterm disconnect
      $iterm connect $best
      ::siu::remove_dead_buffers $old
      estimate_parasitics -placement
    }

    lassign [$iterm getAvgXY] found pin_x pin_y
    set location [list [::siu::microns $pin_x] [expr {[::siu::microns $pin_y] - 2.0}]]
    set early [expr {$target - [::siu::arrival $pin_name $clock $corner]}]
    for {set count 0} {$count < 8 && $early > 0} {incr count} {
      set feed [$iterm getNet]
      insert_buffer -buffer_cell $delay_cell -net $feed -load_pins [get_pins $pin_name] -location $location
      estimate_parasitics -placement
      set after [expr {$target - [::siu::arrival $pin_name $clock $corner]}]
      if {abs($after) < abs($early)} {
        set early $after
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
    utl::info FLW 934 [format "%s at %.1f ps on %s, partition registers %+.1f ps from the top's." \
      $pin_name [::siu::arrival $pin_name $clock $corner] [[$iterm getNet] getName] \
      [expr {[::siu::arrival $pin_name $clock $corner] - $target}]]
  }
}
