# Coding lane unit testbench

LANE_BUILD := build/unit/lane
LANE_RTL := rtl/hsc_pkg.sv rtl/clock_gate.sv rtl/sram_512x32.sv rtl/sram_1024x8.sv rtl/mq_table.sv rtl/mq_coder.sv \
  rtl/byte_fifo.sv rtl/column_fetch.sv rtl/context_modeler.sv rtl/coding_lane.sv
LANE_SOURCES := $(LANE_RTL) tb/unit/coding_lane_tb.sv
LANE_CASES := $(sort $(dir $(wildcard tests/cases/lane/*/planes.hex)))

# Runs as name, neighbour progress, stall percent and seed
# X from the macro models and unreset registers becomes random values, so a read taken in the wrong cycle fails.
LANE_RUNS := finished:finished:20:1 slow:slow:20:2 stalled:finished:85:3

.PHONY: unit-lane

$(LANE_BUILD)/obj/coding_lane_tb: $(LANE_SOURCES) tb/sim_cells.f
	mkdir -p $(LANE_BUILD)
	verilator --lint-only -Wall -Wno-fatal -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --timing -f tb/sim_cells.f --top-module coding_lane $(LANE_RTL) \
	  > $(LANE_BUILD)/lint.log 2>&1 || true
	@if grep '^%' $(LANE_BUILD)/lint.log | grep -q 'rtl/\(coding_lane\|context_modeler\|column_fetch\|byte_fifo\)'; then \
	  grep '^%' $(LANE_BUILD)/lint.log | grep 'rtl/\(coding_lane\|context_modeler\|column_fetch\|byte_fifo\)'; \
	  echo "unit-lane: lint warnings in the lane"; exit 1; fi
	verilator --binary --timing --assert --x-assign unique --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  -Mdir $(LANE_BUILD)/obj --top-module coding_lane_tb -o coding_lane_tb -f tb/sim_cells.f $(LANE_SOURCES)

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
