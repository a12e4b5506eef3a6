# FLOW
DESIGN := putian_qe
FLOW_BUILD ?= $(BUILD)/flow
FLOW_RTL ?= rtl/qe_pkg.sv $(filter-out rtl/qe_pkg.sv rtl/qe_clock_gate.sv,$(sort $(wildcard rtl/*.sv)))
KIT := $(FLOW_HOME)/platforms/asap7
FLOW_THREADS := 8
OPENROAD := openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit
FLOW_ENV := FLOW_OUT=$(FLOW_BUILD) FLOW_LIBS=$(FLOW_BUILD)/lib
FLOW_COMMON := flow/settings.tcl flow/load.tcl

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN).v
SCAN_DB := $(FLOW_BUILD)/scan/$(DESIGN).odb
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/$(DESIGN).odb
PDN_DB := $(FLOW_BUILD)/pdn/$(DESIGN).odb
GLOBAL_DB := $(FLOW_BUILD)/global_place/$(DESIGN).odb
STITCH_DB := $(FLOW_BUILD)/stitch/$(DESIGN).odb
PLACED_DB := $(FLOW_BUILD)/place/$(DESIGN).odb
CTS_DB := $(FLOW_BUILD)/cts/$(DESIGN).odb
GLOBAL_ROUTE_DB := $(FLOW_BUILD)/global_route/$(DESIGN).odb
ROUTED_DB := $(FLOW_BUILD)/route/$(DESIGN).odb
ECO_DB := $(FLOW_BUILD)/eco/$(DESIGN).odb

.PHONY: overlay synth scan floorplan pdn global-place stitch place cts global-route route eco floorplan-check floorplan-check-fault early flow-clean FORCE

overlay: $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl
synth: $(SYNTH_NETLIST)
scan: $(SCAN_DB)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
global-place: $(GLOBAL_DB)
stitch: $(STITCH_DB)
place: $(PLACED_DB)
cts: $(CTS_DB)
global-route: $(GLOBAL_ROUTE_DB)
route: $(ROUTED_DB)
eco: $(ECO_DB)

# CONTENT STAMPS
# A stage's stamp holds a hash of its inputs' content and is rewritten only when that hash changes,
# so a stage reruns for changed content and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) inputs changed"; fi
endef

# KIT LIBERTY
# Yosys and ABC read the slow and fast views unpacked; the files stay in the build folder.
KIT_LIBS := $(sort $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib*))))
KIT_LIBS := $(filter-out %_250407.lib.gz,$(KIT_LIBS))

$(FLOW_BUILD)/lib/inputs.sha: FORCE
	$(call stamp,$(KIT_LIBS),lib)

$(FLOW_BUILD)/lib/unpacked: $(FLOW_BUILD)/lib/inputs.sha
	@mkdir -p $(@D)/SS $(@D)/FF
	for file in $(KIT_LIBS); do \
	  case $$file in *_SS_*) corner=SS ;; *) corner=FF ;; esac; \
	  name=$$(basename $$file .gz); \
	  if [ "$${file%.gz}" != "$$file" ]; then zcat $$file > $(@D)/$$corner/$$name; else cp $$file $(@D)/$$corner/$$name; fi; \
	done
	cp $< $@

# CLOCK CELL DELAYS
# Delay and slew tables of the clock tree's cells (scripts/clock_cells.py), from which the tree stage sizes them.
CLOCK_CELLS := $(FLOW_BUILD)/lib/clock_cells.tcl

$(FLOW_BUILD)/lib/clock_cells.sha: $(FLOW_BUILD)/lib/unpacked FORCE
	$(call stamp,scripts/clock_cells.py $(FLOW_BUILD)/lib/unpacked,clock_cells)

$(CLOCK_CELLS): $(FLOW_BUILD)/lib/clock_cells.sha
	python3 scripts/clock_cells.py --libs $(FLOW_BUILD)/lib --out $@

# LONG-LIFE OVERLAY
OVERLAY_INPUTS := scripts/overlay.py $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib

$(FLOW_BUILD)/overlay/inputs.sha: FORCE
	$(call stamp,$(OVERLAY_INPUTS),overlay)

$(FLOW_BUILD)/overlay/putian_qe_overlay.tcl: $(FLOW_BUILD)/overlay/inputs.sha
	python3 scripts/overlay.py --kit $(KIT) --flavours R L SL \
	  --macros fakeram_256x128 fakeram_256x64 fakeregfile_128x64 --out $(@D)

# SYNTHESIS
SYNTH_INPUTS := $(FLOW_RTL) flow/synth.tcl flow/settings.tcl flow/qe_clock_gate.sv flow/abc.script $(FLOW_BUILD)/lib/unpacked

$(FLOW_BUILD)/synth/inputs.sha: $(FLOW_BUILD)/lib/unpacked FORCE
	$(call stamp,$(SYNTH_INPUTS),$(FLOW_RTL))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_ENV) RTL_FILES="$(FLOW_RTL)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@grep -A3 "Chip area" $(@D)/stat.txt | head -4

# SCAN: FLOPS TO SCAN FLOPS
SCAN_INPUTS := $(SYNTH_NETLIST) flow/scan_swap.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/scan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SCAN_INPUTS),scan)

$(SCAN_DB): $(FLOW_BUILD)/scan/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/scan.log flow/scan_swap.tcl

# FLOORPLAN, MACROS AND PINS
FLOORPLAN_INPUTS := $(SCAN_DB) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_order.txt $(FLOW_COMMON)

$(FLOW_BUILD)/floorplan/inputs.sha: $(SCAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),floorplan)

$(FLOORPLAN_DB): $(FLOW_BUILD)/floorplan/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

# POWER GRID AND TAPS
PDN_INPUTS := $(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/pdn/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(PDN_INPUTS),pdn)

$(PDN_DB): $(FLOW_BUILD)/pdn/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

# GLOBAL PLACEMENT
GLOBAL_INPUTS := $(PDN_DB) flow/global_place.tcl $(FLOW_COMMON) constraints/$(DESIGN)_func.sdc \
  $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl

$(FLOW_BUILD)/global_place/inputs.sha: $(PDN_DB) $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl FORCE
	$(call stamp,$(GLOBAL_INPUTS),global_place)

$(GLOBAL_DB): $(FLOW_BUILD)/global_place/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/global_place.log flow/global_place.tcl

# SCAN: CHAINS BY LOCATION
STITCH_INPUTS := $(GLOBAL_DB) flow/scan_stitch.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/stitch/inputs.sha: $(GLOBAL_DB) FORCE
	$(call stamp,$(STITCH_INPUTS),stitch)

$(STITCH_DB): $(FLOW_BUILD)/stitch/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/stitch.log flow/scan_stitch.tcl

# REPAIR AND DETAILED PLACEMENT
PLACE_INPUTS := $(STITCH_DB) flow/detail_place.tcl $(FLOW_COMMON) constraints/$(DESIGN)_func.sdc \
  $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl

$(FLOW_BUILD)/place/inputs.sha: $(STITCH_DB) $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl FORCE
	$(call stamp,$(PLACE_INPUTS),place)

$(PLACED_DB): $(FLOW_BUILD)/place/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/place.log flow/detail_place.tcl
	@cat $(@D)/summary.txt

# CLOCK TREES AND REPAIR AT BOTH CORNERS
# The trees in one session (flow/cts.tcl, with flow/clock_leaves.tcl and flow/clock_tree.tcl), repair in another.
LATE_COMMON := flow/settings.tcl flow/load_corners.tcl flow/clock_nets.tcl flow/hold_mend.tcl
CTS_INPUTS := $(PLACED_DB) flow/cts.tcl flow/cts_repair.tcl flow/clock_leaves.tcl flow/clock_tree.tcl flow/scan_order.tcl \
  $(CLOCK_CELLS) \
  $(LATE_COMMON) constraints/$(DESIGN)_func.sdc \
  $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl $(FLOW_BUILD)/overlay/clock_trunk.tcl

$(FLOW_BUILD)/cts/inputs.sha: $(PLACED_DB) $(CLOCK_CELLS) $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl FORCE
	$(call stamp,$(CTS_INPUTS),cts)

$(CTS_DB): $(FLOW_BUILD)/cts/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/tree.log flow/cts.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/cts.log flow/cts_repair.tcl
	@cat $(@D)/summary.txt

# GLOBAL ROUTE
GLOBAL_ROUTE_INPUTS := $(CTS_DB) flow/global_route.tcl flow/hold_scenes.tcl flow/leaf_split.tcl flow/hold_drive.tcl $(LATE_COMMON) constraints/$(DESIGN)_func.sdc \
  $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl

$(FLOW_BUILD)/global_route/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS),global_route)

$(GLOBAL_ROUTE_DB): $(FLOW_BUILD)/global_route/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/global_route.log flow/global_route.tcl
	@cat $(@D)/summary.txt

# DETAILED ROUTE
ROUTE_INPUTS := $(GLOBAL_ROUTE_DB) flow/detail_route.tcl $(LATE_COMMON)

$(FLOW_BUILD)/route/inputs.sha: $(GLOBAL_ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_INPUTS),route)

$(ROUTED_DB): $(FLOW_BUILD)/route/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/detail_route.log flow/detail_route.tcl

# ECO ON THE ROUTED DATABASE
# A router stop on DRT-1231 (flow/eco_route.tcl) goes straight to the full route on the kept guides: in run E13
# (1,625 nets, the scan_en tree among them) two incremental sessions each stopped in the third pass, about
# 50 minutes in, at data pins of unchanged flops.
ECO_INPUTS := $(ROUTED_DB) flow/eco.tcl flow/eco_route.tcl flow/eco_figures.tcl flow/eco_extract.tcl flow/scan_enable_tree.tcl \
  flow/net_names.tcl flow/hold_scenes.tcl flow/hold_drive.tcl $(LATE_COMMON) constraints/$(DESIGN)_func.sdc \
  $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl $(KIT)/rcx_patterns.rules

$(FLOW_BUILD)/eco/inputs.sha: $(ROUTED_DB) FORCE
	$(call stamp,$(ECO_INPUTS),eco)

$(ECO_DB): $(FLOW_BUILD)/eco/inputs.sha
	@mkdir -p $(@D)
	rm -f $@ $(@D)/restarts.txt $(@D)/after.spef
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/extract.log flow/eco_extract.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/eco.log flow/eco.tcl
	@for attempt in 1 2; do \
	  full=0; if [ $$attempt -eq 2 ]; then full=1; fi; \
	  rc=0; $(FLOW_ENV) ECO_ROUTE_ATTEMPT=$$attempt ECO_FULL_ROUTE=$$full \
	    $(OPENROAD) -log $(@D)/eco_route_$$attempt.log flow/eco_route.tcl || rc=$$?; \
	  if [ $$rc -eq 0 ]; then break; fi; \
	  if [ $$rc -ne 3 ]; then echo "eco: router session $$attempt failed ($$rc)"; exit 1; fi; \
	done; \
	test -f $@ || { echo "eco: no routed database after two router sessions"; exit 1; }
	@if [ -f $(@D)/restarts.txt ]; then cat $(@D)/restarts.txt; fi
	@cat $(@D)/summary.txt

# THRESHOLD-VOLTAGE SWAP ECO ON THE ROUTED DATABASE
# No cell moves and no wire changes (flow/eco_swap.tcl); its parasitics are those that the ECO route extracted.
ECO_SWAP_DB := $(FLOW_BUILD)/eco_swap/$(DESIGN).odb
ECO_SWAP_INPUTS := $(ECO_DB) flow/eco_swap.tcl flow/hold_scenes.tcl $(LATE_COMMON) \
  constraints/$(DESIGN)_func.sdc $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl $(KIT)/rcx_patterns.rules

.PHONY: eco-swap
eco-swap: $(ECO_SWAP_DB)

$(FLOW_BUILD)/eco_swap/inputs.sha: $(ECO_DB) FORCE
	$(call stamp,$(ECO_SWAP_INPUTS),eco_swap)

$(ECO_SWAP_DB): $(FLOW_BUILD)/eco_swap/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/eco_swap.log flow/eco_swap.tcl
	@cat $(@D)/summary.txt

# CLOCK MENDS ON THE ROUTED DATABASE
# A buffer beside each clock port whose tree root stands more than 40 um of wire away, each leaf buffer more
# than 40 um from its farthest sink moved to the middle of its sinks, and a repeater halfway along each trunk
# net whose farthest load is more than 80 um away (flow/clock_mend.tcl), routed on the swapped database. A
# router stop on DRT-1231 writes the edited database again and exits with code 3; the next session routes from
# there.
CLOCK_MEND_DB := $(FLOW_BUILD)/clock_mend/$(DESIGN).odb
CLOCK_MEND_INPUTS := $(ECO_SWAP_DB) flow/clock_mend.tcl flow/clock_nets.tcl flow/eco_figures.tcl flow/hold_scenes.tcl \
  $(LATE_COMMON) constraints/$(DESIGN)_func.sdc $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl $(KIT)/rcx_patterns.rules

.PHONY: clock-mend
clock-mend: $(CLOCK_MEND_DB)

$(FLOW_BUILD)/clock_mend/inputs.sha: $(ECO_SWAP_DB) FORCE
	$(call stamp,$(CLOCK_MEND_INPUTS),clock_mend)

$(CLOCK_MEND_DB): $(FLOW_BUILD)/clock_mend/inputs.sha
	@mkdir -p $(@D)
	rm -f $@ $(@D)/edited.odb $(@D)/restarts.txt $(@D)/after.spef
	@for attempt in 1 2 3; do \
	  rc=0; $(FLOW_ENV) CLOCK_MEND_ATTEMPT=$$attempt \
	    $(OPENROAD) -log $(@D)/clock_mend_$$attempt.log flow/clock_mend.tcl || rc=$$?; \
	  if [ $$rc -eq 0 ]; then break; fi; \
	  if [ $$rc -ne 3 ]; then echo "clock mend: session $$attempt failed ($$rc)"; exit 1; fi; \
	done; \
	test -f $@ || { echo "clock mend: no routed database after three router sessions"; exit 1; }
	@if [ -f $(@D)/restarts.txt ]; then cat $(@D)/restarts.txt; fi
	@cat $(@D)/summary.txt

# FLOORPLAN AND SCAN CHECK
FLOORPLAN_CHECK := $(OPENROAD) -python scripts/check_floorplan.py --settings flow/settings.tcl \
  --pin-order flow/pin_order.txt --floorplan $(FLOORPLAN_DB)

floorplan-check: $(PLACED_DB)
	$(FLOORPLAN_CHECK) --placed $(PLACED_DB)

# The faulty case must fail, and for each of the faults that it plants.
floorplan-check-fault: $(PLACED_DB)
	@mkdir -p $(FLOW_BUILD)/fault
	FAULT_IN=$(PLACED_DB) FAULT_OUT=$(FLOW_BUILD)/fault/$(DESIGN).odb \
	  $(OPENROAD) -log $(FLOW_BUILD)/fault/plant.log tests/cases/floorplan_faults.tcl
	@if $(FLOORPLAN_CHECK) --placed $(FLOW_BUILD)/fault/$(DESIGN).odb > $(FLOW_BUILD)/fault/check.log 2>&1; then \
	  cat $(FLOW_BUILD)/fault/check.log; echo "floorplan-check-fault: the faulty layout passed"; exit 1; fi
	@for item in orientation pin_side chain_clock halo; do \
	  grep -q "FAIL $$item" $(FLOW_BUILD)/fault/check.log || { cat $(FLOW_BUILD)/fault/check.log; \
	    echo "floorplan-check-fault: no $$item failure"; exit 1; }; done
	@grep FAIL $(FLOW_BUILD)/fault/check.log
	@echo "floorplan-check-fault: failed as expected"

# EARLY SIGN-OFF
early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

flow-clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/scan $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/pdn \
	  $(FLOW_BUILD)/global_place $(FLOW_BUILD)/stitch $(FLOW_BUILD)/place $(FLOW_BUILD)/fault \
	  $(FLOW_BUILD)/cts $(FLOW_BUILD)/global_route $(FLOW_BUILD)/route \
	  $(FLOW_BUILD)/eco $(FLOW_BUILD)/eco_swap $(FLOW_BUILD)/clock_mend

FORCE:
