# MQ coder unit testbench

MQ_BUILD := build/unit/mq
MQ_SOURCES := rtl/mq_table.sv rtl/mq_coder.sv tb/unit/mq_coder_tb.sv
MQ_OWN_CASES := $(sort $(wildcard tests/cases/mq/*/decisions.hex))
MQ_CASES := $(MQ_OWN_CASES) $(sort $(wildcard tests/cases/lane/*/decisions.hex))

# Runs as name, gap percent, stall percent and seed
MQ_RUNS := random:30:30:1 full_rate:0:0:2 stalled:5:90:3

.PHONY: unit-mq

$(MQ_BUILD)/obj/mq_coder_tb: $(MQ_SOURCES)
	mkdir -p $(MQ_BUILD)
	verilator --lint-only -Wall --top-module mq_coder rtl/mq_table.sv rtl/mq_coder.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -Wno-SYNCASYNCNET -j 4 \
	  -Mdir $(MQ_BUILD)/obj --top-module mq_coder_tb -o mq_coder_tb $(MQ_SOURCES)

# Run every MQ and lane case in each run, and fail on a missing BENCH PASS
unit-mq: $(MQ_BUILD)/obj/mq_coder_tb
	@test -n "$(MQ_OWN_CASES)" || { echo "unit-mq: no cases in tests/cases/mq"; exit 1; }
	@failed=0; \
	for file in $(MQ_CASES); do \
	  folder=$$(dirname $$file); \
	  name=$$(basename $$(dirname $$folder))_$$(basename $$folder); \
	  for run in $(MQ_RUNS); do \
	    set -- $$(echo $$run | tr ':' ' '); \
	    log=$(MQ_BUILD)/$$name.$$1.log; \
	    if $(MQ_BUILD)/obj/mq_coder_tb +case=$$folder +gap=$$2 +stall=$$3 +verilator+seed+$$4 > $$log 2>&1 && \
	      grep -q '^BENCH PASS' $$log; then \
	      echo "unit-mq: $$name $$1: pass ($$(grep -c 'bytes match' $$log) codewords)"; \
	    else \
	      echo "unit-mq: $$name $$1: FAIL, see $$log"; \
	      tail -3 $$log; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0
