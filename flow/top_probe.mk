# Top probe: the top built again with one spare group moved, and with one group added

TOP_PROBE := $(BUILD)/top_probe
TOP_PROBE_VARIANTS := moved added
TOP_PROBE_LIMITS := --setup-limit 10 --hold-limit 10 --cell-limit 2

# The groups are numbered by their corners, south to north and then west to east. The moved
# group is the one at 255 um in the west arm of the channel, among the monitor's input registers,
# still clear 5 sites east: spare_g17 in the base, after its group under engine 2, and spare_g15
# in the derivative, whose group east of the reorder SRAM stands north of the channel's groups.
# The added aim lies in the west band beside the LLR input pins, between the stager's groups at
# 140 and 200 um and 46 um from the nearest aims.
TOP_PROBE_MOVE ?= $(if $(VARIANT),spare_g15 5,spare_g17 5)
TOP_PROBE_ADD ?= 25.0 170.0
top_probe_move_moved = $(TOP_PROBE_MOVE)
top_probe_add_added = $(TOP_PROBE_ADD)

TOP_PROBE_INPUTS := synth/synth.v synth/summary.txt floorplan/2_scan.def floorplan/2_spares.def \
    floorplan/2_spares.odb
top_probe_targets = $(foreach corner,SS FF,$(TOP_PROBE)/$(1)/canberra_fec/final/6_final_$(corner).rpt)

# sub-make of one copy, the engine views and the spare stage held
top_probe_make = FLOW_SPARE_MOVE="$(top_probe_move_$(1))" FLOW_SPARE_ADD="$(top_probe_add_$(1))" \
    $(MAKE) -C $(ROOT) --no-print-directory BUILD=$(TOP_PROBE)/$(1) LAYOUT_THREADS=$(LAYOUT_THREADS) \
    ENGINE_VIEWS=$(ENGINE_VIEWS) ENGINE_CLOCK_REPORT=$(ENGINE_CLOCK_REPORT) \
    $(foreach file,$(call layout_views,canberra_fec) $(TOP_PROBE)/$(1)/canberra_fec/floorplan/2_spares.odb,-o $(file))

.PHONY: top-probe top-probe-selftest $(foreach variant,$(TOP_PROBE_VARIANTS),top-probe-$(variant))

define top_probe_copy
# spare setting of the copy
$(TOP_PROBE)/$(1)/settings.txt: FORCE
	@mkdir -p $$(@D)
	@printf 'FLOW_SPARE_MOVE=%s\nFLOW_SPARE_ADD=%s\n' "$$(top_probe_move_$(1))" "$$(top_probe_add_$(1))" | \
	    cmp -s - $$@ || printf 'FLOW_SPARE_MOVE=%s\nFLOW_SPARE_ADD=%s\n' "$$(top_probe_move_$(1))" \
	    "$$(top_probe_add_$(1))" > $$@

# main build files the copy starts from
$(TOP_PROBE)/$(1)/inputs.sha256: FORCE
	$$(call content_stamp,$$@,$$(addprefix $(BUILD)/canberra_fec/,$(TOP_PROBE_INPUTS)),true)

# Copy the netlist and the spare stage into an empty copy. The stage stamps do not hold the
# spare setting, which the global placement reads from the environment, so every later stage
# of the copy is removed with it.
$(TOP_PROBE)/$(1)/canberra_fec/floorplan/2_spares.odb: $(TOP_PROBE)/$(1)/settings.txt $(TOP_PROBE)/$(1)/inputs.sha256
	rm -rf $(TOP_PROBE)/$(1)/canberra_fec
	mkdir -p $(TOP_PROBE)/$(1)/canberra_fec/synth $(TOP_PROBE)/$(1)/canberra_fec/floorplan
	$$(foreach file,$(TOP_PROBE_INPUTS),cp $(BUILD)/canberra_fec/$$(file) $(TOP_PROBE)/$(1)/canberra_fec/$$(file) &&) true
endef

define top_probe_build
# Check in a dry run that only the copy's own top stages would run, then build them.
top-probe-$(1): $(TOP_PROBE)/$(1)/canberra_fec/floorplan/2_spares.odb
	@echo "top probe: checking that $(1) builds only $(TOP_PROBE)/$(1)/canberra_fec"
	@$$(call top_probe_make,$(1)) -n $$(call top_probe_targets,$(1)) > $(TOP_PROBE)/$(1)/dry_run.txt
	@if grep -oE '(FLOW_RESULTS|EXTRACT_DEF)=[^ ]+|synthesizing [^ ]+' $(TOP_PROBE)/$(1)/dry_run.txt | \
	    grep -vE '^(FLOW_RESULTS|EXTRACT_DEF)=$(TOP_PROBE)/$(1)/canberra_fec(/|$$$$)'; then \
	    echo "top probe: $(1) would build the stages above outside its copy"; exit 1; fi
	@echo "top probe: building $(1) with $$(strip $$(if $$(top_probe_move_$(1)),FLOW_SPARE_MOVE='$$(top_probe_move_$(1))') \
	    $$(if $$(top_probe_add_$(1)),FLOW_SPARE_ADD='$$(top_probe_add_$(1))'))"
	$$(call top_probe_make,$(1)) $$(call top_probe_targets,$(1))
endef
$(foreach variant,$(TOP_PROBE_VARIANTS),$(eval $(call top_probe_copy,$(variant)))$(eval $(call top_probe_build,$(variant))))

# Compare both copies with the main build, and fail past a limit.
top-probe: $(foreach variant,$(TOP_PROBE_VARIANTS),top-probe-$(variant))
	cd $(ROOT) && python3 scripts/records/top_probe.py --main $(BUILD) --moved $(TOP_PROBE)/moved \
	    --added $(TOP_PROBE)/added --moved-group $(word 1,$(TOP_PROBE_MOVE)) $(TOP_PROBE_LIMITS) \
	    --out $(TOP_PROBE)/top_probe.txt

# Move spare_g05 by 5 sites east, into the halo and clearance of the monitor's u_hist_corr SRAM.
TOP_PROBE_BAD := $(TOP_PROBE)/bad_move
top_probe_move_bad_move = spare_g05 5
$(eval $(call top_probe_copy,bad_move))

# Feed the comparison fabricated builds, and fail unless it passes the one within every limit and
# rejects the rest; then fail unless the global placement refuses the group moved into the halo.
top-probe-selftest:
	cd $(ROOT) && python3 scripts/records/top_probe.py --self-test $(TOP_PROBE_LIMITS)
	@rm -rf $(TOP_PROBE_BAD)/canberra_fec
	@$(MAKE) -C $(ROOT) --no-print-directory $(TOP_PROBE_BAD)/canberra_fec/floorplan/2_spares.odb
	@echo "top probe self-test: moving $(word 1,$(top_probe_move_bad_move)) by $(word 2,$(top_probe_move_bad_move)) sites into the SRAM halo, which the placement must refuse"
	@if $(call top_probe_make,bad_move) $(TOP_PROBE_BAD)/canberra_fec/place/3_1_global.odb; then \
	    echo "top probe self-test: the move into the SRAM halo was accepted"; exit 1; fi
	@grep -q "spare probe: $(word 1,$(top_probe_move_bad_move)) moved by $(word 2,$(top_probe_move_bad_move)) sites meets an obstacle" \
	    $(TOP_PROBE_BAD)/canberra_fec/logs/global_place.log || \
	    { echo "top probe self-test: the placement failed, but not on the moved group"; exit 1; }
	@test ! -e $(TOP_PROBE_BAD)/canberra_fec/place/3_1_global.odb || \
	    { echo "top probe self-test: the placement wrote its database all the same"; exit 1; }
	@echo "top probe self-test: the move into the SRAM halo was refused as expected"
