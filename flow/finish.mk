# FINISH AND HAND-OFF VIEWS
# The finish reads the clock mends (flow/clock_mend.tcl), which follow the threshold-voltage swap
# (flow/eco_swap.tcl), which follows the ECO with new cells on the routed database (flow/eco.tcl and
# flow/eco_route.tcl). FINISH_IN=$(FLOW_BUILD)/eco_swap/$(DESIGN).odb takes the layout without the clock
# mends, FINISH_IN=$(FLOW_BUILD)/eco/$(DESIGN).odb the ECO without the swap, and
# FINISH_IN=$(FLOW_BUILD)/route/$(DESIGN).odb the route itself.
FINISH_IN ?= $(FLOW_BUILD)/clock_mend/$(DESIGN).odb
FINAL := $(FLOW_BUILD)/final
VIEWS := $(FLOW_BUILD)/views
FINAL_DB := $(FINAL)/$(DESIGN).odb
FINAL_GDS := $(FINAL)/$(DESIGN).gds
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

# The constraints are written by flow/mode_sdc.tcl, whose loader knows the slow and fast corners only.
SDC_CORNERS := slow fast

KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach name,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(KIT)/lef/$(name).lef)
KIT_GDS := $(foreach flavour,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
OVERLAY := $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl

LIBERTY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
LIBERTY_EARLY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner)_early.lib)
LIBERTY_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/liberty_$(corner).sha)
SPEF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
MODE_CORNERS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(SDC_CORNERS),$(mode)_$(corner)))
SDC_VIEWS := $(foreach item,$(MODE_CORNERS),$(VIEWS)/$(DESIGN)_$(item).sdc)
SDC_STAMPS := $(foreach item,$(MODE_CORNERS),$(VIEWS)/sdc_$(item).sha)

.PHONY: finish gds lef liberty netlist spef sdc views views-check views-check-fault views-timing views-timing-fault \
  finish-clean

finish: $(FINAL_DB)
gds: $(VIEWS)/$(DESIGN).gds
lef: $(VIEWS)/$(DESIGN).lef
liberty: $(LIBERTY_VIEWS) $(LIBERTY_EARLY_VIEWS)
netlist: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v
spef: $(SPEF_VIEWS)
sdc: $(SDC_VIEWS)
views: gds lef liberty netlist spef sdc

# FILL, FINAL DATABASE, NETLISTS AND DEF
FINISH_INPUTS := $(FINISH_IN) flow/finish.tcl flow/net_names.tcl $(FLOW_COMMON)

$(FINAL)/inputs.sha: $(FINISH_IN) $(FLOW_BUILD)/lib/unpacked FORCE
	$(call stamp,$(FINISH_INPUTS),finish)

$(FINAL_DB): $(FINAL)/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_ENV) FINISH_IN=$(FINISH_IN) $(OPENROAD) -log $(@D)/finish.log flow/finish.tcl

$(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN)_physical.v: $(FINAL_DB) ;

# GDS
# KLayout looks for the technology file's LEFs relative to the DEF's folder, so the file is written there.
# The kit has no layout for the fakeram and fakeregfile macros: they stay empty cells, as in the stock flow.
# A LEF that KLayout cannot find costs the cells or the vias with no more than a warning, so every warning
# but the known one on DEF units fails the step.
PYTHON_EXE ?= python3
GDS_INPUTS := $(FINAL)/$(DESIGN).def $(KIT_LEFS) $(KIT_GDS) $(KIT)/KLayout/asap7.lyt \
  $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py

$(FINAL)/gds.sha: $(FINAL)/$(DESIGN).def FORCE
	$(call stamp,$(GDS_INPUTS),gds)

$(FINAL_GDS): $(FINAL)/gds.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(@D)
	rm -f $@
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/$(DESIGN).def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	  || { grep -v "^\[INFO\] '" $(@D)/gds.log; rm -f $@; exit 1; }
	@if grep '^Warning' $(@D)/gds.log | grep -v 'DEF UNITS does not match'; then \
	  rm -f $@; echo "gds: KLayout warned while reading the DEF"; exit 1; fi

$(VIEWS)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# NETLISTS
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v: $(VIEWS)/%: $(FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT
$(VIEWS)/lef.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/abstract.tcl $(FLOW_COMMON),lef)

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/lef.sha
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/abstract.log flow/abstract.tcl

# PARASITICS
$(VIEWS)/spef.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/extract.tcl $(FLOW_COMMON) $(KIT)/rcx_patterns.rules,spef)

$(VIEWS)/$(DESIGN).spef: $(VIEWS)/spef.sha
	$(FLOW_ENV) $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl

# The kit's extraction rules hold one process corner, so every corner's file is a link to the one extraction.
$(SPEF_VIEWS): $(VIEWS)/$(DESIGN).spef
	ln -f $< $@

# TYPICAL KIT LIBERTY
# The flow reads the slow and fast views (flow/flow.mk); the typical one serves the typical timing model.
KIT_TYPICAL_LIBS := $(filter-out %_250407.lib.gz,$(sort $(foreach vt,RVT LVT SLVT, \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))))
TYPICAL_LIBS := $(FLOW_BUILD)/lib/TT/unpacked

$(FLOW_BUILD)/lib/TT/inputs.sha: FORCE
	$(call stamp,$(KIT_TYPICAL_LIBS),lib typical)

$(TYPICAL_LIBS): $(FLOW_BUILD)/lib/TT/inputs.sha
	for file in $(KIT_TYPICAL_LIBS); do \
	  name=$$(basename $$file .gz); \
	  if [ "$${file%.gz}" != "$$file" ]; then zcat $$file > $(@D)/$$name; else cp $$file $(@D)/$$name; fi; \
	done
	cp $< $@

# TIMING MODELS, ONE CORNER A SESSION
# The model reads the functional constraints without port delays and input drivers, and with this build's
# overlay. flow/timing_model.tcl writes the overlay's derates into the model's arcs. Each session writes two
# models of the corner, the late one and the early one, which differ only in their clock-to-output delays.
$(VIEWS)/$(DESIGN)_model.sdc: constraints/$(DESIGN)_func.sdc $(OVERLAY)
	@mkdir -p $(@D)
	sed -E -e '/^[[:space:]]*(set_driving_cell|set_input_delay|set_output_delay)[[:space:]]|at_mean_arrival/d' \
	  -e 's|build/flow/overlay/putian_qe_overlay.tcl|$(OVERLAY)|' $< > $@
	@if grep -nE 'set_driving_cell|set_input_delay|set_output_delay' $@; then rm -f $@; \
	  echo "liberty: port delays or drivers left in $@"; exit 1; fi
	@grep -qF 'source $(OVERLAY)' $@ || { rm -f $@; echo "liberty: $@ does not read $(OVERLAY)"; exit 1; }

LIBERTY_INPUTS = $(FINAL_DB) $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_model.sdc $(OVERLAY) \
  flow/timing_model.tcl flow/load_view_corner.tcl flow/settings.tcl /opt/signoff/sdc.tcl \
  $(FLOW_BUILD)/lib/unpacked $(TYPICAL_LIBS)

$(LIBERTY_STAMPS): $(VIEWS)/liberty_%.sha: $(FINAL_DB) $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_model.sdc $(OVERLAY) \
  $(FLOW_BUILD)/lib/unpacked $(TYPICAL_LIBS) FORCE
	$(call stamp,$(LIBERTY_INPUTS),liberty $*)

$(LIBERTY_VIEWS): $(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/liberty_%.sha
	rm -f $@ $(VIEWS)/$(DESIGN)_$*_early.lib
	$(FLOW_ENV) VIEW_CORNER=$* $(OPENROAD) -log $(@D)/timing_model_$*.log flow/timing_model.tcl

$(LIBERTY_EARLY_VIEWS): $(VIEWS)/$(DESIGN)_%_early.lib: $(VIEWS)/$(DESIGN)_%.lib
	@test -f $@ || { echo "liberty: no $@ beside $<; remove $< and write both again"; exit 1; }

# CONSTRAINTS BY MODE AND CORNER
SDC_INPUTS = $(FINAL_DB) $(VIEWS)/$(DESIGN).spef constraints/$(DESIGN)_$(word 1,$(subst _, ,$*)).sdc $(OVERLAY) \
  flow/mode_sdc.tcl flow/load_one_corner.tcl flow/settings.tcl /opt/signoff/sdc.tcl

$(SDC_STAMPS): $(VIEWS)/sdc_%.sha: $(FINAL_DB) $(VIEWS)/$(DESIGN).spef $(OVERLAY) $(FLOW_BUILD)/lib/unpacked FORCE
	$(call stamp,$(SDC_INPUTS),sdc $*)

$(SDC_VIEWS): $(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/sdc_%.sha
	$(FLOW_ENV) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(@D)/sdc_$*.log flow/mode_sdc.tcl

# VIEWS READ BACK
# LEF and Liberty in OpenROAD (scripts/check_views.tcl) against the netlists and the pin order, then the GDS in
# KLayout against the LEF outline and pins (scripts/check_views_gds.py). Arguments: LEF, report folder.
VIEWS_CHECK_INPUTS := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).gds $(LIBERTY_VIEWS) $(LIBERTY_EARLY_VIEWS) \
  $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v
views_check_run = mkdir -p $(2); rm -f $(2)/views.txt $(2)/lef_pins.tsv $(2)/lef_outline.txt; status=0; \
  CHECK_VIEWS=$(VIEWS) CHECK_LEF=$(1) CHECK_OUT=$(2) $(OPENROAD) -log $(2)/views.log scripts/check_views.tcl \
    > $(2)/views.out 2>&1 || { status=1; grep -E '^(Error|\[ERROR)' $(2)/views.out; }; \
  $(PYTHON_EXE) scripts/check_views_gds.py --gds $(VIEWS)/$(DESIGN).gds --lyt $(KIT)/KLayout/asap7.lyt \
    --pins $(2)/lef_pins.tsv --outline $(2)/lef_outline.txt --summary $(2)/views.txt > $(2)/gds.out 2>&1 \
    || { status=1; grep -E 'Error|Traceback' $(2)/gds.out; }; \
  cat $(2)/views.txt; if [ $$status -eq 0 ]; then echo "views-check: PASS"; else echo "views-check: FAIL"; fi; \
  exit $$status

views-check: $(VIEWS_CHECK_INPUTS)
	@$(call views_check_run,$(VIEWS)/$(DESIGN).lef,$(VIEWS)/check)

# A copy of the LEF loses one pin. The LEF check must miss it against the netlist and the GDS check find its label
# without a LEF pin.
VIEWS_FAULT_PIN := tx_data[7]

views-check-fault: $(VIEWS_CHECK_INPUTS)
	@mkdir -p $(VIEWS)/check_fault
	awk -v pin='$(VIEWS_FAULT_PIN)' '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } \
	  skip && $$1 == "END" && $$2 == pin { skip = 0 }' $(VIEWS)/$(DESIGN).lef > $(VIEWS)/check_fault/$(DESIGN).lef
	@test $$(grep -c '^  PIN ' $(VIEWS)/check_fault/$(DESIGN).lef) -eq $$(($$(grep -c '^  PIN ' $(VIEWS)/$(DESIGN).lef) - 1)) \
	  || { echo "views-check-fault: the copy did not lose exactly one pin"; exit 1; }
	@if ( $(call views_check_run,$(VIEWS)/check_fault/$(DESIGN).lef,$(VIEWS)/check_fault) ) \
	    > $(VIEWS)/check_fault/check.log 2>&1; then \
	  cat $(VIEWS)/check_fault/check.log; echo "views-check-fault: the LEF without $(VIEWS_FAULT_PIN) passed"; exit 1; fi
	@for item in lef_ports gds_pins; do grep "^FAIL $$item:" $(VIEWS)/check_fault/check.log | grep -qF '$(VIEWS_FAULT_PIN)' \
	  || { cat $(VIEWS)/check_fault/check.log; echo "views-check-fault: no $$item failure naming $(VIEWS_FAULT_PIN)"; exit 1; }; done
	@grep "^FAIL" $(VIEWS)/check_fault/check.log
	@echo "views-check-fault: failed as expected"

# MODEL AGAINST FLAT TIMING
# At SS and FF, sta times the block's Liberty models in a top of their own, the late model for setup and the early
# one for hold, and the flat netlist with its parasitics, both with the functional port budgets counted from the
# clock edge at the port, and reports the largest difference in port slack (scripts/model_timing.tcl). A third
# session times the flat block against its own constraints for the port budgets and clock latency. Each session
# takes about two minutes on one core. The check fails at a corner where the model reads the hold slack of any
# output more than 5 ps above the flat block's, since a top would then pass a hold violation at a neighbour.
# Setup and the inputs are reported, not judged.
TIMING_CORNERS := slow fast
TIMING_OUT := $(VIEWS)/timing
TIMING_HOLD_LIMIT := 5
TIMING_RUN = TIMING_VIEWS=$(VIEWS) FLOW_LIBS=$(FLOW_BUILD)/lib TIMING_HOLD_LIMIT=$(TIMING_HOLD_LIMIT)

$(TIMING_OUT)/$(DESIGN)_plain.sdc: constraints/$(DESIGN)_func.sdc $(OVERLAY)
	@mkdir -p $(@D)
	sed -e '/at_mean_arrival/d' -e 's/{\*}$$core_outside/-clock clk_core/' -e 's/{\*}$$ring_outside/-clock clk_ring/' \
	  -e 's|build/flow/overlay/putian_qe_overlay.tcl|$(OVERLAY)|' $< > $@
	@if grep -n 'outside' $@ | grep -v '^[0-9]*:#'; then rm -f $@; echo "views-timing: a budget kept its reference"; exit 1; fi

$(TIMING_OUT)/$(DESIGN)_budget.sdc: constraints/$(DESIGN)_func.sdc $(OVERLAY)
	@mkdir -p $(@D)
	sed -e 's|build/flow/overlay/putian_qe_overlay.tcl|$(OVERLAY)|' $< > $@

views-timing: $(LIBERTY_VIEWS) $(LIBERTY_EARLY_VIEWS) $(SPEF_VIEWS) $(VIEWS)/$(DESIGN).v \
  $(TIMING_OUT)/$(DESIGN)_plain.sdc $(TIMING_OUT)/$(DESIGN)_budget.sdc
	@rm -f $(foreach corner,$(TIMING_CORNERS),$(TIMING_OUT)/compare_$(corner).txt)
	@for corner in $(TIMING_CORNERS); do \
	  for side in budget flat model; do \
	    sdc=$(TIMING_OUT)/$(DESIGN)_plain.sdc; if [ $$side = budget ]; then sdc=$(TIMING_OUT)/$(DESIGN)_budget.sdc; fi; \
	    $(TIMING_RUN) TIMING_OUT=$(TIMING_OUT) TIMING_MODELS=$(VIEWS) TIMING_SIDE=$$side TIMING_SDC=$$sdc \
	      VIEW_CORNER=$$corner sta -no_init -no_splash -exit scripts/model_timing.tcl \
	      > $(TIMING_OUT)/$${side}_$$corner.log 2>&1 \
	      || { tail -20 $(TIMING_OUT)/$${side}_$$corner.log; echo "views-timing: $$side at $$corner failed"; exit 1; }; \
	  done; \
	done
	@cat $(foreach corner,$(TIMING_CORNERS),$(TIMING_OUT)/budget_$(corner).txt $(TIMING_OUT)/compare_$(corner).txt)
	@status=0; for corner in $(TIMING_CORNERS); do \
	  grep -q "^PASS $$corner output hold:" $(TIMING_OUT)/compare_$$corner.txt || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "views-timing: PASS"; else echo "views-timing: FAIL"; fi; exit $$status

# The late model stands in for the early one at each corner, which is how a top read the block before the early
# models were written. Both corners must then fail on output hold.
TIMING_FAULT := $(TIMING_OUT)/fault

views-timing-fault: views-timing
	@mkdir -p $(TIMING_FAULT)
	@for corner in $(TIMING_CORNERS); do \
	  late=$(VIEWS)/$(DESIGN)_$$corner.lib; \
	  cp $$late $(TIMING_OUT)/ports_flat_$$corner.tsv $(TIMING_FAULT)/; \
	  sed '1s/^library ($(DESIGN)_'$$corner')/library ($(DESIGN)_'$$corner'_early)/' $$late \
	    > $(TIMING_FAULT)/$(DESIGN)_$${corner}_early.lib; \
	  head -1 $(TIMING_FAULT)/$(DESIGN)_$${corner}_early.lib | grep -qF "library ($(DESIGN)_$${corner}_early)" \
	    || { echo "views-timing-fault: the copy of $$late kept its library name"; exit 1; }; \
	  $(TIMING_RUN) TIMING_OUT=$(TIMING_FAULT) TIMING_MODELS=$(TIMING_FAULT) TIMING_SIDE=model \
	    TIMING_SDC=$(TIMING_OUT)/$(DESIGN)_plain.sdc VIEW_CORNER=$$corner \
	    sta -no_init -no_splash -exit scripts/model_timing.tcl > $(TIMING_FAULT)/model_$$corner.log 2>&1 \
	    || { tail -20 $(TIMING_FAULT)/model_$$corner.log; echo "views-timing-fault: model at $$corner failed"; exit 1; }; \
	  cat $(TIMING_FAULT)/compare_$$corner.txt; \
	  grep -q "^FAIL $$corner output hold: model less flat" $(TIMING_FAULT)/compare_$$corner.txt \
	    || { echo "views-timing-fault: the late model passed output hold at $$corner"; exit 1; }; \
	done
	@echo "views-timing-fault: failed as expected"

finish-clean:
	rm -rf $(FINAL) $(VIEWS)

# LAYOUT PICTURE
# Macros, standard-cell rows, pins and the clock trunk nets, read from the final database by
# scripts/layout_picture.py in OpenROAD's Python and drawn with KLayout's module.
LAYOUT_PICTURE ?= runs/layout.png
.PHONY: layout-picture
layout-picture: $(FINAL_DB)
	openroad -no_init -no_splash -exit -python scripts/layout_picture.py $(FINAL_DB) $(LAYOUT_PICTURE)
