# Unit bench of a header swept across the halt window at 90 MHz

VERILATOR ?= verilator
HALT_SWEEP_UNIT := build/unit/halt_sweep
HALT_SWEEP_FLAGS := --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
HALT_SWEEP_RTL := $(addprefix rtl/,hsc_pkg.sv sync_bit.sv reset_sync.sv cdc_handshake.sv clock_gate.sv stream_in.sv)
HALT_SWEEP_REGS := rtl/apb_regs.sv
HALT_SWEEP_PKG := tb/hsc_tb_pkg.sv
HALT_SWEEP_TB := tb/unit/halt_sweep_tb.sv
HALT_SWEEP_SUMMARY := ^halt_sweep bench: (T_APB|edge [0-9]+ *(\(decided\))?:|edge \||outcome table| +[0-9]+ \||[0-9]+ trials|check)|^CHECK FAIL|^BENCH

.PHONY: unit-halt-sweep unit-halt-sweep-fault

# Build and run the sweep on the input and the register file, with the kit's clock gate model
$(HALT_SWEEP_UNIT)/sweep/Vhalt_sweep_tb: $(HALT_SWEEP_RTL) $(HALT_SWEEP_REGS) $(HALT_SWEEP_PKG) $(HALT_SWEEP_TB) tb/sim_cells.f
	@echo "build the halt sweep bench"
	mkdir -p $(@D)
	$(VERILATOR) $(HALT_SWEEP_FLAGS) --top-module halt_sweep_tb -Mdir $(@D) \
	  -f tb/sim_cells.f $(HALT_SWEEP_RTL) $(HALT_SWEEP_REGS) $(HALT_SWEEP_PKG) $(HALT_SWEEP_TB) \
	  > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

unit-halt-sweep: $(HALT_SWEEP_UNIT)/sweep/Vhalt_sweep_tb
	@log=$(HALT_SWEEP_UNIT)/sweep/run.log; \
	echo "run the halt sweep bench"; \
	start=$$(date +%s.%N); \
	status=0; $< > $$log 2>&1 || status=$$?; \
	end=$$(date +%s.%N); \
	grep -E "$(HALT_SWEEP_SUMMARY)" $$log || true; \
	awk -v s=$$start -v e=$$end 'BEGIN { printf "unit-halt-sweep: ran in %.1f s, full log in %s\n", e - s, ARGV[1] }' $$log; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $$log

# Plant the fault in a copy of the register file
# The halt comes one APB edge late: a register delays the counted error before it clears ENABLE, so ENABLE
# reaches the input 3.6 core edges later than the count allows. An edit that leaves the copy unchanged stops here.
HALT_SWEEP_FAULT := $(HALT_SWEEP_UNIT)/fault/halt_late
HALT_SWEEP_FAULT_EDIT := -e "s/^  assign halt_now = ctrl_halt && event_counted\[EVENT_ERROR\];$$/  logic halt_late;\n  always_ff @(posedge apb_pclk or negedge apb_rst_n) if (!apb_rst_n) halt_late <= 1'b0; else halt_late <= ctrl_halt \&\& event_counted[EVENT_ERROR];\n  assign halt_now = halt_late;/"

$(HALT_SWEEP_FAULT)/apb_regs.sv: $(HALT_SWEEP_REGS) mk/halt_sweep.mk
	@mkdir -p $(@D)
	sed $(HALT_SWEEP_FAULT_EDIT) $(HALT_SWEEP_REGS) > $@.new
	@if cmp -s $(HALT_SWEEP_REGS) $@.new; then echo "fault halt_late: the edit left the register file unchanged"; \
	  rm -f $@.new; exit 1; fi
	@diff $(HALT_SWEEP_REGS) $@.new || true
	mv $@.new $@

$(HALT_SWEEP_FAULT)/Vhalt_sweep_tb: $(HALT_SWEEP_FAULT)/apb_regs.sv $(HALT_SWEEP_RTL) $(HALT_SWEEP_PKG) $(HALT_SWEEP_TB) tb/sim_cells.f
	@echo "build the halt sweep bench with fault halt_late"
	$(VERILATOR) $(HALT_SWEEP_FLAGS) --top-module halt_sweep_tb -Mdir $(@D) \
	  -f tb/sim_cells.f $(HALT_SWEEP_RTL) $< $(HALT_SWEEP_PKG) $(HALT_SWEEP_TB) \
	  > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

# Run the bench on the fault, which must fail on the header outcome against the count and on decided edge 24
unit-halt-sweep-fault: $(HALT_SWEEP_FAULT)/Vhalt_sweep_tb
	@log=$(HALT_SWEEP_FAULT)/run.log; \
	echo "fault halt_late: run the bench"; \
	status=0; $< > $$log 2>&1 || status=$$?; \
	grep "^CHECK FAIL \[header outcome\]" $$log | head -4 || true; \
	grep "^CHECK FAIL \[decided edge\]" $$log | head -4 || true; \
	grep -E "$(HALT_SWEEP_SUMMARY)" $$log | grep -v "^CHECK FAIL" || true; \
	if [ $$status -eq 0 ] || ! grep -q "^BENCH FAIL" $$log; then \
	  echo "fault halt_late: MISSED, the bench passed (status $$status)"; exit 1; \
	elif ! grep -q "^CHECK FAIL \[header outcome\] " $$log; then \
	  echo "fault halt_late: MISSED, the bench failed but not on check [header outcome]"; exit 1; \
	elif ! grep -Eq "^CHECK FAIL \[decided edge\] edge 24 .*: header at edge 24 taken" $$log; then \
	  echo "fault halt_late: MISSED, the bench failed but not on check [decided edge] at edge 24"; exit 1; \
	fi; \
	echo "fault halt_late: caught by check [header outcome], $$(grep -o 'check \[header outcome\] failed [0-9]* times' $$log)," \
	  "and by check [decided edge] at edge 24, $$(grep -o 'check \[decided edge\] failed [0-9]* times' $$log)"
