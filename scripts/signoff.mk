# Gate-level scan shift and four-state runs of both levels

.PHONY: scan-shift-partition scan-shift-top four-state-partition four-state-top
.PHONY: scan-shift-selftest four-state-selftest

GATE_PARTITION_NETLIST ?= $(FLOW_BUILD)/vnm_partition/final.v
GATE_TOP_NETLIST ?= $(FLOW_BUILD)/bhangra_vnm/final.v
GATE_BUILD ?= build/gate

# Icarus keeps four states but takes about 40 minutes for the top's shift,
# so the top shifts under Verilator
SCAN_SIMULATOR_PARTITION ?= icarus
SCAN_SIMULATOR_TOP ?= verilator

# Longest chain that a run can measure, about 1.5 times the stitched length
SCAN_MAX_LENGTH_PARTITION ?= 3000
SCAN_MAX_LENGTH_TOP ?= 4000

# Flop whose scan input or reset the self-tests break, and the macro whose
# enable the four-state self-test ties low
SELFTEST_FLOP ?= \tx_rsp_valid$$_SDFF_PN0_
SELFTEST_MACRO ?= \u_rx_bank.u_sram2.u_macro

scan-shift-partition: $(PLATFORM)/ready
	SIMULATOR=$(SCAN_SIMULATOR_PARTITION) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH_PARTITION) \
	  scripts/scan_shift.sh vnm_partition $(GATE_BUILD)/scan_partition $(GATE_PARTITION_NETLIST)

scan-shift-top: $(PLATFORM)/ready
	SIMULATOR=$(SCAN_SIMULATOR_TOP) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH_TOP) \
	  scripts/scan_shift.sh bhangra_vnm $(GATE_BUILD)/scan_top $(GATE_TOP_NETLIST) $(GATE_PARTITION_NETLIST)

four-state-partition: $(PLATFORM)/ready
	scripts/four_state.sh vnm_partition $(GATE_BUILD)/four_state_partition $(GATE_PARTITION_NETLIST)

four-state-top: $(PLATFORM)/ready
	scripts/four_state.sh bhangra_vnm $(GATE_BUILD)/four_state_top $(GATE_TOP_NETLIST) $(GATE_PARTITION_NETLIST)

# Self-tests: each check must fail on a partition netlist with one flop broken
scan-shift-selftest: $(PLATFORM)/ready
	$(PYTHON) scripts/gate_sim.py mutant --netlist $(GATE_PARTITION_NETLIST) --instance '$(SELFTEST_FLOP)' \
	  --change tie-si --out $(GATE_BUILD)/selftest/scan_tied_si.v
	@if SIMULATOR=$(SCAN_SIMULATOR_PARTITION) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH_PARTITION) scripts/scan_shift.sh \
	    vnm_partition $(GATE_BUILD)/selftest/scan_tied_si $(GATE_BUILD)/selftest/scan_tied_si.v; then \
	  echo "scan-shift-selftest: FAIL, the chain with a tied scan input passed"; exit 1; fi
	@grep -qE '^chain [0-9]+ length 0 .* FAIL$$' $(GATE_BUILD)/selftest/scan_tied_si/run.log \
	  || { echo "scan-shift-selftest: FAIL, no broken chain was reported"; exit 1; }
	$(PYTHON) scripts/gate_sim.py mutant --netlist $(GATE_PARTITION_NETLIST) --instance '$(SELFTEST_FLOP)' \
	  --change skip --out $(GATE_BUILD)/selftest/scan_skip.v
	@if SIMULATOR=$(SCAN_SIMULATOR_PARTITION) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH_PARTITION) scripts/scan_shift.sh \
	    vnm_partition $(GATE_BUILD)/selftest/scan_skip $(GATE_BUILD)/selftest/scan_skip.v; then \
	  echo "scan-shift-selftest: FAIL, the chain without one flop passed"; exit 1; fi
	@grep -qE '^scan_shift: FAIL the chains hold [0-9]+ flops' $(GATE_BUILD)/selftest/scan_skip/result.txt \
	  || { echo "scan-shift-selftest: FAIL, the missing flop was not reported"; exit 1; }
	@echo "scan-shift-selftest: PASS, the check failed on the broken chain and on the missing flop"

four-state-selftest: $(PLATFORM)/ready
	$(PYTHON) scripts/gate_sim.py mutant --netlist $(GATE_PARTITION_NETLIST) --instance '$(SELFTEST_FLOP)' \
	  --change drop-reset --out $(GATE_BUILD)/selftest/four_state_no_reset.v
	@if scripts/four_state.sh vnm_partition $(GATE_BUILD)/selftest/four_state \
	    $(GATE_BUILD)/selftest/four_state_no_reset.v; then \
	  echo "four-state-selftest: FAIL, the register without reset passed"; exit 1; fi
	@grep -qE '^output tx_rsp_valid .* FAIL$$' $(GATE_BUILD)/selftest/four_state/run.log \
	  || { echo "four-state-selftest: FAIL, tx_rsp_valid was not reported"; exit 1; }
	$(PYTHON) scripts/gate_sim.py mutant --netlist $(GATE_PARTITION_NETLIST) --instance '$(SELFTEST_MACRO)' \
	  --change disable-macro --out $(GATE_BUILD)/selftest/four_state_macro_off.v
	@if scripts/four_state.sh vnm_partition $(GATE_BUILD)/selftest/four_state_macro_off \
	    $(GATE_BUILD)/selftest/four_state_macro_off.v; then \
	  echo "four-state-selftest: FAIL, the macro that the clear never wrote passed"; exit 1; fi
	@grep -qE '^lookup rx_lk0 flags .* FAIL$$' $(GATE_BUILD)/selftest/four_state_macro_off/run.log \
	  || { echo "four-state-selftest: FAIL, no unknown RX lookup result was reported"; exit 1; }
	$(PYTHON) scripts/gate_sim.py kit-macro --platform $(PLATFORM) --out $(GATE_BUILD)/selftest/kit_fakeram_256x64.v
	@if MACRO_MODEL=$(GATE_BUILD)/selftest/kit_fakeram_256x64.v scripts/four_state.sh vnm_partition \
	    $(GATE_BUILD)/selftest/four_state_kit_macro $(GATE_PARTITION_NETLIST); then \
	  echo "four-state-selftest: FAIL, the run with the kit's macro model passed"; exit 1; fi
	@grep -qE '^lookup tx_lk0 flags .* FAIL$$' $(GATE_BUILD)/selftest/four_state_kit_macro/run.log \
	  || { echo "four-state-selftest: FAIL, no unknown TX lookup result was reported"; exit 1; }
	@echo "four-state-selftest: PASS, the check failed on the register without reset, the macro left" \
	  "out of the clear and the kit's macro model"
