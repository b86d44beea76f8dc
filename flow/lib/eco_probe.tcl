source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(BLOCK_FLOW)/setup.tcl
source $::env(SIU_FLOW)/lib/eco.tcl

# ECO PROBE
# The routed ECO stage's edit, buffers and legalization on a database that
# is not yet routed, timed on global routes, so that a floorplan can be
# judged by what the revision will cost on it before it is routed.
read_db $::env(SIU_ECO_START)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SIU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::siu::eco_report before

# EDIT AND BUFFERS
set before [::siu::cell_states]
foreach edits $::env(SIU_ECO_EDITS) {
  source $edits
}
::siu::buffer_edited_nets
if {[catch {::siu::legalize_new_cells $before} message]} {
  orfs_write_db $::env(RESULTS_DIR)/eco_probe-failed.odb
  error $message
}

# GLOBAL ROUTES
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_probe_congestion.rpt
estimate_parasitics -global_routing
::siu::eco_report probe
::siu::eco_counts $before
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_probe_setup.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_probe_electrical.rpt
