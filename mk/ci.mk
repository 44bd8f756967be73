# Function checks of continuous integration

SIGNOFF_THREADS ?= 8

.PHONY: ci-model ci-function ci-checks

ci: ci-model ci-function ci-checks

# Regenerate and decode every test case
ci-model: model

# Lock, design, bench, coverage and mutants by the sign-off command, the register file's unit bench, and the
# FLAGGED clear sweep and the CTRL collision sweep, each with its planted faults
ci-function: grade
	signoff run signoff/hsc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_THREADS)
	$(MAKE) unit-apb-regs unit-flag-clear unit-flag-clear-fault unit-halt-collision unit-halt-collision-fault

# Own checks on the stitched netlist, each also seen to fail on its broken copy, and the lane bench's fault runs
ci-checks: ci-flow
	$(MAKE) project-checks check-faults unit-lane-fault SCAN_NETLIST=build/flow/5_stitch.v
