# Unit bench of the FLAGGED clear against its event

VERILATOR ?= verilator
FLAG_CLEAR_BUILD := build/unit/flag_clear
FLAG_CLEAR_VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
FLAG_CLEAR_RTL := rtl/hsc_pkg.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/cdc_handshake.sv rtl/clock_gate.sv
FLAG_CLEAR_BENCH := tb/hsc_tb_pkg.sv tb/unit/flag_clear_tb.sv
FLAG_CLEAR_SOURCES := $(FLAG_CLEAR_RTL) rtl/apb_regs.sv $(FLAG_CLEAR_BENCH)

.PHONY: unit-flag-clear unit-flag-clear-fault

# Build and run the bench, with the kit's clock gate model
$(FLAG_CLEAR_BUILD)/Vflag_clear_tb: $(FLAG_CLEAR_SOURCES) tb/sim_cells.f
	@echo "build flag clear bench"
	$(VERILATOR) $(FLAG_CLEAR_VERILATOR_FLAGS) --top-module flag_clear_tb -Mdir $(FLAG_CLEAR_BUILD) \
	  -f tb/sim_cells.f $(FLAG_CLEAR_SOURCES)

unit-flag-clear: $(FLAG_CLEAR_BUILD)/Vflag_clear_tb
	status=0; $< > $(FLAG_CLEAR_BUILD)/run.log 2>&1 || status=$$?; \
	  cat $(FLAG_CLEAR_BUILD)/run.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(FLAG_CLEAR_BUILD)/run.log

# Plant each fault in a copy of the register file
# late_drop holds apb_irq high one edge longer after a clear of bit 2, early_drop drops it on the clear's own edge,
# and clear_wins lets a write of 1 clear a bit on the edge that its event sets it. Each edit must change the copy,
# or the target stops before it builds.
FLAG_CLEAR_FAULTS := late_drop early_drop clear_wins
FLAG_CLEAR_EDIT_late_drop := -e 's/apb_irq <= |(irq_status & irq_enable);/apb_irq <= |(irq_status \& irq_enable) | (apb_irq \& irq_held);/' \
  -e '/apb_irq <= |(irq_status/a\      irq_held <= irq_clear[2];' \
  -e '/apb_irq <= 1.b0;/a\      irq_held <= 1'"'"'b0;' \
  -e '/^  logic .* irq_set;$$/a\  logic                                 irq_held;'
FLAG_CLEAR_EDIT_early_drop := -e 's/apb_irq <= |(irq_status & irq_enable);/apb_irq <= |(irq_status \& ~irq_clear \& irq_enable);/'
FLAG_CLEAR_EDIT_clear_wins := -e 's/irq_status <= (irq_status & ~irq_clear) | irq_set;/irq_status <= (irq_status | irq_set) \& ~irq_clear;/'
FLAG_CLEAR_CHECK_late_drop := apb_irq drop
FLAG_CLEAR_CHECK_early_drop := apb_irq drop
FLAG_CLEAR_CHECK_clear_wins := IRQ_STATUS bit 2
FLAG_CLEAR_OFFSETS_late_drop := +1 +2
FLAG_CLEAR_OFFSETS_early_drop := +1 +2
FLAG_CLEAR_OFFSETS_clear_wins := 0

$(FLAG_CLEAR_BUILD)/fault/%/apb_regs.sv: rtl/apb_regs.sv mk/flag_clear.mk
	@mkdir -p $(@D)
	sed $(FLAG_CLEAR_EDIT_$*) rtl/apb_regs.sv > $@.new
	@if cmp -s rtl/apb_regs.sv $@.new; then echo "fault $*: the edit left the register file unchanged"; exit 1; fi
	@diff rtl/apb_regs.sv $@.new || true
	mv $@.new $@

$(FLAG_CLEAR_BUILD)/fault/%/Vflag_clear_tb: $(FLAG_CLEAR_BUILD)/fault/%/apb_regs.sv $(FLAG_CLEAR_RTL) $(FLAG_CLEAR_BENCH) \
  tb/sim_cells.f
	@echo "build flag clear bench with fault $*"
	$(VERILATOR) $(FLAG_CLEAR_VERILATOR_FLAGS) --top-module flag_clear_tb -Mdir $(@D) \
	  -f tb/sim_cells.f $(FLAG_CLEAR_RTL) $< $(FLAG_CLEAR_BENCH)

FLAG_CLEAR_EMPTY :=
FLAG_CLEAR_SPACE := $(FLAG_CLEAR_EMPTY) $(FLAG_CLEAR_EMPTY)

# Run the bench on one fault, which must fail on the check that names it at the offsets that it aims at
define flag_clear_fault_run
	log=$(FLAG_CLEAR_BUILD)/fault/$(1)/run.log; \
	echo "fault $(1): run the bench"; \
	status=0; $(FLAG_CLEAR_BUILD)/fault/$(1)/Vflag_clear_tb > $$log 2>&1 || status=$$?; \
	grep "^CHECK FAIL" $$log | head -8 || true; \
	grep -E "^(flag_clear bench: check|BENCH)" $$log || true; \
	if [ $$status -eq 0 ] || ! grep -q "^BENCH FAIL" $$log; then \
	  echo "fault $(1): MISSED, the bench passed (status $$status)"; missed=$$((missed + 1)); \
	elif ! grep -Eq "^CHECK FAIL \[$(FLAG_CLEAR_CHECK_$(1))\] .* offset ($(subst +,[+],$(subst $(FLAG_CLEAR_SPACE),|,$(FLAG_CLEAR_OFFSETS_$(1))))): " $$log; then \
	  echo "fault $(1): MISSED, the bench failed but not on check [$(FLAG_CLEAR_CHECK_$(1))] at offset $(FLAG_CLEAR_OFFSETS_$(1))"; \
	  missed=$$((missed + 1)); \
	else \
	  echo "fault $(1): caught by check [$(FLAG_CLEAR_CHECK_$(1))] at offset $(FLAG_CLEAR_OFFSETS_$(1))"; \
	fi;
endef

unit-flag-clear-fault: $(foreach fault,$(FLAG_CLEAR_FAULTS),$(FLAG_CLEAR_BUILD)/fault/$(fault)/Vflag_clear_tb)
	@missed=0; \
	$(foreach fault,$(FLAG_CLEAR_FAULTS),$(call flag_clear_fault_run,$(fault))) \
	if [ $$missed -ne 0 ]; then echo "unit-flag-clear-fault: $$missed of $(words $(FLAG_CLEAR_FAULTS)) faults missed"; exit 1; fi; \
	echo "unit-flag-clear-fault: all $(words $(FLAG_CLEAR_FAULTS)) faults caught"
