# Function checks of continuous integration

SIGNOFF_THREADS ?= 8

.PHONY: ci-model ci-function

ci: ci-model ci-function

# Regenerate and decode every test case
ci-model: model

# Bench, lock, design and mutants by the sign-off command
ci-function: grade
	signoff run signoff/hsc.toml --only lock,design,bench,mutants --out build/signoff/ci-function -j $(SIGNOFF_THREADS)
