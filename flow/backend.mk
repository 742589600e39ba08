# Partition back end: clock tree, routing, routing repair, fill and GDS

.PHONY: partition-cts partition-route partition-final partition-gds

BACKEND_COMMON := $(PARTITION_SETUP) $(PARTITION_SDC) flow/common/corners.tcl flow/common/backend_report.tcl

# Detailed routing runs on its own pinned thread count, so that a rerun repeats:
# eight for the partition and twelve for the top, whose routes take about two
# hours on eight. The setting overrides a THREADS given on the command line, and is private,
# because make would otherwise pass it on to every stage that it builds on
# the way.
ROUTE_THREADS ?= 8
TOP_ROUTE_THREADS ?= 12

partition-cts: $(PARTITION)/cts.odb
partition-route: $(PARTITION)/droute.odb
partition-final: $(PARTITION)/final.gds $(PARTITION)/final.png

$(PARTITION)/cts.stamp: $(PARTITION)/place.odb $(BACKEND_COMMON) flow/vnm_partition/cts.tcl
$(PARTITION)/groute.stamp: $(PARTITION)/cts.odb $(BACKEND_COMMON) flow/vnm_partition/groute.tcl
$(PARTITION)/droute.stamp: $(PARTITION)/groute.odb $(BACKEND_COMMON) flow/vnm_partition/droute.tcl
$(PARTITION)/eco.stamp: $(PARTITION)/droute.odb $(BACKEND_COMMON) flow/vnm_partition/eco.tcl
$(PARTITION)/final.stamp: $(PARTITION)/eco.odb $(BACKEND_COMMON) flow/vnm_partition/final.tcl

$(PARTITION)/droute.odb: private override THREADS := $(ROUTE_THREADS)
$(PARTITION)/eco.odb: private override THREADS := $(ROUTE_THREADS)


# Draw the routed partition
$(PARTITION)/final.png: $(PARTITION)/final.odb flow/common/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ $(OPENROAD) -exit -no_init flow/common/image.tcl 2>&1 | tee $(PARTITION)/final_image.log \
	  | { grep --line-buffered -E "^(flow|Error|\[ERROR)" || true; }

# Stream the GDS: KLayout reads the DEF through the kit's LEFs and merges the
# cells' layouts from the platform copy. The fakeram macros have no layout in
# the kit and stay empty cells.
KLAYOUT_GDS := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x64.lef

$(PARTITION)/klayout.lyt: $(PLATFORM)/ready
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(PARTITION)

# The final stage writes final.def beside final.odb, so the GDS follows the database
$(PARTITION)/final.gds: $(PARTITION)/final.odb $(PARTITION)/klayout.lyt
	@echo "flow: vnm_partition gds started $$(date +%T)"
	GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=vnm_partition \
	  -rd in_def=$(PARTITION)/final.def -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(PARTITION)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PARTITION)/gds.log
	scripts/check_no_256x128.sh $@
	@echo "flow: vnm_partition gds finished $$(date +%T)"

partition-gds: $(PARTITION)/final.gds

# Top back end, on the routed partition's views and layout

.PHONY: top-cts top-route top-final top-gds top-views

TOP_BACKEND := $(TOP_SETUP) $(TOP_SDC) flow/common/corners.tcl flow/common/backend_report.tcl

top-cts: $(TOP)/cts.odb
top-route: $(TOP)/droute.odb
top-final: $(TOP)/final.gds $(TOP)/final.png top-views
top-gds: $(TOP)/final.gds

$(TOP)/cts.stamp: $(TOP)/place.odb $(TOP_BACKEND) flow/bhangra_vnm/cts.tcl flow/bhangra_vnm/restitch.tcl flow/common/hold_buffers.tcl \
  flow/bhangra_vnm/density.tcl
$(TOP)/groute.stamp: $(TOP)/cts.odb $(TOP_BACKEND) flow/bhangra_vnm/groute.tcl flow/bhangra_vnm/density.tcl
$(TOP)/droute.stamp: $(TOP)/groute.odb $(TOP_BACKEND) flow/bhangra_vnm/droute.tcl
$(TOP)/eco_repair.stamp: $(TOP)/droute.odb $(TOP_BACKEND) flow/bhangra_vnm/eco_repair.tcl flow/bhangra_vnm/crossing.tcl \
  flow/common/hold_buffers.tcl flow/bhangra_vnm/density.tcl
$(TOP)/eco.stamp: $(TOP)/eco_repair.odb $(TOP_BACKEND) flow/bhangra_vnm/eco.tcl
$(TOP)/final.stamp: $(TOP)/eco.odb $(TOP_BACKEND) flow/bhangra_vnm/final.tcl

$(TOP)/droute.odb: private override THREADS := $(TOP_ROUTE_THREADS)
$(TOP)/eco.odb: private override THREADS := $(TOP_ROUTE_THREADS)

# Draw the routed top
$(TOP)/final.png: $(TOP)/final.odb flow/common/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ $(OPENROAD) -exit -no_init flow/common/image.tcl 2>&1 | tee $(TOP)/final_image.log \
	  | { grep --line-buffered -E "^(flow|Error|\[ERROR)" || true; }

$(TOP)/klayout.lyt: $(PLATFORM)/ready $(PARTITION)/views/vnm_partition.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KLAYOUT_LEFS) $(PARTITION)/views/vnm_partition.lef --reference-dir $(TOP)

# Stream the top's GDS with the partition's layout merged in place of its
# abstract. Both layouts hold the standard cells, which KLayout merges by name.
$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/klayout.lyt $(PARTITION)/final.gds
	@echo "flow: bhangra_vnm gds started $$(date +%T)"
	GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=bhangra_vnm \
	  -rd in_def=$(TOP)/final.def -rd in_files="$(KLAYOUT_GDS) $(PARTITION)/final.gds" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/gds.log
	scripts/check_no_256x128.sh $@
	@echo "flow: bhangra_vnm gds finished $$(date +%T)"

# Top hand-off views from the final database and its extraction, one corner
# a session, with the abstract and the pin order from the slow session
TOP_VIEWS := $(foreach corner,$(CORNERS),$(TOP)/views/bhangra_vnm_$(corner).lib)

top-views: $(TOP_VIEWS)

$(TOP)/views.sdc: $(TOP_SDC)
	grep -v "set_driving_cell" $< > $@

$(TOP)/views.stamp: $(TOP)/final.odb $(TOP)/views.sdc $(TOP_SETUP) flow/bhangra_vnm/views.tcl

$(TOP)/views/bhangra_vnm_%.lib: $(TOP)/views.stamp
	@mkdir -p $(@D)
	CORNER=$* $(OPENROAD) -exit -no_init -threads $(THREADS) flow/bhangra_vnm/views.tcl 2>&1 \
	  | tee $(TOP)/views_$*.log | { grep --line-buffered -E "^(flow|Error|\[ERROR)" || true; }

$(TOP)/views/bhangra_vnm.lef $(TOP)/views/bhangra_vnm_pin_order.txt: $(TOP)/views/bhangra_vnm_SS.lib
