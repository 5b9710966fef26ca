# Synthesis of both levels

SYNTH_THREADS ?= 8

# The engine reads its own hierarchy. The top reads all of the RTL, since a
# black box must still be declared.
SYNTH_RTL_fec_engine := $(call variant_rtl,$(sort $(wildcard $(ROOT)/rtl/fec_engine*.v) \
    $(addprefix $(ROOT)/rtl/,fec_clock_gate.v fec_sram_256x128.v fec_sram_64x256.v fec_regfile_64x64.v)))
# From release 1.4 on, the top's layout is built from the released RTL itself: the base design of
# a later metal-only change is this RTL at the release's commit (specification, Spare cells).
SYNTH_RTL_canberra_fec_release := $(call variant_rtl,$(sort $(wildcard $(ROOT)/rtl/*.v)))
SYNTH_RTL_canberra_fec := $(SYNTH_RTL_canberra_fec_release)
synth_constraints = $(sort $(wildcard $(CONSTRAINTS)/$(1)$(VARIANT_SUFFIX).*.sdc $(CONSTRAINTS)/$(1)$(VARIANT_SUFFIX).*.tcl) $(ROOT)/constraints/long_life.tcl $(ROOT)/constraints/grade.tcl)

# The top reads the engine's slow timing view, so it waits for the engine's layout.
ENGINE_SLOW_VIEW ?= $(BUILD)/fec_engine/views/fec_engine_SS.lib
# The derivative's constraints and its 256x256, handed to the synthesis script
SYNTH_VARIANT_ENV := $(if $(VARIANT),SYNTH_SDC_SUFFIX=$(VARIANT_SUFFIX) SYNTH_EXTRA_MACROS=fakeram7_256x256)
synth_engine_view = $(if $(filter canberra_fec,$(1)),$(ENGINE_SLOW_VIEW))

.PHONY: synth synth-fec_engine synth-canberra_fec
synth: synth-fec_engine synth-canberra_fec
synth-fec_engine: $(BUILD)/fec_engine/synth/synth.v
synth-canberra_fec: $(BUILD)/canberra_fec/synth/synth.v

.PRECIOUS: $(BUILD)/%/synth/inputs.sha256
$(BUILD)/%/synth/inputs.sha256: FORCE
	$(call content_stamp,$@,$(ROOT)/tools/synth.tcl $(SYNTH_RTL_$*) $(call synth_constraints,$*) $(call synth_engine_view,$*),gatesyn --version)

$(BUILD)/canberra_fec/synth/inputs.sha256: $(ENGINE_SLOW_VIEW)

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha256
	@echo "synthesizing $* with $(SYNTH_THREADS) threads"
	rm -rf $(@D)/synth.v $(@D)/summary.txt $(@D)/stages
	cd $(ROOT) && set -o pipefail && $(SYNTH_VARIANT_ENV) \
	    gatesyn tools/synth.tcl $* $(@D) $(SYNTH_THREADS) "$(SYNTH_RTL_$*)" "$(call synth_engine_view,$*)" 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/summary.txt

# The top's RTL as released, with the changes made after its base, for the proofs of sign-off and
# of the ECO
RELEASE_SYNTH := $(BUILD)/canberra_fec/release_synth
.PHONY: synth-release-canberra_fec
synth-release-canberra_fec: $(RELEASE_SYNTH)/synth.v
.PRECIOUS: $(RELEASE_SYNTH)/inputs.sha256
$(RELEASE_SYNTH)/inputs.sha256: $(ENGINE_SLOW_VIEW) FORCE
	$(call content_stamp,$@,$(ROOT)/tools/synth.tcl $(SYNTH_RTL_canberra_fec_release) \
	    $(call synth_constraints,canberra_fec) $(ENGINE_SLOW_VIEW),gatesyn --version)
$(RELEASE_SYNTH)/synth.v: $(RELEASE_SYNTH)/inputs.sha256
	@echo "synthesizing the released canberra_fec with $(SYNTH_THREADS) threads"
	rm -rf $(@D)/synth.v $(@D)/summary.txt $(@D)/stages
	cd $(ROOT) && set -o pipefail && $(SYNTH_VARIANT_ENV) \
	    gatesyn tools/synth.tcl canberra_fec $(@D) $(SYNTH_THREADS) "$(SYNTH_RTL_canberra_fec_release)" \
	    "$(ENGINE_SLOW_VIEW)" 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/summary.txt
