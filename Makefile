FLOW_HOME  ?= /opt/orfs/flow
BUILD      := $(CURDIR)/build
WORK       ?= $(BUILD)/flow
NUM_CORES  := 6

export SIU_ROOT := $(CURDIR)
export TMPDIR   := /tmp

# The platform bars scan flops and clock gates, and DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# A long run can be pinned to a copy of the RTL (RTL_DIR=build/...), so that
# edits in rtl/ during the run wait for the next one instead of restarting it.
RTL_DIR ?= $(CURDIR)/rtl

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(DONT_USE)" SIU_RTL_FILES="$(sort $(wildcard $(abspath $(RTL_DIR))/*.sv))"
LANE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/siu_lane/config.mk
TOP  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/siu_top/config.mk

LANE_RESULTS := $(WORK)/results/asap7/siu_lane/base
TOP_RESULTS  := $(WORK)/results/asap7/siu_top/base
TOP_CLOSED   := $(WORK)/results/asap7/siu_top/closure
OPENROAD     := openroad -no_splash -exit -threads $(NUM_CORES)

.PHONY: all ci-flow lane lane-synth lane-floorplan lane-place lane-check lane-check-fault lane-abstract \
        lane-cts lane-grt lane-route lane-final lane-timing lane-views lane-reserves top-reserves top-reserves-grt top-ir-estimate \
        lane-trial top-trial eco-trials \
        top top-synth top-floorplan top-place top-check top-cts top-grt top-route top-final top-eco top-timing \
        images lane-image top-image clean-lane clean-top

all: lane-final top-final

# PARTITION
lane: lane-place lane-check lane-abstract

lane-synth:
	$(LANE) synth
	mkdir -p $(BUILD)/siu_lane
	cp $(LANE_RESULTS)/1_2_yosys.v $(BUILD)/siu_lane/synth.v

lane-floorplan: lane-synth
	$(LANE) floorplan

lane-place: lane-floorplan
	$(LANE) place
	cp $(LANE_RESULTS)/3_place.odb $(BUILD)/siu_lane/placed.odb

lane-check:
	$(LANE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	$(LANE) run RUN_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share

# The check on the placed partition with one scan input disconnected must
# fail on that chain.
lane-check-fault:
	mkdir -p $(BUILD)/checks
	CHECK_SOURCE_ODB=$(LANE_RESULTS)/3_place.odb CHECK_FAULT_ODB=$(BUILD)/checks/broken_chain.odb \
	  $(OPENROAD) $(CURDIR)/tests/faults/check_broken_chain.tcl
	! $(LANE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault \
	  CHECK_ODB=$(BUILD)/checks/broken_chain.odb > $(BUILD)/checks/check_floorplan_fault.log 2>&1
	grep "^FAIL  chain\|^FAIL  every scan flop" $(BUILD)/checks/check_floorplan_fault.log
	@echo "lane-check-fault: the broken chain is caught"

# Each corner is written in a session of its own, so the fast view keeps its own clock-to-output.
# Sign-off reads the typical view too.
lane-abstract:
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_wc CORNERS=WC
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_bc CORNERS=BC
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_tc CORNERS=TC

# CI: the partition through placement, then the floorplan checks
ci-flow: lane-place lane-check

# PARTITION BACK END
# ORFS skips a stage whose database is newer than its inputs, so each target
# restarts from the last database that is still current.
LANE_REPORTS := $(WORK)/reports/asap7/siu_lane/base

lane-cts: lane-place
	$(LANE) cts

# Global routing stops on overflow, and its congestion report and timing are
# read before detailed routing is started.
lane-grt: lane-cts
	$(LANE) grt

lane-route: lane-grt
	$(LANE) route

lane-final: lane-route
	$(LANE) finish
	$(MAKE) --no-print-directory $(BUILD)/siu_lane/final.odb $(BUILD)/siu_lane/final.png
	$(LANE) elapsed

# Reports, views and copies follow a new final database only, so that the
# top's stages do not run again on views that have not changed.
$(BUILD)/siu_lane/final.odb: $(LANE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory lane-timing lane-views
	cp $(LANE_RESULTS)/1_2_yosys.v $(BUILD)/siu_lane/synth.v
	cp $(LANE_RESULTS)/6_final.gds $(BUILD)/siu_lane/final.gds
	cp $(LANE_RESULTS)/6_final.def $(BUILD)/siu_lane/final.def
	cp $(LANE_RESULTS)/siu_lane.lef $(LANE_RESULTS)/siu_lane_WC.lib $(LANE_RESULTS)/siu_lane_TC.lib \
	  $(LANE_RESULTS)/siu_lane_BC.lib $(BUILD)/siu_lane/
	cp $< $@

# One session for each mode and corner, each on the extracted parasitics
lane-timing:
	for mode in func shift; do for corner in WC BC; do \
	  $(LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/corner_timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner \
	    SIU_MODE=$$mode CORNERS=$$corner || exit 1; \
	done; done
	head -qn1 $(LANE_REPORTS)/6_timing_*.rpt

# Setup slack of the stages that the ECOs change, on the routed partition at SS
lane-reserves:
	$(LANE) run RUN_SCRIPT=$(CURDIR)/scripts/stage_slack.tcl RUN_LOG_NAME_STEM=stage_slack CORNERS=WC

top-reserves:
	$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/stage_slack.tcl RUN_LOG_NAME_STEM=stage_slack CORNERS=WC

# The same on the top's global routes, and an estimate of its static drop
# there, as a floorplan is judged before detailed routing. The partitions
# draw the power of their own sign-off run (43.7 mW in partition run 7).
top-reserves-grt:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/stage_slack.tcl RUN_LOG_NAME_STEM=stage_slack_grt SIU_STAGE=grt CORNERS=WC

top-ir-estimate:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/lib/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  SIU_IR_DB=$(TOP_RESULTS)/5_1_grt.odb SIU_IR_PARTITION_MW=43.7 CORNERS=WC
	grep -h -A1 "Worstcase IR drop" $(WORK)/logs/asap7/siu_top/base/ir_estimate.log

# ECO trials: synthesis and the same stage timing, with ideal clocks, in a
# work folder of their own (scripts/eco_trial.sh).
lane-trial:
	$(LANE) synth
	-$(LANE) run RUN_SCRIPT=$(CURDIR)/scripts/stage_slack.tcl RUN_LOG_NAME_STEM=stage_slack CORNERS=WC SIU_STAGE=synth

top-trial:
	$(TOP) synth
	-$(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/stage_slack.tcl RUN_LOG_NAME_STEM=stage_slack CORNERS=WC SIU_STAGE=synth

eco-trials:
	scripts/eco_trial.sh siu_top eco/eco1_whole_pixel.patch
	scripts/eco_trial.sh siu_lane eco/eco2_round_nearest.patch

# Views of the routed partition for the top, one corner a session
lane-views:
	for corner in WC BC TC; do \
	  $(LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    SIU_VIEW_STAGE=6_final CORNERS=$$corner || exit 1; \
	done

# TOP
# The top reads the partition as a black box, through the views last written
# to the partition's results: those of the placed partition for CI, and
# those of the routed partition once lane-final has run.
top: top-place top-check

$(LANE_RESULTS)/siu_lane_BC.lib:
	$(MAKE) lane

top-synth: $(LANE_RESULTS)/siu_lane_BC.lib
	$(TOP) synth
	mkdir -p $(BUILD)/siu_top
	cp $(TOP_RESULTS)/1_2_yosys.v $(BUILD)/siu_top/synth.v

top-floorplan: top-synth
	$(TOP) floorplan

top-place: top-floorplan
	$(TOP) place
	cp $(TOP_RESULTS)/3_place.odb $(BUILD)/siu_top/placed.odb

top-check:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	$(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share

# TOP BACK END
# The routed partition comes first, so that every stage of the top reads its views.

top-cts: top-place
	$(TOP) cts

top-grt: top-cts
	$(TOP) grt

top-route: top-grt
	$(TOP) route

top-final: lane-final top-route
	$(TOP) finish
	$(MAKE) --no-print-directory $(BUILD)/siu_top/final.odb $(BUILD)/siu_top/final.png
	$(TOP) elapsed

$(BUILD)/siu_top/final.odb: $(TOP_CLOSED)/6_final.odb
	$(MAKE) --no-print-directory top-timing
	cp $(TOP_RESULTS)/1_2_yosys.v $(BUILD)/siu_top/synth.v
	cp $(TOP_CLOSED)/6_final.gds $(BUILD)/siu_top/final.gds
	cp $(TOP_CLOSED)/6_final.def $(BUILD)/siu_top/final.def
	cp $< $@

# ROUTED ECO OF THE TOP
# Flavour swaps on the routed top, timed on its extraction
# (flow/lib/route_eco.tcl), written as a flow variant of its own, which the
# flow then reports and streams to GDS. Swaps keep every wire. In top run 18
# the swaps alone leave hold at FF at +0.9 ps. Delay cells ("flavour hold")
# were needed in top run 17 (-7.0 ps at the register files' write inputs),
# but in run 18 their rerouted neighbours stopped detailed routing twice on
# a setup buffer register's pin without an access point, where the stage
# falls back to routing every signal net again.
TOP_ECO = $(TOP) FLOW_VARIANT=closure

$(TOP_CLOSED)/6_final.odb: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_CLOSED)
	$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=route_eco \
	  SIU_ECO_START=$(TOP_RESULTS)/6_final.odb SIU_ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	  SIU_ECO_EDITS= SIU_ECO_REPAIR=flavour
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_CLOSED)/6_1_fill.sdc
	$(TOP_ECO) do-6_report do-gds
	cp $(TOP_CLOSED)/6_1_fill.sdc $(TOP_CLOSED)/6_final.sdc

top-eco: $(TOP_CLOSED)/6_final.odb

top-timing:
	for mode in func shift; do for corner in WC BC; do \
	  $(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/lib/corner_timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner \
	    SIU_MODE=$$mode CORNERS=$$corner || exit 1; \
	done; done
	head -qn1 $(WORK)/reports/asap7/siu_top/closure/6_timing_*.rpt

# LAYOUT PICTURES
KIT_LEF   := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_LEFS := $(CELL_LEFS) $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeregfile_32x46.lef
TOP_LEFS  := $(CELL_LEFS) $(KIT_LEF)/fakeregfile_64x64.lef $(LANE_RESULTS)/siu_lane.lef

images: lane-image top-image
lane-image: $(BUILD)/siu_lane/placed.png
top-image: $(BUILD)/siu_top/placed.png

$(BUILD)/%/final.png: $(BUILD)/%/final.def
	QT_QPA_PLATFORM=offscreen klayout -z -r $(CURDIR)/flow/lib/image.py -rd def_file=$< \
	  -rd lef_files="$(if $(filter siu_lane,$*),$(LANE_LEFS),$(TOP_LEFS))" -rd image_file=$@

$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb
	echo "read_db $<; write_def $(BUILD)/$*/placed.def" > $(BUILD)/$*/write_def.tcl
	$(OPENROAD) $(BUILD)/$*/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -r $(CURDIR)/flow/lib/image.py -rd def_file=$(BUILD)/$*/placed.def \
	  -rd lef_files="$(if $(filter siu_lane,$*),$(LANE_LEFS),$(TOP_LEFS))" -rd image_file=$@

# Static drop map of each rail of the top, from the folder of a sign-off run
.PHONY: drop-map
SIGNOFF_RUN ?= $(BUILD)/signoff/siu_top
PYTHON_EXE  ?= python3

drop-map:
	mkdir -p $(BUILD)/siu_top
	for net in VDD VSS; do \
	  $(PYTHON_EXE) scripts/drop_map.py $(SIGNOFF_RUN) --net $$net --out $(BUILD)/siu_top/drop_map_$$net.png || exit 1; \
	done

clean-lane:
	$(LANE) clean_all
clean-top:
	$(TOP) clean_all

# CHECKS
.PHONY: ci test-model bench xcheck xcheck-fault

ci:
	scripts/ci.sh

test-model:
	python3 -m pytest -q model

bench:
	signoff run signoff/siu_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

xcheck:
	FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh

xcheck-fault:
	FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh --fault

# The bench with checkers bound inside the design, which the sign-off's bench may not hold
.PHONY: internal-checks internal-checks-fault

internal-checks:
	tests/internal/run.sh

internal-checks-fault:
	tests/internal/run.sh --fault

# OWN SIGN-OFF SCRIPTS
.PHONY: scan-shift scan-shift-fault flat-timing flat-timing-fault targets targets-fault

scan-shift:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift/run.sh

scan-shift-fault:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift/run.sh --fault swap

flat-timing:
	FLOW_HOME=$(FLOW_HOME) scripts/flat_timing.sh

# The own checks on the revision with both ECOs: its databases, sign-off runs
# and patched RTL copy (make eco-source).
.PHONY: scan-shift-eco xcheck-eco flat-timing-eco

scan-shift-eco:
	SIU_REVISION=eco FLOW_HOME=$(FLOW_HOME) scripts/scan_shift/run.sh

xcheck-eco:
	SIU_REVISION=eco FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh

flat-timing-eco:
	SIU_REVISION=eco FLOW_HOME=$(FLOW_HOME) scripts/flat_timing.sh

flat-timing-fault:
	FLOW_HOME=$(FLOW_HOME) scripts/flat_timing.sh --fault

targets:
	scripts/targets.sh

targets-fault:
	scripts/targets.sh --fault

# Hand-off views of every level, after its sign-off run
.PHONY: handoff
HANDOFF_LEVELS ?= siu_lane siu_top siu_lane_eco siu_top_eco

handoff:
	scripts/handoff.sh $(HANDOFF_LEVELS)

# Cells per unit at synthesis and as placed, for the plan's tables
.PHONY: cell-budget
cell-budget:
	$(OPENROAD) scripts/cell_budget.tcl

# SIGN-OFF
# Both levels to GDS, the sign-off command on each, then the own checks. The
# script runs every item after a failure, prints one line for each and fails
# if any item did. SIGNOFF_JOBS is the sign-off command's -j.
SIGNOFF_JOBS ?= 4

.PHONY: signoff

signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) FLOW_HOME=$(FLOW_HOME) scripts/signoff.sh


# ECO REVISION
include eco/rtl.mk
include eco/layout.mk

# The revised partition: the base's routed partition with the netlist edits,
# legalized and routed by the routed ECO stage in the flow variant eco, then
# reported, streamed and given its views, one corner a session.
LANE_ECO = $(LANE) FLOW_VARIANT=eco

.PHONY: lane-eco-route lane-eco-swaps lane-eco-final

# A second pass swaps flavours on the routed edit's own extraction, where
# the first pass had only global routes for the new nets (ECO 2 read
# -51.7 ps after the first pass, on the rounding increment).
lane-eco-route: lane-eco-netlist
	$(LANE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=route_eco \
	  SIU_ECO_START=$(BUILD)/siu_lane/final.odb SIU_ECO_SPEF=$(LANE_RESULTS)/6_final.spef \
	  SIU_ECO_EDITS=$(LANE_ECO_RESULTS)/eco_netlist.edits.tcl SIU_ECO_REPAIR="flavour hold"
	$(MAKE) --no-print-directory lane-eco-swaps

lane-eco-swaps:
	$(LANE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=route_eco_swaps \
	  SIU_ECO_START=$(LANE_ECO_RESULTS)/6_1_fill.odb SIU_ECO_SPEF=$(LANE_ECO_RESULTS)/6_1_fill_eco.spef \
	  SIU_ECO_EDITS= SIU_ECO_REPAIR=flavour
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/6_1_fill.sdc
	$(LANE_ECO) do-6_report do-gds
	cp $(LANE_ECO_RESULTS)/6_1_fill.sdc $(LANE_ECO_RESULTS)/6_final.sdc

lane-eco-final: lane-eco-route
	for corner in WC BC TC; do \
	  $(LANE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    SIU_VIEW_STAGE=6_final CORNERS=$$corner || exit 1; \
	done
	mkdir -p $(BUILD)/siu_lane_eco
	cp $(LANE_ECO_RESULTS)/6_final.odb $(BUILD)/siu_lane_eco/final.odb
	cp $(LANE_ECO_RESULTS)/6_final.gds $(BUILD)/siu_lane_eco/final.gds
	cp $(LANE_ECO_RESULTS)/siu_lane.lef $(LANE_ECO_RESULTS)/siu_lane_WC.lib $(LANE_ECO_RESULTS)/siu_lane_TC.lib \
	  $(LANE_ECO_RESULTS)/siu_lane_BC.lib $(BUILD)/siu_lane_eco/

# The revised top: the signed-off top with ECO 1's netlist edits, timed and
# routed with the revised partition's views, and with the compaction pick at
# the clock's bound, since ECO 1 takes the reserve kept there.
# The revision's routing runs alone once the base top is signed off, so it
# takes more threads than the other stages (a run repeats exactly only at
# its own thread count).
TOP_ECO_CORES    := 12
TOP_ECO_REVISION = $(TOP) FLOW_VARIANT=eco LANE_VIEWS=$(LANE_ECO_RESULTS) \
                   SDC_FILE=$(CURDIR)/constraints/siu_top_eco_flow.sdc NUM_CORES=$(TOP_ECO_CORES)

.PHONY: top-eco-route top-eco-swaps top-eco-sizes top-eco-hold top-eco-final

# The revised partition's views are made once, by lane-eco-final, so that
# make signoff does not route the revised partition a second time here.
$(LANE_ECO_BUILD)/siu_lane_WC.lib:
	$(MAKE) --no-print-directory lane-eco-final

# The first pass also puts a buffer at each partition input of a net that
# reaches several partitions, whose slew the partitions' views do not show.
top-eco-route: top-eco-netlist $(LANE_ECO_BUILD)/siu_lane_WC.lib
	$(TOP_ECO_REVISION) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=route_eco \
	  SIU_ECO_START=$(BUILD)/siu_top/final.odb SIU_ECO_SPEF=$(TOP_CLOSED)/6_final.spef \
	  SIU_ECO_EDITS=$(TOP_ECO_RESULTS)/eco_netlist.edits.tcl SIU_ECO_REPAIR="flavour hold partition"
	$(MAKE) --no-print-directory top-eco-swaps

# The second pass at the top also buffers the nets that its extraction finds
# over their slew limit, and a third sizes the gates of the paths that still
# fail on the second pass's extraction.
top-eco-swaps:
	$(TOP_ECO_REVISION) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=route_eco_swaps \
	  SIU_ECO_START=$(TOP_ECO_RESULTS)/6_1_fill.odb SIU_ECO_SPEF=$(TOP_ECO_RESULTS)/6_1_fill_eco.spef \
	  SIU_ECO_EDITS= SIU_ECO_REPAIR="flavour slew"
	$(MAKE) --no-print-directory top-eco-sizes

top-eco-sizes:
	$(TOP_ECO_REVISION) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=route_eco_sizes \
	  SIU_ECO_START=$(TOP_ECO_RESULTS)/6_1_fill.odb SIU_ECO_SPEF=$(TOP_ECO_RESULTS)/6_1_fill_eco.spef \
	  SIU_ECO_EDITS= SIU_ECO_REPAIR=size
	$(MAKE) --no-print-directory top-eco-hold

# The signal nets routed again beside the clock wires add to their
# capacitance, so some capture clocks arrive a few ps later than in the
# base. Scan paths that the base held at under 2 ps at FF then miss hold,
# and a fourth pass puts delay cells on them.
top-eco-hold:
	$(TOP_ECO_REVISION) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=route_eco_hold \
	  SIU_ECO_START=$(TOP_ECO_RESULTS)/6_1_fill.odb SIU_ECO_SPEF=$(TOP_ECO_RESULTS)/6_1_fill_eco.spef \
	  SIU_ECO_EDITS= SIU_ECO_REPAIR=hold
	cp $(TOP_CLOSED)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(TOP_ECO_REVISION) do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc

top-eco-final: top-eco-route
	mkdir -p $(BUILD)/siu_top_eco
	cp $(TOP_ECO_RESULTS)/6_final.odb $(BUILD)/siu_top_eco/final.odb
	cp $(TOP_ECO_RESULTS)/6_final.gds $(BUILD)/siu_top_eco/final.gds

# GLOBAL ROUTING CONGESTION MAP
# Of the top's global routes (GRT_DB), drawn from the GUI's heat map table.
# The GUI needs a display, which xvfb-run gives.
GRT_DB         ?= $(TOP_RESULTS)/5_1_grt.odb
CONGESTION_MAP ?= $(BUILD)/siu_top/congestion
.PHONY: top-congestion
top-congestion:
	mkdir -p $(dir $(CONGESTION_MAP))
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  SIU_GRT_DB=$(GRT_DB) SIU_MAP_STEM=$(CONGESTION_MAP) \
	  xvfb-run -a openroad -no_splash -threads $(NUM_CORES) -gui $(CURDIR)/flow/lib/congestion_map.tcl
	$(PYTHON_EXE) scripts/congestion_map.py $(CONGESTION_MAP) --title "siu_top, global routing usage per gcell" \
	  --out $(CONGESTION_MAP).png
