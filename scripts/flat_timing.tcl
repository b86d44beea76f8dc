source [file join [file dirname [info script]] flat_session.tcl]
puts "Flat timing of $design, mode $mode, corner $corner"

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# CLOCK ARRIVAL
# Ideal clocks time every register at zero latency, and the arrivals through
# an unbuilt tree would mean nothing.
if {$clock_tree_built} {
  report_arrivals $lanes
  report_clock_skew -setup
  report_clock_skew -hold
} else {
  puts ""
  puts "Clocks are ideal, because the databases hold no clock tree: insertion delay and skew not measured."
}

# RESULT
puts ""
puts [format "worst setup slack %.1f ps, total negative setup slack %.1f ps, worst hold slack %.1f ps" \
  $setup $setup_total $hold]
set failures {}
if {$setup < 0} { lappend failures "negative setup slack" }
if {$hold < 0} { lappend failures "negative hold slack" }

# A register that clk never reaches is not timed at all.
if {$clock_tree_built && $::unreached_registers > 0} {
  lappend failures "$::unreached_registers registers without a rising clk arrival"
}
if {[llength $failures]} {
  puts "flat timing $mode $corner: FAIL, [join $failures { and }]"
  exit 1
}
puts "flat timing $mode $corner: PASS"
