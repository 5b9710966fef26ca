# Engine main bench runs

ENGINE_MAIN_BUILD := $(BUILD)/engine_main_bench
ENGINE_MAIN_TOP := fec_engine_main_tb
ENGINE_MAIN_SOURCES := $(ROOT)/tb/fec_engine_main_tb.sv
ENGINE_MAIN_BINARY := $(ENGINE_MAIN_BUILD)/verilator/bench

# the signed runs, taken from the design description, commas standing for spaces between plusargs
ENGINE_MAIN_RUNS := $(shell python3 -c "import json; \
print(' '.join(r.lstrip('+').replace(' +', ',') for r in json.load(open('$(ROOT)/designs/fec_engine.json'))['bench']['plusargs']))")

# runs that must fail: injection, case with any further plusargs, and a pattern of the expected message
ENGINE_MAIN_INJECTIONS := \
	$(ENGINE_BENCH_INJECTIONS) \
	mon_valid_reset:engine_workload:mon_valid.with.no.shift.waiting.for.its.counts..0.started \
	figure_shifts:engine_workload,offer=share:a.position.figure.needs.at.least.6.shifts \
	none:engine_workload,offer=shared:unknown.offer.shared

.PHONY: engine-main-bench engine-main-bench-build engine-main-bench-inject

engine-main-bench-build: $(ENGINE_MAIN_BINARY)

$(ENGINE_MAIN_BINARY): $(ENGINE_MAIN_SOURCES) $(ENGINE_BENCH_DESIGN)
	@mkdir -p $(ENGINE_MAIN_BUILD)/verilator
	@echo "engine-main-bench: building $(ENGINE_MAIN_TOP) in Verilator"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --build-jobs 4 \
		--top-module $(ENGINE_MAIN_TOP) -Mdir $(ENGINE_MAIN_BUILD)/verilator -o bench \
		$(ENGINE_MAIN_SOURCES) $(ENGINE_BENCH_DESIGN) $(BENCH_CELLS) > $(ENGINE_MAIN_BUILD)/verilator/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(ENGINE_MAIN_BUILD)/verilator/build.log; exit 1; }

# A run passes when its last line other than the simulator's own report is
# BENCH PASS and no line reports a failure.
engine-main-bench: $(ENGINE_MAIN_BINARY)
	@mkdir -p $(ENGINE_MAIN_BUILD)/runs
	@cd $(BENCH_RUN_DIR); passed=0; failed=0; \
	for run in $(ENGINE_MAIN_RUNS); do \
		plusargs="+$${run//,/ +}"; \
		log=$(ENGINE_MAIN_BUILD)/runs/$$run.log; \
		start=$$(date +%s.%N); \
		timeout $(BENCH_TIMEOUT_S) $(ENGINE_MAIN_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v begin=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - begin }'); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		printf "engine-main-bench: %-45s %-4s %6s s  %s\n" "$$run" $$verdict $$seconds \
			"$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '^FIGURE' $$log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each injected fault must make its run fail with the expected message.
engine-main-bench-inject: $(ENGINE_MAIN_BINARY)
	@mkdir -p $(ENGINE_MAIN_BUILD)/inject
	@cd $(BENCH_RUN_DIR); missed=0; \
	for entry in $(ENGINE_MAIN_INJECTIONS); do \
		IFS=: read -r name test pattern <<< "$$entry"; \
		plusargs="+test=$${test//,/ +} +seed=1 +inject=$$name"; \
		log=$(ENGINE_MAIN_BUILD)/inject/$$name.$$test.log; \
		timeout $(BENCH_TIMEOUT_S) $(ENGINE_MAIN_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" != "BENCH PASS" ] && grep -q -E "$$pattern" $$log; then \
			echo "engine-main-bench: injection $$name ($$plusargs) failed as intended: $$(grep -m 1 -E "$$pattern" $$log)"; \
		else \
			echo "engine-main-bench: injection $$name ($$plusargs) NOT detected"; \
			missed=$$((missed + 1)); \
		fi; \
	done; \
	echo "$$missed injections not detected"; \
	[ $$missed -eq 0 ]
