# Records drawn from the build

RECORDS := $(ROOT)/scripts/records
RECORDS_OUT := $(BUILD)/records

.PHONY: cell-kinds cell-kinds-selftest clock-split power-groups power-groups-selftest

# Count the cells of each level and stage by kind, with their area, and split the hold and
# repair buffers of the last stage by what they serve
CELL_KINDS_BUILD ?= $(BUILD)
cell-kinds:
	@mkdir -p $(RECORDS_OUT)
	cd $(ROOT) && python3 $(RECORDS)/cell_kinds.py --build $(CELL_KINDS_BUILD) --rst --out $(RECORDS_OUT)/cell_kinds.rst

# Count a small probe level, and fail on each broken copy of it
cell-kinds-selftest:
	cd $(ROOT) && python3 $(RECORDS)/cell_kinds.py --self-test

# Split the core clock's flat skew into derate and raw spread, from the clock tree tables at SS
# and FF and the top's DEF of the same layout
CLOCK_SPLIT_TITLE ?= the current build
CLOCK_SPLIT_SOURCE ?= the layouts in the build
CLOCK_SPLIT_OUT ?= $(RECORDS_OUT)/clock_split.rst
CLOCK_SPLIT_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64
clock_split_def = $(if $(filter extracted,$(SIGNOFF_PARASITICS)),$(BUILD)/signoff/canberra_fec_full/layout/final.def,$(call stage_file,canberra_fec,def))
clock_split_tables := $(SCRIPTS_OUT)/clock_tree_table/canberra_fec
clock-split: clock-tree-table-canberra_fec clock-tree-table-canberra_fec-FF
	cd $(ROOT) && python3 $(RECORDS)/clock_split.py --ss $(clock_split_tables)/clock_tree.tsv \
	    --ff $(clock_split_tables)/clock_tree_FF.tsv --def $(clock_split_def) \
	    --lef $(BUILD)/fec_engine/views/fec_engine.lef $(foreach macro,$(CLOCK_SPLIT_MACROS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	    --title "$(CLOCK_SPLIT_TITLE)" --source "$(CLOCK_SPLIT_SOURCE)" --out $(CLOCK_SPLIT_OUT) \
	    --target "clock-split SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) SIGNOFF_STAGE=$(SIGNOFF_STAGE)"

# Split the power of each sign-off run by group, from its per-instance report and the level's
# final DEF and netlist
POWER_GROUPS_BUILD ?= $(BUILD)
POWER_GROUPS_RUNS ?= $(POWER_GROUPS_BUILD)/signoff/fec_engine_full $(POWER_GROUPS_BUILD)/signoff/canberra_fec_full
power-groups:
	@mkdir -p $(RECORDS_OUT)
	cd $(ROOT) && python3 $(RECORDS)/power_groups.py --build $(POWER_GROUPS_BUILD) \
	    $(foreach run,$(POWER_GROUPS_RUNS),--run $(run)) --limits-dir $(ROOT)/signoff --rst \
	    --out $(RECORDS_OUT)/power_groups.rst

# Group a small probe run, and fail on each broken copy of it
power-groups-selftest:
	cd $(ROOT) && python3 $(RECORDS)/power_groups.py --self-test
