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

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SIU_FLOW)/lib/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# FINISHING
# The register files ship no layout.
export GDS_ALLOW_EMPTY = fake.*

# VIEWS AND CORNER REPORTS
export SIU_VIEW_STAGE ?= 3_place
export SIU_MODE       ?= func
