source $::env(BLOCK_FLOW)/setup.tcl
source $::env(SIU_FLOW)/lib/pin_registers.tcl

# PARTITION PIN REGISTERS
# Eight rows, starting one halo (1.08 um) below the partitions.
::siu::place_pin_registers $::siu::lane_instances 1.08 8

# SCAN
source $::env(SIU_FLOW)/lib/scan_stitch.tcl
