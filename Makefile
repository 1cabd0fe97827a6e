# Ronaldsay-FEQ build and checks. Recipes that call the design tools live in tools/*.mk.

SHELL := /bin/bash
BUILD := build
CONFIG := signoff/feq.toml
PYTHON ?= python3

.PHONY: all test model vectors synth floorplan place cts route final views signoff early equiv \
        check-floorplan ci-signoff tools-present clean

all: final

include $(sort $(wildcard tools/*.mk))

# MODEL
model:
	$(PYTHON) model/test_feq_model.py
	$(PYTHON) model/make_vectors.py --check

vectors:
	$(PYTHON) model/make_vectors.py

# SIGN-OFF
# The functional checks that CI runs on every landing.
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --chains $(SCAN_CHAINS)

signoff: final
	signoff run $(CONFIG)

# CI ENTRY
test: model ci-signoff place check-floorplan early equiv

clean:
	rm -rf $(BUILD)/*
