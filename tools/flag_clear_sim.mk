# Simulator command of the FLAGGED clear bench

FLAG_CLEAR_SIMULATOR_RUN = poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --cache $(FLAG_CLEAR_BUILD)/simulator/cache

.PHONY: unit-flag-clear-simulator

# Run the bench in the four-state simulator, with the kit's clock gate model
unit-flag-clear-simulator: $(FLAG_CLEAR_SOURCES) tb/sim_cells.f
	mkdir -p $(FLAG_CLEAR_BUILD)/simulator
	status=0; $(FLAG_CLEAR_SIMULATOR_RUN) -f tb/sim_cells.f $(FLAG_CLEAR_SOURCES) --top flag_clear_tb \
	  > $(FLAG_CLEAR_BUILD)/simulator/run.log 2>&1 || status=$$?; \
	  cat $(FLAG_CLEAR_BUILD)/simulator/run.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(FLAG_CLEAR_BUILD)/simulator/run.log
