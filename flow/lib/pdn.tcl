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
