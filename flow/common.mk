# SHARED SETTINGS OF BOTH LEVELS
export PLATFORM        = asap7
export SIU_ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SIU_RTL_FILES  ?= $(sort $(wildcard $(SIU_ROOT)/rtl/*.sv))
export SIU_FLOW        = $(SIU_ROOT)/flow

# CELLS AND CORNERS
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = WC BC

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(SIU_RTL_FILES)
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# FLOORPLAN
export PRE_FLOORPLAN_TCL  = $(SIU_FLOW)/lib/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(SIU_FLOW)/lib/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(SIU_FLOW)/lib/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL  = $(SIU_FLOW)/lib/post_detail_place.tcl
export SKIP_REPORT_METRICS    = 0

# Slew and capacitance are repaired well inside their limits, because the
# routed partition's extracted slews read up to 36% above the global-route
# estimate that repair had brought 20% inside the limit (scan enable nets).
export SLEW_MARGIN            = 35
export CAP_MARGIN             = 20

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SIU_FLOW)/lib/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Setup is repaired to 10 ps, because extracted timing after detailed routing
# read up to 14 ps worse than global routing's estimate on the partition.
export SETUP_SLACK_MARGIN     = 10

# FINISHING
# The register files ship no layout.
export GDS_ALLOW_EMPTY = fake.*

# VIEWS AND CORNER REPORTS
export SIU_VIEW_STAGE ?= 3_place
export SIU_MODE       ?= func
