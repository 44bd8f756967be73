# Simulator commands of the top-level testbench

ifndef BENCH_RUNS
include mk/bench.mk
endif

BENCH_SIMULATOR_BUILD := $(BENCH_BUILD)/simulator
BENCH_SIMULATOR_RUN = poppy sim --threads 4 --build-threads 4 --cache $(BENCH_SIMULATOR_BUILD)/cache \
  -f $(BENCH_CELLS) -f $(BENCH_RTL_LIST) $(BENCH_SOURCES) --top hsc_tb
BENCH_SIMULATOR_INPUTS = $(BENCH_RTL_LIST) $(BENCH_RTL_FILES) $(BENCH_SOURCES) $(BENCH_CELLS)

.PHONY: bench-simulator $(addprefix bench-simulator-,$(BENCH_RUNS))

# Run every run in the four-state simulator, then fail if any failed
bench-simulator: $(BENCH_SIMULATOR_INPUTS)
	@mkdir -p $(BENCH_SIMULATOR_BUILD); \
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(call bench_run,$(BENCH_SIMULATOR_BUILD),$(BENCH_SIMULATOR_RUN)); \
	done; \
	if [ $$failed -ne 0 ]; then \
	  echo "bench-simulator: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	  exit 1; \
	fi; \
	echo "bench-simulator: all $(words $(BENCH_RUNS)) runs pass"

$(addprefix bench-simulator-,$(BENCH_RUNS)): bench-simulator-%: $(BENCH_SIMULATOR_INPUTS)
	@mkdir -p $(BENCH_SIMULATOR_BUILD); \
	failed=0; \
	run=$*; \
	$(call bench_run,$(BENCH_SIMULATOR_BUILD),$(BENCH_SIMULATOR_RUN)); \
	test $$failed -eq 0
