# Top-level testbench runs

BENCH_RUNS := workload random backpressure paced framing core_reset apb_reset registers worstcase owner_idle deadlock lane_cycles
BENCH_BUILD := build/bench
BENCH_BINARY := $(BENCH_BUILD)/obj/hsc_tb
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 11.111
BENCH_RTL_LIST := rtl/files.f
BENCH_RTL_FILES = $(shell sed -e 's#//.*##' -e 's/\#.*//' $(BENCH_RTL_LIST) 2>/dev/null \
  | tr -s ' \t' '\n' | grep -v '^[-+]' | grep .)
BENCH_SOURCES := tb/hsc_tb_pkg.sv tb/hsc_tb.sv

# The kit's clock gate and SRAM models, read from the kit at run time
BENCH_CELLS ?= tb/sim_cells.f

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

# Build the bench on the RTL
$(BENCH_BINARY): $(BENCH_RTL_LIST) $(BENCH_RTL_FILES) $(BENCH_SOURCES) $(BENCH_CELLS)
	mkdir -p $(BENCH_BUILD)
	@echo "bench: build in $(BENCH_BUILD)/obj, log in $(BENCH_BUILD)/build.log"
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module hsc_tb \
	  -Mdir $(BENCH_BUILD)/obj -o hsc_tb -f $(BENCH_CELLS) -f $(BENCH_RTL_LIST) $(BENCH_SOURCES) \
	  > $(BENCH_BUILD)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_BUILD)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# Run one run, time it and judge it by its last line: $(1) log folder, $(2) command before the plusargs
define bench_run
	log=$(1)/$$run.log; \
	start=$$(date +%s%N); \
	status=0; \
	$(2) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	verdict=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	  echo "bench $$run: pass in $$milliseconds ms"; \
	else \
	  echo "bench $$run: FAIL in $$milliseconds ms, see $$log"; \
	  grep -m 1 '^MISMATCH' $$log || true; \
	  grep -m 1 '^BENCH FAIL' $$log || tail -n 3 $$log; \
	  failed=$$((failed + 1)); \
	fi; \
	grep '^FIGURE' $$log | sed 's/^/  /' || true
endef

# Run every run, then fail if any failed
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(call bench_run,$(BENCH_BUILD),$(BENCH_BINARY)); \
	done; \
	if [ $$failed -ne 0 ]; then \
	  echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	  exit 1; \
	fi; \
	echo "bench: all $(words $(BENCH_RUNS)) runs pass"

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	@failed=0; \
	run=$*; \
	$(call bench_run,$(BENCH_BUILD),$(BENCH_BINARY)); \
	test $$failed -eq 0
