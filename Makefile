# Ronaldsay-FEQ build and checks. Recipes that call the design tools live in tools/*.mk.

SHELL := /bin/bash
BUILD := build
CONFIG := signoff/feq.toml
PYTHON ?= python3

.PHONY: all test model vectors synth floorplan place cts route final views signoff early equiv \
        check-floorplan check-route ci-layout equiv-final ci-signoff own-checks tools-present clean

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
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --chains $(SCAN_CHAINS)

# The CI bars on the routed design: router DRC, setup and hold at the flow's last report, opens.
check-route: eco
	$(PYTHON) scripts/check_route.py --route-metrics $(FLOW_WORK)/logs/asap7/feq/base/5_2_route.json \
	  --final-metrics $(FLOW_WORK)/logs/asap7/feq/eco/6_report.json --def $(FINAL_DEF)

# The sign-off command's own layout checks on the routed design: legal placement, legal macros that
# reach the grid, and every supply pin on a supply net that can be fed.
ci-layout: eco
	signoff run $(CONFIG) --only placement,macros,grid --out $(BUILD)/signoff/ci-layout

# The routed netlist, scan chains stitched, against the RTL.
equiv-final: eco
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_SCAN=1

# The project's own checks of what sign-off does not measure, on the routed design: the X check
# of the control outputs on the RTL and the routed netlist, a shift through every scan chain with
# every flop's place checked, the same shift on faulty chain files, the idle ratio, the SLVT share,
# and the routed block's slack, skew, insertion delay and utilization.
own-checks: eco
	$(MAKE) -k xcheck xcheck-netlist scan-shift scan-shift-faults idle-ratio vt-share route-report \
	  ROUTE_REPORT_STAGE=6_final ROUTE_REPORT_RESULTS=$(ECO_RESULTS) ROUTE_REPORT_DRC=$(ECO_RESULTS)/eco_drc.rpt

# The whole sign-off, then the own checks, the hand-off views and their read-back, from whatever
# the build holds; a clean checkout rebuilds everything first. Every part runs, and any failing
# fails the target. SIGNOFF_ARGS passes --record or --release.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8

signoff: eco
	rm -f $(BUILD)/signoff/feq.failed $(BUILD)/signoff/own.failed $(BUILD)/signoff/views.failed
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/feq || touch $(BUILD)/signoff/feq.failed
	$(MAKE) own-checks || touch $(BUILD)/signoff/own.failed
	$(MAKE) views-check || touch $(BUILD)/signoff/views.failed
	@for part in feq own views; do \
	  if [ -e $(BUILD)/signoff/$$part.failed ]; then echo "make signoff: the $$part part failed"; fail=1; fi; \
	done; exit $${fail:-0}

# CI ENTRY
test: model ci-signoff eco check-floorplan check-route ci-layout vt-share early equiv-final

clean:
	rm -rf $(BUILD)/*
