source $::env(SIU_ROOT)/constraints/siu_top_flow.sdc

# ECO 1 TAKES THE RESERVE
# The whole-pixel pick of the revision uses the 140 ps that the base kept on
# the compaction window's paths, so the revision's routed ECO times them at
# the clock's own bound again.
unset_path_exceptions -from $pick_registers
