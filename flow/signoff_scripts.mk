# Sign-off scripts of the project

-include $(ROOT)/tools/signoff_scripts.mk

SIGNOFF_TIMER ?= sta -no_init -no_splash -threads 4 -exit
SIGNOFF_TIMEOUT ?= 1800
SIGNOFF_PARASITICS ?= extracted
SIGNOFF_STAGE ?= final
SCRIPTS_OUT := $(BUILD)/scripts
SCRIPTS := $(ROOT)/scripts/signoff
SCRIPT_LEVELS := fec_engine canberra_fec
SCRIPT_MODES := func shift
SCRIPT_ENGINES := u_engine0 u_engine1 u_engine2 u_engine3

stage_place := 3_place
stage_cts := 4_cts
stage_route := 5_route
stage_final := 6_final
stage_file = $(BUILD)/$(1)/$(SIGNOFF_STAGE)/$(stage_$(SIGNOFF_STAGE)).$(2)
# Both levels are signed off on their final layouts.
signed_stage = $(SIGNOFF_STAGE)
signed_file = $(BUILD)/$(1)/$(call signed_stage,$(1))/$(stage_$(call signed_stage,$(1))).$(2)
corner_role = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
timed_levels = $(if $(filter canberra_fec,$(1)),fec_engine canberra_fec,$(1))

# Inputs of a timing session: the sign-off run's netlist and extracted parasitics, the stage's
# netlist with the parasitics that the layout flow extracted, or with parasitics estimated from
# its placement.
ifeq ($(SIGNOFF_PARASITICS),extracted)
level_netlist = $(BUILD)/signoff/$(1)_full/layout/final.v
level_spef = $(BUILD)/signoff/$(1)_full/parasitics/$(2).spef
else ifeq ($(SIGNOFF_PARASITICS),flow)
level_netlist = $(call stage_file,$(1),v)
level_spef = $(BUILD)/$(1)/$(SIGNOFF_STAGE)/$(stage_$(SIGNOFF_STAGE))_$(2).spef
else ifeq ($(SIGNOFF_PARASITICS),estimated)
level_netlist = $(call stage_file,$(1),v)
level_spef = $(SCRIPTS_OUT)/parasitics/$(1)_$(SIGNOFF_STAGE).spef
else
$(error SIGNOFF_PARASITICS is extracted, flow or estimated, not $(SIGNOFF_PARASITICS))
endif

netlists = $(if $(filter canberra_fec,$(1)),$(call level_netlist,fec_engine) $(call level_netlist,canberra_fec),$(call level_netlist,$(1)))
parasitics = . $(call level_spef,$(1),$(2)) $(if $(filter canberra_fec,$(1)),$(foreach engine,$(SCRIPT_ENGINES),$(engine) $(call level_spef,fec_engine,$(2))))

# Make sure that the parasitics belong to the layout in the build, or estimate them again where
# the stage's DEF is newer than the estimate.
define prepare_timing
	@cd $(ROOT) && for level in $(call timed_levels,$(1)); do \
	    $(if $(filter flow,$(SIGNOFF_PARASITICS)),\
	    spef=$(call level_spef,$$level,$(2)); def=$(BUILD)/$$level/$(SIGNOFF_STAGE)/$(stage_$(SIGNOFF_STAGE)).def; \
	    [ $$spef -nt $$def ] || { echo "$$spef is missing or older than $$def"; exit 2; };,$(if $(filter extracted,$(SIGNOFF_PARASITICS)),\
	    python3 $(SCRIPTS)/fresh_run.py --run $(BUILD)/signoff/$${level}_full --corners $(2) || exit 2;,\
	    def=$(BUILD)/$$level/$(SIGNOFF_STAGE)/$(stage_$(SIGNOFF_STAGE)).def; \
	    spef=$(SCRIPTS_OUT)/parasitics/$${level}_$(SIGNOFF_STAGE).spef; \
	    test -f $$def || { echo "missing $$def"; exit 2; }; \
	    if [ ! $$spef -nt $$def ]; then mkdir -p $(SCRIPTS_OUT)/parasitics && \
	        CHECK_DEF=$$def CHECK_SPEF=$$spef CHECK_SDC=constraints/$$level$(VARIANT_SUFFIX).func.sdc \
	        CHECK_BLOCK_LEFS="$$([ $$level = canberra_fec ] && echo $(BUILD)/fec_engine/views/fec_engine.lef)" \
	        CHECK_BLOCK_LIBS="$$([ $$level = canberra_fec ] && echo $(BUILD)/fec_engine/views/fec_engine_SS.lib)" \
	        timeout $(SIGNOFF_TIMEOUT) openroad -no_init -no_splash -threads 4 -exit $(SCRIPTS)/estimate_parasitics.tcl > $$spef.log 2>&1 \
	        && test -s $$spef && echo "estimated $$spef" || { echo "estimate failed, see $$spef.log"; exit 2; }; fi;)) \
	done
endef

# Run one timing script of a level in a mode and corner, showing its own lines as they come.
# $(call run_timing,SCRIPT,LEVEL,MODE,CORNER)
define run_timing
	@mkdir -p $(SCRIPTS_OUT)/$(1)/$(2)
	@echo "$(1) of $(2), mode $(3), corner $(4), $(SIGNOFF_PARASITICS) parasitics"
	$(call prepare_timing,$(2),$(4))
	@cd $(ROOT) && set -o pipefail && SIGNOFF_MODE=$(3) SIGNOFF_CORNER=$(4) SIGNOFF_ROLE=$(call corner_role,$(4)) \
	    CHECK_TOP=$(2) CHECK_NETLISTS="$(call netlists,$(2))" CHECK_PARASITICS="$(call parasitics,$(2),$(4))" \
	    CHECK_PARASITIC_KIND=$(SIGNOFF_PARASITICS) CHECK_SDC=$(call level_sdc_rel,$(2),$(3)) \
	    CHECK_OUT=$(SCRIPTS_OUT)/$(1)/$(2) CHECK_ENGINES="$(if $(filter canberra_fec,$(2)),$(SCRIPT_ENGINES))" \
	    INSERTION_SPLIT=$(INSERTION_SPLIT_FILE) \
	    timeout $(SIGNOFF_TIMEOUT) $(SIGNOFF_TIMER) $(SCRIPTS)/$(1).tcl 2>&1 \
	    | tee $(SCRIPTS_OUT)/$(1)/$(2)/$(3)_$(4).log | grep --line-buffered -e '^check:' -e 'Error' -e 'ERROR'
endef

.PHONY: signoff signoff-scripts signoff-scripts-selftest signoff-clock-slew signoff-clock-insertion \
    signoff-flat-timing signoff-slvt-share signoff-clock-layers signoff-utilization signoff-ir-share

# Rebuild both levels to GDS, sign them off, then run the project's own checks
# SIGNOFF_FLAGS=--record writes each level's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final-fec_engine final-canberra_fec
	@cd $(ROOT) && status=0; \
	    signoff run signoff/fec_engine.toml $(SIGNOFF_VARS) --out $(BUILD_REL)/signoff/fec_engine_full $(SIGNOFF_FLAGS) || status=1; \
	    signoff run signoff/canberra_fec.toml $(SIGNOFF_VARS) --out $(BUILD_REL)/signoff/canberra_fec_full $(SIGNOFF_FLAGS) || status=1; \
	    for target in signoff-scripts spare-reach \
	        scan-sim-fec_engine scan-sim-canberra_fec xcheck-fec_engine xcheck-canberra_fec; do \
	        $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; \
	    done; \
	    exit $$status

# Run every target of a list, and fail at the end if one failed.
run_all = status=0; for target in $(1); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; done; exit $$status

signoff-scripts:
	@$(call run_all,signoff-clock-slew signoff-clock-insertion signoff-flat-timing signoff-slvt-share \
	    signoff-clock-layers signoff-utilization signoff-ir-share)

# run the clock slew at every level, mode and corner
slew_runs := $(foreach level,$(SCRIPT_LEVELS),$(foreach mode,$(SCRIPT_MODES),$(foreach corner,SS FF TT,clock-slew-$(level)-$(mode)-$(corner))))
.PHONY: $(slew_runs)
signoff-clock-slew:
	@$(call run_all,$(slew_runs))
$(foreach run,$(slew_runs),$(eval $(run): ; $$(call run_timing,clock_slew,$(word 3,$(subst -, ,$(run))),$(word 4,$(subst -, ,$(run))),$(word 5,$(subst -, ,$(run))))))

# run the flat insertion and skew at SS and FF
# The table of the engine clock pins at SS is handed on even when the flat limits are missed.
.PHONY: clock-insertion-canberra_fec clock-insertion-canberra_fec-FF
signoff-clock-insertion:
	@rm -f $(SCRIPTS_OUT)/clock_insertion/canberra_fec/engine_clock_pins.tsv
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-insertion-canberra_fec || status=1; \
	    if [ -s $(SCRIPTS_OUT)/clock_insertion/canberra_fec/engine_clock_pins.tsv ]; then \
	        cp $(SCRIPTS_OUT)/clock_insertion/canberra_fec/engine_clock_pins.tsv $(SCRIPTS_OUT)/engine_clock_pins.tsv && \
	        echo "engine clock pin insertion for the neighbours: $(SCRIPTS_OUT)/engine_clock_pins.tsv"; \
	    else echo "no engine clock pin table written"; status=1; fi; \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-insertion-canberra_fec-FF || status=1; \
	    exit $$status
clock-insertion-canberra_fec:
	$(call run_timing,clock_insertion,canberra_fec,func,SS)
clock-insertion-canberra_fec-FF:
	$(call run_timing,clock_insertion,canberra_fec,func,FF)

# Tabulate every pin of the core clock's tree at SS and FF
.PHONY: clock-tree-table-canberra_fec clock-tree-table-canberra_fec-FF
# Hand the stage to the timer, which names it in the table
clock-tree-table-canberra_fec clock-tree-table-canberra_fec-FF: export SIGNOFF_STAGE := $(SIGNOFF_STAGE)
clock-tree-table-canberra_fec:
	$(call run_timing,clock_tree_table,canberra_fec,func,SS)
clock-tree-table-canberra_fec-FF:
	$(call run_timing,clock_tree_table,canberra_fec,func,FF)

# run the flat setup and hold at SS and FF
flat_runs := $(foreach mode,$(SCRIPT_MODES),$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))
.PHONY: $(flat_runs)
signoff-flat-timing:
	@$(call run_all,$(flat_runs))
$(foreach run,$(flat_runs),$(eval $(run): ; $$(call run_timing,flat_timing,canberra_fec,$(word 3,$(subst -, ,$(run))),$(word 4,$(subst -, ,$(run))))))

# check the netlists and layouts of both levels
signoff-slvt-share:
	@status=0; $(foreach level,$(SCRIPT_LEVELS),\
	    timeout $(SIGNOFF_TIMEOUT) python3 $(SCRIPTS)/slvt_share.py --level $(level) --netlist $(call signed_file,$(level),v) || status=1;) \
	exit $$status

signoff-clock-layers:
	@status=0; $(foreach level,$(SCRIPT_LEVELS),\
	    timeout $(SIGNOFF_TIMEOUT) python3 $(SCRIPTS)/clock_layers.py --level $(level) --def $(call signed_file,$(level),def) --build $(BUILD) || status=1;) \
	exit $$status

signoff-utilization:
	@status=0; $(foreach level,$(SCRIPT_LEVELS),\
	    timeout $(SIGNOFF_TIMEOUT) python3 $(SCRIPTS)/utilization.py --level $(level) --def $(call signed_file,$(level),def) --build $(BUILD) || status=1;) \
	exit $$status

signoff-ir-share:
	timeout $(SIGNOFF_TIMEOUT) python3 $(SCRIPTS)/ir_share.py --engine-report $(BUILD)/signoff/fec_engine_full/report.json \
	    --top-report $(BUILD)/signoff/canberra_fec_full/report.json

# Run a timing script on the probe design and expect the given exit code. The engines read
# probe_engine.spef unless another file of the probe is named, and the insertion split comes
# from the committed file unless the probe's broken split is asked for.
# $(call run_probe,SCRIPT,VARIANT,EXIT[,ENGINE_SPEF[,broken_split]])
define run_probe
	@cd $(ROOT) && probe=$(SCRIPTS_OUT)/probe/$(2) && out=$$probe/$(1)$(if $(4),_$(4))$(if $(5),_$(5)) && \
	    SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow CHECK_TOP=probe_top \
	    CHECK_NETLISTS="$$probe/probe_engine.v $$probe/probe_top.v" \
	    CHECK_PARASITICS=". $$probe/probe_top.spef $(foreach engine,$(SCRIPT_ENGINES),$(engine) $$probe/$(or $(4),probe_engine).spef)" \
	    CHECK_PARASITIC_KIND=probe CHECK_SDC=$$probe/probe.sdc CHECK_OUT=$$out CHECK_ENGINES="$(SCRIPT_ENGINES)" \
	    $(if $(5),INSERTION_SPLIT=$(SCRIPTS_OUT)/probe/$(5).txt) \
	    timeout 300 $(SIGNOFF_TIMER) $(SCRIPTS)/$(1).tcl > $$out.log 2>&1; \
	    status=$$?; grep '^check:' $$out.log; \
	    if [ $$status -eq $(3) ]; then echo "self-test $(1) on the $(2) probe$(if $(4), with $(4).spef in the engines)$(if $(5), with the $(subst _, ,$(5))): exit $$status as expected"; \
	    else echo "self-test $(1) on the $(2) probe$(if $(4), with $(4).spef in the engines)$(if $(5), with the $(subst _, ,$(5))): exit $$status, expected $(3)"; exit 1; fi
endef

# Write an insertion split whose top share carries a unit, which the readers must refuse
define write_broken_split
	@mkdir -p $(SCRIPTS_OUT)/probe
	@printf 'insertion_limit 590\ntop_share 240 ps\nengine_share 330\n' > $(SCRIPTS_OUT)/probe/broken_split.txt
endef

signoff-scripts-selftest:
	cd $(ROOT) && python3 $(SCRIPTS)/probe_design.py --out $(SCRIPTS_OUT)/probe/good
	cd $(ROOT) && python3 $(SCRIPTS)/probe_design.py --bad --out $(SCRIPTS_OUT)/probe/bad
	$(call run_probe,clock_slew,good,0)
	$(call run_probe,clock_slew,bad,1)
	$(call run_probe,clock_insertion,good,0)
	$(call run_probe,clock_insertion,bad,1)
	$(call write_broken_split)
	$(call run_probe,clock_insertion,good,2,,broken_split)
	$(call run_probe,flat_timing,good,0)
	$(call run_probe,flat_timing,bad,1)
	$(call run_probe,flat_timing,good,2,probe_top)
	cd $(ROOT) && python3 $(SCRIPTS)/slvt_share.py --self-test
	cd $(ROOT) && python3 $(SCRIPTS)/clock_layers.py --self-test
	cd $(ROOT) && python3 $(SCRIPTS)/utilization.py --self-test
	cd $(ROOT) && python3 $(SCRIPTS)/ir_share.py --self-test
	cd $(ROOT) && python3 $(SCRIPTS)/fresh_run.py --self-test
	cd $(ROOT) && python3 $(ROOT)/scripts/records/clock_split.py --self-test
	@echo "signoff-scripts-selftest: every self-test ran as expected"
