# SCAN SHIFT SIMULATION
# Icarus shifts a pattern through all 16 chains of the gate-level netlist. SCAN_FULL=1 simulates every
# cell instead of the fan-in of scan_out, in about 6 minutes instead of 2.5.
SCAN_NETLIST ?= $(FLOW_BUILD)/final/putian_qe.v
SCAN_CHAINS ?= $(FLOW_BUILD)/stitch/chains.txt
SCAN_BUILD ?= $(BUILD)/scan
SCAN_FULL ?= 0

.PHONY: scan-shift scan-shift-fault

scan-shift:
	sh tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/shift $(if $(filter 1,$(SCAN_FULL)),--full)

# FAULTY NETLISTS
# Two faults are planted in one copy. Chain 6 loses flop 900 of its 1845, so it must come out with 1844
# stages. In chain 3 one clock gate loses its test enable, so its flops must put unknown values on scan_out.
# Every other chain must still pass.
SCAN_BYPASS_CHAIN := 6
SCAN_BYPASS_POSITION := 900
SCAN_GATE_CHAIN := 3

scan-shift-fault:
	@mkdir -p $(SCAN_BUILD)/fault
	python3 tests/scan/scan_netlist.py fault --netlist $(SCAN_NETLIST) --bypass-chain $(SCAN_BYPASS_CHAIN) \
	  --bypass-position $(SCAN_BYPASS_POSITION) --gate-chain $(SCAN_GATE_CHAIN) --out $(SCAN_BUILD)/fault/putian_qe.v
	@if sh tests/scan/run.sh $(SCAN_BUILD)/fault/putian_qe.v $(SCAN_CHAINS) $(SCAN_BUILD)/fault/run \
	    > $(SCAN_BUILD)/fault/check.log 2>&1; then \
	  cat $(SCAN_BUILD)/fault/check.log; echo "scan-shift-fault: the faulty netlist passed"; exit 1; fi
	@cat $(SCAN_BUILD)/fault/check.log
	@awk -v bypass=$(SCAN_BYPASS_CHAIN) -v gate=$(SCAN_GATE_CHAIN) \
	  '$$1 ~ /^[0-9]+$$/ && ($$NF == "PASS" || $$NF == "FAIL") { rows++; \
	    if ($$1 == bypass) { if ($$NF != "FAIL" || $$5 != $$3 - 1) wrong++ } \
	    else if ($$1 == gate) { if ($$NF != "FAIL" || $$8 == 0) wrong++ } \
	    else if ($$NF != "PASS") wrong++ } \
	  END { exit !(rows == 16 && wrong == 0) }' $(SCAN_BUILD)/fault/check.log || \
	  { echo "scan-shift-fault: expected chain $(SCAN_BYPASS_CHAIN) one stage short, unknowns on chain" \
	    "$(SCAN_GATE_CHAIN) and every other chain passing"; exit 1; }
	@echo "scan-shift-fault: chains $(SCAN_BYPASS_CHAIN) and $(SCAN_GATE_CHAIN) failed as expected"
