# Design variant: the base (VARIANT empty) or the wide-bank derivative (VARIANT=wide)
#
# The derivative keeps the base's level names, module names and scripts. It differs in its bank
# memory, chosen by its file set, and is built in a folder of its own under build/, with its own
# constraints, flow settings and sign-off names (specification, Wide-bank derivative).
#
#   make TARGET                 the base, in build/
#   make VARIANT=wide TARGET    the derivative, in build/wide/

VARIANT ?=
ifeq ($(VARIANT),)
VARIANT_SUFFIX :=
BUILD := $(ROOT)/build
else ifeq ($(VARIANT),wide)
VARIANT_SUFFIX := -wide
BUILD := $(ROOT)/build/wide
else
$(error VARIANT is empty (the base) or wide, not $(VARIANT))
endif

# The build folder as sign-off's configurations name it, from the project's root
BUILD_REL := $(patsubst $(ROOT)/%,%,$(BUILD))
# A level's constraints carry the variant's suffix (constraints/fec_engine-wide.func.sdc), beside
# the shared grade.tcl and long_life.tcl, which they source from their own folder.
CONSTRAINTS := $(ROOT)/constraints
level_sdc = $(CONSTRAINTS)/$(1)$(VARIANT_SUFFIX).$(2).sdc
level_sdc_rel = constraints/$(1)$(VARIANT_SUFFIX).$(2).sdc
INSERTION_SPLIT_FILE := $(CONSTRAINTS)/insertion_split$(VARIANT_SUFFIX).txt
# Sign-off's variables: the derivative's configurations are the base's with these set
SIGNOFF_VARS := $(if $(VARIANT),-D variant=$(VARIANT_SUFFIX) -D build=$(BUILD_REL))
# The design files sign-off reads
DESIGN_JSON := $(ROOT)/design$(VARIANT_SUFFIX).json
ENGINE_JSON := $(ROOT)/designs/fec_engine$(VARIANT_SUFFIX).json
TOPLOAD_JSON := $(ROOT)/designs/fec_engine_topload$(VARIANT_SUFFIX).json

# The derivative's file set: its APP memory and the 256x256 wrapper in place of the base's APP
# memory, and the 256x256's model beside the benches' other macro models
WIDE_RTL := $(ROOT)/rtl/wide/fec_engine_app.v $(ROOT)/rtl/wide/fec_sram_256x256.v
variant_rtl = $(if $(VARIANT),$(patsubst $(ROOT)/rtl/fec_engine_app.v,$(WIDE_RTL),$(1)),$(1))
BENCH_DESIGN := $(call variant_rtl,$(sort $(wildcard $(ROOT)/rtl/*.v))) $(sort $(wildcard $(ROOT)/tb/macros/*.v)) \
    $(if $(VARIANT),$(ROOT)/tb/wide/fakeram7_256x256.v)

# The derivative's flow settings follow each level's and replace those that it changes.
variant_settings = $(if $(VARIANT),$(ROOT)/flow/$(1)-$(VARIANT).tcl)

# Check the derivative's design files and APP memory against the base's
.PHONY: wide-check wide-check-selftest
wide-check:
	cd $(ROOT) && python3 scripts/wide/designs.py --check && python3 scripts/wide/rtl_diff.py
wide-check-selftest:
	cd $(ROOT) && python3 scripts/wide/designs.py --self-test && python3 scripts/wide/rtl_diff.py --self-test

# The locked bench makefiles read the base's engine file set and macro models; the derivative
# gives them its own, which their later plain assignments leave in place.
ifneq ($(VARIANT),)
override ENGINE_BENCH_DESIGN := $(call variant_rtl,$(addprefix $(ROOT)/,$(shell python3 -c "import json; \
    print(' '.join(json.load(open('$(ROOT)/designs/fec_engine.json'))['files']))"))) \
    $(ROOT)/tb/macros/fakeram_256x128.v $(ROOT)/tb/macros/fakeram7_64x256.v $(ROOT)/tb/macros/fakeregfile_64x64.v \
    $(ROOT)/tb/wide/fakeram7_256x256.v
override TOP_GATE_DESIGN = $(TOP_GATE_CELLS) $(TOP_GATE_BUILD)/flavour_cells.v $(sort $(wildcard $(ROOT)/tb/macros/*.v)) \
    $(ROOT)/tb/wide/fakeram7_256x256.v $(TOP_GATE_BUILD)/canberra_fec.v $(TOP_GATE_BUILD)/fec_engine.v
endif

# Check that the base's build holds release 1.4.1's engine layout, which stands in for its power and IR
# checks (tb/pending)
.PHONY: base-check base-check-selftest
base-check:
	cd $(ROOT) && python3 scripts/base_check.py --build $(ROOT)/build
base-check-selftest:
	cd $(ROOT) && python3 scripts/base_check.py --build $(ROOT)/build --self-test
