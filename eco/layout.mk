# ECO NETLIST EDITS
# Each level's revision starts from the base's routed database, edited into
# the netlist of the patched RTL by flow/lib/eco_netlist.tcl. The patched RTL
# is synthesized with the base's own settings in the flow variant eco, so
# that its results sit next to the base's under $(WORK)/results/asap7/LEVEL/eco.
#
# Inputs of each level:
#   $(BUILD)/LEVEL/final.odb    the base's routed database (the [frozen] start)
#   $(BUILD)/LEVEL/synth.v      the base's synthesized netlist
#   $(ECO_SOURCE)/rtl           the patched RTL copy of make eco-source
# Outputs, in $(WORK)/results/asap7/LEVEL/eco:
#   1_2_yosys.v                 the revision's netlist, copied to $(BUILD)/LEVEL_eco/synth.v
#   eco_netlist.odb             the edited database, new cells placed but not legalized or routed
#   eco_netlist.nets            the nets whose pins changed, one a line
#   eco_netlist.edits.tcl       the edit list, and eco_netlist.layout the dump it was made from
#
# The routing stage legalizes and routes eco_netlist.odb. The revised
# partition's final outputs go to $(BUILD)/siu_lane_eco (final.odb,
# final.gds, synth.v, siu_lane.lef, siu_lane_WC.lib, siu_lane_TC.lib and
# siu_lane_BC.lib), which signoff/siu_top_eco.toml reads as the top's block.
ECO_SOURCE       ?= build/eco/source
LANE_ECO_RESULTS := $(WORK)/results/asap7/siu_lane/eco
TOP_ECO_RESULTS  := $(WORK)/results/asap7/siu_top/eco

.PHONY: lane-eco-synth lane-eco-netlist top-eco-synth top-eco-netlist

lane-eco-synth: RTL_DIR = $(CURDIR)/$(ECO_SOURCE)/rtl
lane-eco-synth:
	$(LANE) synth FLOW_VARIANT=eco
	mkdir -p $(BUILD)/siu_lane_eco
	cp $(LANE_ECO_RESULTS)/1_2_yosys.v $(BUILD)/siu_lane_eco/synth.v

lane-eco-netlist: lane-eco-synth
	$(LANE) run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lib/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_netlist \
	  SIU_ECO_START=$(BUILD)/siu_lane/final.odb SIU_ECO_BASE_NETLIST=$(BUILD)/siu_lane/synth.v \
	  SIU_ECO_NETLIST=$(BUILD)/siu_lane_eco/synth.v SIU_ECO_OUT=$(LANE_ECO_RESULTS)/eco_netlist.odb

# The top is synthesized against the base partition's views, as its base
# was, so that both netlists come from the same settings.
top-eco-synth: RTL_DIR = $(CURDIR)/$(ECO_SOURCE)/rtl
top-eco-synth:
	$(TOP) synth FLOW_VARIANT=eco
	mkdir -p $(BUILD)/siu_top_eco
	cp $(TOP_ECO_RESULTS)/1_2_yosys.v $(BUILD)/siu_top_eco/synth.v

top-eco-netlist: top-eco-synth
	$(TOP) run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lib/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_netlist \
	  SIU_ECO_START=$(BUILD)/siu_top/final.odb SIU_ECO_BASE_NETLIST=$(BUILD)/siu_top/synth.v \
	  SIU_ECO_NETLIST=$(BUILD)/siu_top_eco/synth.v SIU_ECO_OUT=$(TOP_ECO_RESULTS)/eco_netlist.odb
