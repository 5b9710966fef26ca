# Metal-only change of the top on its base layout

# The base is a finished layout that the change must not rebuild, so its files are read as they
# stand and only their content enters the stamps. ECO_BASE_BUILD names the build that holds it.
# The probe's chain gives another level, top cell and change list, and no engine.
ECO_LEVEL := canberra_fec
ECO_TOP := canberra_fec
ECO_ENGINE := fec_engine
ECO_BASE_BUILD ?= $(BUILD)
ECO_BASE := $(ECO_BASE_BUILD)/$(ECO_LEVEL)/final/6_final
ECO_ENGINE_VIEWS := $(ECO_BASE_BUILD)/fec_engine/views
ECO_ENGINE_GDS := $(if $(ECO_ENGINE),$(ECO_BASE_BUILD)/fec_engine/final/6_final.gds)
ECO_ENGINE_CLOCK_REPORT := $(ECO_BASE_BUILD)/fec_engine/final/6_final_%CORNER%.clock.rpt
ECO_CHANGES := $(ROOT)/flow/canberra_fec.eco
ECO := $(BUILD)/$(ECO_LEVEL)/eco
ECO_LOGS := $(BUILD)/$(ECO_LEVEL)/logs
ECO_CORNERS := SS FF TT
ECO_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(wildcard $(PLATFORM_LEF)/fake*.lef) $(if $(ECO_ENGINE),$(ECO_ENGINE_VIEWS)/fec_engine.lef)
eco_views = $(if $(ECO_ENGINE),$(ECO_ENGINE_VIEWS)/fec_engine.lef \
    $(foreach corner,$(ECO_CORNERS),$(ECO_ENGINE_VIEWS)/fec_engine_$(corner).lib \
    $(subst %CORNER%,$(corner),$(ECO_ENGINE_CLOCK_REPORT))))
eco_layout = FLOW_ENGINE_VIEWS=$(ECO_ENGINE_VIEWS) FLOW_ENGINE_CLOCK_REPORT=$(ECO_ENGINE_CLOCK_REPORT)

.PHONY: eco-canberra_fec eco-timing-canberra_fec eco-gds-canberra_fec check-metal-only check-metal-only-selftest \
    eco-change-selftest eco-lookup eco-lookup-selftest
eco-canberra_fec: $(ECO)/7_eco.v
eco-timing-canberra_fec: $(foreach corner,$(ECO_CORNERS),$(ECO)/7_eco_$(corner).rpt $(ECO)/base/6_final_$(corner).rpt)
eco-gds-canberra_fec: $(ECO)/7_eco.gds $(ECO)/7_eco.png
check-metal-only: $(ECO)/check_metal_only.pass
check-metal-only-selftest: $(ECO)/selftest/selftest.pass

.PRECIOUS: $(ECO)/7_eco.sha256 $(ECO)/7_eco.odb $(ECO)/7_eco.def $(ECO)/7_eco.ext.sha256 $(ECO)/7_eco.spef \
    $(foreach corner,$(ECO_CORNERS),$(ECO)/7_eco_$(corner).sha256 $(ECO)/base/6_final_$(corner).sha256) \
    $(ECO)/base/6_final.ext.sha256 $(ECO)/base/6_final.spef $(ECO)/7_eco.gds.sha256 $(ECO)/abstract/base.sha256 \
    $(ECO)/check_metal_only.sha256

# connections, ties and routes of the change list
$(ECO)/7_eco.sha256: FORCE
	$(call content_stamp,$@,$(call layout_common,$(ECO_LEVEL)) $(FLOW)/eco_change.tcl $(FLOW)/stages.tcl \
	    $(ECO_CHANGES) $(ECO_BASE).odb $(eco_views),$(LAYOUT_VERSION))
$(ECO)/7_eco.odb: $(ECO)/7_eco.sha256
	$(call run_layout,$(ECO_LEVEL),eco_change,$(eco_layout) FLOW_ECO_BASE=$(ECO_BASE).odb FLOW_ECO_CHANGES=$(ECO_CHANGES))
$(ECO)/7_eco.def $(ECO)/7_eco.v: $(ECO)/7_eco.odb
	@test -f $@

# Find the change list's base names by function in the base netlist, and fail unless the list
# takes exactly these names. The names are made up by synthesis and the router, so a new base
# needs the list written again from the answers.
ECO_QUERIES := $(ROOT)/scripts/eco/canberra_fec.query
eco-lookup:
	@mkdir -p $(ECO)
	rm -f $(ECO)/lookup.txt
	cd $(ROOT) && set -o pipefail && python3 scripts/eco/find_nets.py --netlist $(ECO_BASE).v --lef $(ECO_LEFS) \
	    --queries $(ECO_QUERIES) --changes $(ECO_CHANGES) --out $(ECO)/lookup.txt 2>&1 | tee $(ECO)/lookup.log
eco-lookup-selftest:
	cd $(ROOT) && python3 scripts/eco/find_nets.py --self-test $(ECO)/lookup_selftest

# Run the stage on bad change lists, each the committed one behind one or two bad lines, and
# fail unless the stage stops on each with its message.
ECO_BAD_CHANGES := \
    'use u_regs.executing$$_DFF_P_|is no spare' \
    'cut no_such_cell A|no instance no_such_cell' \
    'cut u_regs.executing$$_DFF_P_ Z|has no pin Z' \
    'cut u_regs.executing$$_DFF_P_ D;join u_regs.executing$$_DFF_P_ D no_such_net|no net no_such_net'
eco-change-selftest:
	@mkdir -p $(ECO)/change_selftest
	@status=0; index=0; for case in $(ECO_BAD_CHANGES); do \
	    index=$$((index + 1)); lines=$${case%%|*}; message=$${case#*|}; \
	    list=$(ECO)/change_selftest/bad_$$index.eco; log=$(ECO)/change_selftest/bad_$$index.log; \
	    { echo "$$lines" | tr ';' '\n'; cat $(ECO_CHANGES); } > $$list; \
	    cd $(ROOT) && FLOW_LEVEL=$(ECO_LEVEL) FLOW_RESULTS=$(ECO)/change_selftest FLOW_THREADS=$(LAYOUT_THREADS) \
	        FLOW_SDC_FUNC=$(call level_sdc,$(ECO_LEVEL),func) FLOW_HOOKS=$(ROOT)/tools/layout.hooks.tcl \
	        $(eco_layout) FLOW_ECO_BASE=$(ECO_BASE).odb FLOW_ECO_CHANGES=$$list \
	        laypnr -exit flow/eco_change.tcl > $$log 2>&1; result=$$?; \
	    if [ $$result -ne 0 ] && grep -q -- "$$message" $$log; then \
	        echo "eco-change-selftest: '$$lines' stopped the stage: $$(grep -m1 -- "$$message" $$log)"; \
	    else \
	        echo "eco-change-selftest: '$$lines' did not stop the stage with '$$message' (exit $$result)"; status=1; \
	    fi; \
	done; exit $$status

# extraction of the changed DEF, as the routed stages have it
$(ECO)/7_eco.ext.sha256: $(ECO)/7_eco.def $(FLOW)/extract.tcl FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(ECO_ENGINE_VIEWS)/fec_engine.lef,openroad -version)
$(ECO)/7_eco.spef: $(ECO)/7_eco.ext.sha256
	$(call run_extraction,$(ECO)/7_eco.def,$@,7_eco)
define run_extraction
	@mkdir -p $(dir $(2))
	cd $(ROOT) && set -o pipefail && FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(LAYOUT_THREADS) \
	    EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) EXTRACT_LEFS="$(filter-out %/asap7_tech_1x_201209.lef,$(ECO_LEFS))" \
	    openroad -exit -no_init flow/extract.tcl 2>&1 | tee $(BUILD)/canberra_fec/logs/extract_$(3).log
	@test -s $(2)
endef

# timing of the change, one corner a session
define eco_timing
$(ECO)/7_eco_$(1).sha256: $(ECO)/7_eco.odb $(ECO)/7_eco.spef FORCE
	$$(call content_stamp,$$@,$$(call layout_common,canberra_fec) $(FLOW)/timing.tcl $(FLOW)/stages.tcl \
	    $$(call layout_sdc,canberra_fec) $$(filter-out FORCE,$$^) $$(eco_views),$(LAYOUT_VERSION))
$(ECO)/7_eco_$(1).rpt: $(ECO)/7_eco_$(1).sha256
	$$(call run_layout,canberra_fec,timing,$$(eco_layout) FLOW_CORNER=$(1) FLOW_SPEF=$(ECO)/7_eco.spef \
	    FLOW_TIMING_DATABASE=$(ECO)/7_eco.odb,_eco_$(1))
endef
$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_timing,$(corner))))

# The base timed by the same script on its own extraction, beside the change. The link is made
# again on each call, so that it follows ECO_BASE_BUILD.
$(ECO)/base/6_final.odb: FORCE
	@mkdir -p $(@D)
	@ln -sfn $(ECO_BASE).odb $@
$(ECO)/base/6_final.ext.sha256: FORCE
	$(call content_stamp,$@,$(ECO_BASE).def $(FLOW)/extract.tcl $(ECO_ENGINE_VIEWS)/fec_engine.lef,openroad -version)
$(ECO)/base/6_final.spef: $(ECO)/base/6_final.ext.sha256
	$(call run_extraction,$(ECO_BASE).def,$@,base)
define eco_base_timing
$(ECO)/base/6_final_$(1).sha256: $(ECO)/base/6_final.odb $(ECO)/base/6_final.spef FORCE
	$$(call content_stamp,$$@,$$(call layout_common,canberra_fec) $(FLOW)/timing.tcl $(FLOW)/stages.tcl \
	    $$(call layout_sdc,canberra_fec) $(ECO_BASE).odb $(ECO)/base/6_final.spef $$(eco_views),$(LAYOUT_VERSION))
$(ECO)/base/6_final_$(1).rpt: $(ECO)/base/6_final_$(1).sha256
	$$(call run_layout,canberra_fec,timing,$$(eco_layout) FLOW_CORNER=$(1) FLOW_SPEF=$(ECO)/base/6_final.spef \
	    FLOW_TIMING_DATABASE=$(ECO)/base/6_final.odb,_eco_base_$(1))
endef
$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_base_timing,$(corner))))

# GDS merged as the final stage merges it, with a copy of the engine's GDS that went in
$(ECO)/7_eco.gds.sha256: $(ECO)/7_eco.def FORCE
	$(call content_stamp,$@,$< $(FLOW)/gds.py $(ECO_ENGINE_GDS) $(ECO_LEFS),$(LAYOUT_PYTHON) --version)
$(ECO)/7_eco.gds: $(ECO)/7_eco.gds.sha256
	rm -f $@
	$(if $(ECO_ENGINE),cp $(ECO_ENGINE_GDS) $(ECO)/fec_engine.gds)
	cd $(ROOT) && set -o pipefail && $(LAYOUT_PYTHON) flow/gds.py --def $(ECO)/7_eco.def --top $(ECO_TOP) \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(ECO_LEFS) \
	    --gds $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	    $(if $(ECO_ENGINE),--blocks $(ECO)/fec_engine.gds) --empty 'fake.*' --out $@ 2>&1 | tee $(ECO_LOGS)/gds_eco.log
	@test -s $@

# picture of the changed layout
$(ECO)/7_eco.png: $(ECO)/7_eco.def $(FLOW)/picture.tcl
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 \
	    PICTURE_LEFS="$(wildcard $(PLATFORM_LEF)/fake*.lef) $(ECO_ENGINE_VIEWS)/fec_engine.lef" \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/canberra_fec/logs/picture_eco.log 2>&1
	@test -s $@ && echo "wrote $@"

# Write the top's abstract of the base and of the change the same way, as the hand-off does.
ECO_ABSTRACT_SCRIPTS := $(ROOT)/scripts/eco/abstract.tcl $(ROOT)/scripts/handoff/abstract.py
$(ECO)/abstract/base.sha256: FORCE
	$(call content_stamp,$@,$(ECO_BASE).odb $(ECO_ABSTRACT_SCRIPTS),$(LAYOUT_VERSION))
$(ECO)/abstract/base.raw.lef: $(ECO)/abstract/base.sha256
	$(call run_abstract,$(ECO_BASE).odb,$@,base)
$(ECO)/abstract/eco.raw.lef: $(ECO)/7_eco.odb $(ECO_ABSTRACT_SCRIPTS)
	$(call run_abstract,$<,$@,eco)
$(ECO)/abstract/%.lef: $(ECO)/abstract/%.raw.lef $(ROOT)/scripts/handoff/abstract.py
	cd $(ROOT) && python3 scripts/handoff/abstract.py --raw $< --top $(ECO_TOP) --out $@
define run_abstract
	@mkdir -p $(dir $(2))
	cd $(ROOT) && set -o pipefail && FLOW_LEVEL=$(ECO_LEVEL) FLOW_RESULTS=$(BUILD)/$(ECO_LEVEL) \
	    FLOW_THREADS=$(LAYOUT_THREADS) $(eco_layout) ABSTRACT_DATABASE=$(1) ABSTRACT_LEF=$(2) \
	    laypnr -exit scripts/eco/abstract.tcl 2>&1 | tee $(ECO_LOGS)/abstract_$(3).log
endef

# base-layer check of the change against its base
ECO_CHECK_PAIR = --base-def $(ECO_BASE).def --base-gds $(ECO_BASE).gds \
    $(if $(ECO_ENGINE),--base-engine-gds $(ECO_ENGINE_GDS) --eco-engine-gds $(ECO)/fec_engine.gds,--no-engine) \
    --base-lef $(ECO)/abstract/base.lef \
    --properties $(PLATFORM)/KLayout/asap7.lyp --technology $(PLATFORM)/KLayout/asap7.lyt \
    --threads $(LAYOUT_THREADS)
ECO_CHECK_INPUTS := $(ECO)/7_eco.def $(ECO)/7_eco.gds $(ECO)/abstract/base.lef $(ECO)/abstract/eco.lef \
    $(ROOT)/scripts/eco/check_metal_only.py
$(ECO)/check_metal_only.sha256: $(ECO_CHECK_INPUTS) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(ECO_BASE).def $(ECO_BASE).gds $(ECO_ENGINE_GDS),$(LAYOUT_PYTHON) --version)
$(ECO)/check_metal_only.pass: $(ECO)/check_metal_only.sha256
	rm -f $@
	cd $(ROOT) && set -o pipefail && $(LAYOUT_PYTHON) scripts/eco/check_metal_only.py $(ECO_CHECK_PAIR) \
	    --eco-def $(ECO)/7_eco.def --eco-gds $(ECO)/7_eco.gds --eco-lef $(ECO)/abstract/eco.lef \
	    2>&1 | tee $(ECO)/check_metal_only.txt
	touch $@

# Fail the check on a moved cell, a swapped master and a shape below M1, stop it on a layer that
# neither layout has, and pass the clean pair.
$(ECO)/selftest/selftest.pass: $(ECO)/check_metal_only.sha256 $(ROOT)/scripts/eco/check_metal_only_selftest.py
	rm -f $@
	mkdir -p $(@D)
	cd $(ROOT) && set -o pipefail && $(LAYOUT_PYTHON) scripts/eco/check_metal_only_selftest.py \
	    --work $(ECO)/selftest -- $(ECO_CHECK_PAIR) --eco-def $(ECO)/7_eco.def --eco-gds $(ECO)/7_eco.gds \
	    --eco-lef $(ECO)/abstract/eco.lef 2>&1 | tee $(ECO)/selftest/selftest.txt
	touch $@

# The probe is a layout of a few registers and two spare groups, built in seconds, that carries
# the change's stage, the lookup and the base-layer check with their self-tests in CI, where the
# top's layout cannot be built.
ECO_PROBE_LEVEL := eco_probe/probe
ECO_PROBE := $(BUILD)/$(ECO_PROBE_LEVEL)
ECO_PROBE_FLOW := $(FLOW)/eco_probe
define run_eco_probe
	@mkdir -p $(ECO_PROBE)/logs
	cd $(ROOT) && set -o pipefail && FLOW_LEVEL=$(ECO_PROBE_LEVEL) FLOW_RESULTS=$(ECO_PROBE) FLOW_THREADS=$(LAYOUT_THREADS) \
	    FLOW_NETLIST=$(ECO_PROBE_FLOW)/probe.v laypnr -exit $(1) 2>&1 | tee $(ECO_PROBE)/logs/$(2).log
endef

# probe base, as the stages write one
$(ECO_PROBE)/floorplan/2_scan.odb: $(ECO_PROBE_FLOW)/probe.v $(ECO_PROBE_FLOW)/floorplan.tcl $(call layout_common,$(ECO_PROBE_LEVEL))
	$(call run_eco_probe,flow/eco_probe/floorplan.tcl,floorplan)
$(ECO_PROBE)/floorplan/2_spares.odb: $(ECO_PROBE)/floorplan/2_scan.odb $(FLOW)/spares.tcl $(FLOW)/spare_groups.tcl $(FLOW)/stages.tcl
	$(call run_eco_probe,flow/spares.tcl,spares)
$(ECO_PROBE)/final/6_final.odb: $(ECO_PROBE)/floorplan/2_spares.odb $(ECO_PROBE_FLOW)/layout.tcl $(FLOW)/stages.tcl
	$(call run_eco_probe,flow/eco_probe/layout.tcl,layout)
$(ECO_PROBE)/final/6_final.def $(ECO_PROBE)/final/6_final.v: $(ECO_PROBE)/final/6_final.odb
	@test -f $@
$(ECO_PROBE)/final/6_final.gds: $(ECO_PROBE)/final/6_final.def $(FLOW)/gds.py
	cd $(ROOT) && set -o pipefail && $(LAYOUT_PYTHON) flow/gds.py --def $< --top eco_probe \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	    $(foreach flavour,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    --gds $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	    --out $@ 2>&1 | tee $(ECO_PROBE)/logs/gds.log
	@test -s $@

# Run the change's targets on the probe, each one even after another failed, and fail at the end.
ECO_PROBE_VARIABLES := ECO_LEVEL=$(ECO_PROBE_LEVEL) ECO_TOP=eco_probe ECO_ENGINE= ECO_BASE_BUILD=$(BUILD) \
    ECO_CHANGES=$(ECO_PROBE_FLOW)/probe.eco ECO_QUERIES=$(ECO_PROBE_FLOW)/probe.query
ECO_PROBE_TARGETS := eco-lookup eco-lookup-selftest eco-canberra_fec check-metal-only check-metal-only-selftest \
    eco-change-selftest
.PHONY: eco-probe-ci
eco-probe-ci: $(ECO_PROBE)/final/6_final.gds
	@status=0; for target in $(ECO_PROBE_TARGETS); do \
	    echo "eco-probe-ci: $$target"; \
	    $(MAKE) -C $(ROOT) --no-print-directory $(ECO_PROBE_VARIABLES) $$target || { status=1; echo "eco-probe-ci: $$target FAILED"; }; \
	done; exit $$status
