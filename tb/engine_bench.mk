# Engine bench runs

ENGINE_BENCH_BUILD := $(BUILD)/engine_bench
ENGINE_BENCH_TOP := fec_engine_tb
ENGINE_BENCH_SOURCES := $(ROOT)/tb/fec_engine_tb.sv
ENGINE_BENCH_DESIGN := $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/fec_engine.json'))['files']))")) \
	$(ROOT)/tb/macros/fakeram_256x128.v $(ROOT)/tb/macros/fakeram7_64x256.v $(ROOT)/tb/macros/fakeregfile_64x64.v
ENGINE_BENCH_BINARY := $(ENGINE_BENCH_BUILD)/verilator/bench

# the signed runs, commas standing for spaces between plusargs
ENGINE_BENCH_RUNS := \
	test=engine_workload,seed=1 \
	test=engine_gaps,seed=2 \
	test=engine_scale,seed=3 \
	test=engine_norm,seed=4 \
	test=engine_backpressure,seed=5 \
	test=engine_restart,seed=6 \
	test=engine_reset,seed=7 \
	test=engine_gaps,seed=8 \
	test=engine_restart,seed=9 \
	test=engine_norm,seed=10 \
	test=engine_clamp,seed=11

# runs that must fail: injection, case and a pattern of the expected message
ENGINE_BENCH_INJECTIONS := \
	data:engine_workload:decision.word.5..position.0 \
	unsat:engine_workload:mon_unsat.of.shift.2 \
	corrected:engine_workload:mon_corrected.of.shift.5 \
	hold:engine_workload:out_valid.fell.or.out_data.changed \
	in_ready_full:engine_workload:in_ready.high.with.position.2.complete \
	refusal:engine_workload:in_ready.low.in.25.cycles.with.a.word.of.position.0 \
	ready_norm:engine_norm:mon_ready.high.with.no.norm_valid \
	ready_loaded:engine_gaps:mon_ready.high.before.position \
	ready_counts:engine_workload:mon_ready.high.before.the.counts \
	counts_words:engine_workload:counts.of.shift.5.came.before \
	mon_valid_extra:engine_workload:mon_valid.with.no.shift.waiting \
	reset_outputs:engine_workload:in_ready.high.in.reset \
	restart_quiet:engine_restart:old-chain.word.offered.after.the.restart \
	extra_word:engine_workload:unexpected.decision.word \
	early_word:engine_workload:decision.word.21.offered.before.shift.5 \
	watchdog:engine_workload:watchdog:.no.word.taken \
	cycle_cap:engine_workload:run.exceeded.the.cap \
	meta:engine_workload:meta:.chain.0.has \
	short_files:engine_workload:files.of.chain.0.are.missing.or.short \
	files:engine_workload:cannot.read \
	second_chain:engine_workload:disagree.on.a.second.chain \
	none:engine_unknown:unknown.test.engine_unknown

.PHONY: engine-bench engine-bench-build engine-bench-inject

engine-bench-build: $(ENGINE_BENCH_BINARY)

$(ENGINE_BENCH_BINARY): $(ENGINE_BENCH_SOURCES) $(ENGINE_BENCH_DESIGN)
	@mkdir -p $(ENGINE_BENCH_BUILD)/verilator
	@echo "engine-bench: building $(ENGINE_BENCH_TOP) in Verilator"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --build-jobs 4 \
		--top-module $(ENGINE_BENCH_TOP) -Mdir $(ENGINE_BENCH_BUILD)/verilator -o bench \
		$(ENGINE_BENCH_SOURCES) $(ENGINE_BENCH_DESIGN) $(BENCH_CELLS) > $(ENGINE_BENCH_BUILD)/verilator/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(ENGINE_BENCH_BUILD)/verilator/build.log; exit 1; }

# A run passes when its last line other than the simulator's own report is
# BENCH PASS and no line reports a failure.
engine-bench: $(ENGINE_BENCH_BINARY)
	@mkdir -p $(ENGINE_BENCH_BUILD)/runs
	@cd $(BENCH_RUN_DIR); passed=0; failed=0; \
	for run in $(ENGINE_BENCH_RUNS); do \
		plusargs="+$${run//,/ +}"; \
		log=$(ENGINE_BENCH_BUILD)/runs/$$run.log; \
		start=$$(date +%s.%N); \
		timeout $(BENCH_TIMEOUT_S) $(ENGINE_BENCH_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v begin=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - begin }'); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		printf "engine-bench: %-32s %-4s %6s s  %s\n" "$$run" $$verdict $$seconds \
			"$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each injected fault must make its run fail with the expected message.
engine-bench-inject: $(ENGINE_BENCH_BINARY)
	@mkdir -p $(ENGINE_BENCH_BUILD)/inject
	@cd $(BENCH_RUN_DIR); missed=0; \
	for entry in $(ENGINE_BENCH_INJECTIONS); do \
		IFS=: read -r name test pattern <<< "$$entry"; \
		log=$(ENGINE_BENCH_BUILD)/inject/$$name.log; \
		timeout $(BENCH_TIMEOUT_S) $(ENGINE_BENCH_BINARY) +test=$$test +seed=1 +inject=$$name \
			+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" != "BENCH PASS" ] && grep -q -E "$$pattern" $$log; then \
			echo "engine-bench: injection $$name failed as intended: $$(grep -m 1 -E "$$pattern" $$log)"; \
		else \
			echo "engine-bench: injection $$name NOT detected"; \
			missed=$$((missed + 1)); \
		fi; \
	done; \
	echo "$$missed injections not detected"; \
	[ $$missed -eq 0 ]

# The engine bench must catch each mutant that only the engine ports show.
.PHONY: engine-mutants

engine-mutants:
	python3 $(ROOT)/tb/engine_mutants.py --build $(BUILD)/engine_mutants --cells $(BENCH_CELLS) $(ENGINE_BENCH_RUNS)
