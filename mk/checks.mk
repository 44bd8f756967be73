# Project checks: four-state reset, scan shift and SDC targets

include tools/checks.mk

CHECKS_BUILD := build/checks$(PRODUCT_TAG)
CHECK_TIMEOUT := 900

.PHONY: project-checks check-faults check-reset check-reset-fault check-scan check-scan-fault check-sdc check-sdc-fault

# Every check, and every check's run on a broken copy, which must fail
project-checks: check-reset check-scan check-sdc
check-faults: check-reset-fault check-scan-fault check-sdc-fault

# Run a check and judge it by its exit status and the line that its pass prints
# $(1) name, $(2) log, $(3) command, $(4) pass line
define check_run
	@mkdir -p $(dir $(2)); \
	start=$$(date +%s); \
	status=0; \
	timeout $(CHECK_TIMEOUT) $(3) 2>&1 | tee $(2) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -qx '$(4)' $(2); then \
	  echo "$(1): PASS in $$seconds s"; \
	else \
	  echo "$(1): FAIL (exit $$status) in $$seconds s, log in $(2)"; \
	  exit 1; \
	fi
endef

# Run a check on a broken copy, which passes only when the check runs and fails with its own verdict
# $(1) name, $(2) log, $(3) command, $(4) start of the line that its failure prints
define check_fault_run
	@mkdir -p $(dir $(2)); \
	start=$$(date +%s); \
	status=0; \
	timeout $(CHECK_TIMEOUT) $(3) 2>&1 | tee $(2) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^$(4)' $(2); then \
	  echo "$(1): PASS, the check fails on the broken copy (exit $$status) in $$seconds s"; \
	else \
	  echo "$(1): FAIL, the check does not fail on the broken copy (exit $$status) in $$seconds s, log in $(2)"; \
	  exit 1; \
	fi
endef

# Four-state reset check of the RTL
RESET_CHECK_BUILD := $(CHECKS_BUILD)/reset
RESET_FAULT_BUILD := $(CHECKS_BUILD)/reset-fault

RESET_RTL_LIST ?= rtl/files.f
RESET_TB_PACKAGE ?= tb/hsc_tb_pkg.sv
RESET_CHECK_COMMAND = $(call reset_check_command,$(RESET_RTL_LIST))
RESET_FAULT_COMMAND = $(call reset_check_command,$(RESET_FAULT_BUILD)/files.f)

check-reset:
	@echo "check-reset: four-state simulation of the RTL of $(RESET_RTL_LIST) from an unknown start, log in $(RESET_CHECK_BUILD)"
	$(call check_run,check-reset,$(RESET_CHECK_BUILD)/check.log,$(RESET_CHECK_COMMAND),RESET CHECK PASS)

# Remove the reset of CTRL.ENABLE in a copy of the RTL
check-reset-fault:
	@echo "check-reset-fault: copy of the RTL without the reset of CTRL.ENABLE in $(RESET_FAULT_BUILD)"
	@rm -rf $(RESET_FAULT_BUILD)
	@mkdir -p $(RESET_FAULT_BUILD)/rtl
	@cp rtl/*.sv $(RESET_FAULT_BUILD)/rtl/
	@sed -i '/^      ctrl_enable <= 1.b0;$$/d' $(RESET_FAULT_BUILD)/rtl/apb_regs.sv
	@if cmp -s rtl/apb_regs.sv $(RESET_FAULT_BUILD)/rtl/apb_regs.sv; then \
	  echo "check-reset-fault: FAIL, the reset of CTRL.ENABLE was not found in rtl/apb_regs.sv"; \
	  exit 1; \
	fi
	@sed 's#^rtl/#$(RESET_FAULT_BUILD)/rtl/#' rtl/files.f > $(RESET_FAULT_BUILD)/files.f
	$(call check_fault_run,check-reset-fault,$(RESET_FAULT_BUILD)/check.log,$(RESET_FAULT_COMMAND),RESET CHECK FAIL)

# Scan shift check of the stitched netlist, or of the flow's latest netlist when there is one
SCAN_NETLIST ?= $(FLOW_OUT)/$(shell ls $(FLOW_OUT) 2>/dev/null | grep -E '^[0-9]+_[a-z_]+\.v$$' | sort -n | tail -n 1)
SCAN_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
SCAN_CHECK_BUILD := $(CHECKS_BUILD)/scan
SCAN_FAULT_BUILD := $(CHECKS_BUILD)/scan-fault
SCAN_FAULT_CHAIN := 3
SCAN_FAULT_FLOP := 600
SCAN_CHECK_COMMAND = $(call scan_check_command,$(SCAN_NETLIST),$(SCAN_CHECK_BUILD)/lengths.f)
SCAN_FAULT_COMMAND = $(call scan_check_command,$(SCAN_FAULT_BUILD)/hsc.v,$(SCAN_FAULT_BUILD)/lengths.f)

check-scan:
	@mkdir -p $(SCAN_CHECK_BUILD)
	@if [ ! -f "$(SCAN_NETLIST)" ]; then \
	  echo "check-scan: FAIL, no netlist '$(SCAN_NETLIST)', which make stitch writes"; \
	  exit 1; \
	fi
	@echo "check-scan: shift simulation of $(SCAN_NETLIST) with the chains of $(SCAN_CHAINS)"
	@tclsh checks/scan_lengths.tcl $(SCAN_CHAINS) $(SCAN_CHECK_BUILD)/lengths.f
	$(call check_run,check-scan,$(SCAN_CHECK_BUILD)/check.log,$(SCAN_CHECK_COMMAND),SCAN CHECK PASS)

# Bypass one flop of one chain in a copy of the netlist
check-scan-fault:
	@rm -rf $(SCAN_FAULT_BUILD)
	@mkdir -p $(SCAN_FAULT_BUILD)
	@echo "check-scan-fault: copy of $(SCAN_NETLIST) with flop $(SCAN_FAULT_FLOP) of chain $(SCAN_FAULT_CHAIN) bypassed"
	@tclsh checks/break_scan_chain.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_FAULT_CHAIN) $(SCAN_FAULT_FLOP) \
	  $(SCAN_FAULT_BUILD)/hsc.v
	@tclsh checks/scan_lengths.tcl $(SCAN_CHAINS) $(SCAN_FAULT_BUILD)/lengths.f
	$(call check_fault_run,check-scan-fault,$(SCAN_FAULT_BUILD)/check.log,$(SCAN_FAULT_COMMAND),SCAN CHECK FAIL)

# SDC target check of each mode in the timer
SDC_NETLIST ?= build/synth/hsc.v
SDC_LIMITS := signoff/hsc.limits.toml
SDC_MODES := func shift
# Release 1.4's core clock target in the functional mode, shorter than the limits' 13.333 ns
SDC_TARGETS := func:core_clk 11.111
SDC_LIBERTY := build/grade/sky130_fd_sc_hd__ss_100C_1v60.lib \
  build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  build/grade/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
SDC_CHECK_BUILD := $(CHECKS_BUILD)/sdc
SDC_FAULT_BUILD := $(CHECKS_BUILD)/sdc-fault

# Check every mode's SDC under one constraints folder, and count the modes that fail and those that ran to
# a verdict with findings
# $(1) folder that holds constraints/, $(2) log folder
define sdc_check
	mkdir -p $(2); \
	start=$$(date +%s); \
	failed=0; \
	found=0; \
	for mode in $(SDC_MODES); do \
	  status=0; \
	  SDC_CHECK_MODE=$$mode SDC_CHECK_ROOT=$(1) SDC_CHECK_NETLIST=$(SDC_NETLIST) SDC_CHECK_LIMITS=$(SDC_LIMITS) SDC_CHECK_TARGETS="$(SDC_TARGETS)" \
	    SDC_CHECK_LIBERTY="$(SDC_LIBERTY)" timeout $(CHECK_TIMEOUT) sta -no_splash -exit checks/check_sdc.tcl \
	    > $(2)/$$mode.log 2>&1 || status=$$?; \
	  grep '^check-sdc' $(2)/$$mode.log || true; \
	  if [ $$status -ne 0 ] || ! grep -qx "check-sdc $$mode: PASS" $(2)/$$mode.log; then \
	    failed=$$((failed + 1)); \
	  fi; \
	  if grep -qE "^check-sdc $$mode: FAIL: [0-9]+ findings$$" $(2)/$$mode.log; then \
	    found=$$((found + 1)); \
	  fi; \
	done; \
	seconds=$$(( $$(date +%s) - start ))
endef

check-sdc: build/grade/done
	@echo "check-sdc: constraints/ in the timer with $(SDC_NETLIST), logs in $(SDC_CHECK_BUILD)"
	@$(call sdc_check,.,$(SDC_CHECK_BUILD)); \
	if [ $$failed -eq 0 ]; then \
	  echo "check-sdc: PASS in $$seconds s"; \
	else \
	  echo "check-sdc: FAIL in $$failed of $(words $(SDC_MODES)) modes, $$seconds s"; \
	  exit 1; \
	fi

# Lower the late cell derate to 1.05 in a copy of the constraints
check-sdc-fault: build/grade/done
	@rm -rf $(SDC_FAULT_BUILD)
	@mkdir -p $(SDC_FAULT_BUILD)/constraints
	@cp constraints/*.sdc $(SDC_FAULT_BUILD)/constraints/
	@sed -i 's/^set_timing_derate -late -cell_delay 1.12$$/set_timing_derate -late -cell_delay 1.05/' \
	  $(SDC_FAULT_BUILD)/constraints/common.sdc
	@if cmp -s constraints/common.sdc $(SDC_FAULT_BUILD)/constraints/common.sdc; then \
	  echo "check-sdc-fault: FAIL, the late cell derate was not found in constraints/common.sdc"; \
	  exit 1; \
	fi
	@echo "check-sdc-fault: copy of constraints/ with a late cell derate of 1.05 in $(SDC_FAULT_BUILD)"
	@$(call sdc_check,$(SDC_FAULT_BUILD),$(SDC_FAULT_BUILD)/logs); \
	if [ $$found -eq $(words $(SDC_MODES)) ]; then \
	  echo "check-sdc-fault: PASS, the check fails in every mode on the broken copy, $$seconds s"; \
	else \
	  echo "check-sdc-fault: FAIL, the check reports findings in $$found of $(words $(SDC_MODES)) modes"; \
	  exit 1; \
	fi
