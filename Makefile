# Bhangra-VNM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM := build/platform/asap7
FLOW_BUILD ?= build/flow
PARTITION := $(FLOW_BUILD)/vnm_partition
TOP := $(FLOW_BUILD)/bhangra_vnm

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
CLOCK_PERIOD := 909

export PLATFORM THREADS CLOCK_PERIOD FLOW_BUILD
export FLOW_DIR := flow
export QT_QPA_PLATFORM := offscreen

.PHONY: all platform synth partition top views ci-flow check-platform check-flow check-floorplan check-top clean-flow
all: partition top

-include model/model.mk

# Refresh a stamp only when the content of its inputs changes, so that a
# stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: $@ changed"; fi
endef

%.stamp: FORCE
	$(stamp)

FORCE:

# Run one openroad stage of a level
define openroad_stage
	@echo "flow: $(1) $(2) started $$(date +%T)"
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(1)/$(2).tcl 2>&1 | tee $(FLOW_BUILD)/$(1)/$(2).log \
	  | { grep --line-buffered -E "^(flow|Error|\[ERROR)" || true; }
	@echo "flow: $(1) $(2) finished $$(date +%T)"
endef

# Platform copy without the withdrawn macro
platform: $(PLATFORM)/ready

$(PLATFORM)/ready: flow/common/platform.sh scripts/check_no_256x128.sh
	flow/common/platform.sh $(PLATFORM_SOURCE) $(PLATFORM)
	scripts/check_no_256x128.sh $(PLATFORM)
	touch $@

check-platform: $(PLATFORM)/ready
	scripts/check_no_256x128.sh $(PLATFORM) $(wildcard $(FLOW_BUILD)/*/synth.v $(FLOW_BUILD)/*/*.gds)

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) flow/common/synth.tcl flow/common/abc_speed.script flow/common/cell_report.py $(PLATFORM)/ready

synth: $(PARTITION)/synth.v $(TOP)/synth.v

$(PARTITION)/synth.stamp: $(SYNTH_INPUTS)
$(TOP)/synth.stamp: $(SYNTH_INPUTS)

$(FLOW_BUILD)/%/synth.v: $(FLOW_BUILD)/%/synth.stamp
	@echo "flow: $* synthesis started $$(date +%T)"
	DESIGN=$* OUT_DIR=$(FLOW_BUILD)/$* RTL_FILES="$(RTL_FILES)" \
	  BLACK_BOXES="$(if $(filter bhangra_vnm,$*),vnm_partition)" \
	  $(YOSYS) -q -l $(FLOW_BUILD)/$*/synth.log -c flow/common/synth.tcl
	$(PYTHON) flow/common/cell_report.py $(FLOW_BUILD)/$*/synth_stat.json $(FLOW_BUILD)/$*/synth_modules.txt \
	  $(FLOW_BUILD)/$*/synth.v > $(FLOW_BUILD)/$*/cells.txt
	@cat $(FLOW_BUILD)/$*/cells.txt
	scripts/check_no_256x128.sh $@
	@echo "flow: $* synthesis finished $$(date +%T)"

# Partition stages
PARTITION_SETUP := flow/common/setup.tcl flow/vnm_partition/setup.tcl $(PLATFORM)/ready
PARTITION_SDC := constraints/vnm_partition.func.sdc

partition: $(PARTITION)/place.odb $(PARTITION)/placed.png

$(PARTITION)/floorplan.stamp: $(PARTITION)/synth.v $(PARTITION_SETUP) flow/vnm_partition/floorplan.tcl flow/common/scan.tcl
$(PARTITION)/pdn.stamp: $(PARTITION)/floorplan.odb $(PARTITION_SETUP) flow/vnm_partition/pdn.tcl
$(PARTITION)/pins.stamp: $(PARTITION)/pdn.odb $(PARTITION_SETUP) flow/vnm_partition/pins.tcl
$(PARTITION)/place.stamp: $(PARTITION)/pins.odb $(PARTITION_SETUP) $(PARTITION_SDC) flow/vnm_partition/place.tcl flow/common/report.tcl flow/common/stitch.tcl flow/common/vt.tcl

$(PARTITION)/%.odb: $(PARTITION)/%.stamp
	$(call openroad_stage,vnm_partition,$*)

# Draw a placed level in a session of its own
$(FLOW_BUILD)/%/placed.png: $(FLOW_BUILD)/%/place.odb flow/common/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ $(OPENROAD) -exit -no_init flow/common/image.tcl 2>&1 \
	  | { grep -E "^(flow|Error|\[ERROR)" || true; }

# Partition views from the routed partition and its extracted parasitics,
# one corner a session. The final stage writes final.spef beside final.odb.
CORNERS := SS TT FF
PARTITION_VIEWS := $(foreach corner,$(CORNERS),$(PARTITION)/views/vnm_partition_$(corner).lib)

views: $(PARTITION_VIEWS)

$(PARTITION)/views.sdc: $(PARTITION_SDC)
	grep -v "set_driving_cell" $< > $@

$(PARTITION)/views.stamp: $(PARTITION)/final.odb $(PARTITION)/views.sdc $(PARTITION_SETUP) flow/vnm_partition/views.tcl

$(PARTITION)/views/vnm_partition_%.lib: $(PARTITION)/views.stamp
	@mkdir -p $(@D)
	CORNER=$* $(OPENROAD) -exit -no_init -threads $(THREADS) flow/vnm_partition/views.tcl 2>&1 \
	  | tee $(PARTITION)/views_$*.log | { grep --line-buffered -E "^(flow|Error|\[ERROR)" || true; }

$(PARTITION)/views/vnm_partition.lef: $(PARTITION)/views/vnm_partition_SS.lib

# Top stages, on the partition's views
TOP_SETUP := flow/common/setup.tcl flow/bhangra_vnm/setup.tcl $(PLATFORM)/ready $(PARTITION_VIEWS) $(PARTITION)/views/vnm_partition.lef
TOP_SDC := constraints/bhangra_vnm.func.sdc

top: $(TOP)/place.odb $(TOP)/placed.png

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP_SETUP) flow/bhangra_vnm/floorplan.tcl flow/common/scan.tcl
$(TOP)/pdn.stamp: $(TOP)/floorplan.odb $(TOP_SETUP) flow/bhangra_vnm/pdn.tcl
$(TOP)/pins.stamp: $(TOP)/pdn.odb $(TOP_SETUP) flow/bhangra_vnm/pins.tcl
$(TOP)/place.stamp: $(TOP)/pins.odb $(TOP_SETUP) $(TOP_SDC) flow/bhangra_vnm/place.tcl flow/common/report.tcl flow/common/stitch.tcl flow/common/vt.tcl flow/common/fanout.tcl \
  flow/bhangra_vnm/crossing.tcl flow/bhangra_vnm/density.tcl

$(TOP)/%.odb: $(TOP)/%.stamp
	$(call openroad_stage,bhangra_vnm,$*)

# Checks of a placed level
check-floorplan: $(PARTITION)/place.odb
	@echo "flow: checking the partition floorplan and scan"
	CHECK_LEVEL=vnm_partition CHECK_DB=$(PARTITION)/place.odb \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(PARTITION)/check_floorplan.log \
	  | grep -E "^(FAIL|chain|check_floorplan|Error)"

check-flow: $(PARTITION)/place.odb
	@echo "flow: checking the partition's constraints, macros and supplies"
	CHECK_LEVEL=vnm_partition CHECK_DB=$(PARTITION)/place.odb CHECK_SDC=$(PARTITION_SDC) \
	  $(OPENROAD) -exit -no_init scripts/check_flow.tcl 2>&1 | tee $(PARTITION)/check_flow.log \
	  | grep -E "^(FAIL|check_flow|Error)"

check-top: $(TOP)/place.odb
	@echo "flow: checking the top"
	CHECK_LEVEL=bhangra_vnm CHECK_DB=$(TOP)/place.odb CHECK_SDC=$(TOP_SDC) \
	  $(OPENROAD) -exit -no_init scripts/check_flow.tcl 2>&1 | tee $(TOP)/check_flow.log \
	  | grep -E "^(FAIL|check_flow|Error)"
	CHECK_LEVEL=bhangra_vnm CHECK_DB=$(TOP)/place.odb \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log \
	  | grep -E "^(FAIL|chain|check_floorplan|Error)"

# Continuous integration: the partition through placement with its checks,
# and the top's netlist for the early sign-off run
ci-flow: check-platform check-flow check-floorplan $(TOP)/synth.v
	scripts/check_no_256x128.sh $(PLATFORM) $(PARTITION)/synth.v $(TOP)/synth.v
	@echo "flow: ci-flow passed $$(date +%T)"

clean-flow:
	rm -rf $(FLOW_BUILD)

-include flow/backend.mk
-include scripts/test.mk
-include scripts/signoff.mk
-include scripts/signoff_layout.mk

# Every level from a clean checkout to GDS, the sign-off command at each level
# and the project's own checks. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	JOBS=$(THREADS) scripts/signoff_all.sh
