# canberra-fec build

SHELL := /bin/bash
ROOT  := $(abspath .)
include $(ROOT)/flow/variant.mk
LEVELS := fec_engine canberra_fec

.PHONY: all ci docs-check signoff-ci handoff clean

all: bench

include model/model.mk
include tb/bench.mk
include tb/engine_main_bench.mk
include tb/top_main_bench.mk
include tb/alarm_race.mk
include tb/directed.mk
include tb/regfile_gate.mk
include tb/sram_gate.mk
include tb/grade_misses.mk
include tb/norm_loop.mk
include tools/tools.mk
include flow/flow.mk
include flow/signoff_scripts.mk
include scripts/records/records.mk
include tools/handoff.mk

# The speed grade's core period, in ns, from constraints/grade.tcl (the one place it is set).
# The locked bench makefile sets 1 ns; the grade's period replaces it for every bench run.
CORE_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "core_period" {print $$3 / 1000.0}' $(ROOT)/constraints/grade.tcl)
ifeq ($(CORE_PERIOD_NS),)
$(error constraints/grade.tcl sets no core_period)
endif
BENCH_PERIOD_NS := $(CORE_PERIOD_NS)

# Check that both design files give sign-off the grade's core period, and fail on a copy of
# one that states another
.PHONY: period-check period-check-selftest
period-check:
	cd $(ROOT) && python3 scripts/period_check.py --period-ns $(CORE_PERIOD_NS) design.json designs/fec_engine.json designs/fec_engine_topload.json \
	    design-wide.json designs/fec_engine-wide.json designs/fec_engine_topload-wide.json

period-check-selftest:
	cd $(ROOT) && python3 scripts/period_check.py --self-test --period-ns $(CORE_PERIOD_NS)

# Render the documents, failing on any markup error
docs-check:
	python3 -c "import sys, docutils.core; \
[docutils.core.publish_string(open(f).read(), source_path=f, writer_name='null', \
settings_overrides={'report_level': 2, 'halt_level': 2}) or print('rendered', f) for f in sys.argv[1:]]" \
	    $(wildcard doc/*.rst runs/*.rst) tests/cases/README.rst tools/README.rst

# Run the function checks of the sign-off command at both levels
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
signoff-ci:
	@status=0; for level in $(LEVELS); do \
	    echo "== signoff $$level$(VARIANT_SUFFIX): $(SIGNOFF_CI_CHECKS)"; \
	    signoff run signoff/$$level.toml $(SIGNOFF_VARS) --only $(SIGNOFF_CI_CHECKS) \
	        --out $(BUILD_REL)/signoff/ci_$$level || status=1; \
	done; exit $$status

# Everything that CI runs
ci: docs-check period-check period-check-selftest power-top-workload-selftest model-check vectors-check bench top-main-bench top-main-bench-inject-met grade-misses alarm-race-check alarm-race-check-selftest \
    restart-word-check restart-word-check-selftest apb-cut-check apb-cut-check-selftest norm-loop-check norm-loop-check-selftest engine-bench engine-main-bench regfile-gate-check \
    regfile-gate-check-selftest sram-gate-check sram-gate-check-selftest flow-correlation-selftest eco-probe-ci signoff-ci ci-flow \
    wide-check wide-check-selftest congestion-map-selftest ci-flow-wide
	@echo "ci: all checks ran"

# Build the views, reports and read-backs that chip integration takes, and fail at the end if
# one of them failed
handoff:
	@$(call run_all,handoff-views handoff-readback handoff-insertion handoff-clock-wires \
	    handoff-scan-chains handoff-pin-order)
	@echo "handoff: views and reports in $(HANDOFF)"

clean:
	rm -rf $(BUILD)/*
