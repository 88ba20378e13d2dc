PYTHON ?= python3
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CASES ?= $(ROOT)/tests/cases

.PHONY: check test vectors

check: test
	cd $(ROOT) && $(PYTHON) model/vsb_model.py --check $(CASES)

test:
	cd $(ROOT)/model && $(PYTHON) -m unittest -q test_vsb_model

vectors:
	cd $(ROOT) && $(PYTHON) model/vsb_model.py --write tests/cases
