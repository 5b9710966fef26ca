# Listed misses of the 1.1 GHz grade

# The main bench's race phase cannot find its meeting offset at 909 ps (tb/pending), and the
# signed bursts run leaves it out. CI runs the injections that hold, and this target runs the
# listed run and injections, each of which must still fail as listed, so that a row that no
# longer holds is seen and taken out.
GRADE_MISS_RUNS := test=bursts,seed=2,alarm=race
GRADE_MISS_RUN_MESSAGE := BENCH FAIL: race: no offset from 9 to 30 where the read turns
GRADE_MISS_INJECTIONS := alarm_race alarm_rule
TOP_MAIN_INJECTIONS_MET = $(filter-out $(foreach name,$(GRADE_MISS_INJECTIONS),$(name):%),$(TOP_MAIN_INJECTIONS))
TOP_MAIN_INJECTIONS_MISSED = $(filter $(foreach name,$(GRADE_MISS_INJECTIONS),$(name):%),$(TOP_MAIN_INJECTIONS))

.PHONY: top-main-bench-inject-met grade-misses

# Run the injections that the grade keeps
top-main-bench-inject-met:
	$(MAKE) --no-print-directory top-main-bench-inject TOP_MAIN_INJECTIONS="$(TOP_MAIN_INJECTIONS_MET)"

# Run each listed miss, and fail if it no longer misses as listed
grade-misses: $(TOP_MAIN_BINARY)
	@mkdir -p $(TOP_MAIN_BUILD)/misses
	@cd $(BENCH_RUN_DIR); status=0; \
	for run in $(GRADE_MISS_RUNS); do \
		plusargs="+$${run//,/ +}"; log=$(TOP_MAIN_BUILD)/misses/$$run.log; \
		timeout $(BENCH_TIMEOUT_S) $(TOP_MAIN_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if grep -q "$(GRADE_MISS_RUN_MESSAGE)" $$log; then \
			echo "grade-misses: run $$run still fails as listed: $$(grep -m 1 'BENCH FAIL' $$log)"; \
		else \
			echo "grade-misses: run $$run no longer fails as listed; take its row out of tb/pending"; status=1; \
		fi; \
	done; \
	for entry in $(TOP_MAIN_INJECTIONS_MISSED); do \
		IFS=: read -r name test pattern <<< "$$entry"; \
		plusargs="+test=$${test//,/ +} +seed=1 +inject=$$name"; log=$(TOP_MAIN_BUILD)/misses/$$name.log; \
		timeout $(BENCH_TIMEOUT_S) $(TOP_MAIN_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if grep -q -E "$$pattern" $$log; then \
			echo "grade-misses: injection $$name is detected again; take its row out of tb/pending"; status=1; \
		elif grep -q "$(GRADE_MISS_RUN_MESSAGE)" $$log; then \
			echo "grade-misses: injection $$name still unreached, the race phase stops first"; \
		else \
			echo "grade-misses: injection $$name ended otherwise: $$(grep -v '^- ' $$log | tail -n 1)"; status=1; \
		fi; \
	done; \
	exit $$status
