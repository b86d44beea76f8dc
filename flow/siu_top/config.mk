export DESIGN_NAME     = siu_top
export DESIGN_NICKNAME = siu_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export BLOCK_FLOW      = $(SIU_FLOW)/siu_top

# HARDENED PARTITION
# siu_lane is a black box here, read as the abstract of the placed partition.
# The revision with both ECOs reads the revised partition's views instead.
export LANE_VIEWS      ?= $(WORK_HOME)/results/asap7/siu_lane/base
export SYNTH_BLACKBOXES = siu_lane

# The partition's RTL is left out, because the front end would elaborate its
# generate loops as parameters of the black box. The Liberty view gives its ports.
export VERILOG_FILES    = $(filter-out %/siu_lane.sv,$(SIU_RTL_FILES))

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_VIEWS)/siu_lane.lef
# Synthesis also reads the partition's own memories, because the SystemVerilog
# front end parses the partition's sources and stops on modules it cannot find.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_VIEWS)/siu_lane_WC.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(LANE_VIEWS)/siu_lane_WC.lib
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(LANE_VIEWS)/siu_lane_BC.lib
export TC_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(LANE_VIEWS)/siu_lane_TC.lib
export ADDITIONAL_GDS  = $(LANE_VIEWS)/6_final.gds

# CONSTRAINTS
export SDC_FILE        = $(SIU_ROOT)/constraints/siu_top_flow.sdc
export SIU_SDC         = $(SDC_FILE)

# FLOORPLAN
# 2:1 within the specification's 72,300 um2, with every vertical cut of the
# strip at about 70% of its tracks or less, derived in doc/physical.rst.
export DIE_AREA        = 0 0 380.16 190.08
export CORE_AREA       = 1.08 1.08 379.08 189.0
export FOOTPRINT_TCL   = $(BLOCK_FLOW)/floorplan.tcl
export PDN_TCL         = $(BLOCK_FLOW)/pdn.tcl
# Rows stop a row further from the macros than the supply straps, whose
# halo is 1.08 um (pdn.tcl). With both at 1.08 um, the last row under the
# register files had its VDD rail on the edge of the straps' halo, where no
# strap reached it for 146 um (75 mV in an estimate of the first turned row).
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.35

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY   = 0.55
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/place.tcl

# CLOCK TREE
export PRE_CTS_TCL     = $(BLOCK_FLOW)/clock.tcl
