# Reorder SRAM clock gate check

# The check simulates the reorder's SRAM wrapper as built beside a copy whose clock gate is
# always open, and compares their read data over random accesses. The self-test closes the
# copy's gate instead, which must fail.
SRAM_GATE_OUT := $(BUILD)/verif/sram_gate
sram_gate_sources = $(ROOT)/tb/sram_gate_check.sv $(ROOT)/rtl/fec_sram_256x64.v \
    $(ROOT)/tb/macros/fakeram_256x64.v $(ROOT)/tb/formal/icg_model.v

.PHONY: sram-gate-check sram-gate-check-selftest
sram-gate-check:
	@$(call sram_gate_run,open,1,PASS)

sram-gate-check-selftest:
	@$(call sram_gate_run,closed,0,FAIL)

# Build the copy with its clock gate's enable tied, run both, and expect the verdict given.
define sram_gate_run
	rm -rf $(SRAM_GATE_OUT)/$(1) && mkdir -p $(SRAM_GATE_OUT)/$(1)
	sed -e 's/^module fec_sram_256x64 /module fec_sram_256x64_open /' \
	    -e '/u_clock_gate/,/);/s/\.ENA  (enable)/.ENA  ($(2))/' \
	    $(ROOT)/rtl/fec_sram_256x64.v > $(SRAM_GATE_OUT)/$(1)/fec_sram_256x64_open.v
	@grep -q "ENA  ($(2))" $(SRAM_GATE_OUT)/$(1)/fec_sram_256x64_open.v || \
	    { echo "sram gate check: the clock gate's enable was not found"; exit 1; }
	cd $(SRAM_GATE_OUT)/$(1) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module sram_gate_check -Mdir obj -o check $(sram_gate_sources) fec_sram_256x64_open.v \
	    > build.log 2>&1 || { tail -20 build.log; exit 1; }
	cd $(SRAM_GATE_OUT)/$(1) && ./obj/check > run.log 2>&1; tail -3 $(SRAM_GATE_OUT)/$(1)/run.log
	@grep -q "^CHECK $(3)$$" $(SRAM_GATE_OUT)/$(1)/run.log && \
	    echo "sram gate check ($(1) copy): CHECK $(3) as expected" || \
	    { echo "sram gate check ($(1) copy): expected CHECK $(3)"; exit 1; }
endef
