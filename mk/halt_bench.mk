# Unit bench of a CTRL write against the halt on an error, on the register file

VERILATOR ?= verilator
HALT_BENCH_UNIT := build/unit/halt_collision
HALT_BENCH_FLAGS := --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
HALT_BENCH_RTL := $(addprefix rtl/,hsc_pkg.sv sync_bit.sv reset_sync.sv cdc_handshake.sv clock_gate.sv)
HALT_BENCH_REGS := rtl/apb_regs.sv
HALT_BENCH_PKG := tb/hsc_tb_pkg.sv
HALT_COLLISION_TB := tb/unit/halt_collision_tb.sv

.PHONY: unit-halt-collision unit-halt-collision-fault

# Build and run the collision bench on the register file, with the kit's clock gate model
$(HALT_BENCH_UNIT)/collision/Vhalt_collision_tb: $(HALT_BENCH_RTL) $(HALT_BENCH_REGS) $(HALT_BENCH_PKG) $(HALT_COLLISION_TB) \
  tb/sim_cells.f
	@echo "build the CTRL collision bench"
	mkdir -p $(@D)
	$(VERILATOR) $(HALT_BENCH_FLAGS) --top-module halt_collision_tb -Mdir $(@D) \
	  -f tb/sim_cells.f $(HALT_BENCH_RTL) $(HALT_BENCH_REGS) $(HALT_BENCH_PKG) $(HALT_COLLISION_TB) \
	  > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

unit-halt-collision: $(HALT_BENCH_UNIT)/collision/Vhalt_collision_tb
	status=0; $< > $(HALT_BENCH_UNIT)/collision/run.log 2>&1 || status=$$?; \
	  grep -E "^halt_collision bench: (phase [0-9]+(,| APB| core)|(write|read) .* met in|.* issued|check)|^CHECK FAIL|^BENCH" \
	    $(HALT_BENCH_UNIT)/collision/run.log || true; \
	  echo "unit-halt-collision: full log in $(HALT_BENCH_UNIT)/collision/run.log"; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(HALT_BENCH_UNIT)/collision/run.log

# Plant the fault in a copy of the register file
# The CTRL write wins over the halt: a last assignment from the write decode, at the end of the block that holds
# ENABLE, overrides whatever the block gave ENABLE on that edge. An edit that leaves the copy unchanged stops here.
HALT_FAULT := $(HALT_BENCH_UNIT)/fault/write_wins
HALT_FAULT_EDIT := -e "/ctrl_enable <= 1'b0;/,/^  end$$/{/^  end$$/i\    if (apb_rst_n && write_strobe && address == ADDRESS_CTRL) ctrl_enable <= write_data[0];" -e "}"

$(HALT_FAULT)/apb_regs.sv: $(HALT_BENCH_REGS) mk/halt_bench.mk
	@mkdir -p $(@D)
	sed $(HALT_FAULT_EDIT) $(HALT_BENCH_REGS) > $@.new
	@if cmp -s $(HALT_BENCH_REGS) $@.new; then echo "fault write_wins: the edit left the register file unchanged"; \
	  rm -f $@.new; exit 1; fi
	@diff $(HALT_BENCH_REGS) $@.new || true
	mv $@.new $@

$(HALT_FAULT)/Vhalt_collision_tb: $(HALT_FAULT)/apb_regs.sv $(HALT_BENCH_RTL) $(HALT_BENCH_PKG) $(HALT_COLLISION_TB)
	@echo "build the CTRL collision bench with fault write_wins"
	$(VERILATOR) $(HALT_BENCH_FLAGS) --top-module halt_collision_tb -Mdir $(@D) \
	  -f tb/sim_cells.f $(HALT_BENCH_RTL) $< $(HALT_BENCH_PKG) $(HALT_COLLISION_TB) \
	  > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

# Run the bench on the fault, which must fail on the ENABLE check of a write in the counting cycle
unit-halt-collision-fault: $(HALT_FAULT)/Vhalt_collision_tb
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
