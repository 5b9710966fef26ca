# Normalization loop check

# The top's main bench is built as for its make runs, with a check bound into the top that
# measures each shift's loop from the last engine count to the parameters in all four engines.
# The self-test builds the check with a limit of 6 cycles, below the loop's length, and a run
# must then fail on the check's message.
NORM_LOOP_BUILD := $(BUILD)/norm_loop
NORM_LOOP_SOURCES := $(TOP_MAIN_SOURCES) $(ROOT)/tb/norm_loop_check.sv
NORM_LOOP_BINARY := $(NORM_LOOP_BUILD)/check/verilator/bench
NORM_LOOP_SELFTEST_BINARY := $(NORM_LOOP_BUILD)/selftest/verilator/bench
NORM_LOOP_RUNS := $(TOP_MAIN_RUNS)
NORM_LOOP_SELFTEST_RUN := test=workload,seed=1
NORM_LOOP_SELFTEST_LIMIT := 6

.PHONY: norm-loop-check norm-loop-check-selftest

$(NORM_LOOP_BINARY): NORM_LOOP_DEFINES :=
$(NORM_LOOP_SELFTEST_BINARY): NORM_LOOP_DEFINES := +define+NORM_LOOP_LIMIT=$(NORM_LOOP_SELFTEST_LIMIT)

$(NORM_LOOP_BUILD)/%/verilator/bench: $(NORM_LOOP_SOURCES) $(BENCH_DESIGN)
	@mkdir -p $(@D)
	@echo "norm-loop-check: building $(TOP_MAIN_TOP) with the loop check in Verilator ($*)"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --build-jobs 8 \
		--top-module $(TOP_MAIN_TOP) -Mdir $(@D) -o bench $(TOP_MAIN_DEFINES) $(NORM_LOOP_DEFINES) \
		$(NORM_LOOP_SOURCES) $(BENCH_DESIGN) $(BENCH_CELLS) > $(@D)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

# A run passes when its last line other than the simulator's report and the check's own lines
# is BENCH PASS, no line reports a failure, and the check printed its summary.
norm-loop-check: $(NORM_LOOP_BINARY)
	@[ -n "$(NORM_LOOP_RUNS)" ] || { echo "norm-loop-check: design.json does not name $(TOP_MAIN_TOP) as its bench"; exit 1; }
	@mkdir -p $(NORM_LOOP_BUILD)/runs
	@cd $(BENCH_RUN_DIR); passed=0; failed=0; \
	for run in $(NORM_LOOP_RUNS); do \
		plusargs="+$${run//,/ +}"; \
		log=$(NORM_LOOP_BUILD)/runs/$$run.log; \
		start=$$(date +%s.%N); \
		timeout $(BENCH_TIMEOUT_S) $(NORM_LOOP_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v begin=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - begin }'); \
		last=$$(grep -v -e '^- ' -e '^norm loop: ' $$log | tail -n 1); \
		summary=$$(grep -m 1 -E '^norm loop: [0-9]+ shifts' $$log); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -n "$$summary" ] \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		printf "norm-loop-check: %-40s %-4s %6s s  %s\n" "$$run" $$verdict $$seconds \
			"$${summary:-no summary line}"; \
		grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log; \
	done; \
	echo "norm-loop-check: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The run must fail on the check's message for the lowered limit.
norm-loop-check-selftest: $(NORM_LOOP_SELFTEST_BINARY)
	@mkdir -p $(NORM_LOOP_BUILD)/selftest/runs
	@cd $(BENCH_RUN_DIR); run=$(NORM_LOOP_SELFTEST_RUN); \
	plusargs="+$${run//,/ +}"; \
	log=$(NORM_LOOP_BUILD)/selftest/runs/$$run.log; \
	timeout $(BENCH_TIMEOUT_S) $(NORM_LOOP_SELFTEST_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	last=$$(grep -v -e '^- ' -e '^norm loop: ' $$log | tail -n 1); \
	message=$$(grep -m 1 -E 'norm loop: .*limit $(NORM_LOOP_SELFTEST_LIMIT)$$' $$log); \
	if [ $$status -ne 0 ] && [ "$$last" != "BENCH PASS" ] && [ -n "$$message" ]; then \
		echo "norm-loop-check-selftest: limit $(NORM_LOOP_SELFTEST_LIMIT) failed $$run as intended: $$message"; \
	else \
		echo "norm-loop-check-selftest: limit $(NORM_LOOP_SELFTEST_LIMIT) did NOT fail $$run (exit $$status, last line '$$last')"; \
		exit 1; \
	fi
