# Directed top-level bench runs

DIRECTED_BUILD := $(BUILD)/directed
DIRECTED_TIMEOUT_S := 120

# Restart against offered decision words. The make runs bind a witness into the top that reports
# which engines offered a word as each restart reached the reorder and as the restart pulse reached
# the engines. The ready run fails when no trial met all four at the reorder, and the boundary run
# when no point met all four at the pulse. Built without the define, the bench stays at the ports.
RESTART_WORD_TOP := restart_word_tb
RESTART_WORD_SOURCES := $(ROOT)/tb/restart_word_tb.sv $(ROOT)/tb/fec_port_assertions.sv
RESTART_WORD_DEFINES := +define+RESTART_WORD_WITNESS
RESTART_WORD_RUNS := test=ready test=boundary test=stalled
RESTART_WORD_BINARY := $(DIRECTED_BUILD)/restart_word/verilator/bench
RESTART_WORD_SELFTEST := $(DIRECTED_BUILD)/restart_word/selftest

# APB reset across a histogram read that waits for the clearing
APB_CUT_TOP := apb_cut_tb
APB_CUT_SOURCES := $(ROOT)/tb/apb_cut_tb.sv $(ROOT)/tb/fec_port_assertions.sv
APB_CUT_DEFINES :=
APB_CUT_RUNS := test=read test=write test=control
APB_CUT_BINARY := $(DIRECTED_BUILD)/apb_cut/verilator/bench
APB_CUT_SELFTEST := $(DIRECTED_BUILD)/apb_cut/selftest

# Messages expected from each self-test run on the reverted RTL, as run:pattern with dots for
# spaces and brackets
RESTART_WORD_SELFTEST_MESSAGES := \
	test=ready:trial.[0-9]+:.new.chain:.decoded.word.[0-9]+..frame.0,.chain.[0-3],.word.[01]..is.0x[0-9a-f]{8},.expected.0x[0-9a-f]{8} \
	test=boundary:point.[0-9]+:.new.chain:.decoded.word.[0-9]+..frame.0,.chain.[0-3],.word.[01]..is.0x[0-9a-f]{8},.expected.0x[0-9a-f]{8} \
	test=stalled:stalled:.new.chain:.decoded.word.[0-9]+..frame.0,.chain.[0-3],.word.[01]..is.0x[0-9a-f]{8},.expected.0x[0-9a-f]{8}
APB_CUT_SELFTEST_MESSAGES := \
	test=read:read.of.ID.after.presetn,.histogram.read.7.pclk.after.rst_n:.ID.reads.0x[0-9a-f]{8},.expected.0xcbfec001 \
	test=write:write.of.FIXED_NORM.after.presetn,.histogram.read.7.pclk.after.rst_n,.read.back:.0x020.reads.0x[0-9a-f]{8},.expected.0x00000023

# Build a bench in Verilator, given its folder, top, sources, defines and design files
define directed_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --build-jobs 4 \
		--top-module $(2) -Mdir $(1) -o bench $(4) $(3) $(5) $(BENCH_CELLS) > $(1)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

# Run a bench once per plusargs entry, given the target's name, the binary, the runs and the log
# folder. A run passes when its last line other than the simulator's own report is BENCH PASS and
# no line reports a failure.
define directed_runs
	@mkdir -p $(4)
	@cd $(BENCH_RUN_DIR); failed=0; \
	for run in $(3); do \
		plusargs="+$${run//,/ +}"; \
		log=$(4)/$$run.log; \
		start=$$(date +%s.%N); \
		timeout $(DIRECTED_TIMEOUT_S) $(2) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v begin=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - begin }'); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			verdict=pass; \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf "$(1): %-14s %-4s %6s s  %s\n" $$run $$verdict $$seconds \
			"$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
		grep -h -e 'witness: [0-9]' -e 'witness: engines' $$log; \
	done; \
	echo "$(1): $$failed runs failed"; \
	[ $$failed -eq 0 ]
endef

# Copy the RTL, revert one mend in the copy, build the bench on it and require each listed run to
# fail with its message. Arguments: the target's name, the self-test folder, the mend, the top,
# the sources, the defines and the run:pattern entries.
define directed_selftest
	@rm -rf $(2)
	@mkdir -p $(2)/rtl $(2)/runs
	@cp $(ROOT)/rtl/*.v $(2)/rtl/
	python3 $(ROOT)/tb/directed_revert.py $(3) $(2)/rtl
	@echo "$(1): building $(4) on the RTL without the $(3) mend"
	$(call directed_build,$(2)/verilator,$(4),$(5),$(6),$(foreach file,$(BENCH_DESIGN),$(if $(filter $(ROOT)/rtl/$(notdir $(file)),$(file)),$(2)/rtl/$(notdir $(file)),$(file))))
	@cd $(BENCH_RUN_DIR); set -f; missed=0; \
	for entry in $(7); do \
		run=$${entry%%:*}; \
		pattern=$${entry#*:}; \
		plusargs="+$${run//,/ +}"; \
		log=$(2)/runs/$$run.log; \
		timeout $(DIRECTED_TIMEOUT_S) $(2)/verilator/bench $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" != "BENCH PASS" ] && grep -q -E "$$pattern" $$log; then \
			echo "$(1): $$run failed as intended: $$(grep -m 1 -E "$$pattern" $$log)"; \
		else \
			echo "$(1): $$run did NOT fail with the expected message (see $$log)"; \
			missed=$$((missed + 1)); \
		fi; \
	done; \
	[ $$missed -eq 0 ]
endef

.PHONY: restart-word-check restart-word-check-selftest apb-cut-check apb-cut-check-selftest

$(RESTART_WORD_BINARY): $(RESTART_WORD_SOURCES) $(BENCH_DESIGN)
	@echo "restart-word-check: building $(RESTART_WORD_TOP) in Verilator"
	$(call directed_build,$(@D),$(RESTART_WORD_TOP),$(RESTART_WORD_SOURCES),$(RESTART_WORD_DEFINES),$(BENCH_DESIGN))

$(APB_CUT_BINARY): $(APB_CUT_SOURCES) $(BENCH_DESIGN)
	@echo "apb-cut-check: building $(APB_CUT_TOP) in Verilator"
	$(call directed_build,$(@D),$(APB_CUT_TOP),$(APB_CUT_SOURCES),$(APB_CUT_DEFINES),$(BENCH_DESIGN))

restart-word-check: $(RESTART_WORD_BINARY)
	$(call directed_runs,restart-word-check,$(RESTART_WORD_BINARY),$(RESTART_WORD_RUNS),$(DIRECTED_BUILD)/restart_word/runs)

apb-cut-check: $(APB_CUT_BINARY)
	$(call directed_runs,apb-cut-check,$(APB_CUT_BINARY),$(APB_CUT_RUNS),$(DIRECTED_BUILD)/apb_cut/runs)

restart-word-check-selftest:
	$(call directed_selftest,restart-word-check-selftest,$(RESTART_WORD_SELFTEST),reorder,$(RESTART_WORD_TOP),$(RESTART_WORD_SOURCES),$(RESTART_WORD_DEFINES),$(RESTART_WORD_SELFTEST_MESSAGES))

apb-cut-check-selftest:
	$(call directed_selftest,apb-cut-check-selftest,$(APB_CUT_SELFTEST),apb,$(APB_CUT_TOP),$(APB_CUT_SOURCES),$(APB_CUT_DEFINES),$(APB_CUT_SELFTEST_MESSAGES))
