# Layout checks and flat timing for sign-off

STA ?= sta
LAYOUT_OUT ?= build/signoff_layout

LAYOUT_PARTITION_DB ?= $(PARTITION)/final.odb
LAYOUT_PARTITION_NETLIST ?= $(PARTITION)/final.v
LAYOUT_PARTITION_GDS ?= $(PARTITION)/final.gds
LAYOUT_TOP_DB ?= $(TOP)/final.odb
LAYOUT_TOP_NETLIST ?= $(TOP)/final.v
LAYOUT_TOP_GDS ?= $(TOP)/final.gds

FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_PARTITION_NETLIST ?= $(PARTITION)/final.v
FLAT_PARTITION_SPEF ?= $(PARTITION)/final.spef

# Make the top's bad inputs from its placed database
LAYOUT_TOP_PLACED ?= $(TOP)/place.odb
LAYOUT_CASES := $(LAYOUT_OUT)/cases

.PHONY: check-layout-partition check-layout-top flat-timing-func flat-timing-shift
.PHONY: check-layout-selftest flat-timing-selftest signoff-layout-selftest

# Run the layout check of one level: level, database, netlist, GDS, log name
define check_layout
	@mkdir -p $(LAYOUT_OUT)
	@echo "layout: checking $(1) in $(2)"
	CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_NETLIST="$(3)" CHECK_GDS="$(4)" \
	  $(OPENROAD) -exit -no_init scripts/check_layout.tcl 2>&1 | tee $(LAYOUT_OUT)/$(5).log \
	  | grep -E "^(pass|FAIL|check_layout|check_no_256x128)"
	@grep -q "^check_layout: $(1), all passed" $(LAYOUT_OUT)/$(5).log
endef

check-layout-partition:
	$(call check_layout,vnm_partition,$(LAYOUT_PARTITION_DB),$(LAYOUT_PARTITION_NETLIST),$(LAYOUT_PARTITION_GDS),layout_partition)

check-layout-top:
	$(call check_layout,bhangra_vnm,$(LAYOUT_TOP_DB),$(LAYOUT_TOP_NETLIST),$(LAYOUT_TOP_GDS),layout_top)

# Run flat timing of one mode, setup at SS and hold at FF, each in a session of
# its own. Both corners run before the verdict.
FLAT_FILES = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF)

flat-timing-func flat-timing-shift: flat-timing-%:
	@mkdir -p $(LAYOUT_OUT)
	@status=0; \
	for corner in SS FF; do \
	  log=$(LAYOUT_OUT)/flat_$*_$$corner.log; \
	  echo "layout: flat timing $* $$corner started $$(date +%T)"; \
	  $(FLAT_FILES) FLAT_MODE=$* FLAT_CORNER=$$corner FLAT_OUT=$(LAYOUT_OUT) \
	    $(STA) -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(pass|FAIL|flat_timing)" $$log; \
	  grep -q "^flat_timing: $* $$corner passed" $$log || status=1; \
	done; \
	exit $$status

# Expect a check to fail with a given line: log name, expected line, command
define expect_failure
	@echo "selftest: $(1) started $$(date +%T)"
	@if $(3) > $(LAYOUT_CASES)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed a bad input"; exit 1; fi
	@grep -E "^FAIL: $(2)" $(LAYOUT_CASES)/$(1).log | head -1
	@grep -q -E "^FAIL: $(2)" $(LAYOUT_CASES)/$(1).log || { echo "selftest: $(1) failed without the expected line"; exit 1; }
	@echo "selftest: $(1) failed as expected"
endef

# Make one bad database: fault, source database, target, extra settings
define make_fault
	@mkdir -p $(LAYOUT_CASES)
	FAULT=$(1) FAULT_IN=$(2) FAULT_OUT=$(3) $(4) $(OPENROAD) -exit -no_init tests/cases/layout_faults.tcl \
	  > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
endef

# Check one bad layout: level, database, netlist, GDS, extra settings
layout_check = CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_NETLIST="$(3)" CHECK_GDS="$(4)" $(5) \
  $(OPENROAD) -exit -no_init scripts/check_layout.tcl

# Make each bad input, and expect each check to fail on its own fault
check-layout-selftest:
	$(call make_fault,slvt,$(LAYOUT_PARTITION_DB),$(LAYOUT_CASES)/partition_slvt.odb)
	$(call make_fault,utilization,$(LAYOUT_PARTITION_DB),$(LAYOUT_CASES)/partition_utilization.odb)
	$(call make_fault,pin,$(LAYOUT_PARTITION_DB),$(LAYOUT_CASES)/partition_pin.odb,FAULT_PIN=tx_lk0_valid)
	$(call make_fault,channel,$(LAYOUT_TOP_PLACED),$(LAYOUT_CASES)/top_channel.odb)
	$(call make_fault,aspect,$(LAYOUT_TOP_PLACED),$(LAYOUT_CASES)/top_aspect.odb)
	$(call make_fault,pin,$(LAYOUT_TOP_PLACED),$(LAYOUT_CASES)/top_pin.odb,FAULT_PIN=apb_psel)
	$(call make_fault,netlist,$(LAYOUT_TOP_PLACED),$(LAYOUT_CASES)/top_placed.v)
	{ cat constraints/vnm_partition.func.sdc; echo "set_max_transition -clock_path 60 [all_clocks]"; } \
	  > $(LAYOUT_CASES)/clock_path_limit.sdc
	printf 'module withdrawn_macro ();\n  fakeram_256x128 u_ram ();\nendmodule\n' > $(LAYOUT_CASES)/withdrawn_macro.v
	$(call expect_failure,partition_slvt,SLVT share,$(call layout_check,vnm_partition,$(LAYOUT_CASES)/partition_slvt.odb,$(LAYOUT_PARTITION_NETLIST),$(LAYOUT_PARTITION_GDS)))
	$(call expect_failure,partition_utilization,utilization,$(call layout_check,vnm_partition,$(LAYOUT_CASES)/partition_utilization.odb,$(LAYOUT_PARTITION_NETLIST),$(LAYOUT_PARTITION_GDS)))
	$(call expect_failure,partition_pin,every signal pin is on its edge .*tx_lk0_valid on south,$(call layout_check,vnm_partition,$(LAYOUT_CASES)/partition_pin.odb,$(LAYOUT_PARTITION_NETLIST),$(LAYOUT_PARTITION_GDS)))
	$(call expect_failure,partition_sdc,.*clock-path transition limit,$(call layout_check,vnm_partition,$(LAYOUT_PARTITION_DB),$(LAYOUT_PARTITION_NETLIST),$(LAYOUT_PARTITION_GDS),CHECK_SDC=$(LAYOUT_CASES)/clock_path_limit.sdc))
	$(call expect_failure,partition_withdrawn_macro,no fakeram_256x128,$(call layout_check,vnm_partition,$(LAYOUT_PARTITION_DB),$(LAYOUT_PARTITION_NETLIST) $(LAYOUT_CASES)/withdrawn_macro.v,$(LAYOUT_PARTITION_GDS)))
	$(call expect_failure,top_channel,channel between u_part2 and u_part3,$(call layout_check,bhangra_vnm,$(LAYOUT_CASES)/top_channel.odb,$(LAYOUT_CASES)/top_placed.v,$(LAYOUT_TOP_GDS)))
	$(call expect_failure,top_aspect,strip aspect,$(call layout_check,bhangra_vnm,$(LAYOUT_CASES)/top_aspect.odb,$(LAYOUT_CASES)/top_placed.v,$(LAYOUT_TOP_GDS)))
	$(call expect_failure,top_pin,every signal pin is on its edge .*apb_psel on east,$(call layout_check,bhangra_vnm,$(LAYOUT_CASES)/top_pin.odb,$(LAYOUT_CASES)/top_placed.v,$(LAYOUT_TOP_GDS)))
	$(call expect_failure,layout_missing_db,.*is missing,$(call layout_check,vnm_partition,$(LAYOUT_CASES)/none.odb,$(LAYOUT_PARTITION_NETLIST),$(LAYOUT_PARTITION_GDS)))
	@echo "selftest: layout check failed on every bad input"

# Time a partition netlist with one unknown cell, and a top without its SPEF
flat_check = $(FLAT_FILES) FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(LAYOUT_CASES) $(1) \
  $(STA) -no_init -exit scripts/flat_timing.tcl

flat-timing-selftest:
	$(call make_fault,netlist,$(LAYOUT_TOP_PLACED),$(LAYOUT_CASES)/top_placed.v)
	sed '0,/ INVx1_ASAP7_75t_SL /s// INVx1_ASAP7_75t_XL /' $(FLAT_PARTITION_NETLIST) > $(LAYOUT_CASES)/broken_partition.v
	$(call expect_failure,flat_unlinked,every leaf instance .*INVx1_ASAP7_75t_XL,$(call flat_check,FLAT_TOP_NETLIST=$(LAYOUT_CASES)/top_placed.v FLAT_PARTITION_NETLIST=$(LAYOUT_CASES)/broken_partition.v))
	$(call expect_failure,flat_missing_spef,parasitics present .*none.spef,$(call flat_check,FLAT_TOP_NETLIST=$(LAYOUT_CASES)/top_placed.v FLAT_TOP_SPEF=$(LAYOUT_CASES)/none.spef))
	@echo "selftest: flat timing failed on every bad input"

signoff-layout-selftest: check-layout-selftest flat-timing-selftest
