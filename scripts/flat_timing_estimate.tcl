foreach library $::env(FLAT_LIBERTY) { read_liberty $library }
read_db $::env(FLAT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
write_verilog $::env(FLAT_NETLIST)
