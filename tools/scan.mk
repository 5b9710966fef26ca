# Scan shift simulation of the routed levels in the four-state simulator poppy

SCAN_SIMULATOR := poppy sim -nospecify --threads 4 --build-threads 4 --cache {work}/cache -f {files} --top {top}
SCAN_TIMEOUT_S := 600

.PHONY: scan-sim-fec_engine scan-sim-canberra_fec scan-sim-selftest-fec_engine scan-sim-selftest-canberra_fec

# The top's chains 0 to 31 run through the routed engine netlist, eight in each engine.
scan-sim-fec_engine scan-sim-canberra_fec: scan-sim-%:
	cd $(ROOT) && python3 scripts/scan/scan_sim.py --level $* --build $(BUILD) \
		--simulator "$(SCAN_SIMULATOR)" --timeout $(SCAN_TIMEOUT_S) $(addprefix --netlist ,$(SCAN_NETLIST_$*))

# Cut one chain link in a netlist copy, which must fail that chain alone
scan-sim-selftest-fec_engine scan-sim-selftest-canberra_fec: scan-sim-selftest-%:
	cd $(ROOT) && python3 scripts/scan/scan_sim.py --level $* --build $(BUILD) \
		--simulator "$(SCAN_SIMULATOR)" --timeout $(SCAN_TIMEOUT_S) --self-test
