# Unit benches of release 1.3's register file

VERILATOR ?= verilator
HALT_BENCH_SRC := build/halt_on_error/src
HALT_BENCH_UNIT := build/halt_on_error/unit
HALT_BENCH_FLAGS := --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
HALT_BENCH_RTL := $(addprefix $(HALT_BENCH_SRC)/rtl/,hsc_pkg.sv sync_bit.sv reset_sync.sv cdc_handshake.sv clock_gate.sv)
HALT_BENCH_REGS := $(HALT_BENCH_SRC)/rtl/apb_regs.sv
HALT_BENCH_PKG := $(HALT_BENCH_SRC)/tb/hsc_tb_pkg.sv
HALT_COLLISION_TB := $(HALT_BENCH_SRC)/tb/unit/halt_collision_tb.sv

.PHONY: halt-unit-collision halt-unit-collision-fault halt-unit-apb-regs

# Build and run the collision bench on the patched register file, with the kit's clock gate model
# The patched copy's files change only with its stamp, so the stamp stands for all of them.
$(HALT_BENCH_UNIT)/collision/Vhalt_collision_tb: $(HALT_BENCH_SRC)/done tb/sim_cells.f
	@echo "build the CTRL collision bench on $(HALT_BENCH_SRC)"
	mkdir -p $(@D)
	$(VERILATOR) $(HALT_BENCH_FLAGS) --top-module halt_collision_tb -Mdir $(@D) \
	  -f tb/sim_cells.f $(HALT_BENCH_RTL) $(HALT_BENCH_REGS) $(HALT_BENCH_PKG) $(HALT_COLLISION_TB) \
	  > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

halt-unit-collision: $(HALT_BENCH_UNIT)/collision/Vhalt_collision_tb
	status=0; $< > $(HALT_BENCH_UNIT)/collision/run.log 2>&1 || status=$$?; \
	  grep -E "^halt_collision bench: (phase [0-9]+(,| APB| core)|(write|read) .* met in|.* issued|check)|^CHECK FAIL|^BENCH" \
	    $(HALT_BENCH_UNIT)/collision/run.log || true; \
	  echo "halt-unit-collision: full log in $(HALT_BENCH_UNIT)/collision/run.log"; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(HALT_BENCH_UNIT)/collision/run.log

# Plant the fault in a copy of the patched register file
# The CTRL write wins over the halt: a last assignment from the write decode, at the end of the block that holds
# ENABLE, overrides whatever the block gave ENABLE on that edge. An edit that leaves the copy unchanged stops here.
HALT_FAULT := $(HALT_BENCH_UNIT)/fault/write_wins
HALT_FAULT_EDIT := -e "/ctrl_enable <= 1'b0;/,/^  end$$/{/^  end$$/i\    if (apb_rst_n && write_strobe && address == ADDRESS_CTRL) ctrl_enable <= write_data[0];" -e "}"

$(HALT_FAULT)/apb_regs.sv: $(HALT_BENCH_SRC)/done mk/halt_bench.mk
	@mkdir -p $(@D)
	sed $(HALT_FAULT_EDIT) $(HALT_BENCH_REGS) > $@.new
	@if cmp -s $(HALT_BENCH_REGS) $@.new; then echo "fault write_wins: the edit left the register file unchanged"; \
	  rm -f $@.new; exit 1; fi
	@diff $(HALT_BENCH_REGS) $@.new || true
	mv $@.new $@

$(HALT_FAULT)/Vhalt_collision_tb: $(HALT_FAULT)/apb_regs.sv
	@echo "build the CTRL collision bench with fault write_wins"
	$(VERILATOR) $(HALT_BENCH_FLAGS) --top-module halt_collision_tb -Mdir $(@D) \
	  -f tb/sim_cells.f $(HALT_BENCH_RTL) $< $(HALT_BENCH_PKG) $(HALT_COLLISION_TB) \
	  > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

# Run the bench on the fault, which must fail on the ENABLE check of a write in the counting cycle
halt-unit-collision-fault: $(HALT_FAULT)/Vhalt_collision_tb
	@log=$(HALT_FAULT)/run.log; \
	echo "fault write_wins: run the bench"; \
	status=0; $< > $$log 2>&1 || status=$$?; \
	grep "^CHECK FAIL" $$log | head -8 || true; \
	grep -E "^(halt_collision bench: check|BENCH)" $$log || true; \
	if [ $$status -eq 0 ] || ! grep -q "^BENCH FAIL" $$log; then \
	  echo "fault write_wins: MISSED, the bench passed (status $$status)"; exit 1; \
	elif ! grep -Eq "^CHECK FAIL \[ENABLE\] .* offset 0: " $$log; then \
	  echo "fault write_wins: MISSED, the bench failed but not on check [ENABLE] at offset 0"; exit 1; \
	fi; \
	echo "fault write_wins: caught by check [ENABLE] at offset 0"

# Run the patched copy's register file bench on the patched register file
$(HALT_BENCH_UNIT)/apb_regs/Vapb_regs_tb: $(HALT_BENCH_SRC)/done tb/sim_cells.f
	@echo "build the register file bench on $(HALT_BENCH_SRC)"
	mkdir -p $(@D)
	$(VERILATOR) $(HALT_BENCH_FLAGS) --top-module apb_regs_tb -Mdir $(@D) \
	  -f tb/sim_cells.f $(HALT_BENCH_RTL) $(HALT_BENCH_REGS) $(HALT_BENCH_PKG) $(HALT_BENCH_SRC)/tb/unit/apb_regs_tb.sv \
	  > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

halt-unit-apb-regs: $(HALT_BENCH_UNIT)/apb_regs/Vapb_regs_tb
	status=0; $< +seed=1 > $(HALT_BENCH_UNIT)/apb_regs/run.log 2>&1 || status=$$?; \
	  cat $(HALT_BENCH_UNIT)/apb_regs/run.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(HALT_BENCH_UNIT)/apb_regs/run.log
