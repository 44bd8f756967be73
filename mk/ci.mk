# Function checks of continuous integration

SIGNOFF_THREADS ?= 8

.PHONY: ci-model ci-function ci-checks

ci: ci-model ci-function ci-checks

# Regenerate and decode every test case
ci-model: model

# Lock, design, bench, coverage and mutants by the sign-off command, the register file's unit bench, and the
# FLAGGED clear sweep with its planted faults; release 1.3's patched bench and unit benches, with the
# collision bench's planted fault
ci-function: grade
	signoff run signoff/hsc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_THREADS)
	$(MAKE) unit-apb-regs unit-flag-clear unit-flag-clear-fault
	$(MAKE) halt-src
	signoff run signoff/hsc_halt_on_error.toml --only lock,design,bench --out build/signoff/ci-halt-function -j $(SIGNOFF_THREADS)
	$(MAKE) halt-unit-apb-regs halt-unit-collision halt-unit-collision-fault

# Own checks on the stitched netlist, each also seen to fail on its broken copy, and the lane bench's fault runs
ci-checks: ci-flow
	$(MAKE) project-checks check-faults unit-lane-fault SCAN_NETLIST=build/flow/5_stitch.v
