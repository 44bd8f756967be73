# Core clock duty cycle on a routed layout

# The routed database and its extraction are inputs only: no rule here rebuilds a flow stage
DUTY_DB = $(FLOW_OUT)/12_eco.odb
DUTY_SPEF = $(FLOW_OUT)/reports/eco.spef
# Outputs of the main flow folder go to build/duty/hsc, those of another folder to one named after it
DUTY_OUT ?= build/duty/$(if $(filter build/flow,$(FLOW_OUT)),hsc,$(notdir $(FLOW_OUT)))
DUTY_ENV = DUTY_DB=$(DUTY_DB) DUTY_SPEF=$(DUTY_SPEF)
# High phases (%) that no layout can meet, one run each
DUTY_FAULT_HIGH ?= 5 95

.PHONY: duty-cycle duty-cycle-fault

# Time the layout with the core clock's high phase at 50%, 45% and 55%
duty-cycle:
	mkdir -p $(FLOW_OUT)/logs $(DUTY_OUT)
	$(DUTY_ENV) DUTY_OUT=$(DUTY_OUT) $(PNR_RUN) scripts/duty_cycle.tcl 2>&1 | tee $(FLOW_OUT)/logs/duty_cycle.log
	grep -q '^duty cycle: PASS' $(FLOW_OUT)/logs/duty_cycle.log

# Run the check at each impossible high phase, where it must give its FAIL verdict on the timing
duty-cycle-fault:
	mkdir -p $(FLOW_OUT)/logs $(DUTY_OUT)
	for high in $(DUTY_FAULT_HIGH); do \
	  log=$(FLOW_OUT)/logs/duty_cycle_fault_$$high.log; \
	  status=0; \
	  $(DUTY_ENV) DUTY_OUT=$(DUTY_OUT)/fault_$$high DUTY_HIGH=$$high $(PNR_RUN) scripts/duty_cycle.tcl > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^duty cycle: FAIL at $$high%" $$log; then \
	    grep "^duty cycle: FAIL" $$log; \
	    echo "duty cycle: a high phase of $$high% fails, as it must"; \
	  else \
	    echo "duty cycle: a high phase of $$high% does not fail on the timing (exit $$status), log in $$log"; \
	    exit 1; \
	  fi; \
	done
