# Tool make includes

# Rewrite a stamp only when the checksums of its inputs change
# $(call content_stamp,STAMP,FILES,VERSION_COMMAND)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

include $(ROOT)/tools/synth.mk
include $(ROOT)/tools/eqcheck.mk
-include $(ROOT)/tools/layout.mk
-include $(ROOT)/tools/eco.mk
-include $(ROOT)/tools/correlation.mk
