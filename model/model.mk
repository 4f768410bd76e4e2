MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODEL_SOURCES := $(addprefix $(MODEL_DIR)/,kingpost_model.py stimulus.py write_cases.py write_readpath_cases.py)
MODEL_CASES := tests/cases
PYTHON ?= python3

.PHONY: cases cases-check model-test

cases: $(MODEL_BUILD)/cases.log

$(MODEL_BUILD)/cases.log: $(MODEL_SOURCES)
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) $(MODEL_DIR)/write_cases.py --out $(MODEL_CASES) > $@.tmp
	$(PYTHON) $(MODEL_DIR)/write_readpath_cases.py --out $(MODEL_CASES) >> $@.tmp
	mv $@.tmp $@
	cat $@

cases-check:
	$(PYTHON) $(MODEL_DIR)/write_cases.py --check --out $(MODEL_CASES)
	$(PYTHON) $(MODEL_DIR)/write_readpath_cases.py --check --out $(MODEL_CASES)

model-test:
	$(PYTHON) $(MODEL_DIR)/test_model.py
