# Top-level bench runs

ROOT ?= $(abspath .)
BUILD ?= $(ROOT)/build
SHELL := /bin/bash

BENCH_BUILD := $(BUILD)/bench
BENCH_TOP := canberra_fec_tb
BENCH_SOURCES := $(ROOT)/tb/canberra_fec_tb.sv $(ROOT)/tb/fec_port_assertions.sv
BENCH_DESIGN ?= $(sort $(wildcard $(ROOT)/rtl/*.v)) $(sort $(wildcard $(ROOT)/tb/macros/*.v))
BENCH_RUN_DIR ?= $(ROOT)
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PERIOD_NS := 1
BENCH_TIMEOUT_S := 300

# the signed runs, commas standing for spaces between plusargs
BENCH_RUNS := \
	test=workload,seed=1 \
	test=bursts,seed=2 \
	test=noise,seed=3 \
	test=table,seed=4 \
	test=commit,seed=5 \
	test=backpressure,seed=6 \
	test=reset_core,seed=7 \
	test=reset_apb,seed=8 \
	test=reset_both,seed=9 \
	test=restart,seed=10 \
	test=fixed,seed=11 \
	test=histogram,seed=12

# runs that must fail: injection, case and a pattern of the expected message
BENCH_INJECTIONS := \
	data:workload:decoded.word.5 \
	hist:noise:HIST_UNSAT.0..reads \
	norm:table:NORM_NOW \
	applied:workload:APPLIED_SHIFT.reads \
	regmap:fixed:ID..0x000..reads \
	ready_rise:reset_core:llr_ready.high.only \
	chain:fixed:back-to-back.read.of.THRESH.3 \
	reset_race:histogram:read.begun.as.the.core.reset.asserts.completed.with.pslverr.0 \
	watchdog:workload:watchdog:.no.decoded \
	llr_reset:workload:llr_.transfer.completed \
	dec_reset:workload:dec_.transfer.completed \
	apb_reset:workload:apb_pready.high.with.the.APB.domain.in.reset \
	dec_hold:workload:dec_valid.fell.or.dec_data.changed

BENCH_BINARY := $(BENCH_BUILD)/verilator/bench

.PHONY: bench bench-build bench-inject

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_BUILD)/verilator
	@echo "bench: building $(BENCH_TOP) in Verilator"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --build-jobs 8 \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator -o bench \
		$(BENCH_SOURCES) $(BENCH_DESIGN) $(BENCH_CELLS) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(BENCH_BUILD)/verilator/build.log; exit 1; }

# Run one binary per plusargs entry from the repository root. A run passes
# when its last line other than the simulator's own report is BENCH PASS and
# no line reports a failure.
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/runs
	@cd $(BENCH_RUN_DIR); passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		plusargs="+$${run//,/ +}"; \
		log=$(BENCH_BUILD)/runs/$$run.log; \
		start=$$(date +%s.%N); \
		timeout $(BENCH_TIMEOUT_S) $(BENCH_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v begin=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - begin }'); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		printf "bench: %-28s %-4s %6s s  %s\n" "$$run" $$verdict $$seconds \
			"$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
		grep -h '^FIGURE' $$log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each injected fault must make its run fail with the expected message.
bench-inject: $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/inject
	@cd $(BENCH_RUN_DIR); missed=0; \
	for entry in $(BENCH_INJECTIONS); do \
		IFS=: read -r name test pattern <<< "$$entry"; \
		log=$(BENCH_BUILD)/inject/$$name.log; \
		timeout $(BENCH_TIMEOUT_S) $(BENCH_BINARY) +test=$$test +seed=1 +inject=$$name \
			+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" != "BENCH PASS" ] && grep -q -E "$$pattern" $$log; then \
			echo "bench: injection $$name failed as intended: $$(grep -m 1 -E "$$pattern" $$log)"; \
		else \
			echo "bench: injection $$name NOT detected"; \
			missed=$$((missed + 1)); \
		fi; \
	done; \
	echo "$$missed injections not detected"; \
	[ $$missed -eq 0 ]

include tb/engine_bench.mk

# Proofs that surviving mutants leave their module's ports unchanged, and
# changes that each proof must refute
.PHONY: mutant-proofs mutant-proofs-selftest

mutant-proofs:
	python3 $(ROOT)/tb/formal/mutant_proofs.py --build $(BUILD)/formal

mutant-proofs-selftest:
	python3 $(ROOT)/tb/formal/mutant_proofs.py --self-test --build $(BUILD)/formal

-include tools/sim.mk
