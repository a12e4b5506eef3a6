# PROJECT CHECKS
# Clock wire by layer, core clock skew, clock net slew and SLVT share, each on the final database unless CHECK_DB
# names another.
DESIGN ?= putian_qe
FLOW_BUILD ?= $(BUILD)/flow
FINAL_DB ?= $(FLOW_BUILD)/final/$(DESIGN).odb
CHECK_DB ?= $(FINAL_DB)
CHECKS_BUILD ?= $(FLOW_BUILD)/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD := openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit
SKEW_LIMIT_PS := 80
SLVT_LIMIT_PCT := 32

# The skew and clock slew checks read the parasitics that sign-off extracted from the routed layout, one SPEF a
# corner, so make signoff runs the sign-off command ahead of the own checks. SKEW_ESTIMATE=1 reads placement
# parasitics instead, for the tree stage, and is never judged.
SKEW_SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN)/parasitics
SKEW_ESTIMATE ?= 0
CLOCK_SLEW_LIMIT_PS := 60

.PHONY: checks clock-layers skew-check clock-slew slvt-check checks-fault

checks: clock-layers skew-check clock-slew slvt-check

# Each command takes the database and the report folder.
clock_layers_run = mkdir -p $(2) && CHECK_DB=$(1) CHECK_OUT=$(2) \
  $(CHECK_OPENROAD) -log $(2)/clock_layers.log scripts/clock_layers.tcl
skew_run = mkdir -p $(2) && status=0 && for corner in slow fast; do \
  spef=$(SKEW_SPEF_DIR)/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
  FLOW_LIBS=$(FLOW_BUILD)/lib FLOW_OVERLAY=$(FLOW_BUILD)/overlay/putian_qe_overlay.tcl CHECK_DB=$(1) CHECK_OUT=$(2) \
  SKEW_CORNER=$$corner SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_SPEF=$$spef SKEW_ESTIMATE=$(SKEW_ESTIMATE) \
  $(CHECK_OPENROAD) -log $(2)/skew_$$corner.log scripts/check_skew.tcl || status=1; done; \
  cat $(2)/skew_slow.txt $(2)/skew_fast.txt 2> /dev/null; exit $$status
clock_slew_run = mkdir -p $(2) && status=0 && for mode in func shift; do for corner in slow fast; do \
  spef=$(SKEW_SPEF_DIR)/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
  FLOW_LIBS=$(FLOW_BUILD)/lib FLOW_OVERLAY=$(FLOW_BUILD)/overlay/putian_qe_overlay.tcl CHECK_DB=$(1) CHECK_OUT=$(2) \
  CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) CLOCK_SLEW_SPEF=$$spef \
  $(CHECK_OPENROAD) -log $(2)/clock_slew_$${mode}_$$corner.log scripts/check_clock_slew.tcl || status=1; done; done; \
  cat $(2)/clock_slew_*.txt 2> /dev/null; exit $$status
slvt_run = mkdir -p $(2) && $(CHECK_OPENROAD) -python scripts/check_slvt.py --db $(1) --limit-pct $(SLVT_LIMIT_PCT) \
  --out $(2)

define need_db
	@test -f $(CHECK_DB) || { echo "$@: FAIL, no database $(CHECK_DB)"; exit 1; }
endef

# CLOCK WIRE BY LAYER
# Also the hand-off view: clock_layers.csv, one row a clock net.
clock-layers:
	$(need_db)
	$(call clock_layers_run,$(CHECK_DB),$(CHECKS_BUILD))

# CORE CLOCK SKEW AT BOTH CORNERS
skew-check:
	$(need_db)
	$(call skew_run,$(CHECK_DB),$(CHECKS_BUILD))

# CLOCK NET SLEW AT BOTH CORNERS
# Every pin of every clock net, the nets from the clock ports included, in both modes. The sign-off command
# holds the clock pins of the sequential cells to this limit at the typical corner only, and other clock net pins
# to the data limit.
clock-slew:
	$(need_db)
	$(call clock_slew_run,$(CHECK_DB),$(CHECKS_BUILD))

# SLVT SHARE
slvt-check:
	$(need_db)
	$(call slvt_run,$(CHECK_DB),$(CHECKS_BUILD))

# PLANTED FAULTS
# Each check runs on a copy of CHECK_DB with faults of its own and must fail on every one of them. The clock-layer
# faults need a routed database, the skew fault a clock tree, and the skew and clock slew faults sign-off's
# parasitics.
CHECK_FAULTS := $(CHECKS_BUILD)/fault

# Arguments: case name, run command, failures expected.
define plant_and_check
	FAULT_IN=$(CHECK_DB) FAULT_OUT=$(CHECK_FAULTS)/$(1).odb FAULT_PINS=$(CHECK_FAULTS)/$(1)_pins.txt \
	  $(CHECK_OPENROAD) -log $(CHECK_FAULTS)/$(1)_plant.log tests/cases/$(1)_faults.tcl
	@if ( $(call $(2),$(CHECK_FAULTS)/$(1).odb,$(CHECK_FAULTS)/$(1)) ) > $(CHECK_FAULTS)/$(1).out 2>&1; then \
	  cat $(CHECK_FAULTS)/$(1).out; echo "checks-fault: the $(1) check passed a faulty database"; exit 1; fi
	@for item in $(3); do grep -q "^FAIL $$item" $(CHECK_FAULTS)/$(1).out || { cat $(CHECK_FAULTS)/$(1).out; \
	  echo "checks-fault: the $(1) check gave no $$item failure"; exit 1; }; done
	@grep "^FAIL" $(CHECK_FAULTS)/$(1).out
endef

checks-fault:
	$(need_db)
	@mkdir -p $(CHECK_FAULTS)
	$(call plant_and_check,clock_layer,clock_layers_run,routed trunk_rule trunk_layers)
	$(call plant_and_check,skew,skew_run,spread_slow spread_fast)
	@for corner in slow fast; do grep '^Latest:' $(CHECK_FAULTS)/skew/skew_$$corner.txt | grep -q -F -f $(CHECK_FAULTS)/skew_pins.txt || { \
	  echo "checks-fault: the latest $$corner clock pin is not on the weakened leaf"; exit 1; }; done
	$(call plant_and_check,clock_slew,clock_slew_run,$(foreach clock,clk_core clk_ring,$(foreach scene,func_slow func_fast shift_slow shift_fast,$(clock)_$(scene))))
	@grep '^FAIL clk_' $(CHECK_FAULTS)/clock_slew.out | grep -v -F -f $(CHECK_FAULTS)/clock_slew_pins.txt | grep . && { \
	  echo "checks-fault: a clock's worst slew is not on its weakened leaf"; exit 1; } || true
	$(call plant_and_check,slvt,slvt_run,slvt_share)
	@echo "checks-fault: every check failed as expected"
