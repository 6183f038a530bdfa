# Reference model and case files

MODEL_SOURCES := $(wildcard model/*.py)
CASE_NAMES := clean limit beyond slip coast cut

.PHONY: cases model-test

cases: $(foreach name,$(CASE_NAMES),tests/cases/$(name)/expected.hex)

# write channel.hex, expected.hex, length.hex and status.hex of one case
tests/cases/%/expected.hex: $(MODEL_SOURCES)
	python3 model/scarba_model.py cases --out tests/cases $*

model-test: cases
	python3 tests/model/run_tests.py
