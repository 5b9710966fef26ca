# Layout of both levels, from the floorplan to the GDS and the engine's views

LAYOUT_THREADS ?= 8
LAYOUT_VERSION := laypnr -version
LAYOUT_LEVELS := fec_engine canberra_fec
FLOW := $(ROOT)/flow
ENGINE_VIEWS := $(BUILD)/fec_engine/views
PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEF := $(PLATFORM)/lef
LAYOUT_CORNERS := SS FF TT
LAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

layout_common = $(FLOW)/common.tcl $(FLOW)/$(1).tcl $(call variant_settings,$(1)) $(ROOT)/tools/layout.hooks.tcl
layout_other = $(filter-out $(1),$(LAYOUT_LEVELS))
layout_sdc = $(filter-out $(CONSTRAINTS)/%.view.sdc,$(sort $(wildcard $(CONSTRAINTS)/$(1)$(VARIANT_SUFFIX).*.sdc \
    $(CONSTRAINTS)/$(1)$(VARIANT_SUFFIX).*.tcl) $(CONSTRAINTS)/grade.tcl $(CONSTRAINTS)/long_life.tcl))
layout_blocks = $(if $(filter canberra_fec,$(1)),$(ENGINE_VIEWS)/fec_engine.lef $(ENGINE_VIEWS)/fec_engine_SS.lib)
ENGINE_CLOCK_REPORT := $(BUILD)/fec_engine/final/6_final_%CORNER%.clock.rpt
layout_views = $(if $(filter canberra_fec,$(1)),$(ENGINE_VIEWS)/fec_engine.lef \
    $(foreach corner,$(LAYOUT_CORNERS),$(ENGINE_VIEWS)/fec_engine_$(corner).lib \
    $(subst %CORNER%,$(corner),$(ENGINE_CLOCK_REPORT))))
layout_block_gds = $(if $(filter canberra_fec,$(1)),$(BUILD)/fec_engine/final/6_final.gds)

# Run one stage script of a level in the router, with its log beside the results.
define run_layout
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/floorplan $(BUILD)/$(1)/place
	@echo "layout $(1): $(2) with $(LAYOUT_THREADS) threads"
	cd $(ROOT) && set -o pipefail && \
	    FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(LAYOUT_THREADS) \
	    FLOW_NETLIST=$(BUILD)/$(1)/synth/synth.v \
	    FLOW_SDC_FUNC=$(call level_sdc,$(1),func) \
	    FLOW_SDC_VIEW=$(call level_sdc,$(1),view) FLOW_VARIANT=$(VARIANT) \
	    FLOW_ENGINE_VIEWS=$(ENGINE_VIEWS) FLOW_ENGINE_CLOCK_REPORT=$(ENGINE_CLOCK_REPORT) FLOW_HOOKS=$(ROOT)/tools/layout.hooks.tcl $(3) \
	    laypnr -exit flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2)$(4).log
endef

.PHONY: $(foreach level,$(LAYOUT_LEVELS),floorplan-$(level) place-$(level)) views-fec_engine
$(foreach level,$(LAYOUT_LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/floorplan/2_spares.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place/3_place.png))
views-fec_engine: $(foreach corner,$(LAYOUT_CORNERS),$(ENGINE_VIEWS)/fec_engine_$(corner).lib)
.PHONY: $(foreach level,$(LAYOUT_LEVELS),cts-$(level) route-$(level) final-$(level))
$(foreach level,$(LAYOUT_LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/cts/4_cts.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval route-$(level): $(BUILD)/$(level)/route/5_3_setup.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval final-$(level): $(BUILD)/$(level)/final/6_final.gds \
    $(BUILD)/$(level)/final/6_final.png $(foreach corner,$(LAYOUT_CORNERS),$(BUILD)/$(level)/final/6_final_$(corner).rpt)))

.PRECIOUS: $(BUILD)/%/floorplan/1_floorplan.sha256 $(BUILD)/%/floorplan/1_floorplan.odb \
    $(BUILD)/%/floorplan/2_pdn.sha256 $(BUILD)/%/floorplan/2_pdn.odb \
    $(BUILD)/%/floorplan/2_scan.sha256 $(BUILD)/%/floorplan/2_scan.odb \
    $(BUILD)/%/floorplan/2_spares.sha256 $(BUILD)/%/floorplan/2_spares.odb \
    $(BUILD)/%/place/3_1_global.sha256 $(BUILD)/%/place/3_1_global.odb \
    $(BUILD)/%/place/3_place.sha256 $(BUILD)/%/place/3_place.odb $(BUILD)/%/place/3_place.def \
    $(BUILD)/%/cts/4_1_tree.sha256 $(BUILD)/%/cts/4_1_tree.odb $(BUILD)/%/cts/4_cts.sha256 $(BUILD)/%/cts/4_cts.odb \
    $(BUILD)/%/route/5_route.sha256 $(BUILD)/%/route/5_route.odb $(BUILD)/%/route/5_route.def \
    $(BUILD)/%/route/5_route.ext.sha256 $(BUILD)/%/route/5_route.spef \
    $(BUILD)/%/route/5_2_eco.sha256 $(BUILD)/%/route/5_2_eco.odb $(BUILD)/%/route/5_2_eco.def \
    $(BUILD)/%/route/5_2_eco.ext.sha256 $(BUILD)/%/route/5_2_eco.spef \
    $(BUILD)/%/route/5_3_setup.sha256 $(BUILD)/%/route/5_3_setup.odb \
    $(BUILD)/%/final/6_final.sha256 $(BUILD)/%/final/6_final.odb $(BUILD)/%/final/6_final.def \
    $(BUILD)/%/final/6_final.ext.sha256 $(BUILD)/%/final/6_final.spef \
    $(BUILD)/%/final/6_final_SS.sha256 $(BUILD)/%/final/6_final_FF.sha256 $(BUILD)/%/final/6_final_TT.sha256 \
    $(BUILD)/%/final/6_final_SS.spef $(BUILD)/%/final/6_final_FF.spef $(BUILD)/%/final/6_final_TT.spef \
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

# spare cells in fixed groups
$(BUILD)/%/floorplan/2_spares.sha256: $(BUILD)/%/floorplan/2_scan.odb FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/spares.tcl $(FLOW)/spare_groups.tcl $(FLOW)/stages.tcl $<,$(LAYOUT_VERSION))
$(BUILD)/%/floorplan/2_spares.odb: $(BUILD)/%/floorplan/2_spares.sha256
	$(call run_layout,$*,spares)

# global placement with scan stitching and design repair
$(BUILD)/%/place/3_1_global.sha256: $(BUILD)/%/floorplan/2_spares.odb FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/global_place.tcl $(FLOW)/reset_place.tcl $(FLOW)/spare_groups.tcl $(FLOW)/stages.tcl $(FLOW)/scan_stitch.tcl $(FLOW)/scan_procs.tcl \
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

# clock tree at the slow corner, hold at the fast one
$(BUILD)/%/cts/4_1_tree.sha256: $(BUILD)/%/place/3_place.odb FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/cts.tcl $(FLOW)/clock_distribution.tcl $(FLOW)/stages.tcl \
	    $(FLOW)/scan_order.tcl $(FLOW)/scan_procs.tcl \
	    $(call layout_sdc,$*) $< \
	    $(call layout_views,$*),$(LAYOUT_VERSION))
$(BUILD)/%/cts/4_1_tree.odb: $(BUILD)/%/cts/4_1_tree.sha256
	$(call run_layout,$*,cts)
$(BUILD)/%/cts/4_cts.sha256: $(BUILD)/%/cts/4_1_tree.odb FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/cts_hold.tcl $(FLOW)/stages.tcl $(call layout_sdc,$*) $< \
	    $(call layout_views,$*),$(LAYOUT_VERSION))
$(BUILD)/%/cts/4_cts.odb: $(BUILD)/%/cts/4_cts.sha256
	$(call run_layout,$*,cts_hold)

# global and detailed route, then hold repair at the fast corner on the routes
$(BUILD)/%/route/5_route.sha256: $(BUILD)/%/cts/4_cts.odb FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/route.tcl $(FLOW)/channels.tcl $(FLOW)/stages.tcl \
	    $(call layout_sdc,$*) $< \
	    $(call layout_views,$*),$(LAYOUT_VERSION))
$(BUILD)/%/route/5_route.odb: $(BUILD)/%/route/5_route.sha256
	$(call run_layout,$*,route)
$(BUILD)/%/route/5_route.def: $(BUILD)/%/route/5_route.odb
	@test -f $@
$(BUILD)/%/route/5_2_eco.sha256: $(BUILD)/%/route/5_route.odb $(BUILD)/%/route/5_route.spef FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/eco.tcl $(FLOW)/stages.tcl $(call layout_sdc,$*) \
	    $(filter-out FORCE,$^) $(call layout_views,$*),$(LAYOUT_VERSION))
$(BUILD)/%/route/5_2_eco.odb: $(BUILD)/%/route/5_2_eco.sha256
	$(call run_layout,$*,eco,FLOW_SPEF=$(BUILD)/$*/route/5_route.spef)
$(BUILD)/%/route/5_2_eco.def: $(BUILD)/%/route/5_2_eco.odb
	@test -f $@

# setup repair by threshold swaps at the slow corner on the routes
$(BUILD)/%/route/5_3_setup.sha256: $(BUILD)/%/route/5_2_eco.odb $(BUILD)/%/route/5_2_eco.spef FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/eco_setup.tcl $(FLOW)/stages.tcl $(call layout_sdc,$*) \
	    $(filter-out FORCE,$^) $(call layout_views,$*),$(LAYOUT_VERSION))
$(BUILD)/%/route/5_3_setup.odb: $(BUILD)/%/route/5_3_setup.sha256
	$(call run_layout,$*,eco_setup,FLOW_SPEF=$(BUILD)/$*/route/5_2_eco.spef)

# fill and the final database, DEF and netlist
$(BUILD)/%/final/6_final.sha256: $(BUILD)/%/route/5_3_setup.odb FORCE
	$(call content_stamp,$@,$(call layout_common,$*) $(FLOW)/finish.tcl $< $(call layout_views,$*),$(LAYOUT_VERSION))
$(BUILD)/%/final/6_final.odb: $(BUILD)/%/final/6_final.sha256
	$(call run_layout,$*,finish,FLOW_ROUTED=$(BUILD)/$*/route/5_3_setup.odb)
$(BUILD)/%/final/6_final.def $(BUILD)/%/final/6_final.v: $(BUILD)/%/final/6_final.odb
	@test -f $@

# Extract the routed stages from their DEF as sign-off does, in openroad, since the router's
# extraction was seen to read other capacitances (record Flow and sign-off correlation). The
# rules hold one model, so the corners share the final parasitics.
define extraction
$(BUILD)/%/$(1).ext.sha256: $(BUILD)/%/$(1).def $(FLOW)/extract.tcl FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) $$(call layout_blocks,$$*),openroad -version)
$(BUILD)/%/$(1).spef: $(BUILD)/%/$(1).ext.sha256
	cd $(ROOT) && set -o pipefail && FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(LAYOUT_THREADS) \
	    EXTRACT_DEF=$(BUILD)/$$*/$(1).def EXTRACT_SPEF=$$@ \
	    EXTRACT_LEFS="$(foreach flavour,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	        $(wildcard $(PLATFORM_LEF)/fake*.lef) $$(filter %.lef,$$(call layout_blocks,$$*))" \
	    openroad -exit -no_init flow/extract.tcl 2>&1 | tee $(BUILD)/$$*/logs/extract_$(notdir $(1)).log
	@test -s $$@
endef
$(foreach stage,route/5_route route/5_2_eco final/6_final,$(eval $(call extraction,$(stage))))

# timing of the final database, one corner a session
define final_timing
$(BUILD)/%/final/6_final_$(1).spef: $(BUILD)/%/final/6_final.spef
	cp $$< $$@
$(BUILD)/%/final/6_final_$(1).sha256: $(BUILD)/%/final/6_final.odb $(BUILD)/%/final/6_final_$(1).spef FORCE
	$$(call content_stamp,$$@,$$(call layout_common,$$*) $(FLOW)/timing.tcl $(FLOW)/stages.tcl \
	    $$(call layout_sdc,$$*) $$(filter-out FORCE,$$^) $$(call layout_views,$$*),$(LAYOUT_VERSION))
$(BUILD)/%/final/6_final_$(1).rpt: $(BUILD)/%/final/6_final_$(1).sha256
	$$(call run_layout,$$*,timing,FLOW_CORNER=$(1) FLOW_SPEF=$(BUILD)/$$*/final/6_final_$(1).spef,_$(1))
$(BUILD)/%/final/6_final_$(1).clock.rpt: $(BUILD)/%/final/6_final_$(1).rpt
	@test -f $$@
endef
$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call final_timing,$(corner))))

# GDS merged by KLayout from the DEF, with the platform's layer map and cell layouts
$(BUILD)/%/final/6_final.gds: $(BUILD)/%/final/6_final.def $(FLOW)/gds.py
	rm -f $@
	cd $(ROOT) && set -o pipefail && $(LAYOUT_PYTHON) flow/gds.py --def $< --top $* --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	        $(wildcard $(PLATFORM_LEF)/fake*.lef) $(filter %.lef,$(call layout_blocks,$*)) \
	    --gds $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	    --blocks $(call layout_block_gds,$*) --empty 'fake.*' --out $@ 2>&1 | tee $(BUILD)/$*/logs/gds.log
	@test -s $@

$(BUILD)/canberra_fec/final/6_final.gds: $(call layout_block_gds,canberra_fec)

# The top's stages read the engine's abstract and views, so they wait for them.
top_stages := floorplan/1_floorplan place/3_1_global place/3_place cts/4_1_tree cts/4_cts route/5_route \
    route/5_2_eco route/5_3_setup final/6_final final/6_final_SS final/6_final_FF final/6_final_TT
$(foreach stage,$(top_stages),$(eval $(BUILD)/canberra_fec/$(stage).sha256: $(call layout_views,canberra_fec)))

# picture of the routed layout, drawn by openroad from the DEF
$(BUILD)/%/final/6_final.png: $(BUILD)/%/final/6_final.def $(FLOW)/picture.tcl
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=$(if $(filter canberra_fec,$*),0.25,0.1) \
	    PICTURE_LEFS="$(wildcard $(PLATFORM_LEF)/fake*.lef) $(filter %.lef,$(call layout_blocks,$*))" \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/$*/logs/picture_final.log 2>&1
	@test -s $@ && echo "wrote $@"

# engine views from the final database, one corner a session
$(ENGINE_VIEWS)/%.sha256: $(BUILD)/fec_engine/final/6_final.odb $(BUILD)/fec_engine/final/6_final_%.spef FORCE
	$(call content_stamp,$@,$(call layout_common,fec_engine) $(FLOW)/views.tcl $(call layout_sdc,fec_engine) \
	    $(call level_sdc,fec_engine,view) \
	    $(filter-out FORCE,$^),$(LAYOUT_VERSION))
$(ENGINE_VIEWS)/fec_engine_%.lib: $(ENGINE_VIEWS)/%.sha256
	$(call run_layout,fec_engine,views,FLOW_CORNER=$* FLOW_VIEW_SOURCE=$(BUILD)/fec_engine/final/6_final.odb \
	    FLOW_VIEW_PARASITICS=$(BUILD)/fec_engine/final/6_final_$*.spef,_$*)
$(ENGINE_VIEWS)/fec_engine.lef: $(ENGINE_VIEWS)/fec_engine_SS.lib
	@test -f $@
