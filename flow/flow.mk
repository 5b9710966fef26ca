# Flow checks of both levels

.PHONY: check-floorplan-fec_engine check-floorplan-canberra_fec check-floorplan-selftest
check-floorplan-fec_engine check-floorplan-canberra_fec: check-floorplan-%: $(BUILD)/%/place/3_place.def
	cd $(ROOT) && python3 scripts/check_floorplan.py --level $* --build $(BUILD) $(if $(VARIANT),--variant $(VARIANT))

check-floorplan-selftest: $(BUILD)/fec_engine/place/3_place.def
	cd $(ROOT) && python3 scripts/check_floorplan.py --self-test --build $(BUILD)

# Early sign-off of the constraints

ENGINE_PLACED_DEF ?= $(BUILD)/fec_engine/place/3_place.def
early_path = $(patsubst $(ROOT)/%,%,$(abspath $(1)))

.PHONY: early-fec_engine early-synth-fec_engine early-canberra_fec
early-fec_engine: $(ENGINE_PLACED_DEF)
	cd $(ROOT) && signoff run signoff/fec_engine.toml $(SIGNOFF_VARS) --early $(call early_path,$<)

early-synth-fec_engine: $(BUILD)/fec_engine/synth/synth.v
	cd $(ROOT) && signoff run signoff/fec_engine.toml $(SIGNOFF_VARS) --early $(call early_path,$<)

early-canberra_fec: $(BUILD)/canberra_fec/synth/synth.v views-fec_engine
	cd $(ROOT) && signoff run signoff/canberra_fec.toml $(SIGNOFF_VARS) --early $(call early_path,$<)

# Add the flow's checks of both levels to CI
.PHONY: ci-flow ci-flow-wide
ci-flow: synth-fec_engine equivalence-fec_engine early-fec_engine synth-canberra_fec equivalence-canberra_fec \
    early-canberra_fec floorplan-fec_engine place-fec_engine check-floorplan-fec_engine check-floorplan-selftest \
    scan-sim-fec_engine

# The derivative's engine through placement, the project's bench runs on its RTL, and the function
# checks of both its levels but the mutants, which its whole sign-off runs
ci-flow-wide:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory VARIANT=wide synth-fec_engine equivalence-fec_engine \
	    early-fec_engine floorplan-fec_engine place-fec_engine check-floorplan-fec_engine \
	    bench engine-bench engine-main-bench top-main-bench top-main-bench-inject-met grade-misses \
	    alarm-race-check restart-word-check apb-cut-check norm-loop-check signoff-ci SIGNOFF_CI_CHECKS=lock,design,bench,coverage

# Scale the final layout pictures of both levels into doc/images for the documents
.PHONY: doc-pictures
doc_picture = $(BUILD)/$(1)/final/6_final.png
doc-pictures: $(foreach level,$(LEVELS),$(call doc_picture,$(level)))
	@$(foreach level,$(LEVELS),convert $(call doc_picture,$(level)) -resize 880x -strip -colors 64 \
	    PNG8:$(ROOT)/doc/images/$(level)$(VARIANT_SUFFIX)_final.png && echo "wrote doc/images/$(level)$(VARIANT_SUFFIX)_final.png" &&) true

# Draw the top's clock nets alone, coloured by layer, into doc/images
.PHONY: doc-clock-picture
doc-clock-picture: $(BUILD)/canberra_fec/final/6_final.def $(FLOW)/picture_clock.tcl
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/canberra_fec/final/6_final_clock.png \
	    PICTURE_RESOLUTION=0.25 PICTURE_LEFS="$(wildcard $(PLATFORM_LEF)/fake*.lef) $(ENGINE_VIEWS)/fec_engine.lef" \
	    openroad -exit -no_init flow/picture_clock.tcl > $(BUILD)/canberra_fec/logs/picture_clock.log 2>&1
	convert $(BUILD)/canberra_fec/final/6_final_clock.png -resize 880x -strip -colors 64 \
	    PNG8:$(ROOT)/doc/images/canberra_fec$(VARIANT_SUFFIX)_clock.png
	@echo "wrote doc/images/canberra_fec$(VARIANT_SUFFIX)_clock.png"

# Repair probe of the engine
include $(ROOT)/flow/repair_probe.mk

# Top probe of the placement's stability
include $(ROOT)/flow/top_probe.mk
