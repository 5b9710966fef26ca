# Early sign-off of the constraints

ENGINE_PLACED_DEF ?= $(BUILD)/fec_engine/place/3_place.def
early_path = $(patsubst $(ROOT)/%,%,$(abspath $(1)))

.PHONY: early-fec_engine early-synth-fec_engine early-canberra_fec
early-fec_engine: $(ENGINE_PLACED_DEF)
	cd $(ROOT) && signoff run signoff/fec_engine.toml --early $(call early_path,$<)

early-synth-fec_engine: $(BUILD)/fec_engine/synth/synth.v
	cd $(ROOT) && signoff run signoff/fec_engine.toml --early $(call early_path,$<)

early-canberra_fec: $(BUILD)/canberra_fec/synth/synth.v views-fec_engine
	cd $(ROOT) && signoff run signoff/canberra_fec.toml --early $(call early_path,$<)

# Add the checks of both levels to CI
.PHONY: ci-flow
ci-flow: synth-fec_engine eqcheck-fec_engine early-fec_engine synth-canberra_fec eqcheck-canberra_fec early-canberra_fec
