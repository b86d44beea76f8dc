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
