# Records drawn from the build

RECORDS := $(ROOT)/scripts/records
RECORDS_OUT := $(BUILD)/records

.PHONY: cell-kinds cell-kinds-selftest clock-split power-groups power-groups-selftest port-budgets \
    port-budgets-SS port-budgets-FF port-budgets-selftest flow-correlation-selftest spare-reach spare-reach-selftest \
    path-classes path-classes-selftest

# Count the cells of each level and stage by kind, with their area, and split the hold and
# repair buffers of the last stage by what they serve
CELL_KINDS_BUILD ?= $(BUILD)
cell-kinds:
	@mkdir -p $(RECORDS_OUT)
	cd $(ROOT) && python3 $(RECORDS)/cell_kinds.py --build $(CELL_KINDS_BUILD) --rst --out $(RECORDS_OUT)/cell_kinds.rst

# Count a small probe level, and fail on each broken copy of it
cell-kinds-selftest:
	cd $(ROOT) && python3 $(RECORDS)/cell_kinds.py --self-test

# Measure the spare cells of each level on its final DEF: the distance from every register to the
# nearest spare group, the spares within reach of the top's register block, and the spares' power
# where the level's full sign-off run has a per-instance power report
SPARE_REACH_BUILD ?= $(BUILD)
SPARE_REACH_LIMITS_fec_engine := --max-distance 35
SPARE_REACH_LIMITS_canberra_fec := --max-distance 60 --block u_regs --block u_apb --reach 50 --min-within 80
spare_reach_power = $(wildcard $(SPARE_REACH_BUILD)/signoff/$(1)_full/power/instances.tsv)
spare-reach:
	@mkdir -p $(RECORDS_OUT)
	@status=0; for level in fec_engine canberra_fec; do \
	    case $$level in fec_engine) limits="$(SPARE_REACH_LIMITS_fec_engine)" power="$(call spare_reach_power,fec_engine)";; \
	        *) limits="$(SPARE_REACH_LIMITS_canberra_fec)" power="$(call spare_reach_power,canberra_fec)";; esac; \
	    cd $(ROOT) && python3 $(RECORDS)/spare_reach.py --def $(SPARE_REACH_BUILD)/$$level/final/6_final.def --level $$level \
	        $$limits $${power:+--power $$power} --out $(RECORDS_OUT)/spare_reach_$$level.txt || status=1; \
	done; exit $$status

# Measure a small probe DEF, and fail on a copy without spares and on other broken copies
spare-reach-selftest:
	cd $(ROOT) && python3 $(RECORDS)/spare_reach.py --self-test

# Split the core clock's flat skew into derate and raw spread, from the clock tree tables at SS
# and FF and the top's DEF of the same layout
CLOCK_SPLIT_TITLE ?= the current build
CLOCK_SPLIT_SOURCE ?= the layouts in the build
CLOCK_SPLIT_OUT ?= $(RECORDS_OUT)/clock_split.rst
CLOCK_SPLIT_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64
clock_split_def = $(if $(filter extracted,$(SIGNOFF_PARASITICS)),$(BUILD)/signoff/canberra_fec_full/layout/final.def,$(call stage_file,canberra_fec,def))
clock_split_tables := $(SCRIPTS_OUT)/clock_tree_table/canberra_fec
clock-split: clock-tree-table-canberra_fec clock-tree-table-canberra_fec-FF
	cd $(ROOT) && python3 $(RECORDS)/clock_split.py --ss $(clock_split_tables)/clock_tree.tsv \
	    --ff $(clock_split_tables)/clock_tree_FF.tsv --def $(clock_split_def) \
	    --lef $(BUILD)/fec_engine/views/fec_engine.lef $(foreach macro,$(CLOCK_SPLIT_MACROS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	    --title "$(CLOCK_SPLIT_TITLE)" --source "$(CLOCK_SPLIT_SOURCE)" --out $(CLOCK_SPLIT_OUT) \
	    --target "clock-split SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) SIGNOFF_STAGE=$(SIGNOFF_STAGE)"

# Split the power of each sign-off run by group, from its per-instance report and the level's
# final DEF and netlist
POWER_GROUPS_BUILD ?= $(BUILD)
POWER_GROUPS_RUNS ?= $(POWER_GROUPS_BUILD)/signoff/fec_engine_full $(POWER_GROUPS_BUILD)/signoff/canberra_fec_full
power-groups:
	@mkdir -p $(RECORDS_OUT)
	cd $(ROOT) && python3 $(RECORDS)/power_groups.py --build $(POWER_GROUPS_BUILD) \
	    $(foreach run,$(POWER_GROUPS_RUNS),--run $(run)) --limits-dir $(ROOT)/signoff --rst \
	    --out $(RECORDS_OUT)/power_groups.rst

# Group a small probe run, and fail on each broken copy of it
power-groups-selftest:
	cd $(ROOT) && python3 $(RECORDS)/power_groups.py --self-test

# Tabulate a small sample of the flow and sign-off correlation, and fail on each broken copy of it.
# Then read the sample's verdicts as flow-correlation does, and expect the one over the port limit
# to stop the run.
correlation_probe := $(RECORDS_OUT)/correlation_selftest
flow-correlation-selftest:
	cd $(ROOT) && python3 $(RECORDS)/correlation.py --self-test $(correlation_probe)
	cd $(ROOT) && python3 $(RECORDS)/correlation.py --mode verdict $(correlation_probe)/within.verdict
	@cd $(ROOT) && if python3 $(RECORDS)/correlation.py --mode verdict $(correlation_probe)/over.verdict; then \
	    echo "flow-correlation-selftest: the port path over the limit passed"; exit 1; \
	else echo "flow-correlation-selftest: the port path over the limit stopped the run as expected"; fi
	@cd $(ROOT) && if python3 $(RECORDS)/correlation.py --mode verdict $(correlation_probe)/missing.verdict; then \
	    echo "flow-correlation-selftest: a clock without port paths passed"; exit 1; \
	else echo "flow-correlation-selftest: a clock without port paths stopped the run as expected"; fi

# Measure the engine ports' hold budgets flat at SS and FF, from the sign-off runs of both levels
# (their netlists, parasitics and cell libraries) and the top's functional constraints, and
# tabulate them by port group. make -j2 runs both corners at once.
# The sessions use the open timer's own path and CRPR commands, so they run in sta rather than in
# the timer of the other sign-off scripts.
PORT_BUDGETS_TIMER ?= sta -no_init -no_splash -threads 4 -exit
PORT_BUDGETS_BUILD ?= $(BUILD)
PORT_BUDGETS_SOURCE ?= the sign-off runs in $(PORT_BUDGETS_BUILD)
PORT_BUDGETS_OUT := $(RECORDS_OUT)/port_budgets
port_budget_session = cd $(ROOT) && set -o pipefail && BUDGET_CORNER=$(1) BUDGET_ENGINES="$(SCRIPT_ENGINES)" \
    BUDGET_TOP_RUN=$(2)/signoff/canberra_fec_full BUDGET_ENGINE_RUN=$(2)/signoff/fec_engine_full \
    BUDGET_SDC=$(call level_sdc_rel,canberra_fec,func) BUDGET_TABLE=$(3)/$(1).tsv \
    timeout $(SIGNOFF_TIMEOUT) $(PORT_BUDGETS_TIMER) $(RECORDS)/port_budgets.tcl 2>&1 \
    | tee $(3)/$(1).log | grep --line-buffered -e '^budget:' -e 'Error' -e 'ERROR'
port-budgets-SS port-budgets-FF: port-budgets-%:
	@mkdir -p $(PORT_BUDGETS_OUT)
	@rm -f $(PORT_BUDGETS_OUT)/$*.tsv
	$(call port_budget_session,$*,$(PORT_BUDGETS_BUILD),$(PORT_BUDGETS_OUT))
port-budgets: port-budgets-SS port-budgets-FF
	cd $(ROOT) && python3 $(RECORDS)/port_budgets.py --ss $(PORT_BUDGETS_OUT)/SS.tsv --ff $(PORT_BUDGETS_OUT)/FF.tsv \
	    --engines "$(SCRIPT_ENGINES)" --source "$(PORT_BUDGETS_SOURCE)" --out $(PORT_BUDGETS_OUT)/port_budgets.rst

# Tabulate a probe and fail on each broken copy of it. Then start a session on a build without
# sign-off runs, and on one whose timing script names no libraries, and expect both to stop.
port_budgets_probe := $(RECORDS_OUT)/port_budgets_selftest
port-budgets-selftest:
	cd $(ROOT) && python3 $(RECORDS)/port_budgets.py --self-test
	@rm -rf $(port_budgets_probe) && mkdir -p $(port_budgets_probe)/empty
	@for level in fec_engine canberra_fec; do \
	    mkdir -p $(port_budgets_probe)/unlisted/signoff/$${level}_full/layout $(port_budgets_probe)/unlisted/signoff/$${level}_full/parasitics && \
	    touch $(port_budgets_probe)/unlisted/signoff/$${level}_full/layout/final.v $(port_budgets_probe)/unlisted/signoff/$${level}_full/parasitics/SS.spef; \
	done
	@mkdir -p $(port_budgets_probe)/unlisted/signoff/canberra_fec_full/timing/func/SS && \
	    echo 'set ::so::spef ""' > $(port_budgets_probe)/unlisted/signoff/canberra_fec_full/timing/func/SS/sta.tcl
	@for case in empty unlisted; do \
	    ( $(call port_budget_session,SS,$(port_budgets_probe)/$$case,$(port_budgets_probe)) ); status=$$?; \
	    if [ $$status -eq 2 ]; then echo "self-test port budgets on the $$case build: exit 2 as expected"; \
	    else echo "self-test port budgets on the $$case build: exit $$status, expected 2"; exit 1; fi; \
	done
	@echo "port-budgets-selftest: every self-test ran as expected"

# Measure the engine's power on the top's workload, with the top's bench and RTL around the
# engine's final netlist at u_engine0, and print the run's figures
.PHONY: power-top-workload power-top-workload-selftest
POWER_TOP_WORKLOAD_OUT := $(BUILD_REL)/signoff/fec_engine_topload
power-top-workload:
	cd $(ROOT) && signoff run signoff/fec_engine_topload.toml $(SIGNOFF_VARS) --only power --out $(POWER_TOP_WORKLOAD_OUT)
	cd $(ROOT) && python3 $(RECORDS)/power_figures.py --report $(POWER_TOP_WORKLOAD_OUT)/report.json

# Print a sample report, and fail on a report without a figure and on other broken ones
power-top-workload-selftest:
	cd $(ROOT) && python3 $(RECORDS)/power_figures.py --self-test $(RECORDS_OUT)/power_top_workload_selftest

# Time the engine alone, the top with the engines' SS views and the top flat, at SS with the
# functional constraints and the grade's period, from the sign-off runs' netlists and parasitics,
# and tabulate the failing setup paths of each session by class
PATH_CLASSES_TIMER ?= sta -no_init -no_splash -threads 4 -exit
PATH_CLASSES_BUILD ?= $(BUILD)
PATH_CLASSES_SOURCE ?= the sign-off runs in $(PATH_CLASSES_BUILD)
PATH_CLASSES_OUT := $(RECORDS_OUT)/path_classes
path_classes_engine_run = $(PATH_CLASSES_BUILD)/signoff/fec_engine_full
path_classes_top_run = $(PATH_CLASSES_BUILD)/signoff/canberra_fec_full
path_classes_engine_netlist = $(path_classes_engine_run)/layout/final.v
path_classes_top_netlist = $(path_classes_top_run)/layout/final.v
path_classes_engine_spef = $(path_classes_engine_run)/parasitics/SS.spef
path_classes_top_spef = $(path_classes_top_run)/parasitics/SS.spef
path_classes_flat_spef = . $(path_classes_top_spef) $(foreach engine,$(SCRIPT_ENGINES),$(engine) $(path_classes_engine_spef))
path_classes_engine_script = $(path_classes_engine_run)/timing/func/SS/sta.tcl
path_classes_top_script = $(path_classes_top_run)/timing/func/SS/sta.tcl
path_classes_view = $(PATH_CLASSES_BUILD)/fec_engine/views/fec_engine_SS.lib
# $(call path_class_session,SESSION,TOP,NETLISTS,PARASITICS,TIMING_SCRIPT,ENGINE_VIEW,ENGINES,OUT)
path_class_session = cd $(ROOT) && set -o pipefail && rm -f $(8)/$(1).rpt && \
    SIGNOFF_ROLE=slow SIGNOFF_MODE=func SIGNOFF_CORNER=SS PATHS_SESSION=$(1) PATHS_TOP=$(2) \
    PATHS_NETLISTS="$(3)" PATHS_PARASITICS="$(4)" PATHS_TIMING_SCRIPT="$(5)" PATHS_ENGINE_VIEW="$(6)" \
    PATHS_ENGINES="$(7)" PATHS_SDC=$(call level_sdc_rel,$(2),func) PATHS_REPORT=$(8)/$(1).rpt \
    timeout $(SIGNOFF_TIMEOUT) $(PATH_CLASSES_TIMER) $(RECORDS)/path_classes.tcl 2>&1 \
    | tee $(8)/$(1).log | grep --line-buffered -e '^paths:' -e 'Error' -e 'ERROR'
path-classes:
	@mkdir -p $(PATH_CLASSES_OUT)
	$(call path_class_session,engine,fec_engine,$(path_classes_engine_netlist),. $(path_classes_engine_spef),$(path_classes_engine_script),,,$(PATH_CLASSES_OUT))
	$(call path_class_session,views,canberra_fec,$(path_classes_top_netlist),. $(path_classes_top_spef),$(path_classes_top_script),$(path_classes_view),$(SCRIPT_ENGINES),$(PATH_CLASSES_OUT))
	$(call path_class_session,flat,canberra_fec,$(path_classes_engine_netlist) $(path_classes_top_netlist),$(path_classes_flat_spef),$(path_classes_top_script),,$(SCRIPT_ENGINES),$(PATH_CLASSES_OUT))
	cd $(ROOT) && python3 $(RECORDS)/path_classes.py --engine $(PATH_CLASSES_OUT)/engine.rpt \
	    --views $(PATH_CLASSES_OUT)/views.rpt --flat $(PATH_CLASSES_OUT)/flat.rpt \
	    --source "$(PATH_CLASSES_SOURCE)" --out $(RECORDS_OUT)/path_classes.rst

# Classify a probe report with a known and an unmatched path, and fail on each broken copy of it.
# Then start a session on a build without sign-off runs and expect it to stop.
path_classes_probe := $(RECORDS_OUT)/path_classes_selftest
path-classes-selftest:
	cd $(ROOT) && python3 $(RECORDS)/path_classes.py --self-test
	@rm -rf $(path_classes_probe) && mkdir -p $(path_classes_probe)/empty
	@( $(call path_class_session,engine,fec_engine,$(path_classes_probe)/empty/final.v,. $(path_classes_probe)/empty/SS.spef,$(path_classes_probe)/empty/sta.tcl,,,$(path_classes_probe)) ); status=$$?; \
	    if [ $$status -eq 2 ]; then echo "self-test path classes on the empty build: exit 2 as expected"; \
	    else echo "self-test path classes on the empty build: exit $$status, expected 2"; exit 1; fi
	@echo "path-classes-selftest: every self-test ran as expected"

# Time the core reset synchronizer's registers that gate llr_ready and dec_valid, flat at SS for
# setup and at FF for hold, from the sign-off runs of both levels and the top's functional
# constraints, and place them on the top's final DEF
.PHONY: reset-sync-report reset-sync-report-SS reset-sync-report-FF reset-sync-report-selftest
RESET_SYNC_TIMER ?= sta -no_init -no_splash -threads 4 -exit
RESET_SYNC_BUILD ?= $(BUILD)
RESET_SYNC_SOURCE ?= the sign-off runs in $(RESET_SYNC_BUILD)
RESET_SYNC_OUT ?= $(RECORDS_OUT)/reset_sync
RESET_SYNC_REGISTERS ?= u_core_reset.distribution u_core_reset.stage2
RESET_SYNC_PORTS ?= llr_ready dec_valid
RESET_SYNC_LEFS := $(foreach threshold,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(threshold)_1x_220121a.lef)
reset_sync_def = $(1)/canberra_fec/final/6_final.def
# $(call reset_sync_session,CORNER,BUILD,OUT,REGISTERS,SDC)
reset_sync_session = cd $(ROOT) && set -o pipefail && RESET_SYNC_CORNER=$(1) RESET_SYNC_ENGINES="$(SCRIPT_ENGINES)" \
    RESET_SYNC_TOP_RUN=$(2)/signoff/canberra_fec_full RESET_SYNC_ENGINE_RUN=$(2)/signoff/fec_engine_full \
    RESET_SYNC_SDC=$(5) RESET_SYNC_REGISTERS="$(4)" RESET_SYNC_PORTS="$(RESET_SYNC_PORTS)" \
    RESET_SYNC_TABLE=$(3)/$(1).tsv timeout $(SIGNOFF_TIMEOUT) $(RESET_SYNC_TIMER) $(RECORDS)/reset_sync.tcl 2>&1 \
    | tee $(3)/$(1).log | grep --line-buffered -e '^reset sync:' -e 'Error' -e 'ERROR'
# $(call reset_sync_merge,OUT,DEF)
reset_sync_merge = cd $(ROOT) && python3 $(RECORDS)/reset_sync.py --ss $(1)/SS.tsv --ff $(1)/FF.tsv --def $(2) \
    $(foreach lef,$(RESET_SYNC_LEFS),--lef $(lef)) --registers "$(RESET_SYNC_REGISTERS)" --ports "$(RESET_SYNC_PORTS)" \
    --source "$(RESET_SYNC_SOURCE)" --out $(1)
reset-sync-report-SS reset-sync-report-FF: reset-sync-report-%:
	@mkdir -p $(RESET_SYNC_OUT)
	@rm -f $(RESET_SYNC_OUT)/$*.tsv
	$(call reset_sync_session,$*,$(RESET_SYNC_BUILD),$(RESET_SYNC_OUT),$(RESET_SYNC_REGISTERS),$(call level_sdc_rel,canberra_fec,func))
reset-sync-report: reset-sync-report-SS reset-sync-report-FF
	@rm -f $(RESET_SYNC_OUT)/reset_sync.tsv $(RESET_SYNC_OUT)/reset_sync.rst
	$(call reset_sync_merge,$(RESET_SYNC_OUT),$(call reset_sync_def,$(RESET_SYNC_BUILD)))

# Tabulate a probe and fail on each broken copy of it. Then, on the build's own data, expect a
# session to stop on a build without sign-off runs, on a wrong register name, on a register that
# reaches no port, and on constraints that leave llr_ready untimed, and the table to stop on a
# copy of the top's DEF without the first register.
reset_sync_probe = $(RESET_SYNC_OUT)_selftest
reset_sync_expect_stop = status=$$?; if [ $$status -eq 2 ]; then echo "self-test reset sync, $(1): exit 2 as expected"; \
    else echo "self-test reset sync, $(1): exit $$status, expected 2"; exit 1; fi
reset-sync-report-selftest: reset-sync-report
	cd $(ROOT) && python3 $(RECORDS)/reset_sync.py --self-test
	@rm -rf $(reset_sync_probe) && mkdir -p $(reset_sync_probe)/empty $(reset_sync_probe)/sessions
	@( $(call reset_sync_session,SS,$(reset_sync_probe)/empty,$(reset_sync_probe)/sessions,$(RESET_SYNC_REGISTERS),$(call level_sdc_rel,canberra_fec,func)) ); \
	    $(call reset_sync_expect_stop,build without sign-off runs)
	@( $(call reset_sync_session,SS,$(RESET_SYNC_BUILD),$(reset_sync_probe)/sessions,u_core_reset.distribution u_core_reset.final_stage,$(call level_sdc_rel,canberra_fec,func)) ); \
	    $(call reset_sync_expect_stop,wrong register name)
	@( $(call reset_sync_session,SS,$(RESET_SYNC_BUILD),$(reset_sync_probe)/sessions,u_core_reset.stage1,$(call level_sdc_rel,canberra_fec,func)) ); \
	    $(call reset_sync_expect_stop,register that reaches no port)
	@printf 'source %s\nset_false_path -to [get_ports llr_ready]\n' $(ROOT)/$(call level_sdc_rel,canberra_fec,func) \
	    > $(reset_sync_probe)/untimed.sdc
	@( $(call reset_sync_session,SS,$(RESET_SYNC_BUILD),$(reset_sync_probe)/sessions,$(RESET_SYNC_REGISTERS),$(reset_sync_probe)/untimed.sdc) ); \
	    $(call reset_sync_expect_stop,llr_ready untimed)
	@instance=$$(awk -F '\t' '$$3 == "$(firstword $(RESET_SYNC_REGISTERS))" { print $$4; exit }' $(RESET_SYNC_OUT)/SS.tsv); \
	    grep -v -F -e "- $$instance " $(call reset_sync_def,$(RESET_SYNC_BUILD)) > $(reset_sync_probe)/removed.def; \
	    removed=$$(( $$(wc -l < $(call reset_sync_def,$(RESET_SYNC_BUILD))) - $$(wc -l < $(reset_sync_probe)/removed.def) )); \
	    if [ -z "$$instance" ] || [ $$removed -ne 1 ]; then echo "self-test reset sync: removed $$removed lines for '$$instance'"; exit 1; fi; \
	    echo "self-test reset sync: copied the top's DEF without $$instance"
	@cp $(RESET_SYNC_OUT)/SS.tsv $(RESET_SYNC_OUT)/FF.tsv $(reset_sync_probe)/
	@( $(call reset_sync_merge,$(reset_sync_probe),$(reset_sync_probe)/removed.def) ); \
	    $(call reset_sync_expect_stop,DEF without the register)
	@rm -f $(reset_sync_probe)/removed.def
	@echo "reset-sync-report-selftest: the report passed on the build and every self-test ran as expected"

# Draw the engine's routing usage from its routed DEF, with the global route's overflowed edges
# marked, into doc/images for the documents
.PHONY: doc-congestion-map congestion-map-selftest
CONGESTION_MAP := doc/images/fec_engine$(VARIANT_SUFFIX)_congestion.png
doc-congestion-map: $(BUILD)/fec_engine/route/5_route.def
	cd $(ROOT) && python3 $(RECORDS)/congestion_map.py --def $< \
	    --congestion $(BUILD)/fec_engine/route/5_1_global.congestion.rpt --out $(BUILD)/records/fec_engine_congestion.png
	convert $(BUILD)/records/fec_engine_congestion.png -resize 800x -strip PNG8:$(ROOT)/$(CONGESTION_MAP)
	@echo "wrote $(CONGESTION_MAP)"

congestion-map-selftest:
	cd $(ROOT) && python3 $(RECORDS)/congestion_map.py --self-test
