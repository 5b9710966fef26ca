# Top main bench runs

TOP_MAIN_BUILD := $(BUILD)/top_main_bench
TOP_MAIN_TOP := canberra_fec_main_tb
TOP_MAIN_SOURCES := $(ROOT)/tb/canberra_fec_main_tb.sv $(ROOT)/tb/fec_port_assertions.sv
TOP_MAIN_BINARY := $(TOP_MAIN_BUILD)/verilator/bench

# The make runs bind a check of the same-cycle alarm rule into the register
# block by name. Sign-off builds the bench without it, since its benches stay
# at the ports and also run on netlists.
TOP_MAIN_DEFINES := +define+ALARM_RULE_CHECK

# the signed runs, taken from the design description, commas standing for spaces between plusargs
TOP_MAIN_RUNS := $(shell python3 -c "import json; \
bench = json.load(open('$(ROOT)/design.json'))['bench']; \
print(' '.join(r.lstrip('+').replace(' +', ',') for r in bench['plusargs']) if bench['top'] == '$(TOP_MAIN_TOP)' else '')")

# runs that must fail: injection, case with any further plusargs, and a pattern of the expected message
TOP_MAIN_INJECTIONS := \
	$(BENCH_INJECTIONS) \
	alarm_reset:workload:ALARM.after.the.initial.reset:.ALARM..0x028..reads.0x00000000..expected.0x00000001 \
	alarm_end:table:stream.0:.ALARM.at.the.end.of.the.stream:.ALARM..0x028..reads.0x00000001..expected.0x00000000 \
	alarm_bits:fixed:ALARM.after.writing.0xFFFFFFFE:.ALARM..0x028..reads.0x00000000..expected.0x00000100 \
	alarm_error:fixed:read.of.ALARM..0x028..completed.with.pslverr.0 \
	alarm_set:noise,alarm=degrade:degrade:.shift.[0-9]+.at.entry.7:.ALARM..0x028..reads.0x00000001..expected.0x00000000 \
	alarm_below:table,alarm=table:table:.shift.0.at.entry.0:.ALARM..0x028..reads.0x00000000..expected.0x00000001 \
	alarm_below:fixed,alarm=disabled:disabled:.shift.0.at.entry.0:.ALARM..0x028..reads.0x00000000..expected.0x00000001 \
	alarm_clear:table,alarm=table:table:.ALARM.after.writing.1:.ALARM..0x028..reads.0x00000000..expected.0x00000001 \
	alarm_keep:noise,alarm=degrade:degrade:.ALARM.after.writing.0.after.shift.[0-9]+:.ALARM..0x028..reads.0x00000001..expected.0x00000000 \
	alarm_core_reset:table,alarm=table:table:.ALARM.after.the.core.reset:.ALARM..0x028..reads.0x00000000..expected.0x00000001 \
	alarm_apb_reset:table,alarm=table:table:.ALARM.after.presetn.alone:.ALARM..0x028..reads.0x00000001..expected.0x00000000 \
	alarm_race:bursts,alarm=race:race:.write.of.1.at.offset.[0-9]+,.0.from.the.meeting.offset:.ALARM..0x028..reads.0x00000001..expected.0x00000000 \
	alarm_rule:bursts,alarm=race:alarm.rule:.a.shift.at.entry.7.and.a.write.of.1.in.one.cycle.left.SD.1 \
	none:workload,alarm=unknown:unknown.alarm.phase.unknown

.PHONY: top-main-bench top-main-bench-build top-main-bench-inject

top-main-bench-build: $(TOP_MAIN_BINARY)

$(TOP_MAIN_BINARY): $(TOP_MAIN_SOURCES) $(BENCH_DESIGN)
	@mkdir -p $(TOP_MAIN_BUILD)/verilator
	@echo "top-main-bench: building $(TOP_MAIN_TOP) in Verilator"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --build-jobs 8 \
		--top-module $(TOP_MAIN_TOP) -Mdir $(TOP_MAIN_BUILD)/verilator -o bench $(TOP_MAIN_DEFINES) \
		$(TOP_MAIN_SOURCES) $(BENCH_DESIGN) $(BENCH_CELLS) > $(TOP_MAIN_BUILD)/verilator/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(TOP_MAIN_BUILD)/verilator/build.log; exit 1; }

# A run passes when its last line other than the simulator's own report is
# BENCH PASS and no line reports a failure.
top-main-bench: $(TOP_MAIN_BINARY)
	@[ -n "$(TOP_MAIN_RUNS)" ] || { echo "top-main-bench: design.json does not name $(TOP_MAIN_TOP) as its bench"; exit 1; }
	@mkdir -p $(TOP_MAIN_BUILD)/runs
	@cd $(BENCH_RUN_DIR); passed=0; failed=0; \
	for run in $(TOP_MAIN_RUNS); do \
		plusargs="+$${run//,/ +}"; \
		log=$(TOP_MAIN_BUILD)/runs/$$run.log; \
		start=$$(date +%s.%N); \
		timeout $(BENCH_TIMEOUT_S) $(TOP_MAIN_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v begin=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - begin }'); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		printf "top-main-bench: %-40s %-4s %6s s  %s\n" "$$run" $$verdict $$seconds \
			"$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
		grep -h -e '^FIGURE' -e "writes at the meeting offset" $$log; \
		echo "top-main-bench: $$(grep -c 'alarm rule: shift at entry 7' $$log) same-cycle set and clear seen by the bound check"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each injected fault must make its run fail with the expected message.
top-main-bench-inject: $(TOP_MAIN_BINARY)
	@mkdir -p $(TOP_MAIN_BUILD)/inject
	@cd $(BENCH_RUN_DIR); missed=0; \
	for entry in $(TOP_MAIN_INJECTIONS); do \
		IFS=: read -r name test pattern <<< "$$entry"; \
		plusargs="+test=$${test//,/ +} +seed=1 +inject=$$name"; \
		log=$(TOP_MAIN_BUILD)/inject/$$name.$$test.log; \
		timeout $(BENCH_TIMEOUT_S) $(TOP_MAIN_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" != "BENCH PASS" ] && grep -q -E "$$pattern" $$log; then \
			echo "top-main-bench: injection $$name ($$plusargs) failed as intended: $$(grep -m 1 -E "$$pattern" $$log)"; \
		else \
			echo "top-main-bench: injection $$name ($$plusargs) NOT detected"; \
			missed=$$((missed + 1)); \
		fi; \
	done; \
	echo "$$missed injections not detected"; \
	[ $$missed -eq 0 ]

# Gate-level runs of a routed top netlist, with the engine netlist beside it
# in the same build, in the four-state simulator of the netlist checks. The
# locked bench's runs must pass, and the main bench's runs that carry an alarm
# phase must give TOP_GATE_ALARM_EXPECT, which is fail for a netlist made
# before the alarm register (the bad-input run).
NETLIST ?=
ENGINE_NETLIST ?= $(abspath $(dir $(NETLIST))../../fec_engine/final/6_final.v)
TOP_GATE_ALARM_EXPECT ?= pass
TOP_GATE_SIMULATOR ?= $(XCHECK_SIMULATOR)
TOP_GATE_TIMEOUT_S := 3600
TOP_GATE_BUILD := $(BUILD)/top_main_bench/gate
TOP_GATE_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TOP_GATE_CELLS := $(addprefix $(TOP_GATE_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
TOP_GATE_ALARM_RUNS := $(filter %alarm=race %alarm=degrade %alarm=table %alarm=disabled,$(TOP_MAIN_RUNS))
TOP_GATE_DESIGN := $(TOP_GATE_CELLS) $(TOP_GATE_BUILD)/flavour_cells.v $(sort $(wildcard $(ROOT)/tb/macros/*.v)) \
	$(TOP_GATE_BUILD)/canberra_fec.v $(TOP_GATE_BUILD)/fec_engine.v

.PHONY: top-main-bench-netlist

# Strip the fill and tap cells, which have no function, then run each bench on the netlists
top-main-bench-netlist:
	@[ -f "$(NETLIST)" ] || { echo "top-main-bench-netlist: set NETLIST to a routed top netlist (got '$(NETLIST)')"; exit 1; }
	@[ -f "$(ENGINE_NETLIST)" ] || { echo "top-main-bench-netlist: no engine netlist $(ENGINE_NETLIST)"; exit 1; }
	@[ -n "$(TOP_GATE_ALARM_RUNS)" ] || { echo "top-main-bench-netlist: design.json names no alarm run"; exit 1; }
	@mkdir -p $(TOP_GATE_BUILD)/runs
	grep -v -E '^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\);' $(NETLIST) > $(TOP_GATE_BUILD)/canberra_fec.v
	grep -v -E '^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\);' $(ENGINE_NETLIST) > $(TOP_GATE_BUILD)/fec_engine.v
	cd $(ROOT) && python3 -c "import sys; sys.path.insert(0, 'scripts/scan'); import scan_sim; \
		scan_sim.write_flavour_cells('$(TOP_GATE_BUILD)/flavour_cells.v')"
	printf '%s\n' $(TOP_GATE_DESIGN) $(BENCH_SOURCES) > $(TOP_GATE_BUILD)/$(BENCH_TOP).f
	printf '%s\n' $(TOP_GATE_DESIGN) $(TOP_MAIN_SOURCES) > $(TOP_GATE_BUILD)/$(TOP_MAIN_TOP).f
	@echo "top-main-bench-netlist: $(NETLIST) with $(ENGINE_NETLIST)"
	@cd $(BENCH_RUN_DIR); wrong=0; \
	for entry in $(addprefix $(BENCH_TOP):pass:,$(BENCH_RUNS)) \
	             $(addprefix $(TOP_MAIN_TOP):$(TOP_GATE_ALARM_EXPECT):,$(TOP_GATE_ALARM_RUNS)); do \
		IFS=: read -r top expect run <<< "$$entry"; \
		plusargs="+$${run//,/ +}"; \
		seed=$$(sed -n 's/.*seed=\([0-9]*\).*/\1/p' <<< "$$run"); \
		log=$(TOP_GATE_BUILD)/runs/$$top.$$run.log; \
		command="$(TOP_GATE_SIMULATOR)"; \
		command="$${command//\{files\}/$(TOP_GATE_BUILD)/$$top.f}"; \
		command="$${command//\{top\}/$$top}"; \
		command="$${command//\{work\}/$(TOP_GATE_BUILD)}"; \
		start=$$(date +%s.%N); \
		timeout $(TOP_GATE_TIMEOUT_S) $$command --seed $$seed $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v begin=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - begin }'); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'ERROR' $$log; then \
			verdict=pass; \
		else \
			verdict=fail; \
		fi; \
		if [ $$verdict = $$expect ]; then judged="as expected"; else judged=WRONG; wrong=$$((wrong + 1)); fi; \
		printf "top-main-bench-netlist: %-20s %-38s %-4s (%s) %6s s  %s\n" $$top "$$run" $$verdict "$$judged" \
			$$seconds "$$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' $$log)"; \
	done; \
	echo "$$wrong runs not as expected"; \
	[ $$wrong -eq 0 ]
