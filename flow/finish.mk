# FINISH AND HAND-OFF VIEWS
# The finish reads the threshold-voltage swap (flow/eco_swap.tcl), which follows the ECO with new cells on the
# routed database (flow/eco.tcl and flow/eco_route.tcl). FINISH_IN=$(FLOW_BUILD)/eco/$(DESIGN).odb takes the
# ECO without the swap, FINISH_IN=$(FLOW_BUILD)/route/$(DESIGN).odb the route itself.
FINISH_IN ?= $(FLOW_BUILD)/eco_swap/$(DESIGN).odb
FINAL := $(FLOW_BUILD)/final
VIEWS := $(FLOW_BUILD)/views
FINAL_DB := $(FINAL)/$(DESIGN).odb
FINAL_GDS := $(FINAL)/$(DESIGN).gds
VIEW_CORNERS := slow fast
VIEW_MODES := func shift

KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach name,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(KIT)/lef/$(name).lef)
KIT_GDS := $(foreach flavour,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
OVERLAY := $(FLOW_BUILD)/overlay/putian_qe_overlay.tcl

LIBERTY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
LIBERTY_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/liberty_$(corner).sha)
MODE_CORNERS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
SDC_VIEWS := $(foreach item,$(MODE_CORNERS),$(VIEWS)/$(DESIGN)_$(item).sdc)
SDC_STAMPS := $(foreach item,$(MODE_CORNERS),$(VIEWS)/sdc_$(item).sha)

.PHONY: finish gds lef liberty netlist spef sdc views finish-clean

finish: $(FINAL_DB)
gds: $(VIEWS)/$(DESIGN).gds
lef: $(VIEWS)/$(DESIGN).lef
liberty: $(LIBERTY_VIEWS)
netlist: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v
spef: $(VIEWS)/$(DESIGN).spef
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

# TIMING MODELS, ONE CORNER A SESSION
# The model reads the functional constraints without their input drivers.
$(VIEWS)/$(DESIGN)_model.sdc: constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n set_driving_cell $@; then rm -f $@; echo "liberty: set_driving_cell left in $@"; exit 1; fi

LIBERTY_INPUTS = $(FINAL_DB) $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_model.sdc $(OVERLAY) \
  flow/timing_model.tcl flow/load_one_corner.tcl flow/settings.tcl /opt/signoff/sdc.tcl

$(LIBERTY_STAMPS): $(VIEWS)/liberty_%.sha: $(FINAL_DB) $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_model.sdc $(OVERLAY) \
  $(FLOW_BUILD)/lib/unpacked FORCE
	$(call stamp,$(LIBERTY_INPUTS),liberty $*)

$(LIBERTY_VIEWS): $(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/liberty_%.sha
	$(FLOW_ENV) VIEW_CORNER=$* $(OPENROAD) -log $(@D)/timing_model_$*.log flow/timing_model.tcl

# CONSTRAINTS BY MODE AND CORNER
SDC_INPUTS = $(FINAL_DB) $(VIEWS)/$(DESIGN).spef constraints/$(DESIGN)_$(word 1,$(subst _, ,$*)).sdc $(OVERLAY) \
  flow/mode_sdc.tcl flow/load_one_corner.tcl flow/settings.tcl /opt/signoff/sdc.tcl

$(SDC_STAMPS): $(VIEWS)/sdc_%.sha: $(FINAL_DB) $(VIEWS)/$(DESIGN).spef $(OVERLAY) $(FLOW_BUILD)/lib/unpacked FORCE
	$(call stamp,$(SDC_INPUTS),sdc $*)

$(SDC_VIEWS): $(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/sdc_%.sha
	$(FLOW_ENV) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(@D)/sdc_$*.log flow/mode_sdc.tcl

finish-clean:
	rm -rf $(FINAL) $(VIEWS)

# LAYOUT PICTURE
# runs/layout.png, drawn from the final GDS by scripts/layout_picture.py (KLayout's Python module).
PYTHON_EXE ?= python3
.PHONY: layout-picture
layout-picture: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_GDS) runs/layout.png
