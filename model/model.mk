PYTHON ?= python3
CASES_DIR := tests/cases

.PHONY: cases check-cases check-model

cases:
	$(PYTHON) model/make_cases.py --out $(CASES_DIR)

# a fresh copy is compared with the committed one, the hand-written README aside
check-cases:
	@scratch=$$(mktemp -d) && \
	$(PYTHON) model/make_cases.py --out $$scratch --quiet && \
	diff -r -q -x README.rst -x floorplan_bad $(CASES_DIR) $$scratch; \
	status=$$?; rm -rf $$scratch; \
	if [ $$status -ne 0 ]; then echo "tests/cases differs from model/make_cases.py output"; fi; \
	exit $$status

check-model:
	$(PYTHON) model/test_model.py
