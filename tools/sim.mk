# Bench runs in the four-state simulator poppy

SIM_BUILD := $(BENCH_BUILD)/4state
SIM_FILES := $(SIM_BUILD)/files.f
SIM_OPTIONS := --threads 4 --build-threads 4 --cache $(SIM_BUILD)/cache

# runs that must fail on unknown values, which only four states can show
SIM_INJECTIONS := \
	unknown_ready:workload:llr_ready.unknown.after.reset \
	unknown_prdata:workload:apb_prdata.or.apb_pslverr.unknown

# Write the file list on every call, so that a source added to or removed
# from rtl/ is never missed.
.PHONY: bench-4state bench-4state-inject $(SIM_FILES)

$(SIM_FILES):
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(BENCH_DESIGN) $(BENCH_CELLS) $(BENCH_SOURCES) > $@

# The simulator exits 1 on $error or a failed assertion, in the design too.
bench-4state: $(SIM_FILES)
	@mkdir -p $(SIM_BUILD)/runs
	@cd $(BENCH_RUN_DIR); passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		plusargs="+$${run//,/ +}"; \
		seed=$$(sed -n 's/.*seed=\([0-9]*\).*/\1/p' <<< "$$run"); \
		log=$(SIM_BUILD)/runs/$$run.log; \
		start=$$(date +%s.%N); \
		timeout $(BENCH_TIMEOUT_S) poppy sim -f $(SIM_FILES) --top $(BENCH_TOP) --seed $$seed $(SIM_OPTIONS) \
			$$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v begin=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - begin }'); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'ERROR' $$log; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		printf "bench-4state: %-28s %-4s %6s s  %s\n" "$$run" $$verdict $$seconds \
			"$$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' $$log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-4state-inject: $(SIM_FILES)
	@mkdir -p $(SIM_BUILD)/inject
	@cd $(BENCH_RUN_DIR); missed=0; \
	for entry in $(SIM_INJECTIONS); do \
		IFS=: read -r name test pattern <<< "$$entry"; \
		log=$(SIM_BUILD)/inject/$$name.log; \
		timeout $(BENCH_TIMEOUT_S) poppy sim -f $(SIM_FILES) --top $(BENCH_TOP) --seed 1 $(SIM_OPTIONS) \
			+test=$$test +seed=1 +inject=$$name +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if grep -q -E "$$pattern" $$log; then \
			echo "bench-4state: injection $$name failed as intended: $$(grep -m 1 -E "$$pattern" $$log)"; \
		else \
			echo "bench-4state: injection $$name NOT detected"; \
			missed=$$((missed + 1)); \
		fi; \
	done; \
	echo "$$missed injections not detected"; \
	[ $$missed -eq 0 ]

# netlist simulations
-include tools/scan.mk
-include tools/xcheck.mk
