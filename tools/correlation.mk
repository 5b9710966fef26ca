# Flow and sign-off correlation of the final layouts of a build

CORRELATION_BUILD ?= $(BUILD)
CORRELATION_OUT ?= $(BUILD)/records/correlation
CORRELATION_TITLE ?= the current build
CORRELATION_CORNERS := SS FF
CORRELATION_SCRIPTS := $(ROOT)/scripts/records
correlation_runs := $(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(CORRELATION_CORNERS),$(level)_$(corner)))

.PHONY: flow-correlation

# Time the flow's final database at sign-off's 20 worst endpoints of each level and corner, once
# as release 1.2's flow did (the router's extraction, read after the constraints) and once as the
# flow does now (extraction by extract.tcl, read before them), and tabulate both against sign-off.
# Sign-off's 10 worst input-port and 10 worst output-port paths of each clock are timed by the
# present method alone. The run fails when any of them is more than 5 ps from sign-off at either
# corner, and when sign-off reports no path of a clock's delayed ports.
CORRELATION_PORT_COUNT := 10
CORRELATION_PORT_LIMIT := 5
flow-correlation: $(foreach run,$(correlation_runs),$(CORRELATION_OUT)/$(run).rst)
	cat $^ > $(CORRELATION_OUT)/correlation.rst
	@echo "correlation: $(CORRELATION_OUT)/correlation.rst for $(CORRELATION_TITLE)"
	python3 $(CORRELATION_SCRIPTS)/correlation.py --mode verdict $(^:.rst=.verdict)

correlation_name = $(patsubst %_SS,%,$(patsubst %_FF,%,$(1)))
correlation_corner = $(lastword $(subst _, ,$(1)))
# Both levels are signed off on their final layouts.
correlation_stage = final/6_final
correlation_tsv = $(CORRELATION_BUILD)/signoff/$(call correlation_name,$(1))_full/timing/func/$(call correlation_corner,$(1))/sta.tsv

define correlation_rules
$(CORRELATION_OUT)/$(1).endpoints: $(call correlation_tsv,$(1)) $(CORRELATION_SCRIPTS)/correlation.py
	@mkdir -p $(CORRELATION_OUT)
	python3 $(CORRELATION_SCRIPTS)/correlation.py --mode endpoints --signoff $$< \
	    --corner $(call correlation_corner,$(1)) --out $$@

$(CORRELATION_OUT)/$(1).ports: $(call correlation_tsv,$(1)) $(CORRELATION_SCRIPTS)/correlation.py
	@mkdir -p $(CORRELATION_OUT)
	python3 $(CORRELATION_SCRIPTS)/correlation.py --mode ports --signoff $$< \
	    --corner $(call correlation_corner,$(1)) --port-count $(CORRELATION_PORT_COUNT) --out $$@

$(CORRELATION_OUT)/$(1).before.rpt $(CORRELATION_OUT)/$(1).after.rpt $(CORRELATION_OUT)/$(1).ports.rpt: \
    $(CORRELATION_OUT)/$(1).endpoints $(CORRELATION_OUT)/$(1).ports \
    $(CORRELATION_OUT)/$(call correlation_name,$(1)).spef $(CORRELATION_SCRIPTS)/correlation.tcl
	for method in constraints_first extraction_first; do \
	    out=$(CORRELATION_OUT)/$(1).$$$$( [ $$$$method = constraints_first ] && echo before || echo after).rpt; \
	    cd $(ROOT) && FLOW_LEVEL=$(call correlation_name,$(1)) FLOW_RESULTS=$(CORRELATION_OUT)/scratch_$(1) \
	        FLOW_THREADS=$(LAYOUT_THREADS) FLOW_CORNER=$(call correlation_corner,$(1)) FLOW_SCRIPTS=$(FLOW) FLOW_HOOKS=$(ROOT)/tools/layout.hooks.tcl \
	        FLOW_SDC_FUNC=$(call level_sdc,$(call correlation_name,$(1)),func) \
	        FLOW_ENGINE_VIEWS=$(CORRELATION_BUILD)/fec_engine/views \
	        CORRELATION_DATABASE=$(CORRELATION_BUILD)/$(call correlation_name,$(1))/$(call correlation_stage,$(call correlation_name,$(1))).odb \
	        CORRELATION_SPEF=$(CORRELATION_OUT)/$(call correlation_name,$(1)).spef \
	        CORRELATION_METHOD=$$$$method CORRELATION_ENDPOINTS=$$< CORRELATION_OUT=$$$$out \
	        CORRELATION_PORTS=$(CORRELATION_OUT)/$(1).ports CORRELATION_PORTS_OUT=$(CORRELATION_OUT)/$(1).ports.rpt \
	        laypnr -exit $(CORRELATION_SCRIPTS)/correlation.tcl > $$$$out.log 2>&1 || exit 1; \
	    grep "^correlation:" $$$$out.log; \
	done

# The verdict of the port paths is kept beside each section, so the run fails again on a rerun.
$(CORRELATION_OUT)/$(1).rst: $(CORRELATION_OUT)/$(1).before.rpt $(CORRELATION_OUT)/$(1).ports.rpt
	python3 $(CORRELATION_SCRIPTS)/correlation.py --mode section --signoff $(call correlation_tsv,$(1)) \
	    --corner $(call correlation_corner,$(1)) --before $(CORRELATION_OUT)/$(1).before.rpt \
	    --after $(CORRELATION_OUT)/$(1).after.rpt --ports $(CORRELATION_OUT)/$(1).ports.rpt \
	    --port-count $(CORRELATION_PORT_COUNT) --port-limit $(CORRELATION_PORT_LIMIT) \
	    --verdict $(CORRELATION_OUT)/$(1).verdict --level $(call correlation_name,$(1)) \
	    --title "$(call correlation_name,$(1)), $(call correlation_corner,$(1))" --out $$@
endef
$(foreach run,$(correlation_runs),$(eval $(call correlation_rules,$(run))))

# Extract the present method's parasitics of each final layout
define correlation_extraction
$(CORRELATION_OUT)/$(1).spef: $(CORRELATION_BUILD)/$(1)/$(call correlation_stage,$(1)).def $(FLOW)/extract.tcl
	@mkdir -p $(CORRELATION_OUT)
	cd $(ROOT) && FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(LAYOUT_THREADS) EXTRACT_DEF=$$< EXTRACT_SPEF=$$@ \
	    EXTRACT_LEFS="$(foreach flavour,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	        $(wildcard $(PLATFORM_LEF)/fake*.lef) $(if $(filter canberra_fec,$(1)),$(CORRELATION_BUILD)/fec_engine/views/fec_engine.lef)" \
	    openroad -exit -no_init flow/extract.tcl > $$@.log 2>&1
	@test -s $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call correlation_extraction,$(level))))
