# Equivalence of the netlists with the RTL

EQ_THREADS ?= 8
EQ_BUDGET_S ?= 3600
export EQ_THREADS EQ_BUDGET_S

# The engine's last netlist in CI is the routed one, since the clock tree stage relinks the scan
# chains.
ENGINE_ROUTED_NETLIST ?= $(BUILD)/fec_engine/final/6_final.v

.PHONY: equivalence-fec_engine equivalence-synth-fec_engine equivalence-canberra_fec equivalence-synth-canberra_fec
equivalence-fec_engine: $(BUILD)/fec_engine/eqcheck/final/result.txt
equivalence-synth-fec_engine: $(BUILD)/fec_engine/eqcheck/synth/result.txt
equivalence-canberra_fec: equivalence-synth-canberra_fec
equivalence-synth-canberra_fec: $(BUILD)/canberra_fec/eqcheck/synth/result.txt

eq_inputs = $(ROOT)/tools/eqcheck/run.sh $(ROOT)/tools/eqcheck/drop_outputs.py $(ROOT)/tools/eqcheck/$(1).yaml $(SYNTH_RTL_$(1)) $(2)

# Synthesized netlists
.PRECIOUS: $(BUILD)/%/eqcheck/synth.sha256
$(BUILD)/%/eqcheck/synth.sha256: $(BUILD)/%/synth/synth.v FORCE
	$(call content_stamp,$@,$(call eq_inputs,$*,$<),eqcheck --version)

$(BUILD)/%/eqcheck/synth/result.txt: $(BUILD)/%/eqcheck/synth.sha256
	cd $(ROOT) && bash tools/eqcheck/run.sh $* $(BUILD)/$*/synth/synth.v $(BUILD)/$*/synth/stages \
	    $(BUILD)/$*/synth/libraries.txt $(@D) plain $(SYNTH_RTL_$*)

# Routed engine netlist
$(BUILD)/fec_engine/eqcheck/final.sha256: $(ENGINE_ROUTED_NETLIST) $(BUILD)/fec_engine/synth/synth.v FORCE
	$(call content_stamp,$@,$(call eq_inputs,fec_engine,$(ENGINE_ROUTED_NETLIST) $(BUILD)/fec_engine/synth/synth.v),eqcheck --version)

$(BUILD)/fec_engine/eqcheck/final/result.txt: $(BUILD)/fec_engine/eqcheck/final.sha256
	cd $(ROOT) && bash tools/eqcheck/run.sh fec_engine $(ENGINE_ROUTED_NETLIST) $(BUILD)/fec_engine/synth/stages \
	    $(BUILD)/fec_engine/synth/libraries.txt $(@D) scan $(SYNTH_RTL_fec_engine)

# Netlist of the metal-only change, proved in two steps. A synthesis of the RTL that holds the
# change is proved equal to that RTL, and the changed netlist equal to that synthesis, since the
# base's synthesis stages cannot guide a proof against RTL that differs from the base's.
ECO_NETLIST ?= $(BUILD)/canberra_fec/eco/7_eco.v
ECO_REFERENCE := $(RELEASE_SYNTH)
.PHONY: equivalence-eco
equivalence-eco: $(ECO_REFERENCE)/rtl/result.txt $(BUILD)/canberra_fec/eqcheck/eco/result.txt

.PRECIOUS: $(ECO_REFERENCE)/rtl.sha256 $(BUILD)/canberra_fec/eqcheck/eco.sha256
$(ECO_REFERENCE)/rtl.sha256: $(ECO_REFERENCE)/synth.v FORCE
	$(call content_stamp,$@,$(ROOT)/tools/eqcheck/run.sh $(ROOT)/tools/eqcheck/drop_outputs.py \
	    $(ROOT)/tools/eqcheck/canberra_fec.yaml $(SYNTH_RTL_canberra_fec_release) $<,eqcheck --version)
$(ECO_REFERENCE)/rtl/result.txt: $(ECO_REFERENCE)/rtl.sha256
	cd $(ROOT) && bash tools/eqcheck/run.sh canberra_fec $(ECO_REFERENCE)/synth.v $(ECO_REFERENCE)/stages \
	    $(ECO_REFERENCE)/libraries.txt $(@D) plain $(SYNTH_RTL_canberra_fec_release)

$(BUILD)/canberra_fec/eqcheck/eco.sha256: $(ECO_NETLIST) $(ECO_REFERENCE)/rtl/result.txt FORCE
	$(call content_stamp,$@,$(ROOT)/tools/eqcheck/run_netlists.sh $(ROOT)/tools/eqcheck/drop_outputs.py \
	    $(ROOT)/tools/eqcheck/canberra_fec_netlists.yaml $(ECO_REFERENCE)/synth.v $(ECO_NETLIST),eqcheck --version)
$(BUILD)/canberra_fec/eqcheck/eco/result.txt: $(BUILD)/canberra_fec/eqcheck/eco.sha256
	cd $(ROOT) && bash tools/eqcheck/run_netlists.sh canberra_fec $(ECO_REFERENCE)/synth.v $(ECO_NETLIST) \
	    $(ECO_REFERENCE)/rtl/in/ref.v.boxes $(ECO_REFERENCE)/libraries.txt $(@D)
