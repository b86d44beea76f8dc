# FLOORPLAN HELPERS

proc ::siu::microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::siu::instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Snap down to a multiple of step, counted from origin.
proc ::siu::snap {value step {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Port names for a pattern list. An entry {bus first last} names those bits in
# order, any other entry is a glob whose buses are sorted by bit.
proc ::siu::expand_pins {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    if {[llength $pattern] == 3} {
      lassign $pattern bus first last
      for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
      continue
    }
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
        if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} { set base $name; set bit -1 }
        lappend matched [list $base $bit $name]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 -dictionary $matched]] {
      set name [lindex $entry 2]
      if {$name ni $names} { lappend names $name }
    }
  }
  if {![llength $names]} {
    utl::error FLW 920 "Pin pattern '$patterns' matches no port."
  }
  return $names
}

# Ordered pin groups along one edge. The centre groups are centred on the
# edge, the west groups share the stretch before them and the east groups the
# stretch after, each in proportion to its pin count. Pins are spread evenly
# over their group's stretch, one to a routing track, in the group's order.
proc ::siu::place_edge_groups {edge first last groups layer} {
  set counts {west 0 centre 0 east 0}
  set entries {}
  foreach group $groups {
    lassign $group side part patterns
    if {$side ne $edge} { continue }
    set names [::siu::expand_pins $patterns]
    dict incr counts $part [llength $names]
    lappend entries [list $part $names]
  }
  if {![llength $entries]} { return }

  set total [expr {[dict get $counts west] + [dict get $counts centre] + [dict get $counts east]}]
  set pitch [expr {($last - $first) / double($total)}]
  if {[dict get $counts centre]} {
    set middle [expr {($first + $last) / 2.0}]
    set centre_first [expr {$middle - [dict get $counts centre] * $pitch / 2}]
    set centre_last [expr {$middle + [dict get $counts centre] * $pitch / 2}]
  } else {
    set centre_first [expr {$first + [dict get $counts west] * $pitch}]
    set centre_last $centre_first
  }
  set spans [dict create west [list $first $centre_first] centre [list $centre_first $centre_last] \
    east [list $centre_last $last]]

  # Tracks of the pin layer across the edge
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set horizontal [expr {$edge in {bottom top}}]
  set tracks {}
  foreach coordinate [expr {$horizontal ? [$grid getGridX] : [$grid getGridY]}] {
    lappend tracks [::siu::microns $coordinate]
  }
  set width [::siu::microns [$tech_layer getWidth]]
  set depth [expr {4 * $width}]
  set size [expr {$horizontal ? [list $width $depth] : [list $depth $width]}]
  set die [[ord::get_db_block] getDieArea]
  set fixed [dict create \
    bottom [::siu::microns [$die yMin]] top [::siu::microns [$die yMax]] \
    left [::siu::microns [$die xMin]] right [::siu::microns [$die xMax]]]

  set cursor [dict create west [lindex [dict get $spans west] 0] \
    centre [lindex [dict get $spans centre] 0] east [lindex [dict get $spans east] 0]]
  set previous -1
  foreach entry $entries {
    lassign $entry part names
    lassign [dict get $spans $part] span_first span_last
    set share [expr {($span_last - $span_first) * [llength $names] / double([dict get $counts $part])}]
    set start [dict get $cursor $part]
    dict set cursor $part [expr {$start + $share}]
    set step [expr {$share / [llength $names]}]
    set index 0
    foreach name $names {
      set wanted [expr {$start + ($index + 0.5) * $step}]
      set track [::siu::nearest_track $tracks $wanted]
      if {$track <= $previous + 1} { set track [expr {$previous + 2}] }
      set previous $track
      set along [lindex $tracks $track]
      set location [expr {$horizontal ? [list $along [dict get $fixed $edge]] : [list [dict get $fixed $edge] $along]}]
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      incr index
    }
  }
}

proc ::siu::nearest_track {tracks value} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set mid [expr {($low + $high) / 2}]
    if {[lindex $tracks $mid] < $value} { set low $mid } else { set high $mid }
  }
  return [expr {abs([lindex $tracks $low] - $value) <= abs([lindex $tracks $high] - $value) ? $low : $high}]
}

# Whether a master placed at y, in um, with the given orientation has the
# first of its signal pins on a track of the pin's layer. R0 and MY keep the
# pin heights, MX and R180 mirror them.
proc ::siu::pins_on_track {master y orientation} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pin_box ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
  set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$orientation in {MX R180}} { set centre [expr {[$master getHeight] - $centre}] }
  set tracks [[$block findTrackGrid [$pin_box getTechLayer]] getGridY]
  return [expr {[lsearch -exact -integer -sorted $tracks [expr {round($y * $units) + $centre}]] >= 0}]
}

# The nearest row from y, in um, upwards or downwards (direction 1 or -1), that
# puts the pins of a master on the tracks of their layer. An off-track macro
# pin needs a stub that also takes the neighbouring track, and along a dense
# pin edge the router then runs out of ways in (DRT-0255).
proc ::siu::on_track_row {master y row_height {direction 1} {orientation R0}} {
  for {set step 0} {$step < 64} {incr step} {
    set candidate [expr {$y + $direction * $step * $row_height}]
    if {[::siu::pins_on_track $master $candidate $orientation]} { return $candidate }
  }
  utl::error FLW 921 "No row puts the pins of [$master getName] on their tracks."
}

proc ::siu::track_pitch_x {layer} {
  set block [ord::get_db_block]
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridX]
  return [::siu::microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# The smallest length, in um, that is a whole number of both steps.
proc ::siu::common_step {first second} {
  set a [expr {round($first * 1000)}]
  set b [expr {round($second * 1000)}]
  set x $a
  set y $b
  while {$y} { lassign [list $y [expr {$x % $y}]] x y }
  return [expr {$a * $b / $x / 1000.0}]
}

# Whether the first signal pin of a placed, unmirrored block lies on a track
# of its layer across the x axis.
proc ::siu::pins_on_track_x {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    lassign [$inst getLocation] x y
    set centre [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set tracks [[$block findTrackGrid [$box getTechLayer]] getGridX]
    return [expr {[lsearch -exact -integer -sorted $tracks $centre] >= 0}]
  }
  return 0
}

# South edge, in um, of the lowest of the named instances: the top of the
# strip under the partition row.
proc ::siu::strip_top {instances} {
  set block [ord::get_db_block]
  set bottom {}
  foreach name $instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 924 "No instance $name." }
    lappend bottom [::siu::microns [[$inst getBBox] yMin]]
  }
  return [tcl::mathfunc::min {*}$bottom]
}
