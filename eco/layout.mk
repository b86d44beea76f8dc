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
LANE_ECO_BUILD   ?= $(BUILD)/siu_lane_eco
LANE_ECO_RESULTS := $(WORK)/results/asap7/siu_lane/eco
TOP_ECO_RESULTS  := $(WORK)/results/asap7/siu_top/eco

.PHONY: lane-eco-synth lane-eco-netlist top-eco-synth top-eco-netlist

lane-eco-synth: RTL_DIR = $(CURDIR)/$(ECO_SOURCE)/rtl
lane-eco-synth:
	$(LANE) synth FLOW_VARIANT=eco
	mkdir -p $(LANE_ECO_BUILD)
	cp $(LANE_ECO_RESULTS)/1_2_yosys.v $(LANE_ECO_BUILD)/synth.v

# The edit is matched against a second synthesis of the revision, in which
# siu_fp_mult forms the truncated result as the base does and rounds by
# correcting it (flow/siu_lane/eco2_fp_mult.sv). Synthesized as written, the
# rounding remaps the whole of stage 3 and the edit copies it. The edited
# database is still proved against the revision's own synthesis.
LANE_ECO_GUIDE := $(WORK)/eco_guide/siu_lane
ECO2_GUIDE     ?= flow/siu_lane/eco2_fp_mult.sv

.PHONY: lane-eco-guide-source lane-eco-guide

lane-eco-guide-source:
	rm -rf $(LANE_ECO_GUIDE)
	mkdir -p $(LANE_ECO_GUIDE)
	cp -r $(ECO_SOURCE)/rtl $(LANE_ECO_GUIDE)/rtl
	cp $(ECO2_GUIDE) $(LANE_ECO_GUIDE)/rtl/siu_fp_mult.sv

# The truncated result is a module of its own through mapping, so that the
# rounding logic cannot be folded into it, and the netlist is flattened after.
LANE_GUIDE_RESULTS := $(WORK)/results/asap7/siu_lane/eco_guide
GUIDE_LIBERTY      := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*) \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib

lane-eco-guide: RTL_DIR = $(LANE_ECO_GUIDE)/rtl
lane-eco-guide: lane-eco-guide-source
	$(LANE) synth FLOW_VARIANT=eco_guide SYNTH_CANONICALIZE_TCL=$(CURDIR)/flow/siu_lane/eco2_guide_keep.tcl
	yosys -q -l $(LANE_ECO_GUIDE)/flatten.log -p "$(foreach lib,$(GUIDE_LIBERTY),read_liberty -lib $(lib);) \
	  read_verilog $(LANE_GUIDE_RESULTS)/1_2_yosys.v; hierarchy -top siu_lane; setattr -mod -unset keep_hierarchy; flatten; \
	  write_verilog -noattr $(LANE_GUIDE_RESULTS)/guide.v"

# The guide's multiplier is proved equal to the patched one before it is
# used, register for register, with the Liberty functions of the cells that
# it instantiates. Internal wires of the same name but another meaning are
# kept out of the matching.
GUIDE_PROOF := $(LANE_ECO_GUIDE)/proof
GUIDE_CELLS := $(foreach group,AO SIMPLE INVBUF,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib.gz))
MULT_SOURCES = siu_booth_mult.sv siu_prefix_adder.sv siu_compressor_4to2.sv

.PHONY: lane-eco-guide-proof

lane-eco-guide-proof:
	rm -rf $(GUIDE_PROOF)
	mkdir -p $(GUIDE_PROOF)
	for lib in $(GUIDE_CELLS); do zcat $$lib > $(GUIDE_PROOF)/$$(basename $$lib .gz); done
	printf '%s\n' ones_low underflow overflow carry > $(GUIDE_PROOF)/blacklist
	yosys -q -l $(GUIDE_PROOF)/proof.log -p "\
	  read_slang --top siu_fp_mult $(ECO_SOURCE)/rtl/siu_fp_mult.sv $(addprefix $(ECO_SOURCE)/rtl/,$(MULT_SOURCES)); \
	  hierarchy -top siu_fp_mult; proc; flatten; opt_clean; rename siu_fp_mult gold; design -stash gold; \
	  $(foreach lib,$(GUIDE_CELLS),read_liberty -ignore_miss_func $(GUIDE_PROOF)/$(notdir $(lib:.gz=));) \
	  read_slang --top siu_fp_mult $(ECO2_GUIDE) $(addprefix $(ECO_SOURCE)/rtl/,$(MULT_SOURCES)); \
	  hierarchy -top siu_fp_mult; proc; flatten; opt_clean; rename siu_fp_mult gate; design -stash gate; \
	  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
	  equiv_make -blacklist $(GUIDE_PROOF)/blacklist gold gate equiv; hierarchy -top equiv; \
	  equiv_simple -seq 1; equiv_induct; equiv_status -assert"
	@echo "lane-eco-guide-proof: the guide's multiplier equals the patched one"

# The proof on a guide whose increment reads the wrong bit must fail.
.PHONY: lane-eco-guide-proof-fault

lane-eco-guide-proof-fault:
	mkdir -p $(BUILD)/eco_fault
	sed 's/u_flip_2 (.A(group_flip\[group\]), .B(truncated\[BASE\]), .C(truncated\[BASE + 1\])/u_flip_2 (.A(group_flip[group]), .B(truncated[BASE]), .C(truncated[BASE + 2])/' $(ECO2_GUIDE) \
	  > $(BUILD)/eco_fault/eco2_fp_mult.sv
	! cmp -s $(ECO2_GUIDE) $(BUILD)/eco_fault/eco2_fp_mult.sv
	! $(MAKE) --no-print-directory lane-eco-guide-proof ECO2_GUIDE=$(BUILD)/eco_fault/eco2_fp_mult.sv \
	  GUIDE_PROOF=$(BUILD)/eco_fault/proof
	@echo "lane-eco-guide-proof-fault: the wrong increment is caught"

lane-eco-netlist: lane-eco-synth lane-eco-guide lane-eco-guide-proof
	$(LANE) run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lib/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_netlist \
	  SIU_ECO_START=$(BUILD)/siu_lane/final.odb SIU_ECO_BASE_NETLIST=$(BUILD)/siu_lane/synth.v \
	  SIU_ECO_NETLIST=$(LANE_GUIDE_RESULTS)/guide.v SIU_ECO_OUT=$(LANE_ECO_RESULTS)/eco_netlist.odb \
	  SIU_ECO_MATCH="--match-database --patch --inserted-port scan_out*"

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

# ECO 1 PROBE
# ECO 1's edit on a top that is routed globally but not yet in detail
# (TOP_PROBE_START, the base's global routing by default): the edit is
# matched against that database, buffered and legalized as the routed stage
# does it, and timed on global routes (flow/lib/eco_probe.tcl). Each
# floorplan of the top is judged by it before detailed routing.
TOP_PROBE_START   ?= $(TOP_RESULTS)/5_1_grt.odb
TOP_PROBE_VARIANT ?= eco_probe
TOP_PROBE_RESULTS := $(WORK)/results/asap7/siu_top/$(TOP_PROBE_VARIANT)

.PHONY: top-eco-probe
top-eco-probe:
	mkdir -p $(TOP_PROBE_RESULTS)
	$(TOP) run FLOW_VARIANT=$(TOP_PROBE_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/lib/eco_netlist.tcl \
	  RUN_LOG_NAME_STEM=eco_netlist SIU_ECO_START=$(TOP_PROBE_START) SIU_ECO_BASE_NETLIST=$(BUILD)/siu_top/synth.v \
	  SIU_ECO_NETLIST=$(BUILD)/siu_top_eco/synth.v SIU_ECO_OUT=$(TOP_PROBE_RESULTS)/eco_netlist.odb
	$(TOP) run FLOW_VARIANT=$(TOP_PROBE_VARIANT) LANE_VIEWS=$(LANE_ECO_RESULTS) \
	  SDC_FILE=$(CURDIR)/constraints/siu_top_eco_flow.sdc RUN_SCRIPT=$(CURDIR)/flow/lib/eco_probe.tcl \
	  RUN_LOG_NAME_STEM=eco_probe SIU_ECO_START=$(TOP_PROBE_START) \
	  SIU_ECO_EDITS=$(TOP_PROBE_RESULTS)/eco_netlist.edits.tcl
	grep -h "FLW-097[34]" $(WORK)/logs/asap7/siu_top/$(TOP_PROBE_VARIANT)/eco_probe.log
