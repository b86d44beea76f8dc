source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(BLOCK_FLOW)/setup.tcl

# STATIC DROP ESTIMATE
# A floorplan's drop on both rails before it is routed, with the supplies
# ideal at the M7 straps, every register file at 2 mW and every partition at
# the power of its own sign-off run (SIU_IR_PARTITION_MW). Cell power comes
# from the flow's corner with placement parasitics, so the figure is only
# compared with the same estimate on another database.
read_db $::env(SIU_IR_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SIU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_power_activity -input -activity 0.2

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} { set_pdnsim_inst_power -inst [$inst getName] -power 0.002 }
  if {$master eq "siu_lane"} { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SIU_IR_PARTITION_MW) / 1000.0}] }
}

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(REPORTS_DIR)/ir_estimate_$net.csv
}
