# Unit benches of the packer and the register file

VERILATOR ?= verilator
MISC_BUILD := build/unit/misc
MISC_VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
MISC_SEED ?= 1

PACKER_BENCH_SOURCES := rtl/hsc_pkg.sv rtl/packer.sv tb/unit/packer_tb.sv
APB_REGS_BENCH_SOURCES := rtl/hsc_pkg.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/cdc_handshake.sv rtl/clock_gate.sv \
  rtl/apb_regs.sv tb/hsc_tb_pkg.sv tb/unit/apb_regs_tb.sv

.PHONY: unit-misc unit-packer unit-apb-regs

unit-misc: unit-packer unit-apb-regs

# Build and run the packer bench
$(MISC_BUILD)/packer/Vpacker_tb: $(PACKER_BENCH_SOURCES)
	@echo "build packer bench"
	mkdir -p $(MISC_BUILD)
	$(VERILATOR) $(MISC_VERILATOR_FLAGS) --top-module packer_tb -Mdir $(MISC_BUILD)/packer $(PACKER_BENCH_SOURCES)

unit-packer: $(MISC_BUILD)/packer/Vpacker_tb
	$< +seed=$(MISC_SEED) > $(MISC_BUILD)/packer/run.log 2>&1; \
	  status=$$?; cat $(MISC_BUILD)/packer/run.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(MISC_BUILD)/packer/run.log

# Build and run the register file bench, with the kit's clock gate model
$(MISC_BUILD)/apb_regs/Vapb_regs_tb: $(APB_REGS_BENCH_SOURCES) tb/sim_cells.f
	@echo "build register file bench"
	mkdir -p $(MISC_BUILD)
	$(VERILATOR) $(MISC_VERILATOR_FLAGS) --top-module apb_regs_tb -Mdir $(MISC_BUILD)/apb_regs \
	  -f tb/sim_cells.f $(APB_REGS_BENCH_SOURCES)

unit-apb-regs: $(MISC_BUILD)/apb_regs/Vapb_regs_tb
	$< +seed=$(MISC_SEED) > $(MISC_BUILD)/apb_regs/run.log 2>&1; \
	  status=$$?; cat $(MISC_BUILD)/apb_regs/run.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(MISC_BUILD)/apb_regs/run.log
