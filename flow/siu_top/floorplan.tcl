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
# Each group stands on the nearest row below its place that puts the pins on
# the M4 tracks, one in eight. Off the tracks, a pin needs a stub that also
# takes the track beside it, and along a dense pin edge the router runs out
# of ways in (DRT-0255). After a mirrored file comes its pin channel, after
# an unmirrored one the back-to-back gap.
set files [::siu::instances_of fakeregfile_64x64]
set file_master [[lindex $files 0] getMaster]
set file_width  [::siu::microns [$file_master getWidth]]
set file_height [::siu::microns [$file_master getHeight]]
set file_y [::siu::snap [expr {$strip_top - $::siu::file_north_gap - $file_height}] $row_height $core_bottom]
set file_y [::siu::on_track_row $file_master $file_y $row_height -1]
foreach group $::siu::file_groups {
  lassign $group end indices orientations
  set length [expr {[llength $indices] * $file_width}]
  foreach orientation [lrange $orientations 0 end-1] {
    set length [expr {$length + ($orientation eq "MY" ? $::siu::file_pin_channel : $::siu::file_back_gap)}]
  }
  if {$end eq "west"} {
    set file_x [::siu::snap [expr {$core_left + $::siu::file_west_gap}] $site_width $core_left]
  } else {
    set file_x [::siu::snap [expr {$core_right - $::siu::file_east_gap - $length}] $site_width $core_left]
  }
  foreach index $indices orientation $orientations {
    set file ""
    foreach candidate $files {
      if {[regexp "g_macro\\W+$index\\W" [$candidate getName]]} { set file $candidate }
    }
    if {$file eq ""} { utl::error FLW 926 "No register file g_macro\[$index\]." }
    place_macro -macro_name [$file getName] -location [list $file_x $file_y] -orientation $orientation -exact
    $file setPlacementStatus FIRM
    set gap [expr {$orientation eq "MY" ? $::siu::file_pin_channel : $::siu::file_back_gap}]
    set file_x [::siu::snap [expr {$file_x + $file_width + $gap + $site_width - 1e-6}] $site_width $core_left]
  }
}
