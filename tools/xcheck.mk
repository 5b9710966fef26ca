# Four-state reset check of the synthesized levels in poppy

XCHECK_SIMULATOR := poppy sim -nospecify --threads 4 --build-threads 4 --cache {work}/cache -f {files} --top {top}
XCHECK_TIMEOUT_S := 600

.PHONY: xcheck-fec_engine xcheck-canberra_fec xcheck-selftest-fec_engine xcheck-selftest-canberra_fec

# The top runs with the engines' synthesized netlist.
xcheck-fec_engine xcheck-canberra_fec: xcheck-%:
	cd $(ROOT) && python3 scripts/xcheck/xcheck.py --level $* --build $(BUILD) \
		--simulator "$(XCHECK_SIMULATOR)" --timeout $(XCHECK_TIMEOUT_S)

# Cut one reset flop's input in a netlist copy, which must leave an output unknown
xcheck-selftest-fec_engine xcheck-selftest-canberra_fec: xcheck-selftest-%:
	cd $(ROOT) && python3 scripts/xcheck/xcheck.py --level $* --build $(BUILD) \
		--simulator "$(XCHECK_SIMULATOR)" --timeout $(XCHECK_TIMEOUT_S) --self-test
