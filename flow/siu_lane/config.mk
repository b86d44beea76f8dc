export DESIGN_NAME     = siu_lane
export DESIGN_NICKNAME = siu_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export BLOCK_FLOW      = $(SIU_FLOW)/siu_lane

# SOURCES
# The partition reads its own modules only, so that a change to a top module
# does not start its flow again.
LANE_MODULES  = siu_lane siu_clock_gate siu_grad_ram siu_plane_eval siu_leading_zeros siu_reciprocal \
                siu_recip_seed siu_fp_mult siu_booth_mult siu_compressor_4to2 siu_prefix_adder \
                siu_result_queue siu_result_ram
export VERILOG_FILES = $(foreach module,$(LANE_MODULES),$(filter %/$(module).sv,$(SIU_RTL_FILES)))

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CONSTRAINTS
export SDC_FILE        = $(SIU_ROOT)/constraints/siu_lane_flow.sdc
export SIU_SDC         = $(SDC_FILE)

# FLOORPLAN
# Outline at 50% starting utilization, derived in doc/physical.rst.
export DIE_AREA        = 0 0 84.132 146.34
export CORE_AREA       = 1.08 1.08 83.052 145.26
export FOOTPRINT_TCL   = $(BLOCK_FLOW)/floorplan.tcl
export PDN_TCL         = $(BLOCK_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY   = 0.62

# CLOCK TREE
export PRE_CTS_TCL     = $(BLOCK_FLOW)/clock.tcl
