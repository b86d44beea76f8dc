FLOW_HOME  ?= /opt/orfs/flow
BUILD      := $(CURDIR)/build
WORK       ?= $(BUILD)/flow
NUM_CORES  := 6

export SIU_ROOT := $(CURDIR)
export TMPDIR   := /tmp

# The platform bars scan flops and clock gates, and DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(DONT_USE)"
LANE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/siu_lane/config.mk
TOP  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/siu_top/config.mk

LANE_RESULTS := $(WORK)/results/asap7/siu_lane/base
TOP_RESULTS  := $(WORK)/results/asap7/siu_top/base
OPENROAD     := openroad -no_splash -exit -threads $(NUM_CORES)

.PHONY: all ci-flow lane lane-synth lane-floorplan lane-place lane-check lane-abstract \
        top top-synth top-floorplan top-place top-check images lane-image top-image \
        clean-lane clean-top

all: lane top images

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

# Each corner is written in a session of its own, so the fast view keeps its own clock-to-output.
# Sign-off reads the typical view too.
lane-abstract:
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_wc CORNERS=WC
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_bc CORNERS=BC
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_tc CORNERS=TC

# CI: the partition through placement, then the floorplan checks
ci-flow: lane-place lane-check

# TOP
# The top reads the partition as a black box with the abstract of the placed partition.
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

# LAYOUT PICTURES
KIT_LEF   := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_LEFS := $(CELL_LEFS) $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeregfile_32x46.lef
TOP_LEFS  := $(CELL_LEFS) $(KIT_LEF)/fakeregfile_64x64.lef $(LANE_RESULTS)/siu_lane.lef

images: lane-image top-image
lane-image: $(BUILD)/siu_lane/placed.png
top-image: $(BUILD)/siu_top/placed.png

$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb
	echo "read_db $<; write_def $(BUILD)/$*/placed.def" > $(BUILD)/$*/write_def.tcl
	$(OPENROAD) $(BUILD)/$*/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -r $(CURDIR)/flow/lib/image.py -rd def_file=$(BUILD)/$*/placed.def \
	  -rd lef_files="$(if $(filter siu_lane,$*),$(LANE_LEFS),$(TOP_LEFS))" -rd image_file=$@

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
