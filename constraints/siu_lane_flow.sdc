source $::env(SIU_ROOT)/constraints/siu_lane_func.sdc

# SCAN ENABLE IN THE FLOW
# Held low by case analysis, the enable would get no port buffer, no tree
# and no repair, and its thousands of pins would reach sign-off's shift mode
# unbuffered. The flow times it at the core clock instead, which is stricter
# than the test clocks of the shift mode.
unset_case_analysis [get_ports scan_en]
