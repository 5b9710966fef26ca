# Floorplan and scan checks of the placed levels

.PHONY: check-floorplan-fec_engine check-floorplan-canberra_fec check-floorplan-selftest
check-floorplan-fec_engine check-floorplan-canberra_fec: check-floorplan-%: $(BUILD)/%/place/3_place.def
	cd $(ROOT) && python3 scripts/check_floorplan.py --level $* --build $(BUILD)

check-floorplan-selftest: $(BUILD)/fec_engine/place/3_place.def
	cd $(ROOT) && python3 scripts/check_floorplan.py --self-test --build $(BUILD)

ci-flow: floorplan-fec_engine place-fec_engine check-floorplan-fec_engine check-floorplan-selftest
