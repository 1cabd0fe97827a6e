# Ronaldsay-FEQ build and checks. Recipes that call the design tools live in tools/*.mk.

SHELL := /bin/bash
BUILD := build
CONFIG := signoff/feq.toml
PYTHON ?= python3

.PHONY: all test model vectors synth floorplan place cts route final views signoff early equiv \
        check-floorplan check-route ci-layout equiv-final ci-signoff own-checks tools-present clean

all: eco eco1

# Release 1.1's build folder, which the layout's make include also names.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_CONFIG := signoff/feq_eco1.toml
ECO1_SYNTH_DIR := $(ECO1)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/feq.v
ECO1_SYNTH_DONE := $(ECO1_SYNTH_DIR)/done
FINGERPRINT_1_0 := $(abspath $(ECO1))/feq_1_0_fingerprint.txt
FINGERPRINT_OK := $(abspath $(ECO1))/fingerprint.ok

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

# The whole sign-off of release 1.0, then the own checks, the hand-off views and their read-back,
# from whatever the build holds; a clean checkout rebuilds everything first. Every part runs, and
# any failing fails the target. SIGNOFF_ARGS passes --record or --release.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8

signoff-1.0: eco
	rm -f $(BUILD)/signoff/feq.failed $(BUILD)/signoff/own.failed $(BUILD)/signoff/views.failed
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/feq || touch $(BUILD)/signoff/feq.failed
	$(MAKE) own-checks || touch $(BUILD)/signoff/own.failed
	$(MAKE) views-check || touch $(BUILD)/signoff/views.failed
	@for part in feq own views; do \
	  if [ -e $(BUILD)/signoff/$$part.failed ]; then echo "make signoff-1.0: the $$part part failed"; fail=1; fi; \
	done; exit $${fail:-0}

# Release 1.1: the 1.0 database is rebuilt and signed off, its fingerprint checked, the ECO
# applied and signed off as feq_eco1, and the own checks, views and read-back run on the ECO
# database. SIGNOFF_ARGS goes to both sign-offs and ECO1_SIGNOFF_ARGS to feq_eco1's alone, so that
# feq_eco1 can be recorded without recording 1.0 again.
ECO1_SIGNOFF_ARGS ?=

signoff: eco
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/*.failed
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/feq || touch $(BUILD)/signoff/feq.failed
	$(MAKE) eco1 || touch $(BUILD)/signoff/eco1.failed
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(ECO1_SIGNOFF_ARGS) --out $(BUILD)/signoff/feq_eco1 \
	  || touch $(BUILD)/signoff/feq_eco1.failed
	$(MAKE) eco1-own-checks || touch $(BUILD)/signoff/own.failed
	$(MAKE) eco1-views-check || touch $(BUILD)/signoff/views.failed
	@for part in feq eco1 feq_eco1 own views; do \
	  if [ -e $(BUILD)/signoff/$$part.failed ]; then echo "make signoff: the $$part part failed"; fail=1; fi; \
	done; exit $${fail:-0}

# RELEASE 1.1
# The 1.0 RTL, bench and model stay as they are, so that make rebuilds the 1.0 database. The
# changes of release 1.1 are patches in eco/, applied to a copy in the build folder. The copy's
# synthesis, by the 1.0 synthesis script, is what the ECO is derived from and checked against.

.PHONY: eco1-src eco1-model eco1-synth fingerprint eco1-ci-signoff eco1-check-route eco1-equiv signoff-1.0

# The copy is patched in a scratch folder, and only files whose content changed are copied over,
# so that a bench patch does not start synthesis and the ECO again.
$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)
	rm -rf $(ECO1)/patching
	mkdir -p $(ECO1)/patching $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1)/patching/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1)/patching -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO1)/patching && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(abspath $(ECO1_SRC))/$$file" || { mkdir -p "$(abspath $(ECO1_SRC))/$${file%/*}"; \
	    cp "$$file" "$(abspath $(ECO1_SRC))/$$file"; }; done
	rm -rf $(ECO1)/patching
	touch $@

ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(wildcard rtl/*.sv))
$(ECO1_RTL): $(ECO1_SRC)/patched ;

eco1-src: $(ECO1_SRC)/patched

eco1-model: $(ECO1_SRC)/patched
	$(PYTHON) $(ECO1_SRC)/model/test_feq_model.py
	$(PYTHON) $(ECO1_SRC)/model/make_vectors.py --check

# The patched synthesis is a reference for the ECO and for equivalence, and is never placed, so its
# own SLVT share is not held to the limit: the ECO database's share is (vt-share).
$(ECO1_SYNTH_DONE): $(ECO1_RTL) $(SYNTH_SDC) tools/synth.tcl
	$(MAKE) synth-netlist SYNTH_RTL="$$(ls $(ECO1_SRC)/rtl/*.sv | tr '\n' ' ')" \
	  SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST)
	touch $@

eco1-synth: $(ECO1_SYNTH_DONE)

# The rebuilt 1.0 database must be release-1's before the ECO starts.
$(FINGERPRINT_OK): $(FINGERPRINT_1_0) eco/feq_1_0.fingerprint
	@expected=$$(awk '$$1 == "sha256" { print $$2 }' eco/feq_1_0.fingerprint); \
	  found=$$(sha256sum $(FINGERPRINT_1_0) | cut -d ' ' -f 1); \
	  echo "1.0 database fingerprint $$found, release-1 $$expected"; \
	  if [ -z "$$expected" ] || [ "$$found" != "$$expected" ]; then \
	    rm -f $@; echo "The rebuilt 1.0 database differs from release-1's, so the ECO does not start."; exit 1; fi
	touch $@

fingerprint: $(FINGERPRINT_OK)

# The ECO database's netlist, scan chains stitched, against the patched RTL.
eco1-equiv: eco1
	$(MAKE) eqcheck EQCHECK_NETLIST=$(ECO1_FINAL_NETLIST) EQCHECK_SCAN=1 EQCHECK_DIR=$(ECO1)/eqcheck \
	  SYNTH_RTL="$$(ls $(ECO1_SRC)/rtl/*.sv | tr '\n' ' ')" SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_STAGES=$(ECO1_SYNTH_DIR)/stages

# Own checks, hand-off views and their read-back on the ECO database.
ECO1_CHECK_ARGS = SIM_RTL="$$(ls $(ECO1_SRC)/rtl/*.sv | tr '\n' ' ')" CHECKS_DIR=$(ECO1)/checks POWER_BENCH=$(ECO1_SRC)/tb/feq_tb.sv \
  FINAL_NETLIST=$(ECO1_FINAL_NETLIST) FINAL_DEF=$(ECO1_FINAL_DEF) SCAN_CHAINS=$(ECO1_SCAN_CHAINS) \
  ROUTE_REPORT_STAGE=6_final ROUTE_REPORT_RESULTS=$(ECO1_RESULTS) ROUTE_REPORT_DRC=$(ECO1_RESULTS)/eco1_drc.rpt \
  ROUTE_REPORT_DIR=$(ECO1_REPORTS)/route_report
ECO1_VIEW_ARGS = VIEW_ODB=$(ECO1_FINAL_ODB) VIEW_GDS=$(ECO1_FINAL_GDS) VIEW_CHAINS=$(ECO1_SCAN_CHAINS) \
  VIEWS=$(abspath $(ECO1))/views VIEWS_CHECK=$(abspath $(ECO1))/views_check

.PHONY: eco1-own-checks eco1-views eco1-views-check eco1-picture

eco1-own-checks: eco1
	$(MAKE) -k xcheck xcheck-netlist scan-shift scan-shift-faults idle-ratio vt-share route-report $(ECO1_CHECK_ARGS)

eco1-views: eco1
	$(MAKE) views $(ECO1_VIEW_ARGS)

eco1-views-check: eco1
	$(MAKE) views-check $(ECO1_VIEW_ARGS)

eco1-picture: eco1
	$(MAKE) final-picture FINAL_DEF=$(ECO1_FINAL_DEF) FINAL_PICTURE=$(ECO1_REPORTS)/overview.png

# The CI bars of release 1.1: its bench, the ECO stage and the routed ECO database.
eco1-ci-signoff: $(ECO1_SRC)/patched
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-eco1

eco1-check-route: eco1
	$(PYTHON) scripts/check_route.py --route-metrics $(FLOW_WORK)/logs/asap7/feq/base/5_2_route.json \
	  --final-metrics $(ECO1_LOGS)/6_report.json --def $(ECO1_FINAL_DEF) --drc-report $(ECO1_RESULTS)/eco1_drc.rpt

# CI ENTRY
test: model ci-signoff eco check-floorplan check-route ci-layout vt-share early equiv-final \
      eco1-model eco1-ci-signoff eco1 eco1-check-route eco1-equiv

clean:
	rm -rf $(BUILD)/*
