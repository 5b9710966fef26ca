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
