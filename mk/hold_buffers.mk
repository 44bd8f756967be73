# Hold buffers of a flow stage

.PHONY: hold-buffers

# Follow every hold buffer of a stage to the path that it fixes, by start and end class and by cause
# The target reads the stage database as it stands and does not rebuild it, so that a kept flow folder is
# measured as it was built. The final stage takes the ECO stage's own extraction; an earlier routed stage is
# extracted again and a placed one estimated.
HOLD_STAGE ?= 12_eco
HOLD_OUT ?= $(BUILD)/hold/hsc
HOLD_LOG ?= $(FLOW_OUT)/logs/hold_buffers.log
hold-buffers:
	mkdir -p $(HOLD_OUT) $(dir $(HOLD_LOG))
	HOLD_DB=$(FLOW_OUT)/$(HOLD_STAGE).odb HOLD_OUT=$(HOLD_OUT) \
	  $(if $(filter 12_eco,$(HOLD_STAGE)),HOLD_SPEF=$(FLOW_OUT)/reports/eco.spef) \
	  $(PNR_RUN) scripts/hold_buffers.tcl 2>&1 | tee $(HOLD_LOG)
