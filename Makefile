# Ronaldsay-FEQ build and checks. Recipes that call the design tools live in tools/*.mk.

SHELL := /bin/bash
BUILD := build
CONFIG := signoff/feq.toml
PYTHON ?= python3

.PHONY: power-breakdown all test model vectors synth floorplan place cts route final views signoff early equiv \
        check-floorplan check-floorplan-unchained check-route ci-layout equiv-final ci-signoff own-checks tools-present clean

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

# A layout variant with an outline of its own names its settings file.
FLOORPLAN_CHECK_CONFIG ?= flow/config.mk

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config $(FLOORPLAN_CHECK_CONFIG) --chains $(SCAN_CHAINS)

# The same check must fail on the placed design with one flop added outside every chain.
check-floorplan-unchained: place
	awk '/^COMPONENTS / && !done { print "COMPONENTS " $$2 + 1 " ;"; \
	  print "- unchained_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 30000 ) N ;"; done = 1; next } { print }' \
	  $(PLACED_DEF) > $(BUILD)/unchained.def
	! $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/unchained.def --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --config $(FLOORPLAN_CHECK_CONFIG) --chains $(SCAN_CHAINS) > $(BUILD)/unchained.txt
	grep 'FAIL  every flop chained' $(BUILD)/unchained.txt | grep -q 'unchained: unchained_flop'
	echo "check-floorplan fails on a flop outside every chain, as it must"

# The CI bars on the routed design: router DRC, setup and hold at the flow's last report, opens.
check-route: eco
	$(PYTHON) scripts/check_route.py --route-metrics $(FLOW_LOGS)/5_2_route.json \
	  --final-metrics $(ECO_LOGS)/6_report.json --def $(FINAL_DEF)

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

# SIGN-OFF OF EACH RELEASE
# Each release is signed off with its own checks, hand-off views and their read-back, from the
# build, which a clean checkout makes first. Every part runs, and any failing fails the target.
# SIGNOFF_ARGS (--release) goes to every release, and SIGNOFF_1_0_ARGS to SIGNOFF_1_11_ARGS
# (--record) to one alone, so that recording one release leaves the others' rows as they are.
SIGNOFF_ARGS ?=
SIGNOFF_1_0_ARGS ?=
SIGNOFF_1_1_ARGS ?=
SIGNOFF_1_2_ARGS ?=
SIGNOFF_1_3_ARGS ?=
SIGNOFF_1_4_ARGS ?=
SIGNOFF_1_5_ARGS ?=
SIGNOFF_1_6_ARGS ?=
SIGNOFF_1_7_ARGS ?=
SIGNOFF_1_8_ARGS ?=
SIGNOFF_1_9_ARGS ?=
SIGNOFF_1_10_ARGS ?=
SIGNOFF_1_11_ARGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_MARKS := $(BUILD)/signoff/marks

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6 signoff-1.7 signoff-1.8 \
        signoff-1.9 signoff-1.10 signoff-1.11

signoff-1.0: eco
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/1.0-*
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_1_0_ARGS) --out $(BUILD)/signoff/feq \
	  || touch $(SIGNOFF_MARKS)/1.0-signoff
	$(MAKE) own-checks || touch $(SIGNOFF_MARKS)/1.0-own-checks
	$(MAKE) views-check || touch $(SIGNOFF_MARKS)/1.0-views
	@$(call report_parts,1.0)

# Release 1.1: the 1.0 database is rebuilt, its fingerprint checked, and the ECO applied.
signoff-1.1: eco1
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/1.1-*
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_1_1_ARGS) --out $(BUILD)/signoff/feq_eco1 \
	  || touch $(SIGNOFF_MARKS)/1.1-signoff
	$(MAKE) eco1-own-checks || touch $(SIGNOFF_MARKS)/1.1-own-checks
	$(MAKE) eco1-views-check || touch $(SIGNOFF_MARKS)/1.1-views
	@$(call report_parts,1.1)

# Release 1.2: the 1.525 GHz grade, built from synthesis. Its boundary is held to the 1.1 database.
signoff-1.2: eco1 g1525
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/1.2-*
	signoff run $(G1525_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_1_2_ARGS) --out $(BUILD)/signoff/feq_1525 \
	  || touch $(SIGNOFF_MARKS)/1.2-signoff
	$(MAKE) g1525-own-checks || touch $(SIGNOFF_MARKS)/1.2-own-checks
	$(MAKE) g1525-views-check || touch $(SIGNOFF_MARKS)/1.2-views
	@$(call report_parts,1.2)

# Release 1.3: the spare-cell base, built from synthesis. Its boundary is held to the 1.2 database.
signoff-1.3: g1525 spare
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/1.3-*
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_1_3_ARGS) --out $(BUILD)/signoff/feq_spare \
	  || touch $(SIGNOFF_MARKS)/1.3-signoff
	$(MAKE) spare-own-checks || touch $(SIGNOFF_MARKS)/1.3-own-checks
	$(MAKE) spare-views-check || touch $(SIGNOFF_MARKS)/1.3-views
	@$(call report_parts,1.3)

# Release 1.4: the metal-only ECO on the 1.3 database.
signoff-1.4: spare metal1
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/1.4-*
	signoff run $(METAL1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_1_4_ARGS) --out $(BUILD)/signoff/feq_metal1 \
	  || touch $(SIGNOFF_MARKS)/1.4-signoff
	$(MAKE) metal1-own-checks || touch $(SIGNOFF_MARKS)/1.4-own-checks
	$(MAKE) metal1-views-check || touch $(SIGNOFF_MARKS)/1.4-views
	@$(call report_parts,1.4)

# Release 1.5: the 1.475 GHz block in the compact outline, built from synthesis. Its ports and pin
# order are held to the 1.1 database.
signoff-1.5: eco1 compact
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/1.5-*
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_1_5_ARGS) --out $(BUILD)/signoff/feq_compact \
	  || touch $(SIGNOFF_MARKS)/1.5-signoff
	$(MAKE) compact-own-checks || touch $(SIGNOFF_MARKS)/1.5-own-checks
	$(MAKE) compact-views-check || touch $(SIGNOFF_MARKS)/1.5-views
	@$(call report_parts,1.5)

# Release 1.6: the delay buffer in single-port SRAM, built from the synthesis of its patched RTL.
# Its ports and pin order are held to the 1.1 database.
signoff-1.6: eco1 sram
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/1.6-*
	signoff run $(SRAM_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_1_6_ARGS) --out $(BUILD)/signoff/feq_sram \
	  || touch $(SIGNOFF_MARKS)/1.6-signoff
	$(MAKE) sram-own-checks || touch $(SIGNOFF_MARKS)/1.6-own-checks
	$(MAKE) sram-views-check || touch $(SIGNOFF_MARKS)/1.6-views
	@$(call report_parts,1.6)

# Release 1.7: 1.6 with its clock tree built again. Its ports, pins, outline and top grid layers
# are held to the 1.6 database.
signoff-1.7: sram sram2
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/1.7-*
	signoff run $(SRAM2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_1_7_ARGS) --out $(BUILD)/signoff/feq_sram2 \
	  || touch $(SIGNOFF_MARKS)/1.7-signoff
	$(MAKE) sram2-own-checks || touch $(SIGNOFF_MARKS)/1.7-own-checks
	$(MAKE) sram2-views-check || touch $(SIGNOFF_MARKS)/1.7-views
	@$(call report_parts,1.7)

# Release 1.8: 1.7's block with the core reset kept off the memory write enables, synthesized and
# laid out again. Its ports, pins, outline and top grid layers are held to the 1.7 database.
signoff-1.8: sram2 sram3
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/1.8-*
	signoff run $(SRAM3_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_1_8_ARGS) --out $(BUILD)/signoff/feq_sram3 \
	  || touch $(SIGNOFF_MARKS)/1.8-signoff
	$(MAKE) sram3-own-checks || touch $(SIGNOFF_MARKS)/1.8-own-checks
	$(MAKE) sram3-views-check || touch $(SIGNOFF_MARKS)/1.8-views
	@$(call report_parts,1.8)

# Releases 1.9, 1.10 and 1.11: 1.1, 1.5 and 1.4 with the core reset kept off the memory write
# enables, each an ECO on its line's routed database, which holds its frozen start.
signoff-1.9: eco1 eco2
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/1.9-*
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_1_9_ARGS) --out $(BUILD)/signoff/feq_eco2 \
	  || touch $(SIGNOFF_MARKS)/1.9-signoff
	$(MAKE) eco2-own-checks || touch $(SIGNOFF_MARKS)/1.9-own-checks
	$(MAKE) eco2-views-check || touch $(SIGNOFF_MARKS)/1.9-views
	@$(call report_parts,1.9)

signoff-1.10: compact compact2
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/1.10-*
	signoff run $(COMPACT2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_1_10_ARGS) --out $(BUILD)/signoff/feq_compact2 \
	  || touch $(SIGNOFF_MARKS)/1.10-signoff
	$(MAKE) compact2-own-checks || touch $(SIGNOFF_MARKS)/1.10-own-checks
	$(MAKE) compact2-views-check || touch $(SIGNOFF_MARKS)/1.10-views
	@$(call report_parts,1.10)

signoff-1.11: metal1 metal2
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/1.11-*
	signoff run $(METAL2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_1_11_ARGS) --out $(BUILD)/signoff/feq_metal2 \
	  || touch $(SIGNOFF_MARKS)/1.11-signoff
	$(MAKE) metal2-own-checks || touch $(SIGNOFF_MARKS)/1.11-own-checks
	$(MAKE) metal2-views-check || touch $(SIGNOFF_MARKS)/1.11-views
	@$(call report_parts,1.11)

# The releases run as five chains side by side (1.0, 1.1 then 1.9; 1.2 then 1.10; 1.3, 1.4 then 1.11;
# 1.5 then 1.8; 1.6 then 1.7). The databases are built first, each line a make of its own, since
# the layout's own make may not run in parallel with itself; the 1.1 and 1.9 syntheses, which 1.1
# and 1.5, and 1.9 and 1.10, both read, are made before them. Then the chains sign off, the 1.2,
# 1.5 and 1.6 chains reading the 1.1 database, the 1.3 chain the 1.2 database, 1.8 the 1.7 database
# and 1.9, 1.10 and 1.11 their bases for their frozen starts. Each sign-off run takes
# SIGNOFF_CHAIN_JOBS jobs and each layout its fixed thread count, so results do not depend on the
# schedule. A failing release never stops another from being signed off.
SIGNOFF_CHAIN_JOBS ?= 4
SIGNOFF_RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.7 1.8 1.9 1.10 1.11
SIGNOFF_CHAIN = $(MAKE) -j1 SIGNOFF_JOBS=$(SIGNOFF_CHAIN_JOBS)

signoff:
	rm -rf $(SIGNOFF_MARKS)
	$(MAKE) -j1 eco1-synth eco2-synth
	{ $(MAKE) -j1 eco1 && $(MAKE) -j1 eco2; } & $(MAKE) -j1 g1525 & { $(MAKE) -j1 metal1 && $(MAKE) -j1 metal2; } & \
	  { $(MAKE) -j1 compact && $(MAKE) -j1 compact2; } & { $(MAKE) -j1 sram && $(MAKE) -j1 sram2; } & $(MAKE) -j1 sram3 & wait
	{ $(SIGNOFF_CHAIN) signoff-1.0; $(SIGNOFF_CHAIN) signoff-1.1; $(SIGNOFF_CHAIN) signoff-1.9; } & \
	  { $(SIGNOFF_CHAIN) signoff-1.2; $(SIGNOFF_CHAIN) signoff-1.10; } & \
	  { $(SIGNOFF_CHAIN) signoff-1.3; $(SIGNOFF_CHAIN) signoff-1.4; $(SIGNOFF_CHAIN) signoff-1.11; } & \
	  { $(SIGNOFF_CHAIN) signoff-1.5; $(SIGNOFF_CHAIN) signoff-1.8; } & \
	  { $(SIGNOFF_CHAIN) signoff-1.6; $(SIGNOFF_CHAIN) signoff-1.7; } & wait
	@failed=""; for release in $(SIGNOFF_RELEASES); do \
	  if [ -e $(SIGNOFF_MARKS)/$$release-passed ]; then echo "make signoff: release $$release passed"; \
	  else echo "make signoff: release $$release failed or did not run"; failed="$$failed $$release"; fi; done; \
	  [ -z "$$failed" ]

report_parts = failed=$$(ls $(SIGNOFF_MARKS) | sed -n 's/^$(1)-//p'); \
  if [ -n "$$failed" ]; then echo "make signoff-$(1): failed parts:" $$failed; exit 1; fi; \
  touch $(SIGNOFF_MARKS)/$(1)-passed; echo "make signoff-$(1): every part passed"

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
	$(MAKE) equiv EQUIV_NETLIST=$(ECO1_FINAL_NETLIST) EQUIV_SCAN=1 EQUIV_DIR=$(ECO1)/equiv \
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
	$(PYTHON) scripts/check_route.py --route-metrics $(FLOW_LOGS)/5_2_route.json \
	  --final-metrics $(ECO1_LOGS)/6_report.json --def $(ECO1_FINAL_DEF) --drc-report $(ECO1_RESULTS)/eco1_drc.rpt

# RELEASE 1.2: THE 1.525 GHZ SPEED GRADE
# The grade starts from the 1.1 RTL (the 1.0 RTL with eco/'s patches) with the patches of
# grade_1525/ on top, in a copy of its own, and is built from synthesis in a build folder of its
# own with its own constraints and layout settings, as the layout variants g1525 and g1525_eco.
G1525 := $(BUILD)/g1525
G1525_SRC := $(G1525)/src
G1525_PATCHES := $(sort $(wildcard grade_1525/*.patch))
G1525_CONFIG := signoff/feq_1525.toml
G1525_SRC_RTL = $$(ls $(abspath $(G1525_SRC))/rtl/*.sv | tr '\n' ' ')

.PHONY: g1525-src g1525-model g1525-synth g1525-place g1525-global-route g1525-stage-report g1525-place-report g1525-route g1525 g1525-ci-signoff g1525-early \
        g1525-check-route g1525-equiv g1525-own-checks g1525-views g1525-views-check g1525-picture g1525-host-update-656 signoff-1.1 signoff-1.2

$(G1525_SRC)/patched: $(ECO1_PATCHES) $(G1525_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)
	rm -rf $(G1525)/patching
	mkdir -p $(G1525)/patching $(G1525_SRC)
	cp -r rtl tb model tests $(G1525)/patching/
	for patch in $(ECO1_PATCHES) $(G1525_PATCHES); do \
	  patch -d $(G1525)/patching -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(G1525)/patching && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(abspath $(G1525_SRC))/$$file" || { mkdir -p "$(abspath $(G1525_SRC))/$${file%/*}"; \
	    cp "$$file" "$(abspath $(G1525_SRC))/$$file"; }; done
	rm -rf $(G1525)/patching
	touch $@

# Sign-off's own parasitics of the grade's routed database, before its ECO round, which repairs from
# them: the parasitics check alone, on the layout variant that the round starts from.
ifneq ($(ECO_SIGNOFF_PARASITICS),)
$(ECO_SIGNOFF_PARASITICS)/SS.spef $(ECO_SIGNOFF_PARASITICS)/FF.spef &: $(FLOW_RESULTS)/6_final.odb $(CONFIG)
	signoff run $(CONFIG) -D layout=$(FLOW_BASE_VARIANT) --only parasitics -j $(SIGNOFF_JOBS) \
	  --out $(abspath $(ECO_SIGNOFF_PARASITICS)/..) > $(abspath $(BUILD))/signoff_routed_parasitics.log 2>&1 \
	  || { tail -n 5 $(abspath $(BUILD))/signoff_routed_parasitics.log; exit 1; }
	test -s $(ECO_SIGNOFF_PARASITICS)/SS.spef -a -s $(ECO_SIGNOFF_PARASITICS)/FF.spef
endif

g1525-src: $(G1525_SRC)/patched

g1525-model: $(G1525_SRC)/patched
	$(PYTHON) $(G1525_SRC)/model/test_feq_model.py
	$(PYTHON) $(G1525_SRC)/model/make_vectors.py --check

# Every layout target of the grade runs in a make of its own over the grade's build folder.
G1525_MAKE = $(MAKE) --no-print-directory BUILD=$(G1525) CONFIG=$(G1525_CONFIG) \
  FLOW_CONFIG=$(abspath flow/grade_1525.mk) FLOW_BASE_VARIANT=g1525 FLOW_ECO_VARIANT=g1525_eco \
  ECO_SCRIPT=flow/eco_1525.tcl ECO_SIGNOFF_PARASITICS=$(abspath $(G1525))/signoff/routed/parasitics \
  FUNC_SDC=constraints/feq_1525_func.sdc SHIFT_SDC=constraints/feq_1525_shift.sdc \
  SYNTH_SDC=constraints/feq_1525_func.sdc FLOW_SDC=$(abspath constraints/feq_1525_flow.sdc) \
  SYNTH_RTL="$(G1525_SRC_RTL)" SIM_RTL="$(G1525_SRC_RTL)" POWER_BENCH=$(G1525_SRC)/tb/feq_tb.sv \
  POWER_DESIGN=grade_1525/design.json POWER_CONSTRAINTS=constraints/feq_1525_func.sdc

g1525-synth: $(G1525_SRC)/patched
	$(G1525_MAKE) synth

g1525-place: g1525-synth
	$(G1525_MAKE) place

g1525-route: g1525-synth
	$(G1525_MAKE) route

g1525-global-route: g1525-synth
	$(G1525_MAKE) global-route

g1525-stage-report:
	$(G1525_MAKE) stage-report

g1525-place-report: g1525-place
	$(G1525_MAKE) place-report

g1525: g1525-synth
	$(G1525_MAKE) eco

# Checks of the grade, each the 1.0 target run over the grade's build.
g1525-ci-signoff: $(G1525_SRC)/patched
	$(G1525_MAKE) ci-signoff

g1525-early: g1525-synth
	$(G1525_MAKE) early

g1525-check-route: g1525
	$(G1525_MAKE) check-route

g1525-equiv: g1525
	$(G1525_MAKE) equiv-final

g1525-own-checks: g1525
	$(G1525_MAKE) own-checks

g1525-views: g1525
	$(G1525_MAKE) views

g1525-views-check: g1525
	$(G1525_MAKE) views-check

g1525-picture: g1525
	$(G1525_MAKE) final-picture

# The host_update run of the locked bench at exactly 656 ps, a listed miss. The bench puts cfg_clk
# edges on even picoseconds and core_clk rising edges on odd ones so that the two never meet, but at
# 656 ps the rising edges fall on even picoseconds and one in 625 meets a cfg_clk edge. At this clock
# ratio the run lands no host write before the update read, which it needs to cover that case, and
# fails on that alone, with its data and ordering checks passing. The configuration runs at 654 ps.
g1525-host-update-656: $(G1525_SRC)/patched
	$(G1525_MAKE) bench-run BENCH_DIR=$(G1525_SRC)/tb BENCH_ARGS="+test=host_update +seed=5 +period_ns=0.656"

# RELEASE 1.3: THE SPARE-CELL BASE
# The base takes the grade's sources (the 1.1 RTL) with the patches of spare/ on top, in a copy of
# its own: the revision field's tie cells and a few kept nets. It is laid out by the grade's flow
# with the spare step added (flow/spare.mk), as the layout variants spare and spare_eco.
SPARE := $(BUILD)/spare
SPARE_SRC := $(SPARE)/src
SPARE_PATCHES := $(sort $(wildcard spare/*.patch))
SPARE_CONFIG := signoff/feq_spare.toml
SPARE_SRC_RTL = $$(ls $(abspath $(SPARE_SRC))/rtl/*.sv | tr '\n' ' ')

.PHONY: spare-src spare-model spare-synth spare-place spare-global-route spare-route spare spare-ci-signoff spare-early \
        spare-check-floorplan spare-check-route spare-equiv spare-own-checks spare-report spare-report-missing spare-views spare-views-check spare-picture signoff-1.3

$(SPARE_SRC)/patched: $(ECO1_PATCHES) $(G1525_PATCHES) $(SPARE_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)
	rm -rf $(SPARE)/patching
	mkdir -p $(SPARE)/patching $(SPARE_SRC)
	cp -r rtl tb model tests $(SPARE)/patching/
	for patch in $(ECO1_PATCHES) $(G1525_PATCHES) $(SPARE_PATCHES); do \
	  patch -d $(SPARE)/patching -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(SPARE)/patching && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(abspath $(SPARE_SRC))/$$file" || { mkdir -p "$(abspath $(SPARE_SRC))/$${file%/*}"; \
	    cp "$$file" "$(abspath $(SPARE_SRC))/$$file"; }; done
	rm -rf $(SPARE)/patching
	touch $@

spare-src: $(SPARE_SRC)/patched

spare-model: $(SPARE_SRC)/patched
	$(PYTHON) $(SPARE_SRC)/model/test_feq_model.py
	$(PYTHON) $(SPARE_SRC)/model/make_vectors.py --check

# The base's RTL instantiates LVT clock gates and tie cells, whose models are the kit's copied
# under their LVT names.
SPARE_SIM_CELLS = $(SIM_CELLS_DIR)/L/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_CELLS_DIR)/L/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE) CONFIG=$(SPARE_CONFIG) \
  FLOW_CONFIG=$(abspath flow/spare.mk) FLOW_BASE_VARIANT=spare FLOW_ECO_VARIANT=spare_eco \
  FLOW_FLOORPLAN_HOOKS=flow/spare_pins.tcl FLOW_PLACE_HOOKS=flow/spares.tcl \
  ECO_SCRIPT=flow/eco_1525.tcl ECO_SIGNOFF_PARASITICS=$(abspath $(SPARE))/signoff/routed/parasitics \
  FUNC_SDC=constraints/feq_1525_func.sdc SHIFT_SDC=constraints/feq_1525_shift.sdc \
  SYNTH_SDC=constraints/feq_1525_func.sdc FLOW_SDC=$(abspath constraints/feq_1525_flow.sdc) \
  SYNTH_RTL="$(SPARE_SRC_RTL)" SIM_RTL="$(SPARE_SRC_RTL)" SIM_RTL_CELLS="$(SPARE_SIM_CELLS)" \
  POWER_BENCH=$(SPARE_SRC)/tb/feq_tb.sv POWER_DESIGN=spare/design.json POWER_CONSTRAINTS=constraints/feq_1525_func.sdc

# The base's synthesis is a file of this make too, since the 1.4 plan reads it.
$(SPARE)/synth/feq.v: $(SPARE_SRC)/patched
	$(SPARE_MAKE) synth

spare-synth: $(SPARE)/synth/feq.v

spare-place: spare-synth
	$(SPARE_MAKE) place

spare-global-route: spare-synth
	$(SPARE_MAKE) global-route

spare-route: spare-synth
	$(SPARE_MAKE) route

spare: spare-synth
	$(SPARE_MAKE) eco

spare-ci-signoff: $(SPARE_SRC)/patched
	$(SPARE_MAKE) ci-signoff

spare-early: spare-synth
	$(SPARE_MAKE) early

spare-check-floorplan: spare-synth
	$(SPARE_MAKE) check-floorplan check-floorplan-unchained

spare-check-route: spare
	$(SPARE_MAKE) check-route

spare-equiv: spare
	$(SPARE_MAKE) equiv-final

SPARE_FINAL_DEF := $(SPARE)/flow/results/asap7/feq/spare_eco/6_final.def

# Spare clusters complete, tied and chained, their area apart from the function's cells.
spare-report: spare
	set -o pipefail; $(PYTHON) scripts/spare_report.py --def $(SPARE_FINAL_DEF) --expect-unused | tee $(SPARE)/spare_report.txt

# The same report must fail on the base with one spare cell taken out of its cluster.
spare-report-missing: spare
	grep -v '^ *- spare_grid0_nor2 ' $(SPARE_FINAL_DEF) > $(SPARE)/spare_missing.def
	! $(PYTHON) scripts/spare_report.py --def $(SPARE)/spare_missing.def --expect-unused \
	  > $(SPARE)/spare_missing.txt
	grep -q "FAIL  spare_grid0 lacks \['nor2'\]" $(SPARE)/spare_missing.txt
	echo "spare report fails on a cluster that lacks a cell, as it must"

spare-own-checks: spare
	$(SPARE_MAKE) own-checks
	$(MAKE) spare-report spare-report-missing

spare-views: spare
	$(SPARE_MAKE) views

spare-views-check: spare
	$(SPARE_MAKE) views-check

spare-picture: spare
	$(SPARE_MAKE) final-picture PICTURE_SPARES=1

# RELEASE 1.4: METAL-ONLY ECO ON THE BASE
# The change is a set of patches in metal1/, applied on top of the base's sources in a copy of its
# own. Its synthesis maps the logic to the spare cells' gate types alone, so that it is both the
# reference for equivalence and the list of gates that the ECO binds to spares.
METAL1 := $(BUILD)/metal1
METAL1_SRC := $(METAL1)/src
METAL1_PATCHES := $(sort $(wildcard metal1/*.patch))
METAL1_CONFIG := signoff/feq_metal1.toml
METAL1_SRC_RTL = $$(ls $(abspath $(METAL1_SRC))/rtl/*.sv | tr '\n' ' ')
METAL1_SYNTH_DIR := $(METAL1)/synth
METAL1_SYNTH_NETLIST := $(METAL1_SYNTH_DIR)/feq.v
SPARE_GATES := INVx1 NAND2x1 NOR2x1 AO21x1 AOI22x1 OAI22x1 XOR2x2 XNOR2x2 BUFx2 HB1xp67

.PHONY: metal1-src metal1-model metal1-synth

$(METAL1_SRC)/patched: $(ECO1_PATCHES) $(G1525_PATCHES) $(SPARE_PATCHES) $(METAL1_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)
	rm -rf $(METAL1)/patching
	mkdir -p $(METAL1)/patching $(METAL1_SRC)
	cp -r rtl tb model tests $(METAL1)/patching/
	for patch in $(ECO1_PATCHES) $(G1525_PATCHES) $(SPARE_PATCHES) $(METAL1_PATCHES); do \
	  patch -d $(METAL1)/patching -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(METAL1)/patching && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(abspath $(METAL1_SRC))/$$file" || { mkdir -p "$(abspath $(METAL1_SRC))/$${file%/*}"; \
	    cp "$$file" "$(abspath $(METAL1_SRC))/$$file"; }; done
	rm -rf $(METAL1)/patching
	touch $@

metal1-src: $(METAL1_SRC)/patched

metal1-model: $(METAL1_SRC)/patched
	$(PYTHON) $(METAL1_SRC)/model/test_feq_model.py
	$(PYTHON) $(METAL1_SRC)/model/make_vectors.py --check

METAL1_RTL := $(patsubst rtl/%,$(METAL1_SRC)/rtl/%,$(wildcard rtl/*.sv)) $(METAL1_SRC)/rtl/feq_revision.sv
$(METAL1_RTL): $(METAL1_SRC)/patched ;

METAL1_SYNTH_DONE := $(METAL1_SYNTH_DIR)/done

$(METAL1_SYNTH_DONE): $(METAL1_RTL) constraints/feq_1525_func.sdc tools/synth.tcl
	$(MAKE) synth-netlist SYNTH_RTL="$(METAL1_SRC_RTL)" SYNTH_DIR=$(METAL1_SYNTH_DIR) SYNTH_NETLIST=$(METAL1_SYNTH_NETLIST) \
	  SYNTH_SDC=constraints/feq_1525_func.sdc SYNTH_GATES="$(SPARE_GATES)"
	touch $@

metal1-synth: $(METAL1_SYNTH_DONE)

# The plan: the new flops and the gates of their cones in the patched synthesis, the loads that
# move to new nets and the revision bits that change, read against the base's synthesis.
METAL1_PLAN_FILE := $(METAL1)/eco_plan.txt

$(METAL1_PLAN_FILE): $(METAL1_SYNTH_DONE) $(SPARE)/synth/feq.v scripts/metal_eco_plan.py
	$(PYTHON) scripts/metal_eco_plan.py --expect-flops 5 -o $@ $(SPARE)/synth/feq.v $(METAL1_SYNTH_NETLIST)

metal1-plan: $(METAL1_PLAN_FILE)

# The plan of a small case, and of its copy with a gate type that no spare cell has, which must fail.
metal1-plan-test:
	bash scripts/metal_eco_plan_test.sh

# Sign-off's own parasitics of the finished base, which the ECO stage times the new ends on before
# it routes them.
METAL1_PARASITICS_DIR := $(abspath $(SPARE))/signoff/final/parasitics

$(METAL1_PARASITICS_DIR)/SS.spef $(METAL1_PARASITICS_DIR)/FF.spef &: $(SPARE)/flow/results/asap7/feq/spare_eco/6_final.odb
	signoff run $(SPARE_CONFIG) -D layout=spare_eco --only parasitics -j $(SIGNOFF_JOBS) \
	  --out $(abspath $(METAL1_PARASITICS_DIR)/..) > $(abspath $(SPARE))/signoff_final_parasitics.log 2>&1 \
	  || { tail -n 5 $(abspath $(SPARE))/signoff_final_parasitics.log; exit 1; }
	test -s $(METAL1_PARASITICS_DIR)/SS.spef -a -s $(METAL1_PARASITICS_DIR)/FF.spef

METAL1_MAKE = $(SPARE_MAKE) CONFIG=$(METAL1_CONFIG) METAL1_PLAN=$(abspath $(METAL1_PLAN_FILE)) METAL1_PARASITICS=$(METAL1_PARASITICS_DIR) \
  SIM_RTL="$(METAL1_SRC_RTL)" POWER_BENCH=$(METAL1_SRC)/tb/feq_tb.sv POWER_DESIGN=metal1/design.json

# The release 1.4 database: the base's, with the ECO stage applied.
metal1: spare metal1-plan
	$(MAKE) $(METAL1_PARASITICS_DIR)/SS.spef
	$(METAL1_MAKE) metal1-eco

METAL1_FLOW_RESULTS = $(SPARE)/flow/results/asap7/feq/metal1
METAL1_CHECK_ARGS = FINAL_NETLIST=$(abspath $(METAL1_FLOW_RESULTS))/6_final.v FINAL_DEF=$(abspath $(METAL1_FLOW_RESULTS))/6_final.def \
  FINAL_SPEF=$(abspath $(METAL1_FLOW_RESULTS))/6_final.spef CHECKS_DIR=$(abspath $(METAL1))/checks \
  ROUTE_REPORT_STAGE=6_final ROUTE_REPORT_RESULTS=$(abspath $(METAL1_FLOW_RESULTS)) \
  ROUTE_REPORT_DRC=$(abspath $(METAL1_FLOW_RESULTS))/eco_drc.rpt ROUTE_REPORT_DIR=$(abspath $(METAL1))/route_report
METAL1_VIEW_ARGS = VIEW_ODB=$(abspath $(METAL1_FLOW_RESULTS))/6_final.odb VIEW_GDS=$(abspath $(METAL1_FLOW_RESULTS))/6_final.gds \
  VIEWS=$(abspath $(METAL1))/views VIEWS_CHECK=$(abspath $(METAL1))/views_check

.PHONY: metal1-plan metal1-plan-test metal1 metal1-ci-signoff metal1-check-route metal1-equiv metal1-equiv-own metal1-own-checks metal1-views metal1-views-check \
        metal1-picture metal1-spare-report

metal1-ci-signoff: $(METAL1_SRC)/patched
	$(METAL1_MAKE) ci-signoff

# Router DRC, setup and hold at the final report and opens, on the ECO database.
metal1-check-route: metal1
	$(PYTHON) scripts/check_route.py --route-metrics $(SPARE)/flow/logs/asap7/feq/spare/5_2_route.json \
	  --final-metrics $(SPARE)/flow/logs/asap7/feq/metal1/6_report.json --def $(METAL1_FLOW_RESULTS)/6_final.def \
	  --drc-report $(METAL1_FLOW_RESULTS)/eco_drc.rpt

# The ECO database's netlist against the patched synthesis, by the sign-off command's own check.
# Its check against the RTL takes over 20 minutes and runs with the whole sign-off.
metal1-equiv: metal1
	signoff run $(METAL1_CONFIG) --only equiv --out $(BUILD)/signoff/ci-metal1-equiv

# The project's equivalence check of the ECO netlist, scan chains stitched, against the patched RTL.
# The ECO's new registers sit in spare flops under the spares' names, which the check takes from
# the ECO stage's bindings.
metal1-equiv-own: metal1
	$(MAKE) equiv EQUIV_NETLIST=$(METAL1_FLOW_RESULTS)/6_final.v EQUIV_SCAN=1 EQUIV_DIR=$(METAL1)/equiv \
	  SYNTH_RTL="$(METAL1_SRC_RTL)" SYNTH_DIR=$(METAL1_SYNTH_DIR) SYNTH_STAGES=$(METAL1_SYNTH_DIR)/stages \
	  EQUIV_BINDINGS=$(METAL1_FLOW_RESULTS)/metal_eco_bindings.txt

# Spares in use after the ECO, and the base's spares left.
metal1-spare-report: metal1
	set -o pipefail; $(PYTHON) scripts/spare_report.py --def $(METAL1_FLOW_RESULTS)/6_final.def | tee $(METAL1)/spare_report.txt

# The ECO stage's cell and M8/M9 checks on the 1.4 database as it is, which must pass, and with a
# cell moved by one site or an M8 stripe shortened, which must each fail.
METAL1_FAULTS_DIR := $(METAL1)/eco_faults

.PHONY: metal1-eco-faults

metal1-eco-faults: metal1
	$(METAL1_FAULTS_ENV) bash scripts/metal_eco_check_faults.sh $(METAL1_FLOW_RESULTS)/6_final.odb $(METAL1_FAULTS_DIR)

metal1-own-checks: metal1
	$(METAL1_MAKE) -k xcheck xcheck-netlist scan-shift scan-shift-faults idle-ratio vt-share route-report $(METAL1_CHECK_ARGS)
	$(MAKE) metal1-spare-report

metal1-views: metal1
	$(METAL1_MAKE) views $(METAL1_VIEW_ARGS)

metal1-views-check: metal1
	$(METAL1_MAKE) views-check $(METAL1_VIEW_ARGS)

metal1-picture: metal1
	$(METAL1_MAKE) final-picture FINAL_DEF=$(abspath $(METAL1_FLOW_RESULTS))/6_final.def FINAL_PICTURE=$(abspath $(METAL1))/overview.png \
	  PICTURE_SPARES=1

# RELEASE 1.5: THE COMPACT OUTLINE
# The release 1.1 block laid out again from its synthesis (the 1.1 RTL by the 1.0 script, which
# release 1.1 also checks its ECO against) in a smaller outline, by its own layout settings and
# floorplan scripts (flow/compact.mk), as the layout variants compact and compact_eco.
COMPACT := $(BUILD)/compact
COMPACT_CONFIG := signoff/feq_compact.toml
COMPACT_SRC_RTL = $$(ls $(abspath $(ECO1_SRC))/rtl/*.sv | tr '\n' ' ')

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT) CONFIG=$(COMPACT_CONFIG) \
  FLOW_CONFIG=$(abspath flow/compact.mk) FLOW_BASE_VARIANT=compact FLOW_ECO_VARIANT=compact_eco \
  FLOW_FLOORPLAN_HOOKS="$(COMPACT_FLOORPLAN_HOOKS)" FLOW_CTS_HOOKS="$(COMPACT_CTS_HOOKS)" \
  ECO_SCRIPT=flow/eco_1525.tcl ECO_SIGNOFF_PARASITICS=$(abspath $(COMPACT))/signoff/routed/parasitics \
  SYNTH_RTL="$(COMPACT_SRC_RTL)" SIM_RTL="$(COMPACT_SRC_RTL)" SYNTH_DIR=$(ECO1_SYNTH_DIR) \
  SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) FLOW_NETLIST=$(abspath $(ECO1_SYNTH_NETLIST)) \
  POWER_BENCH=$(ECO1_SRC)/tb/feq_tb.sv POWER_DESIGN=compact/design.json FLOORPLAN_CHECK_CONFIG=flow/compact.mk
COMPACT_FLOORPLAN_HOOKS := flow/compact_floorplan.tcl flow/compact_macros.tcl
COMPACT_CTS_HOOKS := flow/compact_post_cts.tcl

.PHONY: compact-place compact-global-route compact-route compact compact-stage-report compact-place-report \
        compact-congestion-picture compact-ci-signoff compact-early compact-check-floorplan compact-check-floorplan-outline \
        compact-check-route compact-equiv compact-own-checks compact-clone-report compact-views compact-views-check \
        compact-picture compact-side-picture signoff-1.5

compact-place: eco1-synth
	$(COMPACT_MAKE) place

compact-global-route: eco1-synth
	$(COMPACT_MAKE) global-route

compact-route: eco1-synth
	$(COMPACT_MAKE) route

compact: eco1-synth
	$(COMPACT_MAKE) eco

compact-stage-report:
	$(COMPACT_MAKE) stage-report

compact-place-report: compact-place
	$(COMPACT_MAKE) place-report

compact-congestion-picture:
	$(COMPACT_MAKE) congestion-picture

compact-ci-signoff: $(ECO1_SRC)/patched
	$(COMPACT_MAKE) ci-signoff

compact-early: eco1-synth
	$(COMPACT_MAKE) early

compact-check-floorplan: eco1-synth
	$(COMPACT_MAKE) check-floorplan check-floorplan-unchained

# The same check must fail on the compact placement held to 1.0's outline settings.
compact-check-floorplan-outline: eco1-synth
	$(COMPACT_MAKE) place
	! $(PYTHON) scripts/check_floorplan.py --def $(COMPACT)/flow/results/asap7/feq/compact/3_place.odb.def \
	  --config flow/config.mk --chains $(COMPACT)/flow/results/asap7/feq/compact/scan_chains.txt > $(COMPACT)/outline_1_0.txt
	grep -q 'FAIL  floorplan utilization' $(COMPACT)/outline_1_0.txt
	echo "check-floorplan fails on the compact outline held to 1.0's utilization, as it must"

compact-check-route: compact
	$(COMPACT_MAKE) check-route

compact-equiv: compact
	$(COMPACT_MAKE) equiv-final

compact-clone-report: compact
	$(COMPACT_MAKE) clone-report CLONE_DIR=$(abspath $(COMPACT))/clones

compact-own-checks: compact
	$(COMPACT_MAKE) own-checks
	$(MAKE) compact-check-floorplan compact-check-floorplan-outline compact-clone-report

compact-views: compact
	$(COMPACT_MAKE) views

compact-views-check: compact
	$(COMPACT_MAKE) views-check

compact-picture: compact
	$(COMPACT_MAKE) final-picture

# 1.5 beside 1.1 at the same scale: the overview gives the die the picture's width less 235 px of
# labels, so 1.5's width follows from 1.1's 640 px and the two die widths.
COMPACT_SIDE_PICTURE := doc/images/feq_compact_beside_1_1.png

compact-side-picture: compact eco1
	$(MAKE) eco1-picture PICTURE_WIDTH=640
	$(COMPACT_MAKE) final-picture PICTURE_WIDTH=620
	convert $(ECO1_REPORTS)/overview.png -background black -gravity north -splice 0x22 \
	  -font /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf -fill white -pointsize 14 -annotate +0+4 '1.1: 134.028 x 95.85 um' /tmp/feq_side_1_1.png
	convert $(COMPACT)/flow/reports/asap7/feq/compact_eco/overview.png -background black -gravity south -extent 620x367 \
	  -gravity north -splice 0x22 -font /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf -fill white -pointsize 14 -annotate +0+4 '1.5: 127.278 x 90.99 um' /tmp/feq_side_1_5.png
	convert /tmp/feq_side_1_1.png /tmp/feq_side_1_5.png +append $(COMPACT_SIDE_PICTURE)

# RELEASE 1.6: THE DELAY BUFFER IN SINGLE-PORT SRAM
# The 1.1 RTL with the patches of sram/ applied in a copy of its own: the delay buffer on the kit's
# single-port SRAM with its write queue. The locked 1.1 bench runs on it unpatched. The copy is
# synthesized with the SRAM in the macro list and laid out by its own layout settings
# (flow/sram.mk), as the layout variants sram and sram_eco.
SRAM := $(BUILD)/sram
SRAM_SRC := $(SRAM)/src
SRAM_PATCHES := $(sort $(wildcard sram/*.patch))
SRAM_CONFIG := signoff/feq_sram.toml
SRAM_SRC_RTL = $$(ls $(abspath $(SRAM_SRC))/rtl/*.sv | tr '\n' ' ')
SRAM_MACRO_NAMES := fakeregfile_64x64 fakeram7_128x64
SRAM_SIM_MACROS := sim/fakeregfile_64x64.sv sim/fakeram7_128x64.sv

.PHONY: sram-src sram-synth

$(SRAM_SRC)/patched: $(ECO1_PATCHES) $(SRAM_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)
	rm -rf $(SRAM)/patching
	mkdir -p $(SRAM)/patching $(SRAM_SRC)
	cp -r rtl tb model tests $(SRAM)/patching/
	for patch in $(ECO1_PATCHES) $(SRAM_PATCHES); do \
	  patch -d $(SRAM)/patching -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(SRAM)/patching && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(abspath $(SRAM_SRC))/$$file" || { mkdir -p "$(abspath $(SRAM_SRC))/$${file%/*}"; \
	    cp "$$file" "$(abspath $(SRAM_SRC))/$$file"; }; done
	rm -rf $(SRAM)/patching
	touch $@

sram-src: $(SRAM_SRC)/patched

SRAM_MAKE = $(MAKE) --no-print-directory BUILD=$(SRAM) CONFIG=$(SRAM_CONFIG) \
  FLOW_CONFIG=$(abspath flow/sram.mk) FLOW_BASE_VARIANT=sram FLOW_ECO_VARIANT=sram_eco \
  ECO_SCRIPT=flow/eco_1525.tcl ECO_SIGNOFF_PARASITICS=$(abspath $(SRAM))/signoff/routed/parasitics \
  FUNC_SDC=constraints/feq_sram_func.sdc SHIFT_SDC=constraints/feq_sram_shift.sdc \
  SYNTH_SDC=constraints/feq_sram_func.sdc FLOW_SDC=$(abspath constraints/feq_sram_flow.sdc) \
  SYNTH_RTL="$(SRAM_SRC_RTL)" SIM_RTL="$(SRAM_SRC_RTL)" SYNTH_MACROS="$(SRAM_MACRO_NAMES)" \
  SIM_MACROS="$(SRAM_SIM_MACROS)" POWER_BENCH=$(ECO1_SRC)/tb/feq_tb.sv POWER_DESIGN=sram/design.json \
  FLOORPLAN_CHECK_CONFIG=flow/sram.mk FLOW_FLOORPLAN_HOOKS="$(SRAM_FLOORPLAN_HOOKS)" FLOW_CTS_HOOKS="$(SRAM_CTS_HOOKS)"
SRAM_FLOORPLAN_HOOKS := flow/sram_floorplan.tcl flow/sram_macros.tcl flow/sram_pdn.tcl
SRAM_CTS_HOOKS := flow/sram_cts.tcl flow/compact_post_cts.tcl

# The derivative's synthesis is a file of this make, since its layout and equivalence read it. It
# follows the patched RTL's content, so that a bench edit does not start it again.
SRAM_RTL := $(patsubst rtl/%,$(SRAM_SRC)/rtl/%,$(wildcard rtl/*.sv))
$(SRAM_RTL): $(SRAM_SRC)/patched ;

$(SRAM)/synth/feq.v: $(SRAM_RTL) constraints/feq_sram_func.sdc tools/synth.tcl
	$(SRAM_MAKE) synth

sram-synth: $(SRAM)/synth/feq.v

# SRAM LAYOUT
.PHONY: sram-place sram-global-route sram-route sram sram-stage-report sram-congestion-picture sram-early \
        sram-check-floorplan sram-check-floorplan-delay sram-check-route sram-equiv sram-clone-report \
        sram-own-checks sram-views sram-views-check sram-picture sram-side-picture

sram-place: sram-synth
	$(SRAM_MAKE) place

sram-global-route: sram-synth
	$(SRAM_MAKE) global-route

sram-route: sram-synth
	$(SRAM_MAKE) route

sram: sram-synth
	$(SRAM_MAKE) eco

sram-stage-report:
	$(SRAM_MAKE) stage-report

sram-congestion-picture:
	$(SRAM_MAKE) congestion-picture

sram-early: sram-synth
	$(SRAM_MAKE) early

sram-check-floorplan: sram-synth
	$(SRAM_MAKE) check-floorplan check-floorplan-unchained

# The same check must fail on the SRAM placement held to 1.0's settings, which name the register
# file as the delay macro.
sram-check-floorplan-delay: sram-synth
	$(SRAM_MAKE) place
	! $(PYTHON) scripts/check_floorplan.py --def $(SRAM)/flow/results/asap7/feq/sram/3_place.odb.def \
	  --config flow/config.mk --chains $(SRAM)/flow/results/asap7/feq/sram/scan_chains.txt > $(SRAM)/delay_1_0.txt
	grep -q 'FAIL  macro count' $(SRAM)/delay_1_0.txt
	echo "check-floorplan fails on the SRAM placement held to 1.0's delay macro, as it must"

sram-check-route: sram
	$(SRAM_MAKE) check-route

sram-equiv: sram
	$(SRAM_MAKE) equiv-final

sram-clone-report: sram
	$(SRAM_MAKE) clone-report CLONE_DIR=$(abspath $(SRAM))/clones

sram-own-checks: sram
	$(SRAM_MAKE) own-checks
	$(MAKE) sram-check-floorplan sram-check-floorplan-delay sram-clone-report

sram-views: sram
	$(SRAM_MAKE) views

sram-views-check: sram
	$(SRAM_MAKE) views-check

sram-picture: sram
	$(SRAM_MAKE) final-picture

# 1.6 beside 1.1 at the same scale, as compact-side-picture: 405 px for 1.1's 134.028 um die give
# 1.6's 137.70 um 416 px, and 235 px of labels make the overview 651 px wide. 1.6's die is also
# taller, so 1.1's overview is padded at the top to the same height.
SRAM_SIDE_PICTURE := doc/images/feq_sram_beside_1_1.png
SRAM_OVERVIEW := $(SRAM)/flow/reports/asap7/feq/sram_eco/overview.png

sram-side-picture: sram eco1
	$(MAKE) eco1-picture PICTURE_WIDTH=640
	$(SRAM_MAKE) final-picture PICTURE_WIDTH=651
	height=$$(identify -format '%h\n' $(ECO1_REPORTS)/overview.png $(SRAM_OVERVIEW) | sort -n | tail -n 1); \
	convert $(ECO1_REPORTS)/overview.png -background black -gravity south -extent 640x$$height \
	  -gravity north -splice 0x22 -font /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf -fill white -pointsize 14 -annotate +0+4 '1.1: 134.028 x 95.85 um' /tmp/feq_side_1_1.png && \
	convert $(SRAM_OVERVIEW) -background black -gravity south -extent 651x$$height \
	  -gravity north -splice 0x22 -font /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf -fill white -pointsize 14 -annotate +0+4 '1.6: 137.70 x 98.28 um' /tmp/feq_side_1_6.png
	convert /tmp/feq_side_1_1.png /tmp/feq_side_1_6.png +append $(SRAM_SIDE_PICTURE)

# SRAM BENCH
# The derivative's own bench: traffic that breaks the write and read phases of the two halves,
# judged by checkers bound into the delay buffer, its macros and the clock gates. Sign-off runs it
# as an extra bench too. Each broken copy of the sources (tests/cases/sram_*.patch) must fail with
# every message named on an "Expected failure:" line of its patch, and the unbroken copy must pass.
SRAM_BENCH := $(BUILD)/sram_bench
SRAM_BENCH_RUNS := gaps,1 cuts,2 errors,3 resets,4 mixed,5
SRAM_BENCH_PATCHES := $(sort $(wildcard tests/cases/sram_*.patch))
SRAM_BENCH_RUN = $(MAKE) --no-print-directory bench-run CHECKS_DIR=$(abspath $(SRAM_BENCH))/checks \
  BENCH_DIR=tb BENCH_TOP=feq_sram_tb
SRAM_BENCH_ENV = SIM_MACROS="$(SRAM_SIM_MACROS)" BENCH_FILES="tb/feq_sram_checks.sv tb/feq_sram_tb.sv"

.PHONY: sram-bench sram-bench-faults sram-ci-signoff

sram-bench: $(SRAM_SRC)/patched
	mkdir -p $(SRAM_BENCH)/runs
	for run in $(SRAM_BENCH_RUNS); do \
	  log=$(SRAM_BENCH)/runs/$${run%,*}.log; \
	  $(SRAM_BENCH_ENV) $(SRAM_BENCH_RUN) SIM_RTL="$(SRAM_SRC_RTL)" \
	    BENCH_ARGS="+test=$${run%,*} +seed=$${run#*,} +period_ns=0.678" > $$log 2>&1; \
	  grep -h '^FIGURE\|^BENCH' $$log; \
	  grep -qx 'BENCH PASS' $$log || { echo "sram-bench: run $$run fails, see $$log"; exit 1; }; done

sram-bench-faults: $(SRAM_SRC)/patched
	$(SRAM_BENCH_ENV) SRAM_BENCH_RUN="$(SRAM_BENCH_RUN)" SRAM_BENCH_RUNS="$(SRAM_BENCH_RUNS)" \
	  scripts/sram_faults.sh $(SRAM_SRC) $(SRAM_BENCH)/faults $(SRAM_BENCH_PATCHES)

SRAM_BENCH_JOBS ?= 4

sram-ci-signoff: $(SRAM_SRC)/patched $(ECO1_SRC)/patched
	signoff run $(SRAM_CONFIG) -j $(SRAM_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out $(SRAM_BENCH)/ci

# RELEASE 1.7: THE SINGLE-PORT SRAM DERIVATIVE WITH ITS CLOCK TREE BUILT AGAIN
# 1.6's synthesis, floorplan and placement, with the tree stage and the steps after it run again by
# the layout settings of flow/sram2.mk, as the layout variants sram2 and sram2_eco in a build
# folder of its own. The placed database is 1.6's, copied.
SRAM2 := $(BUILD)/sram2
SRAM2_CONFIG := signoff/feq_sram2.toml
SRAM2_CTS_HOOKS := flow/sram2_cts.tcl flow/sram2_post_cts.tcl flow/sram2_lvt_gates.txt
SRAM_PLACED := $(abspath $(SRAM))/flow/results/asap7/feq/sram
SRAM2_PLACED := $(abspath $(SRAM2))/flow/results/asap7/feq/sram2

SRAM2_MAKE = $(SRAM_MAKE) BUILD=$(SRAM2) CONFIG=$(SRAM2_CONFIG) FLOW_CONFIG=$(abspath flow/sram2.mk) \
  FLOW_BASE_VARIANT=sram2 FLOW_ECO_VARIANT=sram2_eco ECO_SIGNOFF_PARASITICS=$(abspath $(SRAM2))/signoff/routed/parasitics \
  SYNTH_DIR=$(abspath $(SRAM))/synth SYNTH_NETLIST=$(abspath $(SRAM))/synth/feq.v FLOW_PLACE_FROM=$(SRAM_PLACED) FLOW_CTS_HOOKS="$(SRAM2_CTS_HOOKS)"

.PHONY: sram2-place sram2-place-check sram2-gate-rounds sram2-gate-check-fails sram2 sram2-check-route sram2-equiv sram2-own-checks \
        sram2-views sram2-views-check sram2-picture sram2-port-skew-report

sram2-place: sram-place
	$(SRAM2_MAKE) place

# The placement output that the tree stage starts from, before any gate swap, is 1.6's.
sram2-place-check: sram2-place
	a=$$(sha256sum < $(SRAM_PLACED)/3_place.odb); b=$$(sha256sum < $(SRAM2_PLACED)/3_place.odb); \
	  echo "3_place.odb 1.6 $${a%% *}"; echo "3_place.odb 1.7 $${b%% *}"; [ "$$a" = "$$b" ]

# The LVT gate choice again, from the placed database, which must give the committed list.
sram2-gate-rounds: sram2-place
	$(SRAM2_MAKE) gate-rounds GATE_ROUNDS_DIR=$(abspath $(SRAM2))/gate_rounds
	diff flow/sram2_lvt_gates.txt $(SRAM2)/gate_rounds/lvt_gates.txt

# The same step must fail on the tree built with no gate in LVT.
sram2-gate-check-fails: sram2-place
	$(SRAM2_MAKE) gate-check-fails GATE_ROUNDS_DIR=$(abspath $(SRAM2))/gate_check

sram2: sram2-place
	$(SRAM2_MAKE) eco

sram2-check-route: sram2
	$(SRAM2_MAKE) check-route

sram2-equiv: sram2
	$(SRAM2_MAKE) equiv-final

sram2-own-checks: sram2
	$(SRAM2_MAKE) own-checks
	$(MAKE) sram2-place-check

sram2-views: sram2
	$(SRAM2_MAKE) views

sram2-views-check: sram2
	$(SRAM2_MAKE) views-check

sram2-picture: sram2
	$(SRAM2_MAKE) final-picture

# RELEASE 1.8: THE SINGLE-PORT SRAM DERIVATIVE WITH THE CORE RESET KEPT OFF THE MEMORY WRITES
# The 1.6 sources with the patches of sram3/ on top, in a copy of their own: the write enables of
# the tap and delay-buffer memories come from flops alone. The copy is synthesized and laid out
# again, with 1.7's clock tree settings and the memories' setup checks scaled.
SRAM3 := $(BUILD)/sram3
SRAM3_SRC := $(SRAM3)/src
SRAM3_PATCHES := $(sort $(wildcard sram3/*.patch))
SRAM3_CONFIG := signoff/feq_sram3.toml
SRAM3_SRC_RTL = $$(ls $(abspath $(SRAM3_SRC))/rtl/*.sv | tr '\n' ' ')

.PHONY: sram3-src

$(SRAM3_SRC)/patched: $(ECO1_PATCHES) $(SRAM_PATCHES) $(SRAM3_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)
	rm -rf $(SRAM3)/patching
	mkdir -p $(SRAM3)/patching $(SRAM3_SRC)
	cp -r rtl tb model tests $(SRAM3)/patching/
	for patch in $(ECO1_PATCHES) $(SRAM_PATCHES) $(SRAM3_PATCHES); do \
	  patch -d $(SRAM3)/patching -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(SRAM3)/patching && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(abspath $(SRAM3_SRC))/$$file" || { mkdir -p "$(abspath $(SRAM3_SRC))/$${file%/*}"; \
	    cp "$$file" "$(abspath $(SRAM3_SRC))/$$file"; }; done
	rm -rf $(SRAM3)/patching
	touch $@

sram3-src: $(SRAM3_SRC)/patched

# RELEASE 1.8 BENCH
# The derivative's bench with the checks of release 1.8: the memory write enables and their clock
# gates change only at core_clk edges, and a macro may be written at the first edge of a core
# reset. The phases run drops the core reset at random points of the core_clk cycle. Each broken
# copy of the 1.8 sources (tests/cases/sram3_*.patch) must fail, and the phases run must fail on
# the 1.6 and 1.7 sources, whose write enables still take the core reset.
SRAM3_BENCH := $(SRAM3)/bench
SRAM3_BENCH_RUNS := $(SRAM_BENCH_RUNS) phases,6
SRAM3_BENCH_PATCHES := $(sort $(wildcard tests/cases/sram3_*.patch))
SRAM3_BENCH_RUN = $(MAKE) --no-print-directory bench-run CHECKS_DIR=$(abspath $(SRAM3_BENCH))/checks \
  BENCH_DIR=tb BENCH_TOP=feq_sram_tb BENCH_DEFINES=FEQ_EDGE_ENABLES

.PHONY: sram3-bench sram3-bench-faults sram3-bench-before sram3-ci-signoff

sram3-bench: $(SRAM3_SRC)/patched
	mkdir -p $(SRAM3_BENCH)/runs
	for run in $(SRAM3_BENCH_RUNS); do \
	  log=$(SRAM3_BENCH)/runs/$${run%,*}.log; \
	  $(SRAM_BENCH_ENV) $(SRAM3_BENCH_RUN) SIM_RTL="$(SRAM3_SRC_RTL)" \
	    BENCH_ARGS="+test=$${run%,*} +seed=$${run#*,} +period_ns=0.678" > $$log 2>&1; \
	  grep -h '^FIGURE\|^BENCH' $$log; \
	  grep -qx 'BENCH PASS' $$log || { echo "sram3-bench: run $$run fails, see $$log"; exit 1; }; done

sram3-bench-faults: $(SRAM3_SRC)/patched
	$(SRAM_BENCH_ENV) SRAM_BENCH_RUN="$(SRAM3_BENCH_RUN)" SRAM_BENCH_RUNS="$(SRAM3_BENCH_RUNS)" \
	  scripts/sram_faults.sh $(SRAM3_SRC) $(SRAM3_BENCH)/faults $(SRAM3_BENCH_PATCHES)

sram3-bench-before: $(SRAM_SRC)/patched
	mkdir -p $(SRAM3_BENCH)/before
	log=$(SRAM3_BENCH)/before/phases.log; \
	$(SRAM_BENCH_ENV) $(SRAM3_BENCH_RUN) SIM_RTL="$(SRAM_SRC_RTL)" \
	  BENCH_ARGS="+test=phases +seed=6 +period_ns=0.678" > $$log 2>&1; \
	grep -h '^FIGURE\|^BENCH' $$log; \
	if grep -qx 'BENCH PASS' $$log; then echo "sram3-bench-before: the phases run passes on the 1.6 sources, see $$log"; exit 1; fi; \
	edges=$$(grep -c '^ERROR.*enable changed between core_clk edges' $$log); \
	if [ "$$edges" -eq 0 ]; then echo "sram3-bench-before: the phases run fails on the 1.6 sources, but not on the edge checks, see $$log"; exit 1; fi; \
	echo "sram3-bench-before: the phases run fails on the 1.6 sources as it must, $$edges write enables changed between core_clk edges"

sram3-ci-signoff: $(SRAM3_SRC)/patched $(ECO1_SRC)/patched
	signoff run $(SRAM3_CONFIG) -j $(SRAM_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out $(SRAM3_BENCH)/ci

SRAM3_MAKE = $(SRAM_MAKE) BUILD=$(SRAM3) CONFIG=$(SRAM3_CONFIG) FLOW_CONFIG=$(abspath flow/sram3.mk) \
  FLOW_BASE_VARIANT=sram3 FLOW_ECO_VARIANT=sram3_eco ECO_SIGNOFF_PARASITICS=$(abspath $(SRAM3))/signoff/routed/parasitics \
  FLOW_SDC=$(abspath constraints/feq_sram3_flow.sdc) SYNTH_RTL="$(SRAM3_SRC_RTL)" SIM_RTL="$(SRAM3_SRC_RTL)" \
  POWER_DESIGN=sram3/design.json FLOORPLAN_CHECK_CONFIG=flow/sram3.mk FLOW_CTS_HOOKS="$(SRAM3_CTS_HOOKS)" \
  GATE_ROUNDS_HEADER='\# Clock gates that take LVT before the tree is built, written by make sram3-gate-rounds.'
SRAM3_CTS_HOOKS := flow/sram2_cts.tcl flow/sram2_post_cts.tcl flow/sram3_lvt_gates.txt

# Synthesis reads the functional constraints, as 1.6's did; the memories' scaled setup checks are
# added from placement on, where the paths into the macros are repaired.
SRAM3_RTL := $(patsubst rtl/%,$(SRAM3_SRC)/rtl/%,$(wildcard rtl/*.sv))
$(SRAM3_RTL): $(SRAM3_SRC)/patched ;

$(SRAM3)/synth/feq.v: $(SRAM3_RTL) constraints/feq_sram_func.sdc tools/synth.tcl
	$(SRAM3_MAKE) synth

.PHONY: sram3-synth sram3-place sram3-global-route sram3-route sram3 sram3-stage-report sram3-early \
        sram3-check-floorplan sram3-gate-rounds sram3-gate-check-fails sram3-check-route sram3-equiv \
        sram3-own-checks sram3-views sram3-views-check sram3-picture sram3-port-skew-report sram3-tree-report

sram3-synth: $(SRAM3)/synth/feq.v

sram3-place: sram3-synth
	$(SRAM3_MAKE) place

sram3-global-route: sram3-synth
	$(SRAM3_MAKE) global-route

sram3-route: sram3-synth
	$(SRAM3_MAKE) route

sram3: sram3-synth
	$(SRAM3_MAKE) eco

sram3-stage-report:
	$(SRAM3_MAKE) stage-report

sram3-early: sram3-synth
	$(SRAM3_MAKE) early

sram3-check-floorplan: sram3-synth
	$(SRAM3_MAKE) check-floorplan check-floorplan-unchained

# The LVT gate choice again, from the placed database, which must give the committed list.
sram3-gate-rounds: sram3-place
	$(SRAM3_MAKE) gate-rounds GATE_ROUNDS_DIR=$(abspath $(SRAM3))/gate_rounds
	diff flow/sram3_lvt_gates.txt $(SRAM3)/gate_rounds/lvt_gates.txt

# The same step must fail on the tree built with no gate in LVT.
sram3-gate-check-fails: sram3-place
	$(SRAM3_MAKE) gate-check-fails GATE_ROUNDS_DIR=$(abspath $(SRAM3))/gate_check

sram3-check-route: sram3
	$(SRAM3_MAKE) check-route

sram3-equiv: sram3
	$(SRAM3_MAKE) equiv-final

sram3-own-checks: sram3
	$(SRAM3_MAKE) own-checks
	$(MAKE) sram3-check-floorplan

sram3-views: sram3
	$(SRAM3_MAKE) views

sram3-views-check: sram3
	$(SRAM3_MAKE) views-check

# The README's picture of 1.8, committed.
sram3-picture: sram3
	$(SRAM3_MAKE) final-picture
	cp $(SRAM3)/flow/reports/asap7/feq/sram3_eco/overview.png doc/images/feq_sram3_overview.png

# RELEASES 1.9 TO 1.11: THE CORE RESET KEPT OFF THE MEMORY WRITES OF THE TWO-PORT LINES
# The write enables of the tap and delay-buffer memories come from flops alone, as in release 1.8,
# in the latest release of each line with two-port delay memories: 1.1 (own outline) and 1.5
# (compact outline), whose RTL is the 1.1 RTL with the patches of eco2/ on top, and the 1.525 GHz
# grade's 1.4, whose RTL is the 1.4 RTL with the patches of metal2/ on top. Each copy is patched in
# a folder of its own. The mend is an ECO on each line's routed database.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_SRC_RTL = $$(ls $(abspath $(ECO2_SRC))/rtl/*.sv | tr '\n' ' ')
ECO2_SYNTH_DIR := $(ECO2)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/feq.v
METAL2 := $(BUILD)/metal2
METAL2_SRC := $(METAL2)/src
METAL2_PATCHES := $(sort $(wildcard metal2/*.patch))
METAL2_SRC_RTL = $$(ls $(abspath $(METAL2_SRC))/rtl/*.sv | tr '\n' ' ')
METAL2_SYNTH_DIR := $(METAL2)/synth
METAL2_SYNTH_NETLIST := $(METAL2_SYNTH_DIR)/feq.v

.PHONY: eco2-src metal2-src eco2-synth metal2-synth

$(ECO2_SRC)/patched: $(ECO1_PATCHES) $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)
	rm -rf $(ECO2)/patching
	mkdir -p $(ECO2)/patching $(ECO2_SRC)
	cp -r rtl tb model tests $(ECO2)/patching/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	  patch -d $(ECO2)/patching -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO2)/patching && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(abspath $(ECO2_SRC))/$$file" || { mkdir -p "$(abspath $(ECO2_SRC))/$${file%/*}"; \
	    cp "$$file" "$(abspath $(ECO2_SRC))/$$file"; }; done
	rm -rf $(ECO2)/patching
	touch $@

$(METAL2_SRC)/patched: $(ECO1_PATCHES) $(G1525_PATCHES) $(SPARE_PATCHES) $(METAL1_PATCHES) $(METAL2_PATCHES) \
  $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)
	rm -rf $(METAL2)/patching
	mkdir -p $(METAL2)/patching $(METAL2_SRC)
	cp -r rtl tb model tests $(METAL2)/patching/
	for patch in $(ECO1_PATCHES) $(G1525_PATCHES) $(SPARE_PATCHES) $(METAL1_PATCHES) $(METAL2_PATCHES); do \
	  patch -d $(METAL2)/patching -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(METAL2)/patching && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(abspath $(METAL2_SRC))/$$file" || { mkdir -p "$(abspath $(METAL2_SRC))/$${file%/*}"; \
	    cp "$$file" "$(abspath $(METAL2_SRC))/$$file"; }; done
	rm -rf $(METAL2)/patching
	touch $@

eco2-src: $(ECO2_SRC)/patched

metal2-src: $(METAL2_SRC)/patched

ECO2_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(wildcard rtl/*.sv))
$(ECO2_RTL): $(ECO2_SRC)/patched ;
METAL2_RTL := $(patsubst rtl/%,$(METAL2_SRC)/rtl/%,$(wildcard rtl/*.sv)) $(METAL2_SRC)/rtl/feq_revision.sv
$(METAL2_RTL): $(METAL2_SRC)/patched ;

# The mended syntheses are the references of equivalence, made by the scripts of their lines: the
# 1.0 script for 1.9 and 1.10, and for 1.11 the base's script mapped to the spare cells' gate types,
# as for 1.4. They are never placed.
$(ECO2_SYNTH_DIR)/done: $(ECO2_RTL) $(SYNTH_SDC) tools/synth.tcl
	$(MAKE) synth-netlist SYNTH_RTL="$(ECO2_SRC_RTL)" SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_NETLIST=$(ECO2_SYNTH_NETLIST)
	touch $@

$(METAL2_SYNTH_DIR)/done: $(METAL2_RTL) constraints/feq_1525_func.sdc tools/synth.tcl
	$(MAKE) synth-netlist SYNTH_RTL="$(METAL2_SRC_RTL)" SYNTH_DIR=$(METAL2_SYNTH_DIR) SYNTH_NETLIST=$(METAL2_SYNTH_NETLIST) \
	  SYNTH_SDC=constraints/feq_1525_func.sdc SYNTH_GATES="$(SPARE_GATES)"
	touch $@

eco2-synth: $(ECO2_SYNTH_DIR)/done

metal2-synth: $(METAL2_SYNTH_DIR)/done

# RELEASES 1.9 TO 1.11 BENCH
# The two-port lines' own bench with the write checks of tb/feq_write_checks.sv: with
# FEQ_EDGE_ENABLES every memory write enable and write clock gate enable changes only at core_clk
# edges, and a macro may be written at the edge at which the core enters reset and at no later edge
# of it. The phases run drops the core reset at random points of the cycle while all eight macros
# are written, and the host run drops it inside the cycle of a host tap write. Both runs must pass
# on the mended sources of both lines and fail on the edge checks on the 1.1 and 1.4 sources. Each
# broken copy of the mended 1.1 sources (tests/cases/write2_*.patch) must fail.
WRITE2_BENCH := $(BUILD)/write_bench
WRITE2_BENCH_RUNS := phases,6 host,2
WRITE2_LOCKED_RUNS := resets,7 framing,6 workload,1
WRITE2_BENCH_PATCHES := $(sort $(wildcard tests/cases/write2_*.patch))
WRITE2_SIM_MACROS := sim/fakeregfile_64x64.sv sim/fakeregfile_128x64.sv
WRITE2_CHECKS_DIR := $(abspath $(WRITE2_BENCH))/checks
WRITE2_BENCH_ENV = SIM_MACROS="$(WRITE2_SIM_MACROS)" BENCH_FILES="tb/feq_write_checks.sv tb/feq_write_tb.sv"
WRITE2_BENCH_RUN = $(MAKE) --no-print-directory bench-run CHECKS_DIR=$(WRITE2_CHECKS_DIR) \
  BENCH_DIR=tb BENCH_TOP=feq_write_tb BENCH_DEFINES=FEQ_EDGE_ENABLES

# The 1.525 GHz line builds its clock gates and tie cells from the LVT models, and runs at 654 ps
# (signoff/feq_metal1.toml gives the reason).
WRITE2_LVT_CELLS := $(WRITE2_CHECKS_DIR)/cells/L/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(WRITE2_CHECKS_DIR)/cells/L/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
WRITE2_KIT_CELLS := $(KIT_SEQ_MODEL)

# tree, period and cells of each source copy
WRITE2_AFTER = eco2:$(ECO2_SRC):0.678:KIT metal2:$(METAL2_SRC):0.654:LVT
WRITE2_BEFORE = eco1:$(ECO1_SRC):0.678:KIT metal1:$(METAL1_SRC):0.654:LVT

.PHONY: write2-bench write2-bench-before write2-bench-faults

# The locked bench's runs with the write checks bound are judged on the checks' own lines: the
# bench's verdict is sign-off's, and under this simulator its resets run fails on the register-port
# race of runs/resets_race.rst.
write2-bench: $(ECO2_SRC)/patched $(METAL2_SRC)/patched
	for copy in $(WRITE2_AFTER); do \
	  IFS=: read -r tree src period cells <<<"$$copy"; \
	  if [ $$cells = LVT ]; then cells="$(WRITE2_LVT_CELLS)"; else cells="$(WRITE2_KIT_CELLS)"; fi; \
	  rtl=$$(ls $$(realpath $$src)/rtl/*.sv | tr '\n' ' '); \
	  mkdir -p $(WRITE2_BENCH)/runs/$$tree; \
	  for run in $(WRITE2_BENCH_RUNS); do \
	    log=$(WRITE2_BENCH)/runs/$$tree/$${run%,*}.log; \
	    $(WRITE2_BENCH_ENV) $(WRITE2_BENCH_RUN) SIM_RTL="$$rtl" SIM_RTL_CELLS="$$cells" \
	      BENCH_ARGS="+test=$${run%,*} +seed=$${run#*,} +period_ns=$$period" > $$log 2>&1; \
	    echo "$$tree $${run%,*}:"; grep -h '^FIGURE\|^BENCH' $$log; \
	    grep -qx 'BENCH PASS' $$log || { echo "write2-bench: run $$run fails on $$tree, see $$log"; exit 1; }; done; \
	  for run in $(WRITE2_LOCKED_RUNS); do \
	    log=$(WRITE2_BENCH)/runs/$$tree/locked_$${run%,*}.log; \
	    SIM_MACROS="$(WRITE2_SIM_MACROS)" BENCH_FILES="tb/feq_write_checks.sv $$src/tb/feq_tb.sv" \
	      $(MAKE) --no-print-directory bench-run CHECKS_DIR=$(WRITE2_CHECKS_DIR) BENCH_DIR=$$src/tb BENCH_TOP=feq_tb \
	      BENCH_DEFINES=FEQ_EDGE_ENABLES SIM_RTL="$$rtl" SIM_RTL_CELLS="$$cells" \
	      BENCH_ARGS="+test=$${run%,*} +seed=$${run#*,} +write_checks +period_ns=$$period" > $$log 2>&1; \
	    echo "$$tree locked $${run%,*}: $$(grep '^write checks after' $$log | tail -n 1)"; \
	    grep -q '^write checks after' $$log || { echo "write2-bench: the write checks did not report in the locked $$run run on $$tree, see $$log"; exit 1; }; \
	    if grep -q '^ERROR: tb/feq_write_checks.sv' $$log; then echo "write2-bench: the write checks fail in the locked $$run run on $$tree, see $$log"; exit 1; fi; \
	  done; done

write2-bench-before: $(ECO1_SRC)/patched $(METAL1_SRC)/patched
	for copy in $(WRITE2_BEFORE); do \
	  IFS=: read -r tree src period cells <<<"$$copy"; \
	  if [ $$cells = LVT ]; then cells="$(WRITE2_LVT_CELLS)"; else cells="$(WRITE2_KIT_CELLS)"; fi; \
	  rtl=$$(ls $$(realpath $$src)/rtl/*.sv | tr '\n' ' '); \
	  mkdir -p $(WRITE2_BENCH)/before/$$tree; \
	  for run in $(WRITE2_BENCH_RUNS); do \
	    log=$(WRITE2_BENCH)/before/$$tree/$${run%,*}.log; \
	    $(WRITE2_BENCH_ENV) $(WRITE2_BENCH_RUN) SIM_RTL="$$rtl" SIM_RTL_CELLS="$$cells" \
	      BENCH_ARGS="+test=$${run%,*} +seed=$${run#*,} +period_ns=$$period" > $$log 2>&1; \
	    grep -h '^FIGURE\|^BENCH' $$log; \
	    if grep -qx 'BENCH PASS' $$log; then echo "write2-bench-before: the $$run run passes on the $$tree sources, see $$log"; exit 1; fi; \
	    edges=$$(grep -c '^ERROR.*enable changed between core_clk edges' $$log); \
	    if [ "$$edges" -eq 0 ]; then echo "write2-bench-before: the $$run run fails on the $$tree sources, but not on the edge checks, see $$log"; exit 1; fi; \
	    echo "write2-bench-before: the $$run run fails on the $$tree sources as it must, $$edges write enables changed between core_clk edges"; \
	  done; done

write2-bench-faults: $(ECO2_SRC)/patched
	$(WRITE2_BENCH_ENV) SRAM_BENCH_RUN="$(WRITE2_BENCH_RUN)" SRAM_BENCH_RUNS="$(WRITE2_BENCH_RUNS)" \
	  scripts/sram_faults.sh $(ECO2_SRC) $(WRITE2_BENCH)/faults $(WRITE2_BENCH_PATCHES)

# RELEASES 1.9 TO 1.11 LAYOUTS
# Each is its line's latest routed database with the reset ECO stage on it, as a variant of that
# line's build: eco2 on 1.1's eco1, compact2 on 1.5's compact_eco, and metal2 on 1.4's metal1,
# the last by metal and via edits alone on the spare-cell base.
ECO2_CONFIG := signoff/feq_eco2.toml
COMPACT2_CONFIG := signoff/feq_compact2.toml
METAL2_CONFIG := signoff/feq_metal2.toml
ECO2_ECO_ARGS := RESET_ECO_BASE=eco1 RESET_ECO_VARIANT=eco2
COMPACT2_ECO_ARGS := RESET_ECO_BASE=compact_eco RESET_ECO_VARIANT=compact2
METAL2_ECO_ARGS := RESET_ECO_BASE=metal1 RESET_ECO_VARIANT=metal2 RESET_ECO_MODE=metal

.PHONY: eco2 compact2 metal2

eco2: eco1 eco2-synth
	$(MAKE) --no-print-directory reset-eco $(ECO2_ECO_ARGS)

compact2: compact eco2-synth
	$(COMPACT2_MAKE) reset-eco $(COMPACT2_ECO_ARGS)

metal2: metal1 metal2-synth
	$(METAL2_MAKE) reset-eco $(METAL2_ECO_ARGS)

# Own checks, hand-off views and their read-back on each mended database. The scan chains are the
# base's, since the ties are no flops.
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/feq/eco2
COMPACT2_RESULTS = $(abspath $(COMPACT))/flow/results/asap7/feq/compact2
METAL2_RESULTS = $(abspath $(SPARE))/flow/results/asap7/feq/metal2
reset_check_args = FINAL_NETLIST=$(1)/6_final.v FINAL_DEF=$(1)/6_final.def FINAL_SPEF=$(1)/6_final.spef \
  CHECKS_DIR=$(abspath $(2))/checks ROUTE_REPORT_STAGE=6_final ROUTE_REPORT_RESULTS=$(1) \
  ROUTE_REPORT_DRC=$(1)/reset_eco_drc.rpt ROUTE_REPORT_DIR=$(abspath $(2))/route_report
reset_view_args = VIEW_ODB=$(1)/6_final.odb VIEW_GDS=$(1)/6_final.gds VIEWS=$(abspath $(2))/views \
  VIEWS_CHECK=$(abspath $(2))/views_check
ECO2_CHECK_ARGS = SIM_RTL="$(ECO2_SRC_RTL)" POWER_BENCH=$(ECO2_SRC)/tb/feq_tb.sv SCAN_CHAINS=$(ECO1_SCAN_CHAINS) \
  $(call reset_check_args,$(ECO2_RESULTS),$(ECO2))
COMPACT2 := $(BUILD)/compact2
COMPACT2_MAKE = $(COMPACT_MAKE) SIM_RTL="$(ECO2_SRC_RTL)" POWER_BENCH=$(ECO2_SRC)/tb/feq_tb.sv \
  POWER_DESIGN=compact2/design.json
METAL2_MAKE = $(METAL1_MAKE) SIM_RTL="$(METAL2_SRC_RTL)" POWER_BENCH=$(METAL2_SRC)/tb/feq_tb.sv \
  POWER_DESIGN=metal2/design.json

.PHONY: eco2-check-route eco2-equiv eco2-own-checks eco2-views eco2-views-check eco2-picture eco2-ci-signoff \
        compact2-check-route compact2-equiv compact2-own-checks compact2-views compact2-views-check compact2-picture \
        metal2-check-route metal2-equiv metal2-equiv-own metal2-own-checks metal2-views metal2-views-check metal2-picture \
        metal2-ci-signoff

# Router DRC of the stage, setup and hold at the final report, and opens.
eco2-check-route: eco2
	$(PYTHON) scripts/check_route.py --route-metrics $(FLOW_LOGS)/5_2_route.json \
	  --final-metrics $(FLOW_WORK)/logs/asap7/feq/eco2/6_report.json --def $(ECO2_RESULTS)/6_final.def \
	  --drc-report $(ECO2_RESULTS)/reset_eco_drc.rpt

compact2-check-route: compact2
	$(PYTHON) scripts/check_route.py --route-metrics $(COMPACT)/flow/logs/asap7/feq/compact/5_2_route.json \
	  --final-metrics $(COMPACT)/flow/logs/asap7/feq/compact2/6_report.json --def $(COMPACT2_RESULTS)/6_final.def \
	  --drc-report $(COMPACT2_RESULTS)/reset_eco_drc.rpt

metal2-check-route: metal2
	$(PYTHON) scripts/check_route.py --route-metrics $(SPARE)/flow/logs/asap7/feq/spare/5_2_route.json \
	  --final-metrics $(SPARE)/flow/logs/asap7/feq/metal2/6_report.json --def $(METAL2_RESULTS)/6_final.def \
	  --drc-report $(METAL2_RESULTS)/reset_eco_drc.rpt

# The routed netlist, scan chains stitched, against the mended RTL. 1.11's bound spare flops keep
# the names that 1.4's ECO gave them.
eco2-equiv: eco2
	$(MAKE) equiv EQUIV_NETLIST=$(ECO2_RESULTS)/6_final.v EQUIV_SCAN=1 EQUIV_DIR=$(ECO2)/equiv \
	  SYNTH_RTL="$(ECO2_SRC_RTL)" SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_STAGES=$(ECO2_SYNTH_DIR)/stages

compact2-equiv: compact2
	$(MAKE) equiv EQUIV_NETLIST=$(COMPACT2_RESULTS)/6_final.v EQUIV_SCAN=1 EQUIV_DIR=$(COMPACT2)/equiv \
	  SYNTH_RTL="$(ECO2_SRC_RTL)" SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_STAGES=$(ECO2_SYNTH_DIR)/stages

metal2-equiv: metal2
	signoff run $(METAL2_CONFIG) --only equiv --out $(BUILD)/signoff/ci-metal2-equiv

metal2-equiv-own: metal2
	$(MAKE) equiv EQUIV_NETLIST=$(METAL2_RESULTS)/6_final.v EQUIV_SCAN=1 EQUIV_DIR=$(METAL2)/equiv \
	  SYNTH_RTL="$(METAL2_SRC_RTL)" SYNTH_DIR=$(METAL2_SYNTH_DIR) SYNTH_STAGES=$(METAL2_SYNTH_DIR)/stages \
	  EQUIV_BINDINGS=$(METAL1_FLOW_RESULTS)/metal_eco_bindings.txt

eco2-own-checks: eco2
	$(MAKE) -k xcheck xcheck-netlist scan-shift scan-shift-faults idle-ratio vt-share route-report $(ECO2_CHECK_ARGS)

compact2-own-checks: compact2
	$(COMPACT2_MAKE) -k xcheck xcheck-netlist scan-shift scan-shift-faults idle-ratio vt-share route-report \
	  $(call reset_check_args,$(COMPACT2_RESULTS),$(COMPACT2))

metal2-own-checks: metal2
	$(MAKE) --no-print-directory sim-cells
	$(METAL2_MAKE) -k xcheck xcheck-netlist scan-shift scan-shift-faults idle-ratio vt-share route-report \
	  $(call reset_check_args,$(METAL2_RESULTS),$(METAL2))
	$(MAKE) metal2-spare-report

# Spares in use after the change, and the base's spares left.
.PHONY: metal2-spare-report

metal2-spare-report: metal2
	mkdir -p $(METAL2)
	set -o pipefail; $(PYTHON) scripts/spare_report.py --def $(METAL2_RESULTS)/6_final.def | tee $(METAL2)/spare_report.txt

eco2-views: eco2
	$(MAKE) views $(call reset_view_args,$(ECO2_RESULTS),$(ECO2)) VIEW_CHAINS=$(ECO1_SCAN_CHAINS)

eco2-views-check: eco2
	$(MAKE) views-check $(call reset_view_args,$(ECO2_RESULTS),$(ECO2)) VIEW_CHAINS=$(ECO1_SCAN_CHAINS)

compact2-views: compact2
	$(COMPACT2_MAKE) views $(call reset_view_args,$(COMPACT2_RESULTS),$(COMPACT2))

compact2-views-check: compact2
	$(COMPACT2_MAKE) views-check $(call reset_view_args,$(COMPACT2_RESULTS),$(COMPACT2))

metal2-views: metal2
	$(METAL2_MAKE) views $(call reset_view_args,$(METAL2_RESULTS),$(METAL2))

metal2-views-check: metal2
	$(METAL2_MAKE) views-check $(call reset_view_args,$(METAL2_RESULTS),$(METAL2))

eco2-picture: eco2
	$(MAKE) final-picture FINAL_DEF=$(ECO2_RESULTS)/6_final.def FINAL_PICTURE=$(abspath $(ECO2))/overview.png

compact2-picture: compact2
	$(COMPACT2_MAKE) final-picture FINAL_DEF=$(COMPACT2_RESULTS)/6_final.def FINAL_PICTURE=$(abspath $(COMPACT2))/overview.png

metal2-picture: metal2
	$(METAL2_MAKE) final-picture FINAL_DEF=$(METAL2_RESULTS)/6_final.def FINAL_PICTURE=$(abspath $(METAL2))/overview.png \
	  PICTURE_SPARES=1

# The stage must stop on a database that has the mend already, since no target cone then has an
# input on the core reset.
.PHONY: eco2-reset-eco-again

eco2-reset-eco-again: eco2
	mkdir -p $(ECO2)
	! $(MAKE) --no-print-directory reset-eco RESET_ECO_BASE=eco2 RESET_ECO_VARIANT=eco2_again > $(ECO2)/reset_eco_again.log 2>&1
	grep 'FLW-0910' $(ECO2)/reset_eco_again.log
	rm -rf $(FLOW_WORK)/results/asap7/feq/eco2_again
	echo "the reset ECO stage stops on the mended 1.9 database, as it must"

# The CI bars of the mended sources: the locked bench with coverage and mutants, and the lock.
eco2-ci-signoff: $(ECO2_SRC)/patched
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-eco2

metal2-ci-signoff: $(METAL2_SRC)/patched
	signoff run $(METAL2_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-metal2

# Standard-cell power of a whole sign-off run by kind of cell and threshold voltage.
POWER_INSTANCES ?= $(BUILD)/signoff/feq_1525/power/instances.tsv

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_INSTANCES)

# MEMORY-INPUT SLACK
# A 678 ps release's routed database timed by sign-off's slack check with the constraints as they
# stand, the memories' setup checks scaled, in a folder of its own; then the worst setup and hold
# ends at the memory macros' inputs, read from sign-off's timing tables of every mode and corner.
MEMORY_SLACK := $(BUILD)/memory_slack
MEMORY_SLACK_JOBS ?= 4
MEMORY_SLACK_DB_feq := eco
MEMORY_SLACK_DB_feq_eco1 := eco1
MEMORY_SLACK_DB_feq_compact := compact
MEMORY_SLACK_DB_feq_sram := sram
MEMORY_SLACK_DB_feq_sram2 := sram2
MEMORY_SLACK_DB_feq_sram3 := sram3
MEMORY_SLACK_LEVELS := feq feq_eco1 feq_compact feq_sram feq_sram2 feq_sram3

.PHONY: memory-slack memory-slack-test $(addprefix memory-slack-,$(MEMORY_SLACK_LEVELS))

$(addprefix memory-slack-,$(MEMORY_SLACK_LEVELS)): memory-slack-%:
	$(MAKE) $(MEMORY_SLACK_DB_$*)
	mkdir -p $(MEMORY_SLACK)
	signoff run signoff/$*.toml --only slack -j $(MEMORY_SLACK_JOBS) --out $(MEMORY_SLACK)/$* > $(MEMORY_SLACK)/$*.log 2>&1 \
	  || grep -q '^SIGNOFF FAIL' $(MEMORY_SLACK)/$*.log
	tail -n 2 $(MEMORY_SLACK)/$*.log
	$(PYTHON) scripts/memory_slack.py $(MEMORY_SLACK)/$*/timing/*/*/sta.tsv > $(MEMORY_SLACK)/$*.txt
	grep -v ' FF setup\| TT ' $(MEMORY_SLACK)/$*.txt

memory-slack:
	for level in $(MEMORY_SLACK_LEVELS); do $(MAKE) memory-slack-$$level || exit 1; done

# The reader must stop on a timing table that has no macro pin.
memory-slack-test:
	! $(PYTHON) scripts/memory_slack.py tests/cases/memory_slack_no_macro.tsv
	echo "memory_slack.py stops on a table with no macro pin, as it must"

# REGISTER FILE CHECKS OF RELEASE 1.1
# Timed as sign-off times it, in OpenROAD on the DEF with sign-off's own SPEF, one mode and corner
# a session. The report reads the 1.1 database and sign-off record as they stand and never
# starts the flow or sign-off, so a missing input stops it.
REPORTS_11 := $(abspath $(BUILD))/reports_11
SIGNOFF_RECORD_1_1 ?= $(abspath $(BUILD))/signoff/feq_eco1
SRAM_CHECK_THREADS ?= 4
SRAM_CHECK_RUNS := func_slow func_fast shift_fast

SRAM_CHECK_SPEF_slow := $(SIGNOFF_RECORD_1_1)/parasitics/SS.spef
SRAM_CHECK_SPEF_fast := $(SIGNOFF_RECORD_1_1)/parasitics/FF.spef
SRAM_CHECK_LIBS_slow = $$SLOW_LIB_FILES
SRAM_CHECK_LIBS_fast = $$FAST_LIB_FILES
SRAM_CHECK_CHECKS_func := setup hold
SRAM_CHECK_CHECKS_shift := hold

.PHONY: sram-check-report-1.1

# The 1.1 constraints of each mode with the check derate of the 1.525 GHz grade added.
$(REPORTS_11)/feq_func_sram_checks.sdc $(REPORTS_11)/feq_shift_sram_checks.sdc: $(REPORTS_11)/feq_%_sram_checks.sdc: constraints/feq_%.sdc
	mkdir -p $(@D)
	{ echo 'source $(abspath $<)'; \
	  echo 'set_timing_derate -late $$sram_late -cell_check $$sram_cells'; } > $@

# Sign-off reads its own copy of the kit's sequential libraries, in which the clock gates' CLK to
# GCLK fall arc has no condition. With the kit's files OpenSTA disables the gates' rising arc
# under the shift mode's scan_en constant, and the flops behind them lose their clock. Those
# copies are read from the record in place of the kit's.
$(REPORTS_11)/sram_checks_%.txt: flow/sram_check_report.tcl $(REPORTS_11)/feq_func_sram_checks.sdc $(REPORTS_11)/feq_shift_sram_checks.sdc
	@test -s $(ECO1_FINAL_DEF) -a -s $(FLOW_OBJECTS)/vars.sh -a -d $(SIGNOFF_RECORD_1_1)/liberty \
	  || { echo "No 1.1 database under $(FLOW_WORK) or no sign-off record in $(SIGNOFF_RECORD_1_1)."; exit 1; }
	rm -f $@
	bash -o pipefail -c '$(FLOW_ENV) && libs="" \
	  && for lib in $(SRAM_CHECK_LIBS_$(lastword $(subst _, ,$*))); do \
	       case $$lib in *_SEQ_*) lib=$(SIGNOFF_RECORD_1_1)/liberty$$lib;; esac; libs="$$libs $$lib"; done \
	  && export SRAM_CHECK_LIBS="$$libs" SRAM_CHECK_DEF=$(ECO1_FINAL_DEF) \
	  SRAM_CHECK_SPEF=$(SRAM_CHECK_SPEF_$(lastword $(subst _, ,$*))) \
	  SRAM_CHECK_SDC=$(REPORTS_11)/feq_$(firstword $(subst _, ,$*))_sram_checks.sdc \
	  SRAM_CHECK_MODE=$(firstword $(subst _, ,$*)) SRAM_CHECK_CORNER=$(lastword $(subst _, ,$*)) \
	  SRAM_CHECK_CHECKS="$(SRAM_CHECK_CHECKS_$(firstword $(subst _, ,$*)))" SRAM_CHECK_REPORT=$@ \
	  && $(OPENROAD) -no_splash -no_init -threads $(SRAM_CHECK_THREADS) -exit $(abspath flow/sram_check_report.tcl) \
	  > $(REPORTS_11)/sram_checks_$*.log 2>&1' \
	  || { rm -f $@; tail -n 5 $(REPORTS_11)/sram_checks_$*.log; exit 1; }

sram-check-report-1.1: $(foreach run,$(SRAM_CHECK_RUNS),$(REPORTS_11)/sram_checks_$(run).txt)
	grep -h '^worst' $^ | tee $(REPORTS_11)/sram_checks_1_1.txt

# PORT REGISTER SKEW
# Clock arrival at the port registers of each port group against the mean of all registers, with
# the clock driver of the earliest and latest, on a routed database with sign-off's own SPEF of
# each corner, one corner a session. PORT_SKEW_RELEASE picks the database and sign-off record;
# PORT_SKEW_DB, PORT_SKEW_SPEF_slow, PORT_SKEW_SPEF_fast and PORT_SKEW_OUT override them.
# PORT_SKEW_SWAPS, pairs of instance and cell, times the tree with those cells swapped in. The
# router writes its databases in a schema newer than OpenROAD reads, so the final DEF is read.
PORT_SKEW_RELEASE ?= 1.5
PORT_SKEW_DB_1.1 := $(ECO1_FINAL_DEF)
PORT_SKEW_RECORD_1.1 := $(abspath $(BUILD))/signoff/feq_eco1_record
PORT_SKEW_DB_1.5 := $(abspath $(COMPACT))/flow/results/asap7/feq/compact_eco/6_final.def
PORT_SKEW_RECORD_1.5 := $(abspath $(BUILD))/signoff/feq_compact
PORT_SKEW_DB_1.6 := $(abspath $(SRAM))/flow/results/asap7/feq/sram_eco/6_final.def
PORT_SKEW_RECORD_1.6 := $(abspath $(BUILD))/signoff/feq_sram

PORT_SKEW_DB ?= $(PORT_SKEW_DB_$(PORT_SKEW_RELEASE))
PORT_SKEW_SPEF_slow ?= $(PORT_SKEW_RECORD_$(PORT_SKEW_RELEASE))/parasitics/SS.spef
PORT_SKEW_SPEF_fast ?= $(PORT_SKEW_RECORD_$(PORT_SKEW_RELEASE))/parasitics/FF.spef
PORT_SKEW_OUT ?= $(abspath $(BUILD))/port_skew/$(PORT_SKEW_RELEASE)
PORT_SKEW_THREADS ?= 4
PORT_SKEW_SDC_func ?= constraints/feq_func.sdc
PORT_SKEW_RUNS := func_slow func_fast
PORT_SKEW_LIBS_slow = $$SLOW_LIB_FILES
PORT_SKEW_LIBS_fast = $$FAST_LIB_FILES

.PHONY: port-skew-report port-skew-always sram-port-skew-report

# Never taken as up to date, because the database and SPEF named on the command line change between calls.
port-skew-always:

$(PORT_SKEW_OUT)/port_skew_%.txt: flow/port_skew_report.tcl port-skew-always
	mkdir -p $(@D)
	rm -f $@
	bash -o pipefail -c '$(FLOW_ENV) \
	  && export PORT_SKEW_LIBS="$(PORT_SKEW_LIBS_$(lastword $(subst _, ,$*)))" \
	  PORT_SKEW_DB=$(abspath $(PORT_SKEW_DB)) PORT_SKEW_SPEF=$(abspath $(PORT_SKEW_SPEF_$(lastword $(subst _, ,$*)))) \
	  PORT_SKEW_SDC=$(abspath $(PORT_SKEW_SDC_$(firstword $(subst _, ,$*)))) \
	  PORT_SKEW_MODE=$(firstword $(subst _, ,$*)) PORT_SKEW_CORNER=$(lastword $(subst _, ,$*)) PORT_SKEW_REPORT=$@ \
	  PORT_SKEW_SWAPS="$(PORT_SKEW_SWAPS)" \
	  && $(OPENROAD) -no_splash -no_init -threads $(PORT_SKEW_THREADS) -exit $(abspath flow/port_skew_report.tcl) \
	  > $(PORT_SKEW_OUT)/port_skew_$*.log 2>&1' \
	  || { rm -f $@; tail -n 5 $(PORT_SKEW_OUT)/port_skew_$*.log; exit 1; }

port-skew-report: $(foreach run,$(PORT_SKEW_RUNS),$(PORT_SKEW_OUT)/port_skew_$(run).txt)
	for run in $(PORT_SKEW_RUNS); do echo "$$run"; sed -n '/^GROUPS/,/^$$/p' $(PORT_SKEW_OUT)/port_skew_$$run.txt; done \
	  | tee $(PORT_SKEW_OUT)/port_skew.txt

# Release 1.6 is read in its own layout's settings, which know the SRAM, with its own constraints.
sram-port-skew-report:
	$(SRAM_MAKE) port-skew-report PORT_SKEW_RELEASE=1.6 PORT_SKEW_DB=$(PORT_SKEW_DB_1.6) \
	  PORT_SKEW_SPEF_slow=$(PORT_SKEW_RECORD_1.6)/parasitics/SS.spef PORT_SKEW_SPEF_fast=$(PORT_SKEW_RECORD_1.6)/parasitics/FF.spef \
	  PORT_SKEW_OUT=$(abspath $(BUILD))/port_skew/1.6 PORT_SKEW_SDC_func=constraints/feq_sram_func.sdc

# Release 1.7 the same way, on its own database and sign-off record.
PORT_SKEW_DB_1.7 := $(abspath $(SRAM2))/flow/results/asap7/feq/sram2_eco/6_final.def
PORT_SKEW_RECORD_1.7 := $(abspath $(BUILD))/signoff/feq_sram2

sram2-port-skew-report:
	$(SRAM2_MAKE) port-skew-report PORT_SKEW_RELEASE=1.7 PORT_SKEW_DB=$(PORT_SKEW_DB_1.7) \
	  PORT_SKEW_SPEF_slow=$(PORT_SKEW_RECORD_1.7)/parasitics/SS.spef PORT_SKEW_SPEF_fast=$(PORT_SKEW_RECORD_1.7)/parasitics/FF.spef \
	  PORT_SKEW_OUT=$(abspath $(BUILD))/port_skew/1.7 PORT_SKEW_SDC_func=constraints/feq_sram_func.sdc

# Release 1.8 the same way, on its own database and sign-off record.
PORT_SKEW_DB_1.8 := $(abspath $(SRAM3))/flow/results/asap7/feq/sram3_eco/6_final.def
PORT_SKEW_RECORD_1.8 := $(abspath $(BUILD))/signoff/feq_sram3

sram3-port-skew-report:
	$(SRAM3_MAKE) port-skew-report PORT_SKEW_RELEASE=1.8 PORT_SKEW_DB=$(PORT_SKEW_DB_1.8) \
	  PORT_SKEW_SPEF_slow=$(PORT_SKEW_RECORD_1.8)/parasitics/SS.spef PORT_SKEW_SPEF_fast=$(PORT_SKEW_RECORD_1.8)/parasitics/FF.spef \
	  PORT_SKEW_OUT=$(abspath $(BUILD))/port_skew/1.8 PORT_SKEW_SDC_func=constraints/feq_sram_func.sdc

# CLOCK TREE REPORT
# The core_clk tree of a routed database with sign-off's own SPEF at SS, one corner a session:
# cells, fanout and arrival at each level, the trunk to the first branch, registers and port
# groups by level, leaf buffers, gated branches and every clock gate. TREE_REPORT_RELEASE picks
# the database and sign-off record among those of the port skew report and the 1.2 grade's.
TREE_REPORT_RELEASE ?= 1.6
TREE_REPORT_DB_1.2 := $(abspath $(G1525))/flow/results/asap7/feq/g1525_eco/6_final.def
TREE_REPORT_RECORD_1.2 := $(abspath $(BUILD))/signoff/feq_1525
TREE_REPORT_SDC_1.1 := constraints/feq_func.sdc
TREE_REPORT_SDC_1.2 := constraints/feq_1525_func.sdc
TREE_REPORT_SDC_1.5 := constraints/feq_func.sdc
TREE_REPORT_SDC_1.6 := constraints/feq_sram_func.sdc
TREE_REPORT_SDC_1.7 := constraints/feq_sram_func.sdc
TREE_REPORT_SDC_1.8 := constraints/feq_sram_func.sdc
TREE_REPORT_DB ?= $(or $(TREE_REPORT_DB_$(TREE_REPORT_RELEASE)),$(PORT_SKEW_DB_$(TREE_REPORT_RELEASE)))
TREE_REPORT_RECORD ?= $(or $(TREE_REPORT_RECORD_$(TREE_REPORT_RELEASE)),$(PORT_SKEW_RECORD_$(TREE_REPORT_RELEASE)))
TREE_REPORT_OUT ?= $(abspath $(BUILD))/clock_tree/clock_tree_$(TREE_REPORT_RELEASE).txt

.PHONY: clock-tree-report sram-tree-report sram2-tree-report sram3-tree-report

clock-tree-report: $(FLOW_OBJECTS)/vars.sh
	mkdir -p $(dir $(TREE_REPORT_OUT))
	rm -f $(TREE_REPORT_OUT)
	bash -o pipefail -c '$(FLOW_ENV) && export TREE_REPORT_LIBS="$$SLOW_LIB_FILES" TREE_REPORT_DB=$(abspath $(TREE_REPORT_DB)) \
	  TREE_REPORT_SPEF=$(TREE_REPORT_RECORD)/parasitics/SS.spef TREE_REPORT_SDC=$(abspath $(TREE_REPORT_SDC_$(TREE_REPORT_RELEASE))) \
	  TREE_REPORT_CORNER=slow TREE_REPORT_FILE=$(TREE_REPORT_OUT) \
	  && $(OPENROAD) -no_splash -no_init -threads 4 -exit $(abspath flow/clock_tree_report.tcl) > $(TREE_REPORT_OUT:.txt=.log) 2>&1' \
	  || { rm -f $(TREE_REPORT_OUT); tail -n 5 $(TREE_REPORT_OUT:.txt=.log); exit 1; }
	sed -n '/^LEVELS/,/^tree:/p' $(TREE_REPORT_OUT)

# 1.6 and 1.7 are read in their own layout's settings, which know the SRAM.
sram-tree-report:
	$(SRAM_MAKE) clock-tree-report TREE_REPORT_RELEASE=1.6 TREE_REPORT_DB=$(PORT_SKEW_DB_1.6) \
	  TREE_REPORT_RECORD=$(PORT_SKEW_RECORD_1.6) TREE_REPORT_OUT=$(abspath $(BUILD))/clock_tree/clock_tree_1.6.txt

sram2-tree-report:
	$(SRAM2_MAKE) clock-tree-report TREE_REPORT_RELEASE=1.7 TREE_REPORT_DB=$(PORT_SKEW_DB_1.7) \
	  TREE_REPORT_RECORD=$(PORT_SKEW_RECORD_1.7) TREE_REPORT_OUT=$(abspath $(BUILD))/clock_tree/clock_tree_1.7.txt

sram3-tree-report:
	$(SRAM3_MAKE) clock-tree-report TREE_REPORT_RELEASE=1.8 TREE_REPORT_DB=$(PORT_SKEW_DB_1.8) \
	  TREE_REPORT_RECORD=$(PORT_SKEW_RECORD_1.8) TREE_REPORT_OUT=$(abspath $(BUILD))/clock_tree/clock_tree_1.8.txt

# CI ENTRY
# The functional checks, four lists of layout checks and the two-port lines' bench list run side by
# side, each list in its order, once the patched sources of every release are made; they share no
# build product and no sign-off folder. The 1.0 list builds 1.1, 1.9 on it, then 1.5 and 1.10 on
# it: 1.1 and 1.5 read the 1.1 synthesis, 1.9 and 1.10 the 1.9 synthesis. The base of 1.3
# stands in for the grade's layout, which only make signoff builds: it is the grade's flow with the
# spare step, and 1.4 is made on it. The 1.6 list runs the derivative's benches, coverage, mutants
# and broken copies, places 1.6 from its own synthesis and routes 1.7 from that placement; 1.6's
# own route is left to make signoff, as the grade's is. The 1.8 list runs its bench, the run that
# must fail on 1.7's sources and its broken copies, and builds and checks 1.8 from its synthesis.
# The spare list makes 1.11 on 1.4. The last list runs the bench of 1.9 to 1.11, the runs that must
# fail on the 1.1 and 1.4 sources, its broken copies, and the locked bench with coverage and
# mutants on the mended sources.
CI_FUNCTION := model ci-signoff eco1-model eco1-ci-signoff spare-model spare-ci-signoff metal1-model metal1-ci-signoff \
               metal1-plan-test compact-ci-signoff
CI_LAYOUT := eco check-floorplan check-floorplan-unchained check-route ci-layout vt-share early equiv-final \
             eco1 eco1-check-route eco1-equiv eco2 eco2-check-route eco2-equiv eco2-reset-eco-again \
             compact compact-check-floorplan compact-check-floorplan-outline compact-check-route compact-equiv compact-early \
             compact2 compact2-check-route compact2-equiv
CI_LAYOUT_SPARE := spare spare-early spare-check-floorplan spare-check-route spare-equiv spare-report spare-report-missing \
             metal1 metal1-check-route metal1-equiv metal1-equiv-own metal1-eco-faults \
             metal2 metal2-check-route metal2-equiv metal2-equiv-own
CI_LAYOUT_SRAM := sram-ci-signoff sram-bench-faults sram-place sram-early sram-check-floorplan \
             sram2-place-check sram2-gate-rounds sram2-gate-check-fails sram2 sram2-check-route sram2-equiv
CI_LAYOUT_SRAM3 := sram3-bench sram3-bench-before sram3-bench-faults memory-slack-test sram3-ci-signoff \
             sram3-place sram3-early sram3-check-floorplan sram3-gate-rounds sram3-gate-check-fails sram3 \
             sram3-check-route sram3-equiv

CI_RESET := write2-bench write2-bench-before write2-bench-faults eco2-ci-signoff metal2-ci-signoff

.PHONY: test-function test-layout test-layout-spare test-layout-sram test-layout-sram3 test-reset

test:
	$(MAKE) eco1-src g1525-src spare-src metal1-src sram-src sram3-src eco2-src metal2-src
	$(MAKE) -j6 test-function test-layout test-layout-spare test-layout-sram test-layout-sram3 test-reset

test-function:
	$(MAKE) -j1 $(CI_FUNCTION)

test-layout:
	$(MAKE) -j1 $(CI_LAYOUT)

test-layout-spare:
	$(MAKE) -j1 $(CI_LAYOUT_SPARE)

test-layout-sram:
	$(MAKE) -j1 $(CI_LAYOUT_SRAM)

test-layout-sram3:
	$(MAKE) -j1 $(CI_LAYOUT_SRAM3)

test-reset:
	$(MAKE) -j1 $(CI_RESET)

clean:
	rm -rf $(BUILD)/*
