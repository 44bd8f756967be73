# Floorplan budget: cell area by unit, free row area by region and the macro ports' places

.PHONY: floorplan-budget

# The target reads the floorplan stage's database as it stands, so that a kept trial folder is measured as it
# was built; the report goes to a folder of its own
BUDGET_STAGE ?= 1_floorplan
BUDGET_OUT ?= $(BUILD)/budget/$(notdir $(FLOW_OUT))/budget.txt
floorplan-budget:
	mkdir -p $(dir $(BUDGET_OUT))
	CHECK_STAGE=$(BUDGET_STAGE) BUDGET_OUT=$(BUDGET_OUT) $(PNR_RUN) scripts/floorplan_budget.tcl 2>&1 \
	  | tee $(dir $(BUDGET_OUT))budget.log
	cat $(BUDGET_OUT)

# Figures that judge an arrangement at global route: edges over, slack, wire, repair and hold cells, power
.PHONY: arrangement-figures
FIGURES_STAGE ?= 8_global_route
FIGURES_OUT ?= $(BUILD)/budget/$(notdir $(FLOW_OUT))/figures.txt
arrangement-figures:
	mkdir -p $(dir $(FIGURES_OUT))
	CHECK_STAGE=$(FIGURES_STAGE) $(PNR_RUN) scripts/arrangement_figures.tcl 2>&1 | tee $(dir $(FIGURES_OUT))figures.log \
	  | grep '^figures:' > $(FIGURES_OUT)
	cat $(FIGURES_OUT)
