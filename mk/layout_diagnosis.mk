# Layout diagnosis by unit

.PHONY: layout-diagnosis

# Repair cells and routed wire by unit, each lane's distance to the macro ports that it uses, the registers
# that the clock tree stage moved, clock leaf spans and the core beyond the clock reach
# The target reads the stage files as they stand and does not rebuild them, so that a kept flow folder is
# measured as it was built. A derivative is compared with hsc, whose diagnosis runs first where it is missing.
DIAGNOSIS_OUT ?= $(BUILD)/diagnosis/$(notdir $(FLOW_OUT))
DIAGNOSIS_BASE ?= $(if $(PRODUCT_TAG),$(BUILD)/diagnosis/flow)
layout-diagnosis:
	$(if $(DIAGNOSIS_BASE),test -s $(DIAGNOSIS_BASE)/units.tsv || \
	  $(MAKE) layout-diagnosis PRODUCT=hsc FLOW_OUT=$(BUILD)/flow DIAGNOSIS_OUT=$(DIAGNOSIS_BASE) DIAGNOSIS_BASE=)
	mkdir -p $(DIAGNOSIS_OUT)
	DIAGNOSIS_OUT=$(DIAGNOSIS_OUT) DIAGNOSIS_BASE=$(DIAGNOSIS_BASE) $(CHECK_RUN) scripts/layout_diagnosis.tcl 2>&1 \
	  | tee $(DIAGNOSIS_OUT)/layout_diagnosis.log
