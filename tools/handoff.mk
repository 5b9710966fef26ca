# Hand-off views, reports and read-backs for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := $(ROOT)/scripts/handoff
HANDOFF_READER := openroad -no_init -no_splash -threads 4 -exit
HANDOFF_MEMORY_LEFS = $(wildcard $(PLATFORM_LEF)/fake*.lef)
# Each level hands off its final layout (release 1.3 handed off the top after its metal-only change).
final_of = $(BUILD)/$(1)/final/6_final

.PHONY: handoff-views handoff-readback handoff-insertion handoff-clock-wires handoff-scan-chains \
    handoff-pin-order pin-order handoff-selftest insertion-notes

handoff_views := canberra_fec.lef canberra_fec.gds fec_engine.lef \
    $(foreach level,$(LAYOUT_LEVELS),$(level).v \
        $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef \
            $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).$(corner).sdc)))
readback_reports := gds.txt $(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).txt))
insertion_tables := $(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
    $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner).tsv)))

handoff-views: $(addprefix $(HANDOFF)/,$(handoff_views))
handoff-readback: $(addprefix $(HANDOFF)/readback/,$(readback_reports))
handoff-insertion: $(HANDOFF)/insertion.tsv $(HANDOFF)/insertion_signoff.tsv
handoff-clock-wires: $(HANDOFF)/clock_wires.pass
handoff-scan-chains: $(HANDOFF)/scan_chains.rst

# top timing views, one corner a session, and the raw abstract from the slow one
$(HANDOFF)/canberra_fec_%.lib: $(call final_of,canberra_fec).odb $(call final_of,canberra_fec)_%.spef \
        $(ENGINE_VIEWS)/fec_engine_%.lib $(FLOW)/handoff_views.tcl $(call level_sdc,canberra_fec,view) \
        $(call layout_sdc,canberra_fec) $(call layout_common,canberra_fec)
	$(call run_layout,canberra_fec,handoff_views,FLOW_CORNER=$* FLOW_HANDOFF=$(HANDOFF) \
	    FLOW_VIEW_SOURCE=$(call final_of,canberra_fec).odb FLOW_VIEW_PARASITICS=$(call final_of,canberra_fec)_$*.spef,_$*)
	@test -s $@
$(HANDOFF)/canberra_fec.raw.lef: $(HANDOFF)/canberra_fec_SS.lib
	@test -s $@

# abstract with obstructions over the signal layers and the M8 straps
$(HANDOFF)/canberra_fec.lef: $(HANDOFF)/canberra_fec.raw.lef $(HANDOFF_SCRIPTS)/abstract.py
	cd $(ROOT) && python3 scripts/handoff/abstract.py --raw $< --top canberra_fec --out $@

# engine views as the top reads them
$(HANDOFF)/fec_engine.lef: $(ENGINE_VIEWS)/fec_engine.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/fec_engine_%.lib: $(ENGINE_VIEWS)/fec_engine_%.lib
	@mkdir -p $(@D)
	cp $< $@

# netlists and parasitics of both levels
$(HANDOFF)/fec_engine.v: $(call final_of,fec_engine).v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/canberra_fec.v: $(call final_of,canberra_fec).v
	@mkdir -p $(@D)
	cp $< $@

define handoff_spef
$(HANDOFF)/$(1)_$(2).spef: $(call final_of,$(1))_$(2).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# resolved constraints of each mode and corner, one session each
define handoff_sdc
$(HANDOFF)/$(1).$(2).$(3).sdc: $(call final_of,$(1)).odb $(call final_of,$(1))_$(3).spef $(FLOW)/handoff_sdc.tcl \
        $(call layout_sdc,$(1)) $(call layout_common,$(1)) $(call layout_views,$(1))
	$$(call run_layout,$(1),handoff_sdc,FLOW_CORNER=$(3) FLOW_MODE=$(2) FLOW_MODE_SDC=$(call level_sdc,$(1),$(2)) \
	    FLOW_HANDOFF=$(HANDOFF) FLOW_VIEW_SOURCE=$(call final_of,$(1)).odb \
	    FLOW_VIEW_PARASITICS=$(call final_of,$(1))_$(3).spef,_$(2)_$(3))
	@test -s $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# GDS of the top with the engines and a placeholder for each memory that has no layout
$(HANDOFF)/canberra_fec.gds: $(call final_of,canberra_fec).gds $(HANDOFF_SCRIPTS)/gds.py
	@mkdir -p $(@D)/logs
	cd $(ROOT) && set -o pipefail && $(LAYOUT_PYTHON) scripts/handoff/gds.py --gds $< --top canberra_fec \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	    --memories $(HANDOFF_MEMORY_LEFS) --out $@.new 2>&1 | tee $(@D)/logs/gds.log
	mv $@.new $@

# read the GDS back in KLayout
$(HANDOFF)/readback/gds.txt: $(HANDOFF)/canberra_fec.gds $(HANDOFF)/canberra_fec.lef $(HANDOFF_SCRIPTS)/read_gds.py
	@mkdir -p $(@D)
	cd $(ROOT) && set -o pipefail && $(LAYOUT_PYTHON) scripts/handoff/read_gds.py --gds $< --top canberra_fec \
	    --lef $(HANDOFF)/canberra_fec.lef --blocks fec_engine=4 2>&1 | tee $@.new && mv $@.new $@

# read the abstract and timing view back in a session that instantiates the block
define handoff_readback
$(HANDOFF)/readback/$(1)_$(2).txt: $(HANDOFF)/$(1).lef $(HANDOFF)/$(1)_$(2).lib $(HANDOFF_SCRIPTS)/wrapper.py \
        $(HANDOFF_SCRIPTS)/read_views.tcl $(ROOT)/constraints/grade.tcl
	@mkdir -p $$(@D)
	cd $(ROOT) && python3 scripts/handoff/wrapper.py --lef $(HANDOFF)/$(1).lef --top $(1) --out $$(@D)/$(1)_wrapper.v
	cd $(ROOT) && set -o pipefail && READ_TOP=$(1) READ_CORNER=$(2) READ_LEF=$(HANDOFF)/$(1).lef \
	    READ_LIB=$(HANDOFF)/$(1)_$(2).lib READ_WRAPPER=$$(@D)/$(1)_wrapper.v \
	    timeout 600 $(HANDOFF_READER) scripts/handoff/read_views.tcl 2>&1 | tee $$@.log | grep --line-buffered '^check:' \
	    && grep '^check:' $$@.log > $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_readback,$(level),$(corner)))))

# Measure the clock insertion flat, once with the flow's netlists and parasitics and once with
# sign-off's netlists and extracted parasitics, whose figures a neighbour must match.
insertion_netlist_flow = $(call final_of,$(1)).v
insertion_spef_flow = $(call final_of,$(1))_$(2).spef
insertion_netlist_extracted = $(BUILD)/signoff/$(1)_full/layout/final.v
insertion_spef_extracted = $(BUILD)/signoff/$(1)_full/parasitics/$(2).spef
insertion_folder_flow := insertion
insertion_folder_extracted := insertion_signoff
handoff_netlists = $(if $(filter canberra_fec,$(1)),$(call insertion_netlist_$(2),fec_engine)) \
    $(call insertion_netlist_$(2),$(1))
handoff_parasitics = . $(call insertion_spef_$(3),$(1),$(2)) $(if $(filter canberra_fec,$(1)), \
    $(foreach engine,$(SCRIPT_ENGINES),$(engine) $(call insertion_spef_$(3),fec_engine,$(2))))

# Check on every call that a level's sign-off run judged the layout in the build. The stamp
# changes only with the check's answer, so a passing check alone remakes nothing.
define insertion_fresh
$(HANDOFF)/insertion_signoff/$(1)_$(2).fresh: FORCE
	@mkdir -p $$(@D)
	@cd $(ROOT) && set -o pipefail && python3 $(SCRIPTS)/fresh_run.py --run $(BUILD)/signoff/$(1)_full --corners $(2) \
	    | tee $$@.new || { rm -f $$@.new; exit 2; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call insertion_fresh,$(level),$(corner)))))

# $(call handoff_insertion,LEVEL,MODE,CORNER,KIND)
define handoff_insertion
$(HANDOFF)/$(insertion_folder_$(4))/$(1)_$(2)_$(3).tsv: $(if $(filter extracted,$(4)), \
            $(foreach level,$(call timed_levels,$(1)),$(HANDOFF)/insertion_signoff/$(level)_$(3).fresh)) \
        $(call handoff_netlists,$(1),$(4)) $(call insertion_spef_$(4),$(1),$(3)) \
        $(call insertion_spef_$(4),fec_engine,$(3)) $(HANDOFF_SCRIPTS)/insertion.tcl $(SCRIPTS)/timing_setup.tcl \
        $(INSERTION_SPLIT_FILE) $(call layout_sdc,$(1))
	@mkdir -p $$(@D)
	@echo "insertion of $(1), mode $(2), corner $(3), $(4) parasitics"
	cd $(ROOT) && set -o pipefail && SIGNOFF_MODE=$(2) SIGNOFF_CORNER=$(3) SIGNOFF_ROLE=$(call corner_role,$(3)) \
	    CHECK_TOP=$(1) CHECK_NETLISTS="$(call handoff_netlists,$(1),$(4))" \
	    CHECK_PARASITICS="$(call handoff_parasitics,$(1),$(3),$(4))" \
	    CHECK_PARASITIC_KIND=$(4) CHECK_SDC=$(call level_sdc_rel,$(1),$(2)) INSERTION_SPLIT=$(INSERTION_SPLIT_FILE) CHECK_OUT=$$(@D)/$(1)_$(2)_$(3) \
	    CHECK_ENGINES="$(if $(filter canberra_fec,$(1)),$(SCRIPT_ENGINES))" INSERTION_TABLE=$$@.new \
	    timeout $(SIGNOFF_TIMEOUT) $(SIGNOFF_TIMER) scripts/handoff/insertion.tcl 2>&1 \
	    | tee $$(@D)/$(1)_$(2)_$(3).log | grep --line-buffered -e '^check:' -e 'Error' -e 'ERROR'
	mv $$@.new $$@
endef
$(foreach kind,flow extracted,$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
    $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_insertion,$(level),$(mode),$(corner),$(kind)))))))

# join the runs of each set into one table
$(HANDOFF)/insertion.tsv: $(addprefix $(HANDOFF)/insertion/,$(insertion_tables))
$(HANDOFF)/insertion_signoff.tsv: $(addprefix $(HANDOFF)/insertion_signoff/,$(insertion_tables))
$(HANDOFF)/insertion.tsv $(HANDOFF)/insertion_signoff.tsv:
	{ head -n 1 $<; for table in $^; do tail -n +2 $$table; done; } > $@.new && mv $@.new $@
	@column -t -s "$$(printf '\t')" $@

# Write the two clock tables of the integration notes and the figures that their text quotes
$(HANDOFF)/insertion_notes.rst: $(HANDOFF)/insertion_signoff.tsv $(HANDOFF)/insertion.tsv \
        $(HANDOFF_SCRIPTS)/insertion_notes.py $(INSERTION_SPLIT_FILE)
	cd $(ROOT) && python3 scripts/handoff/insertion_notes.py --signoff $< --signoff-logs $(HANDOFF)/insertion_signoff \
	    --flow $(HANDOFF)/insertion.tsv --flow-logs $(HANDOFF)/insertion --modes $(HANDOFF_MODES) \
	    --corners $(HANDOFF_CORNERS) --engines $(SCRIPT_ENGINES) --split $(INSERTION_SPLIT_FILE) --out $@
insertion-notes: $(HANDOFF)/insertion_notes.rst

# Report the clock wire by layer of both levels from the final DEFs. The report stays when the
# trunk rule fails, and only a pass leaves the stamp.
$(HANDOFF)/clock_wires.pass: $(call final_of,fec_engine).def $(call final_of,canberra_fec).def \
        $(HANDOFF_SCRIPTS)/clock_wires.py $(SCRIPTS)/clock_layers.py
	@mkdir -p $(@D)
	@rm -f $@
	cd $(ROOT) && python3 scripts/handoff/clock_wires.py --build $(BUILD) \
	    --def fec_engine=$(call final_of,fec_engine).def --def canberra_fec=$(call final_of,canberra_fec).def \
	    --out $(HANDOFF)/clock_wires.txt
	touch $@

# scan port pairs of the top with the chains behind them
$(HANDOFF)/scan_chains.rst: $(BUILD)/canberra_fec/cts/scan_chains.txt $(BUILD)/fec_engine/cts/scan_chains.txt \
        $(call final_of,canberra_fec).v $(HANDOFF_SCRIPTS)/scan_chains.py
	@mkdir -p $(@D)
	cd $(ROOT) && python3 scripts/handoff/scan_chains.py --top-report $(BUILD)/canberra_fec/cts/scan_chains.txt \
	    --engine-report $(BUILD)/fec_engine/cts/scan_chains.txt --netlist $(call final_of,canberra_fec).v \
	    --engines $(SCRIPT_ENGINES) --out $@

# pin order of the top, compared with the committed copy
$(HANDOFF)/pin_order.rst: $(call final_of,canberra_fec).def $(HANDOFF_SCRIPTS)/pin_order.py
	@mkdir -p $(@D)
	cd $(ROOT) && python3 scripts/handoff/pin_order.py --def $< --top canberra_fec --out $@
PIN_ORDER_DOC := doc/pin_order$(VARIANT_SUFFIX).rst
handoff-pin-order: $(HANDOFF)/pin_order.rst
	@if cmp -s $< $(ROOT)/$(PIN_ORDER_DOC); then echo "$(PIN_ORDER_DOC) matches the final DEF"; \
	else echo "$(PIN_ORDER_DOC) differs from the final DEF: run make pin-order and commit it"; exit 1; fi
pin-order: $(HANDOFF)/pin_order.rst
	cp $< $(ROOT)/$(PIN_ORDER_DOC)
	@echo "wrote $(PIN_ORDER_DOC)"

# Run each script on inputs with a known flaw and expect it to fail. The view read-back takes the
# top's abstract with one pin renamed.
handoff-selftest: $(HANDOFF)/canberra_fec.lef $(HANDOFF)/canberra_fec_SS.lib
	cd $(ROOT) && python3 scripts/handoff/abstract.py --self-test
	cd $(ROOT) && python3 scripts/handoff/pin_order.py --self-test
	cd $(ROOT) && python3 scripts/handoff/scan_chains.py --self-test
	cd $(ROOT) && python3 scripts/handoff/insertion_notes.py --self-test
	cd $(ROOT) && python3 scripts/handoff/clock_wires.py --self-test --build $(BUILD)
	cd $(ROOT) && $(LAYOUT_PYTHON) scripts/handoff/read_gds.py --self-test
	cd $(ROOT) && python3 $(SCRIPTS)/probe_design.py --out $(SCRIPTS_OUT)/probe/good
	cd $(ROOT) && python3 $(SCRIPTS)/probe_design.py --bad --out $(SCRIPTS_OUT)/probe/bad
	$(call run_probe_insertion,good,0)
	$(call run_probe_insertion,bad,1)
	$(call write_broken_split)
	$(call run_probe_insertion,good,2,broken_split)
	@mkdir -p $(HANDOFF)/selftest
	sed 's/PIN llr_valid$$/PIN llr_valid_renamed/; s/END llr_valid$$/END llr_valid_renamed/' $(HANDOFF)/canberra_fec.lef \
	    > $(HANDOFF)/selftest/renamed_pin.lef
	cd $(ROOT) && python3 scripts/handoff/wrapper.py --lef $(HANDOFF)/canberra_fec.lef --top canberra_fec \
	    --out $(HANDOFF)/selftest/canberra_fec_wrapper.v
	@cd $(ROOT) && READ_TOP=canberra_fec READ_CORNER=SS READ_LEF=$(HANDOFF)/selftest/renamed_pin.lef \
	    READ_LIB=$(HANDOFF)/canberra_fec_SS.lib READ_WRAPPER=$(HANDOFF)/selftest/canberra_fec_wrapper.v \
	    timeout 600 $(HANDOFF_READER) scripts/handoff/read_views.tcl > $(HANDOFF)/selftest/read_views.log 2>&1; \
	    status=$$?; grep '^check:' $(HANDOFF)/selftest/read_views.log; \
	    if [ $$status -eq 1 ]; then echo "self-test view read-back with a renamed pin: exit 1 as expected"; \
	    else echo "self-test view read-back with a renamed pin: exit $$status, expected 1"; exit 1; fi
	@echo "handoff-selftest: every self-test ran as expected"

# $(call run_probe_insertion,VARIANT,EXIT[,broken_split])
define run_probe_insertion
	@cd $(ROOT) && probe=$(SCRIPTS_OUT)/probe/$(1) && $(if $(3),export INSERTION_SPLIT=$(SCRIPTS_OUT)/probe/$(3).txt &&) \
	    SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow CHECK_TOP=probe_top \
	    CHECK_NETLISTS="$$probe/probe_engine.v $$probe/probe_top.v" \
	    CHECK_PARASITICS=". $$probe/probe_top.spef $(foreach engine,$(SCRIPT_ENGINES),$(engine) $$probe/probe_engine.spef)" \
	    CHECK_PARASITIC_KIND=probe CHECK_SDC=$$probe/probe.sdc CHECK_OUT=$$probe/insertion CHECK_ENGINES="$(SCRIPT_ENGINES)" \
	    INSERTION_TABLE=$$probe/insertion.tsv timeout 300 $(SIGNOFF_TIMER) scripts/handoff/insertion.tcl > $$probe/insertion.log 2>&1; \
	    status=$$?; grep '^check:' $$probe/insertion.log; \
	    if [ $$status -eq $(2) ]; then echo "self-test insertion on the $(1) probe$(if $(3), with the $(subst _, ,$(3))): exit $$status as expected"; \
	    else echo "self-test insertion on the $(1) probe$(if $(3), with the $(subst _, ,$(3))): exit $$status, expected $(2)"; exit 1; fi
endef
