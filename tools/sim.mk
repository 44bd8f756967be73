# Simulator commands of the packer and register file unit benches

SIMULATOR := poppy
SIMULATOR_RUN = $(SIMULATOR) sim --timescale 1ns/1ps

.PHONY: unit-misc-simulator unit-packer-simulator unit-apb-regs-simulator

unit-misc-simulator: unit-packer-simulator unit-apb-regs-simulator

# Run the packer bench in the four-state simulator
unit-packer-simulator: $(PACKER_BENCH_SOURCES)
	mkdir -p $(MISC_BUILD)/packer
	$(SIMULATOR_RUN) $(PACKER_BENCH_SOURCES) --top packer_tb +seed=$(MISC_SEED) \
	  > $(MISC_BUILD)/packer/simulator.log 2>&1; \
	  status=$$?; cat $(MISC_BUILD)/packer/simulator.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(MISC_BUILD)/packer/simulator.log

# Run the register file bench in the four-state simulator, with the kit's clock gate model
unit-apb-regs-simulator: $(APB_REGS_BENCH_SOURCES) tb/sim_cells.f
	mkdir -p $(MISC_BUILD)/apb_regs
	$(SIMULATOR_RUN) -f tb/sim_cells.f $(APB_REGS_BENCH_SOURCES) --top apb_regs_tb +seed=$(MISC_SEED) \
	  > $(MISC_BUILD)/apb_regs/simulator.log 2>&1; \
	  status=$$?; cat $(MISC_BUILD)/apb_regs/simulator.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(MISC_BUILD)/apb_regs/simulator.log
