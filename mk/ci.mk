# Function checks of continuous integration

SIGNOFF_THREADS ?= 8

.PHONY: ci-model ci-function ci-checks

ci: ci-model ci-function ci-checks

# Regenerate and decode every test case
ci-model: model

# Lock, design, bench, coverage and mutants by the sign-off command, and lock, design and bench of the
# release 1.1 patch on its patched copy of the RTL and benches
ci-function: grade flag-irq-src
	signoff run signoff/hsc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_THREADS)
	signoff run signoff/hsc_flag_irq.toml --only lock,design,bench --out build/signoff/ci-flag-irq -j $(SIGNOFF_THREADS)
	$(MAKE) flag-irq-unit

# Own checks on the stitched netlist, each also seen to fail on its broken copy, and the lane bench's fault runs
ci-checks: ci-flow
	$(MAKE) project-checks check-faults unit-lane-fault SCAN_NETLIST=build/flow/5_stitch.v
