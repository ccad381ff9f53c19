# Reference model: vectors for the testbench and the model's own checks

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

.PHONY: vectors model-selftest

vectors:
	cd $(MODEL_DIR)/.. && $(PYTHON) -m model.vectors tests/cases

model-selftest:
	cd $(MODEL_DIR)/.. && $(PYTHON) -m model.selftest
