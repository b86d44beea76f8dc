source $::env(SIU_ROOT)/constraints/siu_top_func.sdc

# SCAN ENABLE IN THE FLOW
# Held low by case analysis, the enable would get no port buffer, no tree
# and no repair, and its thousands of pins would reach sign-off's shift mode
# unbuffered. The flow leaves it free so that it is buffered, and takes it
# out of timing, since it is static in functional operation and held by case
# analysis in both sign-off modes. Timed at the core clock after the tree,
# its paths from the 544 ps mean arrival ran into the 941 ps bound of the
# crossing into hclk, and hold repair spent 6,000 buffers on its pins.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Test mode is held low in the functional constraints as well, and was left
# with no port buffer: one wire to the four partitions and the reset bypass,
# 690 ps of slew at global routing. It has no input delay, so the flow
# buffers it without timing it.
unset_case_analysis [get_ports test_mode]

# ECO 1 RESERVE
# Every path from the compaction window keeps 140 ps of setup slack in the
# base, so that the whole-pixel pick fits later. The flow times those paths
# against 941 - 140 ps so that repair works on them, where at the clock's
# own bound it left them at 80 ps after global routing (top run 11). This
# only tightens, sign-off reads the functional constraints, and
# make top-reserves measures the 140 ps on the routed database.
set pick_registers [get_cells {u_compact.entry_valid* u_compact.entry_setups* u_compact.entry_order*
  u_compact.entry_left* u_compact.written* u_compact.sequence_number* u_compact.credit_ok*
  u_compact.lane_slot*}]
set_max_delay [expr {941.0 - 140.0}] -from $pick_registers
