# Register file write gate check

# The check simulates the register file as built beside a copy whose write gate is always open,
# and compares their read data. The self-test closes the copy's gate instead, which must fail.
REGFILE_GATE_OUT := $(BUILD)/verif/regfile_gate
regfile_gate_sources = $(ROOT)/tb/regfile_gate_check.sv $(ROOT)/rtl/fec_regfile_64x64.v \
    $(ROOT)/tb/macros/fakeregfile_64x64.v $(ROOT)/tb/formal/icg_model.v

.PHONY: regfile-gate-check regfile-gate-check-selftest
regfile-gate-check:
	@$(call regfile_gate_run,open,1,PASS)

regfile-gate-check-selftest:
	@$(call regfile_gate_run,closed,0,FAIL)

# Build the copy with its write gate's enable tied, run both, and expect the verdict given.
define regfile_gate_run
	rm -rf $(REGFILE_GATE_OUT)/$(1) && mkdir -p $(REGFILE_GATE_OUT)/$(1)
	sed -e 's/^module fec_regfile_64x64 /module fec_regfile_64x64_open /' \
	    -e '/u_write_gate/,/);/s/\.ENA  (write)/.ENA  ($(2))/' \
	    $(ROOT)/rtl/fec_regfile_64x64.v > $(REGFILE_GATE_OUT)/$(1)/fec_regfile_64x64_open.v
	@grep -q "ENA  ($(2))" $(REGFILE_GATE_OUT)/$(1)/fec_regfile_64x64_open.v || \
	    { echo "regfile gate check: the write gate's enable was not found"; exit 1; }
	cd $(REGFILE_GATE_OUT)/$(1) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module regfile_gate_check -Mdir obj -o check $(regfile_gate_sources) fec_regfile_64x64_open.v \
	    > build.log 2>&1 || { tail -20 build.log; exit 1; }
	cd $(REGFILE_GATE_OUT)/$(1) && ./obj/check > run.log 2>&1; tail -3 $(REGFILE_GATE_OUT)/$(1)/run.log
	@grep -q "^CHECK $(3)$$" $(REGFILE_GATE_OUT)/$(1)/run.log && \
	    echo "regfile gate check ($(1) copy): CHECK $(3) as expected" || \
	    { echo "regfile gate check ($(1) copy): expected CHECK $(3)"; exit 1; }
endef
