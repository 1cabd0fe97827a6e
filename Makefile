# Ronaldsay-FEQ build and checks. Recipes that call the design tools live in tools/*.mk.

SHELL := /bin/bash
BUILD := build
CONFIG := signoff/feq.toml
PYTHON ?= python3

.PHONY: all test model vectors synth floorplan place cts route final views signoff early equiv \
        check-floorplan check-route equiv-final ci-signoff tools-present clean

all: eco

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

# The CI bars on the routed design: router DRC, setup and hold at the flow's last report, opens.
check-route: eco
	$(PYTHON) scripts/check_route.py --route-metrics $(FLOW_WORK)/logs/asap7/feq/base/5_2_route.json \
	  --final-metrics $(FLOW_WORK)/logs/asap7/feq/base/6_report.json --def $(FINAL_DEF)

# The routed netlist, scan chains stitched, against the RTL.
equiv-final: eco
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_SCAN=1

signoff: eco
	signoff run $(CONFIG)

# CI ENTRY
test: model ci-signoff eco check-floorplan check-route early equiv-final

clean:
	rm -rf $(BUILD)/*
