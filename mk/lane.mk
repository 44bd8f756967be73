# Coding lane unit testbench

LANE_BUILD := build/unit/lane
LANE_RTL := rtl/hsc_pkg.sv rtl/clock_gate.sv rtl/sram_512x32.sv rtl/sram_1024x8.sv rtl/mq_table.sv rtl/mq_coder.sv \
  rtl/byte_fifo.sv rtl/column_fetch.sv rtl/context_modeler.sv rtl/coding_lane.sv
LANE_SOURCES := $(LANE_RTL) tb/unit/coding_lane_tb.sv
LANE_CASES := $(sort $(dir $(wildcard tests/cases/lane/*/planes.hex)))

# Runs as name, neighbour progress, stall percent and seed
# X from the macro models and unreset registers becomes random values, so a read taken in the wrong cycle fails.
LANE_RUNS := finished:finished:20:1 slow:slow:20:2 stalled:finished:85:3

LANE_SIM_FLAGS := --binary --timing --assert --x-assign unique --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -j 4

.PHONY: unit-lane unit-lane-fault

$(LANE_BUILD)/obj/coding_lane_tb: $(LANE_SOURCES) tb/sim_cells.f
	mkdir -p $(LANE_BUILD)
	verilator --lint-only -Wall -Wno-fatal -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --timing -f tb/sim_cells.f --top-module coding_lane $(LANE_RTL) \
	  > $(LANE_BUILD)/lint.log 2>&1 || true
	@if grep '^%' $(LANE_BUILD)/lint.log | grep -q 'rtl/\(coding_lane\|context_modeler\|column_fetch\|byte_fifo\)'; then \
	  grep '^%' $(LANE_BUILD)/lint.log | grep 'rtl/\(coding_lane\|context_modeler\|column_fetch\|byte_fifo\)'; \
	  echo "unit-lane: lint warnings in the lane"; exit 1; fi
	verilator $(LANE_SIM_FLAGS) -Mdir $(LANE_BUILD)/obj --top-module coding_lane_tb -o coding_lane_tb -f tb/sim_cells.f $(LANE_SOURCES)

# Run every lane case in each run, and fail on a missing BENCH PASS
unit-lane: $(LANE_BUILD)/obj/coding_lane_tb
	@test -n "$(LANE_CASES)" || { echo "unit-lane: no cases in tests/cases/lane"; exit 1; }
	@failed=0; \
	for folder in $(LANE_CASES); do \
	  name=$$(basename $$folder); \
	  for run in $(LANE_RUNS); do \
	    set -- $$(echo $$run | tr ':' ' '); \
	    log=$(LANE_BUILD)/$$name.$$1.log; \
	    $(LANE_BUILD)/obj/coding_lane_tb +case=$$folder +progress=$$2 +stall=$$3 +verilator+seed+$$4 +verilator+rand+reset+2 > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	      echo "unit-lane: $$name $$1: pass, lane cycles $$(grep -o 'lane cycles [0-9]*' $$log | head -1 | cut -d' ' -f3)"; \
	    else \
	      echo "unit-lane: $$name $$1: FAIL, see $$log"; \
	      tail -3 $$log; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# Faults in a copy of the lane that the bench must catch
# The copies are built without the RTL's assertions, as the sign-off's mutant runs are, so that only the bench's
# own checks can stop them. The copy without a fault must pass.
LANE_FAULTS := none cycles_valid_stuck clock_enable_open clear_pops_queue
LANE_FAULT_BUILD = $(LANE_BUILD)/fault
LANE_FAULT_CASE := tests/cases/lane/all_zero

unit-lane-fault: $(LANE_SOURCES) tb/sim_cells.f tb/unit/lane_fault.py
	@test -f $(LANE_FAULT_CASE)/planes.hex || { echo "unit-lane-fault: no case in $(LANE_FAULT_CASE)"; exit 1; }
	@failed=0; \
	for fault in $(LANE_FAULTS); do \
	  folder=$(LANE_FAULT_BUILD)/$$fault; \
	  mkdir -p $$folder; \
	  echo "unit-lane-fault: $$fault: build in $$folder"; \
	  message=$$(python3 tb/unit/lane_fault.py $$fault rtl/coding_lane.sv $$folder/coding_lane.sv) || { failed=1; continue; }; \
	  verilator $(LANE_SIM_FLAGS) -DSYNTHESIS -Mdir $$folder/obj --top-module coding_lane_tb -o coding_lane_tb \
	    -f tb/sim_cells.f $(filter-out rtl/coding_lane.sv,$(LANE_RTL)) $$folder/coding_lane.sv tb/unit/coding_lane_tb.sv \
	    > $$folder/build.log 2>&1 || { echo "unit-lane-fault: $$fault: build FAILED, see $$folder/build.log"; failed=1; continue; }; \
	  $$folder/obj/coding_lane_tb +case=$(LANE_FAULT_CASE) +progress=finished +stall=20 +verilator+seed+1 \
	    +verilator+rand+reset+2 > $$folder/run.log 2>&1; \
	  status=$$?; \
	  if [ $$fault = none ]; then \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$folder/run.log; then \
	      echo "unit-lane-fault: $$fault: passes, as it must"; \
	    else \
	      echo "unit-lane-fault: $$fault: FAIL, the copy without a fault does not pass, see $$folder/run.log"; \
	      failed=1; \
	    fi; \
	  elif grep -q '^BENCH PASS' $$folder/run.log; then \
	    echo "unit-lane-fault: $$fault: FAIL, the bench passes with the fault"; \
	    failed=1; \
	  elif grep -E -q "$$message" $$folder/run.log && grep -q '^BENCH FAIL' $$folder/run.log; then \
	    echo "unit-lane-fault: $$fault: caught, $$(grep -E -m 1 -o "$$message" $$folder/run.log)"; \
	  else \
	    echo "unit-lane-fault: $$fault: FAIL, the run ended without the expected message, see $$folder/run.log"; \
	    tail -n 3 $$folder/run.log; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
