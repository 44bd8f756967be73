# Front end unit testbench

FRONT_BUILD := build/unit/front
FRONT_UNITS := rtl/stream_in.sv rtl/spectral_predictor.sv rtl/lifting_datapath.sv rtl/lifting_engine.sv \
  rtl/plane_loader.sv rtl/tile_scheduler.sv
FRONT_SOURCES := rtl/hsc_pkg.sv rtl/clock_gate.sv rtl/sram_512x32.sv $(FRONT_UNITS) tb/unit/front_end_tb.sv
FRONT_CASES := random lanes edges framing reset

# X from the macro models and unreset bench state becomes random values, so a read taken in the wrong cycle fails.
# Runs as name, case, input gap percent, lane cycles (least and most), ENABLE-off rate per 1000 cycles and seed
FRONT_RUNS := random:random:0:100:3000:0:1 random_gaps:random:30:100:3000:0:2 \
  lanes_slow:lanes:0:2000:14000:0:3 lanes_fast:lanes:10:10:200:0:4 \
  edges:edges:0:100:3000:0:5 framing:framing:0:100:3000:0:6 framing_enable:framing:0:100:2000:300:7 random_enable:random:10:100:2000:100:8 \
  reset:reset:0:100:2000:0:9 reset_gaps:reset:20:1000:5000:50:10

.PHONY: unit-front front-cases

# Write the committed front end cases from the reference model
front-cases:
	python3 tests/front/make_front_cases.py --out tests/cases/front

$(FRONT_BUILD)/obj/front_end_tb: $(FRONT_SOURCES) tb/sim_cells.f
	mkdir -p $(FRONT_BUILD)
	for unit in stream_in spectral_predictor lifting_engine plane_loader tile_scheduler; do \
	  verilator --lint-only -Wall -Wno-SYNCASYNCNET -Wno-UNUSEDPARAM -f tb/sim_cells.f --top-module $$unit \
	    rtl/hsc_pkg.sv rtl/clock_gate.sv $(FRONT_UNITS) || exit 1; \
	done
	verilator --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-SYNCASYNCNET -j 4 -f tb/sim_cells.f \
	  -Mdir $(FRONT_BUILD)/obj --top-module front_end_tb -o front_end_tb $(FRONT_SOURCES)

# Regenerate the cases, require the committed ones to match, then run each and fail on a missing BENCH PASS
unit-front: $(FRONT_BUILD)/obj/front_end_tb
	rm -rf $(FRONT_BUILD)/cases
	python3 tests/front/make_front_cases.py --out $(FRONT_BUILD)/cases
	@for name in $(FRONT_CASES); do \
	  diff -r -q $(FRONT_BUILD)/cases/$$name tests/cases/front/$$name || { echo "unit-front: tests/cases/front/$$name is stale, run make front-cases"; exit 1; }; \
	done
	@failed=0; \
	for run in $(FRONT_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  log=$(FRONT_BUILD)/$$1.log; \
	  if $(FRONT_BUILD)/obj/front_end_tb +case=tests/cases/front/$$2 +gap=$$3 +lane_min=$$4 +lane_max=$$5 \
	      +enable_off=$$6 +verilator+seed+$$7 +verilator+rand+reset+2 > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "unit-front: $$1: pass ($$(grep -c 'words differ' $$log) tiles)"; \
	    grep 'cycles per tile\|waited\|at least' $$log | sed 's/^front_end_tb:/  /' || true; \
	  else \
	    echo "unit-front: $$1: FAIL, see $$log"; \
	    tail -5 $$log; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
