# Reference model and test cases

PYTHON ?= python3
MODEL_BUILD := build/model
MODEL_CASES := workload random worstcase framing core_reset owner_idle deadlock lane mq README.rst

.PHONY: model cases

# Write the committed test cases
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# Regenerate the cases in the build folder, require the committed ones to match, and decode each
model:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(MODEL_BUILD)/cases
	@for name in $(MODEL_CASES); do \
	  echo "compare tests/cases/$$name"; \
	  diff -r -q $(MODEL_BUILD)/cases/$$name tests/cases/$$name || { echo "FAIL: tests/cases/$$name is stale, run make cases"; exit 1; }; \
	done
	$(PYTHON) model/check_cases.py --cases tests/cases
