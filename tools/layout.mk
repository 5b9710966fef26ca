# Floorplan, power grid, scan and placement of both levels

LAYOUT_THREADS ?= 8
LAYOUT_VERSION := laypnr -version
LAYOUT_LEVELS := fec_engine canberra_fec
FLOW := $(ROOT)/flow
ENGINE_VIEWS := $(BUILD)/fec_engine/views
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

layout_common = $(FLOW)/common.tcl $(FLOW)/$(1).tcl $(ROOT)/tools/layout.hooks.tcl
layout_other = $(filter-out $(1),$(LAYOUT_LEVELS))
layout_sdc = $(filter-out $(foreach other,$(call layout_other,$(1)),$(ROOT)/constraints/$(other).%), \
    $(sort $(wildcard $(ROOT)/constraints/*.sdc $(ROOT)/constraints/*.tcl)))
layout_blocks = $(if $(filter canberra_fec,$(1)),$(ENGINE_VIEWS)/fec_engine.lef $(ENGINE_VIEWS)/fec_engine_SS.lib)

# Run one stage script of a level in the router, with its log beside the results.
define run_layout
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/floorplan $(BUILD)/$(1)/place
	@echo "layout $(1): $(2) with $(LAYOUT_THREADS) threads"
	cd $(ROOT) && set -o pipefail && \
	    FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(LAYOUT_THREADS) \
	    FLOW_NETLIST=$(BUILD)/$(1)/synth/synth.v \
	    FLOW_SDC_FUNC=$(ROOT)/constraints/$(1).func.sdc \
	    FLOW_SDC_VIEW=$(ROOT)/constraints/$(1).view.sdc \
	    FLOW_ENGINE_VIEWS=$(ENGINE_VIEWS) FLOW_HOOKS=$(ROOT)/tools/layout.hooks.tcl $(3) \
	    laypnr -exit flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2)$(4).log
endef

.PHONY: $(foreach level,$(LAYOUT_LEVELS),floorplan-$(level) place-$(level)) views-fec_engine
$(foreach level,$(LAYOUT_LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/floorplan/2_scan.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place/3_place.png))
views-fec_engine: $(ENGINE_VIEWS)/fec_engine_SS.lib $(ENGINE_VIEWS)/fec_engine_FF.lib $(ENGINE_VIEWS)/fec_engine_TT.lib

.PRECIOUS: $(BUILD)/%/floorplan/1_floorplan.sha256 $(BUILD)/%/floorplan/1_floorplan.odb \
    $(BUILD)/%/floorplan/2_pdn.sha256 $(BUILD)/%/floorplan/2_pdn.odb \
    $(BUILD)/%/floorplan/2_scan.sha256 $(BUILD)/%/floorplan/2_scan.odb \
    $(BUILD)/%/place/3_1_global.sha256 $(BUILD)/%/place/3_1_global.odb \
    $(BUILD)/%/place/3_place.sha256 $(BUILD)/%/place/3_place.odb $(BUILD)/%/place/3_place.def \
    $(ENGINE_VIEWS)/%.sha256

# floorplan with macros, taps and pins
$(BUILD)/%/floorplan/1_floorplan.sha256: $(BUILD)/%/synth/synth.v FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/floorplan.tcl $(FLOW)/$*.macros.tcl \
	    $(FLOW)/pins.tcl $< $(call layout_blocks,$*),$(LAYOUT_VERSION))
$(BUILD)/%/floorplan/1_floorplan.odb: $(BUILD)/%/floorplan/1_floorplan.sha256
	$(call run_layout,$*,floorplan)

# power grid
$(BUILD)/%/floorplan/2_pdn.sha256: $(BUILD)/%/floorplan/1_floorplan.odb FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/pdn.tcl $(FLOW)/$*.pdn.tcl $<,$(LAYOUT_VERSION))
$(BUILD)/%/floorplan/2_pdn.odb: $(BUILD)/%/floorplan/2_pdn.sha256
	$(call run_layout,$*,pdn)

# scan swap
$(BUILD)/%/floorplan/2_scan.sha256: $(BUILD)/%/floorplan/2_pdn.odb FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/scan_swap.tcl $<,$(LAYOUT_VERSION))
$(BUILD)/%/floorplan/2_scan.odb: $(BUILD)/%/floorplan/2_scan.sha256
	$(call run_layout,$*,scan_swap)

# global placement with scan stitching and design repair
$(BUILD)/%/place/3_1_global.sha256: $(BUILD)/%/floorplan/2_scan.odb FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/global_place.tcl $(FLOW)/scan_stitch.tcl \
	    $(call layout_sdc,$*) $< $(call layout_blocks,$*),$(LAYOUT_VERSION))
$(BUILD)/%/place/3_1_global.odb: $(BUILD)/%/place/3_1_global.sha256
	$(call run_layout,$*,global_place)

# timing repair and detailed placement
$(BUILD)/%/place/3_place.sha256: $(BUILD)/%/place/3_1_global.odb FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/detail_place.tcl $(call layout_sdc,$*) $< \
	    $(call layout_blocks,$*),$(LAYOUT_VERSION))
$(BUILD)/%/place/3_place.odb: $(BUILD)/%/place/3_place.sha256
	$(call run_layout,$*,detail_place)
$(BUILD)/%/place/3_place.def $(BUILD)/%/place/3_place.v: $(BUILD)/%/place/3_place.odb
	@test -f $@

# picture of the placement, drawn by openroad from the DEF
$(BUILD)/%/place/3_place.png: $(BUILD)/%/place/3_place.def $(FLOW)/picture.tcl
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=$(if $(filter canberra_fec,$*),0.25,0.1) \
	    PICTURE_LEFS="$(wildcard $(PLATFORM_LEF)/fake*.lef) $(filter %.lef,$(call layout_blocks,$*))" \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	@test -s $@ && echo "wrote $@"

# engine views, one corner a session
$(ENGINE_VIEWS)/%.sha256: $(BUILD)/fec_engine/place/3_place.odb FORCE
	$(call content_stamp,$@,$(call layout_common,fec_engine) $(FLOW)/views.tcl $(call layout_sdc,fec_engine) $<,$(LAYOUT_VERSION))
$(ENGINE_VIEWS)/fec_engine_%.lib: $(ENGINE_VIEWS)/%.sha256
	$(call run_layout,fec_engine,views,FLOW_CORNER=$* FLOW_VIEW_SOURCE=$(BUILD)/fec_engine/place/3_place.odb,_$*)
$(ENGINE_VIEWS)/fec_engine.lef: $(ENGINE_VIEWS)/fec_engine_SS.lib
	@test -f $@
