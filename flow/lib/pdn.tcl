# GRID HELPERS

# Offset of a VSS and VDD strap pair, on the given grid step, that keeps the
# pair farthest from the pin edge of every instance of the masters. The offset
# is the centre of the first strap. A strap
# over a row of off-grid macro pins leaves the router no via up from them.
proc ::siu::strap_offset {masters pitch width spacing step} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core_left [expr {double([[$block getCoreArea] xMin]) / $units}]
  set phases {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} { continue }
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
    lappend phases [expr {fmod(double($edge) / $units - $core_left, $pitch)}]
  }

  set best 0.0
  set best_clearance -1.0
  for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + $step}]} {
    set centre [expr {$offset + ($width + $spacing) / 2.0}]
    set clearance $pitch
    foreach phase $phases {
      set distance [expr {abs(fmod($centre - $phase + $pitch, $pitch))}]
      set distance [expr {min($distance, $pitch - $distance)}]
      set clearance [expr {min($clearance, $distance)}]
    }
    if {$clearance > $best_clearance + 1e-9} {
      set best $offset
      set best_clearance $clearance
    }
  }
  utl::info FLW 950 [format "Strap offset %.3f um keeps the pairs %.2f um from the macro pin edges." \
    $best [expr {$best_clearance - $width - $spacing / 2.0}]]
  return [format %.3f $best]
}

# Pitch and offset of a strap pair near the given pitch such that a pair is
# centred on every instance of the master, which must stand at a regular
# pitch. The offset is the centre of the first strap from the core's edge.
proc ::siu::partition_strap_pitch {master pitch width spacing} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core_left [expr {double([[$block getCoreArea] xMin]) / $units}]
  set centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  }
  set centres [lsort -real $centres]
  set step [expr {[lindex $centres 1] - [lindex $centres 0]}]
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    if {abs($right - $left - $step) > 0.001} {
      utl::error FLW 951 "Instances of $master do not stand at a regular pitch."
    }
  }

  set pitch [expr {$step / max(1, round($step / $pitch))}]
  set pair_centre [expr {($width + $spacing) / 2.0}]
  set offset [expr {fmod([lindex $centres 0] - $core_left - $pair_centre, $pitch)}]
  utl::info FLW 952 [format "Strap pitch %.3f um with a pair centred on each %s." $pitch $master]
  return [list [format %.3f $pitch] [format %.3f $offset]]
}

# Whether a row runs under the whole span from left to right at height y, in um
proc ::siu::rows_cover {left right y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $units < [$box yMin] || $y * $units > [$box yMax]} { continue }
    if {$left * $units >= [$box xMin] && $right * $units <= [$box xMax]} { return 1 }
  }
  return 0
}

# Offsets of the extra strap pairs for rails that end at the halo of a
# macro's side without pins, where the nearest pair of the regular grid stands
# farther than the limit along the rails. An offset is the centre of a pair's
# first strap, as for the regular grid. Each extra pair stands half a micron
# clear of the halo, so that it also clears a regular pair cut off by the
# halo there (at 0.05 um the router's spacing rule trimmed the extra strap
# off the end rail). Pin sides are left to the router.
proc ::siu::rail_end_offsets {masters pitch offset width spacing halo limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core_left [expr {double([[$block getCoreArea] xMin]) / $units}]
  set to_left [expr {$width / 2.0}]
  set to_right [expr {1.5 * $width + $spacing}]
  set offsets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} { continue }
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
      set rail_end [expr {double([$box xMin]) / $units - $halo}]
      set stub [expr {fmod($rail_end - $core_left - $offset - $to_right + 100 * $pitch, $pitch)}]
      set extra [expr {$rail_end - 0.5 - $to_right - $core_left}]
    } else {
      set rail_end [expr {double([$box xMax]) / $units + $halo}]
      set stub [expr {fmod($core_left + $offset - $to_left - $rail_end + 100 * $pitch, $pitch)}]
      set extra [expr {$rail_end + 0.5 + $to_left - $core_left}]
    }
    if {$stub <= $limit || ![::siu::rows_cover [expr {$core_left + $extra - $to_left}] \
        [expr {$core_left + $extra + $to_right}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]} {
      continue
    }
    utl::info FLW 953 [format "%s: rails end %.2f um from the nearest strap pair, an extra pair at %.3f um." \
      [$inst getName] $stub $extra]
    lappend offsets [format %.3f $extra]
  }
  return [lsort -unique -real $offsets]
}
