# Signal-degrade race bench runs

ALARM_RACE_BUILD := $(BUILD)/alarm_race
ALARM_RACE_TOP := alarm_race_tb
ALARM_RACE_SOURCES := $(ROOT)/tb/alarm_race_tb.sv $(ROOT)/tb/fec_port_assertions.sv
ALARM_RACE_BINARY := $(ALARM_RACE_BUILD)/verilator/bench
ALARM_RACE_SELFTEST := $(ALARM_RACE_BUILD)/selftest
ALARM_RACE_PERIODS ?= $(BENCH_PERIOD_NS)

# The make runs bind a witness of the same-cycle set and clear into the
# register block, and the bench fails when the witness sees none. Built
# without the define, the bench stays at the ports.
ALARM_RACE_DEFINES := +define+ALARM_RACE_WITNESS

# the message expected from the self-test, whose register block lets the clear win
ALARM_RACE_MESSAGE := write of 1 at the meeting offset [0-9]+: ALARM \(0x028\) reads 0x00000000, expected 0x00000001

# Build the bench in Verilator, given its folder and the design files
define alarm_race_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --build-jobs 8 \
		--top-module $(ALARM_RACE_TOP) -Mdir $(1) -o bench $(ALARM_RACE_DEFINES) \
		$(ALARM_RACE_SOURCES) $(2) $(BENCH_CELLS) > $(1)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

.PHONY: alarm-race-build alarm-race-check alarm-race-check-selftest

alarm-race-build: $(ALARM_RACE_BINARY)

$(ALARM_RACE_BINARY): $(ALARM_RACE_SOURCES) $(BENCH_DESIGN)
	@echo "alarm-race-check: building $(ALARM_RACE_TOP) in Verilator"
	$(call alarm_race_build,$(ALARM_RACE_BUILD)/verilator,$(BENCH_DESIGN))

# Run the bench once per period. A run passes when its last line other than
# the simulator's own report is BENCH PASS and no line reports a failure.
alarm-race-check: $(ALARM_RACE_BINARY)
	@[ -n "$(strip $(ALARM_RACE_PERIODS))" ] || { echo "alarm-race-check: no period to run"; exit 1; }
	@mkdir -p $(ALARM_RACE_BUILD)/runs
	@cd $(BENCH_RUN_DIR); failed=0; \
	for period in $(ALARM_RACE_PERIODS); do \
		log=$(ALARM_RACE_BUILD)/runs/period_$$period.log; \
		start=$$(date +%s.%N); \
		timeout $(BENCH_TIMEOUT_S) $(ALARM_RACE_BINARY) +seed=1 +period_ns=$$period > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v begin=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - begin }'); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			verdict=pass; \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf "alarm-race-check: period %s ns %-4s %6s s  %s\n" $$period $$verdict $$seconds \
			"$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
		grep -h -e 'reads return the old' -e 'SD reads' -e 'same-cycle' $$log; \
	done; \
	echo "alarm-race-check: $$failed runs failed"; \
	[ $$failed -eq 0 ]

# Build the bench on a copy of the RTL whose register block lets a clear win
# over a set in the same cycle, and require the bench to fail on it
alarm-race-check-selftest:
	@rm -rf $(ALARM_RACE_SELFTEST)
	@mkdir -p $(ALARM_RACE_SELFTEST)/rtl
	@cp $(ROOT)/rtl/*.v $(ALARM_RACE_SELFTEST)/rtl/
	@python3 -c 'import re, sys; \
	path = sys.argv[1]; \
	text, count = re.subn(r"else if \(degrade_start\)(\s+)(signal_degrade <= 1.b1;)(\s+)" \
	                      r"else if \(alarm_write\)(\s+)(signal_degrade <= 1.b0;)", \
	                      r"else if (alarm_write)\1\5\3else if (degrade_start)\4\2", open(path).read()); \
	count == 1 or sys.exit("alarm-race-check-selftest: the signal_degrade update of %s was not found" % path); \
	open(path, "w").write(text)' $(ALARM_RACE_SELFTEST)/rtl/fec_regs.v
	@echo "alarm-race-check-selftest: building $(ALARM_RACE_TOP) on a register block whose clear wins"
	$(call alarm_race_build,$(ALARM_RACE_SELFTEST)/verilator,$(patsubst $(ROOT)/rtl/%,$(ALARM_RACE_SELFTEST)/rtl/%,$(BENCH_DESIGN)))
	@cd $(BENCH_RUN_DIR); log=$(ALARM_RACE_SELFTEST)/run.log; \
	timeout $(BENCH_TIMEOUT_S) $(ALARM_RACE_SELFTEST)/verilator/bench +seed=1 +period_ns=$(BENCH_PERIOD_NS) \
		> $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ] && grep -q -E "$(ALARM_RACE_MESSAGE)" $$log; then \
		echo "alarm-race-check-selftest: the bench failed as intended: $$(grep -m 1 -E "$(ALARM_RACE_MESSAGE)" $$log)"; \
	else \
		echo "alarm-race-check-selftest: the bench did NOT fail with the expected message (see $$log)"; \
		exit 1; \
	fi
