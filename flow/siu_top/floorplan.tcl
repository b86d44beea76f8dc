source $::env(BLOCK_FLOW)/setup.tcl
source $::env(SIU_FLOW)/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left   [::siu::microns [$core xMin]]
set core_bottom [::siu::microns [$core yMin]]
set core_right  [::siu::microns [$core xMax]]
set core_top    [::siu::microns [$core yMax]]
set site_width  0.054
set row_height  0.270

# PARTITIONS
# One row against the north edge, lane 0 west, pins facing south, with equal
# channels no wider than the limit. Each partition stands on the common step
# of the sites and the M5 tracks, so that its pins lie on the top's M5 tracks.
# Off the tracks the router found no access point for one of them (DRT-0073).
set lanes {}
foreach name $::siu::lane_instances { lappend lanes [$block findInst $name] }
set lane_master [[lindex $lanes 0] getMaster]
set lane_width  [::siu::microns [$lane_master getWidth]]
set lane_height [::siu::microns [$lane_master getHeight]]
set track_pitch [::siu::track_pitch_x M5]
set step [::siu::common_step $site_width $track_pitch]
set channel [expr {floor(($::siu::channel_max + $lane_width) / $step + 1e-6) * $step - $lane_width}]
set span [expr {[llength $lanes] * $lane_width + ([llength $lanes] - 1) * $channel}]
set lane_x [::siu::snap [expr {($core_left + $core_right - $span) / 2}] $step]
set lane_y [::siu::snap [expr {$core_top - $lane_height}] $row_height $core_bottom]
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $lane_x $lane_y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
  if {![::siu::pins_on_track_x $lane]} {
    utl::error FLW 923 "The pins of [$lane getName] are off the M5 tracks at x = $lane_x um."
  }
  set lane_x [::siu::snap [expr {$lane_x + $lane_width + $channel + $step / 2}] $step]
}

# PLAIN CHANNELS
# Rows above the strip are removed, so the channels beside and between the
# partitions stay plain and all top logic is placed in the strip.
set strip_top $lane_y
foreach row [$block getRows] {
  if {[::siu::microns [[$row getBBox] yMin]] >= $strip_top - 1e-3} { odb::dbRow_destroy $row }
}

# PINS
# South pins on M5 along the whole edge, west pins on M4 within the strip.
set die [$block getDieArea]
set edge_margin 2.0
::siu::place_edge_groups bottom [expr {[::siu::microns [$die xMin]] + $edge_margin}] \
  [expr {[::siu::microns [$die xMax]] - $edge_margin}] $::siu::pin_sides M5
::siu::place_edge_groups left [expr {$core_bottom + $edge_margin}] [expr {$strip_top - $edge_margin}] \
  $::siu::pin_sides M4

# QUEUE REGISTER FILES
# One row centred on the quad pins, its top edge the given gap below the
# partitions. Each file is then shifted east and north by up to 47 nm, so that
# its pins lie on the M4 tracks and under the M5 tracks. No site or row does
# that for a turned file, since sites, rows and tracks share only 6 nm. Off
# the tracks, a pin needs a stub that takes a neighbour's track too, and
# along a dense pin edge the router runs out of ways in (DRT-0255).
set units [$block getDbUnitsPerMicron]
set files [::siu::instances_of fakeregfile_64x64]
set file_length [::siu::microns [[[lindex $files 0] getMaster] getHeight]]
set quad_pins {}
foreach bterm [$block getBTerms] {
  if {[string match q_* [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    lappend quad_pins [::siu::microns $x]
  }
}
set quad_centre [expr {([tcl::mathfunc::min {*}$quad_pins] + [tcl::mathfunc::max {*}$quad_pins]) / 2}]
set row_length [expr {[llength $files] * $file_length + ([llength $files] - 1) * $::siu::file_gap}]
set file_x [::siu::snap [expr {$quad_centre - $row_length / 2}] $site_width $core_left]
set file_depth [::siu::microns [[[lindex $files 0] getMaster] getWidth]]
set file_y [::siu::snap [expr {$strip_top - $::siu::file_north_gap - $file_depth}] $row_height $core_bottom]
foreach index $::siu::file_order {
  set file ""
  foreach candidate $files {
    if {[regexp "g_macro\\W+$index\\W" [$candidate getName]]} { set file $candidate }
  }
  if {$file eq ""} { utl::error FLW 926 "No register file g_macro\[$index\]." }
  set x [expr {round($file_x * $units)}]
  set y [expr {round($file_y * $units)}]
  $file setOrient $::siu::file_orientation
  $file setLocation $x $y
  $file setLocation [expr {$x + [::siu::track_shift $file x]}] [expr {$y + [::siu::track_shift $file y]}]
  if {![::siu::pin_on_tracks $file]} { utl::error FLW 925 "The pins of [$file getName] are off their tracks." }
  $file setPlacementStatus FIRM
  set file_x [::siu::snap [expr {$file_x + $file_length + $::siu::file_gap + $site_width}] $site_width $core_left]
}
