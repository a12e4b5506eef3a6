# putian-qe: RTL to hand-off views, sign-off and the protocol models
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/putian_qe.toml
BUILD := build

.PHONY: all ci function model fourstate fourstate-elaborated signoff own-checks clean

all: views

# FUNCTION
# Lock, design rules and every testbench run on the RTL.
# SIGNOFF_JOBS, when set, caps the cores that signoff takes.
SIGNOFF_JOBS ?=

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  --out $(BUILD)/signoff/function

# PROTOCOL MODELS
# Run outside CI; each model is bounded to five minutes.
model:
	$(MAKE) -C models

# FOUR-STATE SIMULATION
# Of the RTL in Icarus; fourstate-elaborated simulates the design as Yosys elaborates it (read_slang and proc).
fourstate:
	BUILD=$(BUILD)/fourstate sh tests/fourstate/run.sh

fourstate-elaborated:
	BUILD=$(BUILD)/fourstate sh tests/fourstate/run.sh --elaborated

# FOUR-STATE SIMULATION OF THE NETLIST
FOURSTATE_NETLIST ?= $(FLOW_BUILD)/final/putian_qe.v
FOURSTATE_BUILD ?= $(BUILD)/fourstate

.PHONY: fourstate-netlist fourstate-netlist-fault

fourstate-netlist:
	sh tests/fourstate_netlist/run.sh $(FOURSTATE_NETLIST) $(FOURSTATE_BUILD)/netlist

# FAULTY NETLIST
# control.enable loses its reset in a copy, so db_ready must turn unknown when the ports open after the sweep.
FOURSTATE_FAULT_REGISTER := enable
FOURSTATE_FAULT_OUTPUT := db_ready

fourstate-netlist-fault:
	@mkdir -p $(FOURSTATE_BUILD)/fault
	python3 tests/fourstate_netlist/fourstate_fault.py --netlist $(FOURSTATE_NETLIST) \
	  --register $(FOURSTATE_FAULT_REGISTER) --reset core_reset --out $(FOURSTATE_BUILD)/fault/putian_qe.v
	@if sh tests/fourstate_netlist/run.sh $(FOURSTATE_BUILD)/fault/putian_qe.v $(FOURSTATE_BUILD)/fault/run \
	    > $(FOURSTATE_BUILD)/fault/check.log 2>&1; then \
	  cat $(FOURSTATE_BUILD)/fault/check.log; echo "fourstate-netlist-fault: the faulty netlist passed"; exit 1; fi
	@cat $(FOURSTATE_BUILD)/fault/check.log
	@grep -Eq '^FOURSTATE FAIL: unknown( [a-z_]+)* $(FOURSTATE_FAULT_OUTPUT)( |$$)' $(FOURSTATE_BUILD)/fault/check.log || \
	  { echo "fourstate-netlist-fault: expected FOURSTATE FAIL naming $(FOURSTATE_FAULT_OUTPUT) unknown"; exit 1; }
	@echo "fourstate-netlist-fault: $(FOURSTATE_FAULT_OUTPUT) was found unknown as expected"

include flow/flow.mk
include flow/finish.mk
include flow/checks.mk
include tests/scan/scan.mk
include tests/mutants/mutants.mk
include tests/doorbell_rate/doorbell_rate.mk

# OWN CHECKS
# What the sign-off command does not judge: floorplan and scan order, clock wire by layer, core skew, clock net
# slew at SS and FF, SLVT share, the scan shift simulation, the four-state simulation, the hand-off views read
# back, the timing models against flat timing, the proof of the fetch table's surviving mutant and the doorbell
# rate after the fetch table has filled, each with its planted faults where it has them. The skew and clock
# slew checks read the parasitics that the sign-off command extracted, so they follow a sign-off run.
OWN_CHECKS := floorplan-check floorplan-check-fault clock-layers skew-check clock-slew slvt-check checks-fault \
  scan-shift scan-shift-fault fourstate fourstate-netlist fourstate-netlist-fault views-check views-check-fault \
  views-timing views-timing-fault mutant-proof mutant-proof-fault doorbell-rate

own-checks: finish
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# SIGN-OFF
# The whole level from a clean checkout: the flow to GDS, the hand-off views, the sign-off command in every mode
# and corner, and the own checks. It runs outside CI.
signoff: views
	@status=0; signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --out $(BUILD)/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# CI
# The function group runs beside the flow and leaves it three cores, because global placement spends most of
# its time in single-threaded buffering. The floorplan check, its planted faults and the early sign-off then
# run side by side on the placed database. Every part runs to its end, and any failure fails CI.
CI_JOBS ?= 5
CI_SIGNOFF_JOBS ?= $(shell cores=$$(nproc); echo $$((cores > 4 ? cores - 3 : 1)))

ci:
	$(MAKE) --no-print-directory --jobs=$(CI_JOBS) --keep-going --output-sync=target SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) \
	  function place floorplan-check floorplan-check-fault early

clean:
	rm -rf $(BUILD)/*
