# Repair probe: the engine built again with one spare group moved

REPAIR_PROBE := $(BUILD)/repair_probe
REPAIR_PROBE_ENGINE := $(REPAIR_PROBE)/fec_engine
REPAIR_PROBE_GROUP ?= spare_g07
REPAIR_PROBE_SITES ?= 5
REPAIR_PROBE_LIMITS := --cell-limit 2 --power-limit 5

.PHONY: repair-probe repair-probe-selftest

# Note the group and shift, so that a change of either moves the group again.
$(REPAIR_PROBE)/move.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(REPAIR_PROBE_GROUP) $(REPAIR_PROBE_SITES)" | cmp -s - $@ || echo "$(REPAIR_PROBE_GROUP) $(REPAIR_PROBE_SITES)" > $@

# Copy the spare stage with the group moved, and the netlist and scan stage that the cell count
# reads.
$(REPAIR_PROBE_ENGINE)/floorplan/2_spares.odb: $(BUILD)/fec_engine/floorplan/2_spares.odb $(REPAIR_PROBE)/move.txt \
    $(FLOW)/repair_probe.tcl
	@mkdir -p $(REPAIR_PROBE_ENGINE)/synth $(REPAIR_PROBE_ENGINE)/floorplan
	cp $(BUILD)/fec_engine/synth/synth.v $(BUILD)/fec_engine/synth/summary.txt $(REPAIR_PROBE_ENGINE)/synth/
	cp $(BUILD)/fec_engine/floorplan/2_scan.def $(REPAIR_PROBE_ENGINE)/floorplan/
	$(call run_layout,fec_engine,repair_probe,FLOW_PROBE_STEP=move FLOW_PROBE_RESULTS=$(REPAIR_PROBE_ENGINE) \
	    FLOW_PROBE_GROUP=$(REPAIR_PROBE_GROUP) FLOW_PROBE_SITES=$(REPAIR_PROBE_SITES),_move)

# Build the moved copy through the clock tree with the main build's stage rules, its spare stage
# held as it is.
$(REPAIR_PROBE_ENGINE)/cts/4_cts.odb: $(REPAIR_PROBE_ENGINE)/floorplan/2_spares.odb FORCE
	@echo "repair probe: building $(REPAIR_PROBE_ENGINE) through the clock tree"
	$(MAKE) -C $(ROOT) --no-print-directory BUILD=$(REPAIR_PROBE) -o $< $@

# Measure clock power on both post-tree databases the same way.
$(REPAIR_PROBE)/power_main.rpt: $(BUILD)/fec_engine/cts/4_cts.odb $(FLOW)/repair_probe.tcl
	$(call run_layout,fec_engine,repair_probe,FLOW_PROBE_STEP=power FLOW_PROBE_DATABASE=$< FLOW_PROBE_REPORT=$@,_power_main)
$(REPAIR_PROBE)/power_moved.rpt: $(REPAIR_PROBE_ENGINE)/cts/4_cts.odb $(FLOW)/repair_probe.tcl
	$(call run_layout,fec_engine,repair_probe,FLOW_PROBE_STEP=power FLOW_PROBE_DATABASE=$< FLOW_PROBE_REPORT=$@,_power_moved)

# Compare cells outside the spares and clock power with the main build, and fail past a limit.
repair-probe: $(REPAIR_PROBE)/power_main.rpt $(REPAIR_PROBE)/power_moved.rpt
	cd $(ROOT) && python3 scripts/records/repair_probe.py --main $(BUILD) --moved $(REPAIR_PROBE) \
	    --main-power $(REPAIR_PROBE)/power_main.rpt --moved-power $(REPAIR_PROBE)/power_moved.rpt \
	    --moved-group "$(REPAIR_PROBE_GROUP) moved by $(REPAIR_PROBE_SITES) sites" $(REPAIR_PROBE_LIMITS) \
	    --out $(REPAIR_PROBE)/repair_probe.txt

# Move spare_g07 by 150 sites, onto a row end cap beside the SRAM column east of it.
REPAIR_PROBE_BAD := $(REPAIR_PROBE)/bad_move
$(REPAIR_PROBE_BAD)/floorplan/2_spares.odb: $(BUILD)/fec_engine/floorplan/2_spares.odb $(FLOW)/repair_probe.tcl
	$(call run_layout,fec_engine,repair_probe,FLOW_PROBE_STEP=move FLOW_PROBE_RESULTS=$(REPAIR_PROBE_BAD) \
	    FLOW_PROBE_GROUP=spare_g07 FLOW_PROBE_SITES=150,_bad_move)

# Feed the comparison fabricated pairs, and fail unless it passes the close pair and rejects the
# rest; then fail unless the move refuses a group put onto a row end cap.
repair-probe-selftest: $(BUILD)/fec_engine/floorplan/2_spares.odb
	cd $(ROOT) && python3 scripts/records/repair_probe.py --self-test $(REPAIR_PROBE_LIMITS)
	@rm -rf $(REPAIR_PROBE_BAD)
	@echo "repair probe self-test: moving spare_g07 onto a row end cap, which the move must refuse"
	@if $(MAKE) -C $(ROOT) --no-print-directory $(REPAIR_PROBE_BAD)/floorplan/2_spares.odb; then \
	    echo "repair probe self-test: the move onto the row end cap was accepted"; exit 1; fi
	@grep -q "overlaps PHY_EDGE_ROW" $(BUILD)/fec_engine/logs/repair_probe_bad_move.log || \
	    { echo "repair probe self-test: the move failed, but not on the row end cap"; exit 1; }
	@echo "repair probe self-test: the move onto the row end cap was refused as expected"
