source $::env(SCRIPTS_DIR)/util.tcl
source $::env(BLOCK_FLOW)/setup.tcl
source $::env(SIU_FLOW)/lib/floorplan.tcl

set ::siu::failures {}

proc ::siu::fail {message} {
  lappend ::siu::failures $message
  puts "FAIL  $message"
}

proc ::siu::pass {message} {
  puts "pass  $message"
}

proc ::siu::expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} { ::siu::pass $message } else { ::siu::fail $message }
}

proc ::siu::box {object} {
  set box [expr {[string match *Rect* $object] ? $object : [$object getBBox]}]
  return [list [::siu::microns [$box xMin]] [::siu::microns [$box yMin]] \
    [::siu::microns [$box xMax]] [::siu::microns [$box yMax]]]
}

proc ::siu::overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc ::siu::physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# DATABASES
set placed_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$::env(RESULTS_DIR)/2_floorplan.odb"}]
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $placed_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "Checking $placed_file"

# OUTLINE
lassign [::siu::box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core [$block getCoreArea]
set core_x0 [::siu::microns [$core xMin]]
set core_y0 [::siu::microns [$core yMin]]
set core_x1 [::siu::microns [$core xMax]]
set core_y1 [::siu::microns [$core yMax]]
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set aspect [expr {max($width, $height) / min($width, $height)}]
::siu::expect {$aspect >= $::siu::aspect_min - 0.01 && $aspect <= $::siu::aspect_max + 0.01} \
  [format "outline %.2f x %.2f um, aspect %.3f within %.2f to %.2f" $width $height $aspect \
    $::siu::aspect_min $::siu::aspect_max]
if {[info exists ::siu::long_edge]} {
  set long [expr {$width >= $height ? "south" : "west"}]
  ::siu::expect {$long eq $::siu::long_edge} "long edge $long, wanted $::siu::long_edge"
}

# UTILIZATION
proc ::siu::utilization {block} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$used / $core_area}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set start [::siu::utilization [[$floorplan_db getChip] getBlock]]
lassign $::siu::start_utilization start_low start_high
::siu::expect {$start >= $start_low && $start <= $start_high} \
  [format "starting utilization %.1f%% within %.0f%% to %.0f%%" [expr {100 * $start}] \
    [expr {100 * $start_low}] [expr {100 * $start_high}]]
set placed [::siu::utilization $block]
::siu::expect {$placed <= $::siu::placed_utilization_max} \
  [format "placed utilization %.1f%% at most %.0f%%" [expr {100 * $placed}] \
    [expr {100 * $::siu::placed_utilization_max}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach inst $macros {
  set name [$inst getName]
  lassign [::siu::box $inst] x0 y0 x1 y1
  ::siu::expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed ([$inst getPlacementStatus])"
  ::siu::expect {$x0 >= $core_x0 - 1e-3 && $y0 >= $core_y0 - 1e-3 && $x1 <= $core_x1 + 1e-3 && $y1 <= $core_y1 + 1e-3} \
    "$name lies inside the core"
  set column [expr {($x0 - $core_x0) / 0.054}]
  set row [expr {($y0 - $core_y0) / 0.270}]
  ::siu::expect {abs($column - round($column)) < 1e-3 && abs($row - round($row)) < 1e-3} \
    "$name stands on the site grid"
}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} { continue }
    if {[::siu::overlap [::siu::box $a] [::siu::box $b]]} {
      ::siu::fail "[$a getName] overlaps [$b getName]"
    }
  }
}

set core_middle_y [expr {($core_y0 + $core_y1) / 2}]
foreach plan $::siu::macro_plan {
  lassign $plan master orientations edge position
  set found [::siu::instances_of $master]
  if {![llength $found]} {
    ::siu::fail "no instance of $master"
    continue
  }
  set by_x {}
  foreach inst $found { lappend by_x [list [lindex [::siu::box $inst] 0] [lindex [::siu::box $inst] 1] $inst] }
  set by_x [lsort -real -index 1 [lsort -real -index 0 $by_x]]
  set index 0
  foreach entry $by_x {
    set inst [lindex $entry 2]
    set name [$inst getName]
    lassign [::siu::box $inst] x0 y0 x1 y1
    set wanted [lindex $orientations [expr {$index % [llength $orientations]}]]
    ::siu::expect {[$inst getOrient] eq $wanted} "$name orientation [$inst getOrient], wanted $wanted"
    switch $edge {
      east  { ::siu::expect {$core_x1 - $x1 < 0.2} "$name stands against the east edge" }
      west  { ::siu::expect {$x0 - $core_x0 < 0.2} "$name stands against the west edge" }
      north { ::siu::expect {$core_y1 - $y1 < 1.2} "$name stands against the north edge" }
      south { ::siu::expect {$y0 - $core_y0 < 0.2} "$name stands against the south edge" }
    }
    switch $position {
      north { ::siu::expect {$y0 >= $core_middle_y} "$name lies in the north half" }
      south { ::siu::expect {$y0 - $core_y0 <= $::siu::south_reach} "$name lies near the south pins" }
      strip {
        set strip_top [::siu::strip_top $::siu::lane_instances]
        ::siu::expect {$y1 <= $strip_top} [format "%s lies in the south strip, below %.2f um" $name $strip_top]
      }
    }
    incr index
  }
  if {$position eq "row"} {
    set names {}
    foreach entry $by_x { lappend names [[lindex $entry 2] getName] }
    ::siu::expect {$names eq [lsort -dictionary $names]} "$master row runs west to east: $names"
    for {set i 1} {$i < [llength $by_x]} {incr i} {
      set west [lindex $by_x [expr {$i - 1}] 2]
      set east [lindex $by_x $i 2]
      set gap [expr {[lindex [::siu::box $east] 0] - [lindex [::siu::box $west] 2]}]
      ::siu::expect {$gap <= $::siu::channel_max + 1e-3} \
        [format "channel %s to %s is %.2f um, at most %.1f" [$west getName] [$east getName] $gap $::siu::channel_max]
    }
  }
}

# KEEP-OUTS
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [::siu::physical_only $master]} { continue }
  set cell [::siu::box $inst]
  foreach macro $macros {
    lassign [::siu::box $macro] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    if {[::siu::overlap $cell $keepout]} {
      incr intruders
      if {$intruders <= 5} { puts "      [$inst getName] inside the keep-out of [$macro getName]" }
    }
  }
}
::siu::expect {$intruders == 0} "no cell inside a macro keep-out ($intruders found)"
if {[info exists ::siu::hold_band_density]} {
  set ram [lindex [::siu::instances_of fakeram7_64x256] 0]
  lassign [::siu::box $ram] x0 y0 x1 y1
  set band [list [expr {$x0 - $halo_x - $::siu::hold_band_width}] $y0 [expr {$x0 - $halo_x}] $y1]
  lassign $band bx0 by0 bx1 by1
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    lassign [::siu::box $inst] cx0 cy0 cx1 cy1
    set dx [expr {min($cx1, $bx1) - max($cx0, $bx0)}]
    set dy [expr {min($cy1, $by1) - max($cy0, $by0)}]
    if {$dx > 0 && $dy > 0} { set used [expr {$used + $dx * $dy}] }
  }
  set density [expr {100 * $used / (($bx1 - $bx0) * ($by1 - $by0))}]
  ::siu::expect {$density <= $::siu::hold_band_limit} \
    [format "hold buffer band beside the RAM pins %.0f%% full, at most %.0f%%" $density $::siu::hold_band_limit]
}

# PINS
proc ::siu::pin_edge {box} {
  upvar #0 die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  lassign $box x0 y0 x1 y1
  if {abs($y0 - $die_y0) < 1e-3} { return bottom }
  if {abs($y1 - $die_y1) < 1e-3} { return top }
  if {abs($x0 - $die_x0) < 1e-3} { return left }
  if {abs($x1 - $die_x1) < 1e-3} { return right }
  return inside
}

set pin_layers {}
set previous {}
foreach group $::siu::pin_sides {
  lassign $group side part patterns
  set names [::siu::expand_pins $patterns]
  set wrong {}
  set along {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend wrong "$name unplaced"; continue }
    foreach box [[lindex $pins 0] getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
      set shape [list [::siu::microns [$box xMin]] [::siu::microns [$box yMin]] \
        [::siu::microns [$box xMax]] [::siu::microns [$box yMax]]]
    }
    set edge [::siu::pin_edge $shape]
    if {$edge ne $side} { lappend wrong "$name on $edge" }
    lassign $shape x0 y0 x1 y1
    lappend along [expr {$side in {bottom top} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  }
  set label "[lindex $patterns 0] ([llength $names] pins)"
  ::siu::expect {![llength $wrong]} "$label on the $side edge [lrange $wrong 0 4]"
  if {![llength $along]} { continue }
  set low [tcl::mathfunc::min {*}$along]
  set high [tcl::mathfunc::max {*}$along]
  if {[llength $previous] && [lindex $previous 0] eq $side} {
    ::siu::expect {$low >= [lindex $previous 1]} \
      [format "%s follows %s along the %s edge (%.2f after %.2f)" $label [lindex $previous 2] $side $low [lindex $previous 1]]
  }
  set previous [list $side $high $label]
}

foreach layer [dict keys $pin_layers] {
  ::siu::expect {$layer in $::siu::pin_layers} "pins on $layer, allowed $::siu::pin_layers"
}
if {[info exists ::siu::centre_pin]} {
  set box [lindex [[lindex [[$block findBTerm $::siu::centre_pin] getBPins] 0] getBoxes] 0]
  set x [::siu::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set middle [expr {($die_x0 + $die_x1) / 2}]
  ::siu::expect {abs($x - $middle) <= $::siu::centre_tolerance} \
    [format "%s at %.2f um, %.2f from the middle of the edge" $::siu::centre_pin $x [expr {$x - $middle}]]
}

# ROUTING LAYERS
set top_layer [$tech findLayer $::siu::signal_top_layer]
::siu::expect {$::env(MAX_ROUTING_LAYER) eq $::siu::signal_top_layer} \
  "flow routes signals up to $::env(MAX_ROUTING_LAYER), wanted $::siu::signal_top_layer"
set high_supply {}
set supply_pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        dict set high_supply [$layer getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set supply_pin_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
::siu::expect {![dict size $high_supply]} "no supply wire above $::siu::signal_top_layer [dict keys $high_supply]"
::siu::expect {[dict keys $supply_pin_layers] eq [list $::siu::power_pin_layer]} \
  "supply pins on [dict keys $supply_pin_layers], wanted $::siu::power_pin_layer"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr unconnected
      if {$unconnected <= 5} { puts "      [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
    }
  }
}
::siu::expect {$unconnected == 0} "every supply pin on its net ($unconnected unconnected)"
foreach net {VDD VSS} {
  set result [catch {check_power_grid -net $net} message]
  ::siu::expect {$result == 0} "power grid of $net connected $message"
}

# PLACEMENT
set result [catch {check_placement -verbose} message]
::siu::expect {$result == 0} "placement legal $message"

# SCAN CHAINS
# The net with a scan input among those that a net reaches through at most
# four buffers, or the net itself. Repair buffers the long hops of a chain
# and splits a flop's output between its logic and the next scan input, and
# the port's input buffer leads into the first flop.
proc ::siu::input_buffer_net {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 5 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $candidate }
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return $net
}

set stitched 0
foreach chain $::siu::scan_chains {
  lassign $chain scan_in scan_out clock
  set net [::siu::input_buffer_net [[$block findBTerm $scan_in] getNet]]
  set length 0
  set last ""
  set visited {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} { break }
    dict set visited [$next getName] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} { break }
    set net [::siu::input_buffer_net $net]
  }
  # The last flop's output can also feed logic and repair buffers, so every
  # buffer branch is followed to the port.
  set reaches 0
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 16 && !$reaches} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} { continue }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $scan_out} { set reaches 1 }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          lappend next_nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  ::siu::expect {$length > 0 && $reaches} "chain $scan_in to $scan_out on $clock: $length flops"
  if {$last ne ""} {
    ::siu::expect {![string match $::siu::sync_first_stage [$last getName]]} \
      "chain $scan_in does not end on a synchronizer's first stage"
  }
  incr stitched $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { ::siu::fail "[$inst getName] is not a scan flop" }
}
::siu::expect {$stitched == $scan_flops} "every scan flop on a chain ($stitched of $scan_flops)"

# CONSTRAINTS
utl::teeStringBegin
read_sdc $::env(SIU_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no objects)} $sdc_log]
::siu::expect {$unmatched == 0} "every name in [file tail $::env(SIU_SDC)] matches ($unmatched warnings)"

# The top's flow frees the scan enable so that it is buffered, and takes it
# out of timing. Both sign-off modes hold it by case analysis, as here, so
# that its pins do not count as unconstrained endpoints.
set_case_analysis 0 [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set unconstrained [regexp -all -line {^\s*\S+} $setup_log]
::siu::expect {[string trim $setup_log] eq ""} "check_setup clean ($unconstrained report lines)"

# TIMING
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# RESULT
if {[llength $::siu::failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $::siu::failures] failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
