# Function checks of continuous integration

SIGNOFF_THREADS ?= 8

.PHONY: ci-model ci-function ci-checks ci-compact

ci: ci-model ci-function ci-checks ci-compact

# Regenerate and decode every test case
ci-model: model

# Lock, design, bench, coverage and mutants by the sign-off command, the register file's unit bench, the
# FLAGGED clear sweep, the CTRL collision sweep and the halt window sweep at 90 MHz, each with its planted faults,
# and the bench of release 1.7's change on the patched RTL and on the released RTL, where it must fail
ci-function: grade
	signoff run signoff/hsc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_THREADS)
	$(MAKE) unit-apb-regs unit-flag-clear unit-flag-clear-fault unit-halt-collision unit-halt-collision-fault \
	  unit-halt-sweep unit-halt-sweep-fault cycles-bench cycles-bench-fault

# Own checks on the stitched netlist, each also seen to fail on its broken copy, and the lane bench's fault runs
ci-checks: ci-flow
	$(MAKE) project-checks check-faults unit-lane-fault SCAN_NETLIST=build/flow/5_stitch.v

# The compact derivative's stitched placement: the floorplan check and sign-off's early run
ci-compact:
	$(MAKE) check-floorplan early PRODUCT=hsc_compact FLOW_OUT=build/flow-compact
