source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS AND CONSTRAINTS
# The port delays are measured from the built tree, so the parasitics come
# first. The SPEF is read again after the constraints, because OpenSTA times
# a set_load made after read_spef wrongly until then.
set spef $::env(RESULTS_DIR)/6_final.spef
set mode $::env(SIU_MODE)
set corner [lindex $::env(CORNERS) 0]
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SIU_ROOT)/constraints/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# SUMMARY
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
# The fanout count is left out because OpenSTA's fanout check crashes on this
# database (signal 11 in CheckFanouts). Sign-off counts fanout itself.
set summary [format "%s %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f slew %d cap %d" \
  $::env(DESIGN_NAME) $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  append summary [format " %s_latency %.1f" $name [mean_clock_arrival $name]]
}

set report $::env(REPORTS_DIR)/6_timing_${mode}_$corner.rpt
set out [open $report w]
puts $out $summary
close $out
puts $summary

# PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
