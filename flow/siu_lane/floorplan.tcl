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

# GRADIENT RAM
# Against the east edge in the north half, pins facing west towards the logic.
# Mirrored in y, because on the top row R0 leaves every pin halfway between
# two M4 tracks and MX puts them on the tracks.
set ram [::siu::instances_of fakeram7_64x256]
set ram_master [[lindex $ram 0] getMaster]
set ram_width  [::siu::microns [$ram_master getWidth]]
set ram_height [::siu::microns [$ram_master getHeight]]
set ram_x [::siu::snap [expr {$core_right - $ram_width}] $site_width $core_left]
set ram_y [::siu::snap [expr {$core_top - $ram_height}] $row_height $core_bottom]
if {![::siu::pins_on_track $ram_master $ram_y MX]} {
  utl::error FLW 922 "The gradient RAM's pins are off the M4 tracks at y = $ram_y um."
}
place_macro -macro_name [[lindex $ram 0] getName] -location [list $ram_x $ram_y] -orientation MX -exact
[lindex $ram 0] setPlacementStatus FIRM

# RESULT REGISTER FILES
# Stacked against the east edge just north of the result pins, pins facing west.
# Each stands on a row that puts its pins on the M4 tracks.
set files [::siu::instances_of fakeregfile_32x46]
set file_master [[lindex $files 0] getMaster]
set file_width  [::siu::microns [$file_master getWidth]]
set file_height [::siu::microns [$file_master getHeight]]
set file_x [::siu::snap [expr {$core_right - $file_width}] $site_width $core_left]
set file_y [::siu::snap [expr {$core_bottom + $::siu::macro_south_gap}] $row_height $core_bottom]
foreach file $files {
  set file_y [::siu::on_track_row $file_master $file_y $row_height]
  place_macro -macro_name [$file getName] -location [list $file_x $file_y] -orientation R0 -exact
  $file setPlacementStatus FIRM
  set file_y [::siu::snap [expr {$file_y + $file_height + $::siu::macro_stack_gap + $row_height - 1e-6}] \
    $row_height $core_bottom]
}

# HOLD BUFFER ROOM
# The RAM inputs need about five hold buffers each at every corner, so global
# placement keeps the band west of its pin edge below full density.
set halo_x $::env(MACRO_ROWS_HALO_X)
set band_right [expr {$ram_x - $halo_x}]
set band_left  [expr {$band_right - $::siu::hold_band_width}]
create_blockage -region [list $band_left $ram_y $band_right [expr {$ram_y + $ram_height}]] \
  -max_density $::siu::hold_band_density

# PINS
set die [$block getDieArea]
set edge_margin 2.0
::siu::place_edge_groups bottom [expr {[::siu::microns [$die xMin]] + $edge_margin}] \
  [expr {[::siu::microns [$die xMax]] - $edge_margin}] $::siu::pin_sides M5
