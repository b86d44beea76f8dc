namespace eval ::siu {}

# PORT HOLD
# Input delays count from the mean register arrival through a reference
# pin, and the timer gives that pin's clock path no reconvergence credit, so
# at the top a register that captures a port straight from its buffer misses
# hold by 50 to 90 ps at SS. Each pass puts one delay buffer in front of
# every such register input that still misses, where its setup slack allows.
# repair_timing took the same endpoints one at a time and stalled on one
# until it reached its buffer limit (RSZ-0060).
# The register files' write pins are taken the same way. Their clock comes
# on a buffer of its own, late against the ingress registers that feed them,
# and repair_timing left one file at -65 ps after global routing (top run 10).
# The selector is the -from or -to option of the paths to take.

proc ::siu::delay_hold_endpoints {selector cell hold_margin setup_margin passes} {
  set block [ord::get_db_block]
  set added 0
  if {![info exists ::siu::delay_cells]} { set ::siu::delay_cells 0 }
  for {set pass 0} {$pass < $passes} {incr pass} {
    # A later query frees the paths of an earlier one, so the endpoints are
    # taken out first.
    set pins {}
    foreach path [find_timing_paths {*}$selector -path_delay min -slack_max $hold_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins [get_property $path endpoint]
    }
    set loads {}
    foreach pin $pins {
      set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
      if {$setup ne "" && $setup < $setup_margin + 40.0} { continue }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} { continue }
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] && ![$master isBlock]} { continue }
      lappend loads $iterm
    }
    if {![llength $loads]} { break }
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set name porthold_$::siu::delay_cells
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$iterm getNet]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      incr added
      incr ::siu::delay_cells
    }
    estimate_parasitics -placement
    utl::info FLW 940 "Hold pass $pass: [llength $loads] inputs delayed, $added buffers so far."
  }
}
