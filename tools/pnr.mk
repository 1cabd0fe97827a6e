# PLACE AND ROUTE (laypnr under the OpenROAD flow scripts)
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
FLOW_THREADS := 8

FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_WORK := $(abspath $(BUILD))/flow
# Layout variants: the routed build and the variant that its ECO round writes. 1.0 keeps the
# flow's default names; a speed grade names its own.
FLOW_BASE_VARIANT := base
FLOW_ECO_VARIANT := eco
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/feq/$(FLOW_BASE_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/feq/$(FLOW_BASE_VARIANT)
FLOW_OBJECTS := $(FLOW_WORK)/objects/asap7/feq/$(FLOW_BASE_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/feq/$(FLOW_BASE_VARIANT)
FLOW_NETLIST ?= $(abspath $(or $(SYNTH_NETLIST),$(BUILD)/synth/feq.v))
FLOW_SDC ?= $(abspath constraints/feq_flow.sdc)

PLACED_DEF := $(FLOW_RESULTS)/3_place.odb.def
SCAN_CHAINS := $(FLOW_RESULTS)/scan_chains.txt
PLACED_PICTURE := $(FLOW_REPORTS)/placement.png
ROUTED_DEF := $(FLOW_RESULTS)/5_route.def
ROUTED_PICTURE := $(FLOW_REPORTS)/route.png

# The ECO is a variant of the flow, so its final report and GDS come from the flow's own steps.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/feq/$(FLOW_ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/feq/$(FLOW_ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/feq/$(FLOW_ECO_VARIANT)
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
FINAL_DEF := $(ECO_RESULTS)/6_final.def
FINAL_GDS := $(ECO_RESULTS)/6_final.gds
FINAL_NETLIST := $(ECO_RESULTS)/6_final.v

VIEWS := $(abspath $(BUILD))/views

FLOW_VARIANT_ARG = $(if $(filter-out base,$(FLOW_BASE_VARIANT)),FLOW_VARIANT=$(FLOW_BASE_VARIANT))

# The flow's own synthesis step is never run: the netlist and SDC are copied in, and -o keeps
# make from redoing every stage on each call.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) $(FLOW_VARIANT_ARG) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_STAGE_FILES = $(FLOW_RESULTS)/[2-6]_* $(FLOW_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/*.def

.PHONY: floorplan place cts global-route route final stage-report eco views place-report place-picture route-report route-picture final-picture \
        congestion-picture \
        clean-flow

# INPUTS
# A new netlist or SDC starts the flow again from the floorplan.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_STAGE_FILES)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_STAGE_FILES)
	cp $< $@

# The flow does not track these hooks and settings, so a change clears the stages they feed.
# A layout variant names its own settings file and extra hooks.
FLOW_FLOORPLAN_HOOKS ?=
FLOW_PLACE_HOOKS ?=
FLOW_CTS_HOOKS ?=

# A variant that keeps another variant's placement names that variant's results folder in
# FLOW_PLACE_FROM. Its files up to the placed database are copied with their dates, so that the
# flow builds only from the clock tree on, and a new placement there starts the copy again.
FLOW_PLACE_FROM ?=

ifeq ($(FLOW_PLACE_FROM),)
$(FLOW_RESULTS)/floorplan.hooks: flow/config.mk $(FLOW_CONFIG) flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_FLOORPLAN_HOOKS) | $(FLOW_RESULTS)/1_2_yosys.v
	rm -f $(FLOW_STAGE_FILES)
	touch $@

$(FLOW_RESULTS)/place.hooks: flow/scan_stitch.tcl $(FLOW_PLACE_HOOKS) $(FLOW_RESULTS)/floorplan.hooks
	rm -f $(FLOW_RESULTS)/[3-6]_* $(FLOW_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/*.def
	touch $@
else
$(FLOW_RESULTS)/floorplan.hooks $(FLOW_RESULTS)/place.hooks &: $(FLOW_PLACE_FROM)/3_place.odb $(FLOW_PLACE_FROM)/scan_chains.txt
	rm -rf $(FLOW_RESULTS)
	mkdir -p $(FLOW_RESULTS)
	cp -p $(FLOW_PLACE_FROM)/1_2_yosys.* $(FLOW_PLACE_FROM)/1_synth.* $(FLOW_PLACE_FROM)/2_* $(FLOW_PLACE_FROM)/3_* \
	  $(FLOW_PLACE_FROM)/scan_chains.txt $(FLOW_RESULTS)/
	touch $(FLOW_RESULTS)/floorplan.hooks $(FLOW_RESULTS)/place.hooks
endif

# A variant that keeps another's placement differs from it in the settings from here on.
$(FLOW_RESULTS)/cts.hooks: flow/cts.tcl flow/post_cts.tcl $(FLOW_CTS_HOOKS) $(if $(FLOW_PLACE_FROM),$(FLOW_CONFIG)) $(FLOW_RESULTS)/place.hooks
	rm -f $(FLOW_RESULTS)/[4-6]_* $(FLOW_RESULTS)/[4-6]_*.def
	touch $@

$(FLOW_RESULTS)/route.hooks: flow/route_global.tcl $(FLOW_RESULTS)/cts.hooks
	rm -f $(FLOW_RESULTS)/[5-6]_* $(FLOW_RESULTS)/[5-6]_*.def
	touch $@

$(FLOW_RESULTS)/final.hooks: flow/final_report.tcl $(FLOW_RESULTS)/route.hooks
	rm -f $(FLOW_RESULTS)/6_*
	touch $@

FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/floorplan.hooks

# STAGES
floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan

place: $(FLOW_INPUTS) $(FLOW_RESULTS)/place.hooks
	$(FLOW_MAKE) place
	if [ ! $(PLACED_DEF) -nt $(FLOW_RESULTS)/3_place.odb ]; then $(FLOW_MAKE) 3_place.odb.def; fi

cts: place $(FLOW_RESULTS)/cts.hooks
	$(FLOW_MAKE) cts

# The last overflow that global routing reports, after its incremental updates. An incremental
# update that leaves overflow (GRT-0752) reroutes around it and reports GRT-9010 only if some
# remains. Detailed routing starts only from a global route without overflow.
GRT_LOG := $(FLOW_LOGS)/5_1_grt.log
GRT_OVERFLOW = awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+%/ { n = split($$0, f, "/"); v = f[n] + 0 } \
  /GRT-9010/ { match($$0, /by [0-9]+ tracks/); v = substr($$0, RSTART + 3, RLENGTH - 10) + 0 } \
  /GRT-0752/ { v = 0 } \
  END { if (v == "") { print "none"; exit 1 } print v }' $(GRT_LOG)

global-route: cts $(FLOW_RESULTS)/route.hooks
	$(FLOW_MAKE) grt
	echo "Global route overflow: $$($(GRT_OVERFLOW))"

route: cts $(FLOW_RESULTS)/route.hooks
	$(FLOW_MAKE) grt
	overflow=$$($(GRT_OVERFLOW)) || { echo "No overflow figure in $(GRT_LOG)."; exit 1; }; \
	  echo "Global route overflow: $$overflow"; \
	  if [ "$$overflow" != 0 ]; then echo "Detailed routing is not started on an overflowing global route."; exit 1; fi
	$(FLOW_MAKE) route

final: route $(FLOW_RESULTS)/final.hooks
	$(FLOW_MAKE) finish

# LVT GATE ROUNDS
# Up to three trees are built from the placed database by GATE_ROUND_SCRIPT, each with the gates
# chosen so far swapped to LVT first; each round adds the RVT gates whose enables read under the
# margin on its tree, and the rounds stop at one that adds none. GATE_ROUNDS_DIR keeps each
# round's log, tree report and gates, and lvt_gates.txt the final set.
GATE_ROUND_SCRIPT ?= flow/sram2_gate_round.tcl
GATE_ROUNDS_DIR ?= $(FLOW_WORK)/gate_rounds
GATE_ROUNDS_HEADER ?= \# Clock gates that take LVT before the tree is built, written by make sram2-gate-rounds.

.PHONY: gate-rounds

gate-rounds: place $(FLOW_OBJECTS)/vars.sh
	rm -rf $(GATE_ROUNDS_DIR)
	mkdir -p $(GATE_ROUNDS_DIR)
	echo '$(GATE_ROUNDS_HEADER)' > $(GATE_ROUNDS_DIR)/round_0.txt
	for round in 1 2 3; do \
	  rm -f $(GATE_ROUNDS_DIR)/added_$$round.txt; \
	  bash -o pipefail -c '$(FLOW_ENV) && export RESULTS_DIR=$(FLOW_RESULTS) \
	    SRAM2_LVT_GATES=$(GATE_ROUNDS_DIR)/round_'$$((round - 1))'.txt SRAM2_GATE_ROUND=$(GATE_ROUNDS_DIR)/added_'$$round'.txt \
	    TREE_REPORT_FILE=$(GATE_ROUNDS_DIR)/tree_'$$round'.txt \
	    && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath $(GATE_ROUND_SCRIPT)) > $(GATE_ROUNDS_DIR)/round_'$$round'.log 2>&1' \
	    || { tail -n 5 $(GATE_ROUNDS_DIR)/round_$$round.log; exit 1; }; \
	  test -e $(GATE_ROUNDS_DIR)/added_$$round.txt || { echo "round $$round wrote no gate list"; exit 1; }; \
	  cat $(GATE_ROUNDS_DIR)/round_$$((round - 1)).txt $(GATE_ROUNDS_DIR)/added_$$round.txt > $(GATE_ROUNDS_DIR)/round_$$round.txt; \
	  echo "round $$round: $$(grep -c . $(GATE_ROUNDS_DIR)/added_$$round.txt) gates added:" $$(cat $(GATE_ROUNDS_DIR)/added_$$round.txt); \
	  grep -m1 'CTS-0901' $(GATE_ROUNDS_DIR)/round_$$round.log; \
	  if [ ! -s $(GATE_ROUNDS_DIR)/added_$$round.txt ]; then break; fi; done
	cp $(GATE_ROUNDS_DIR)/round_$$(ls $(GATE_ROUNDS_DIR) | sed -n 's/^round_\([0-9]\)\.txt$$/\1/p' | sort -n | tail -n 1).txt \
	  $(GATE_ROUNDS_DIR)/lvt_gates.txt

# The post-tree step must fail on a tree built with GATE_CHECK_LIST, a list that leaves out gates
# that need LVT.
GATE_CHECK_LIST ?= $(GATE_ROUNDS_DIR)/round_0.txt

.PHONY: gate-check-fails

gate-check-fails: place $(FLOW_OBJECTS)/vars.sh
	mkdir -p $(GATE_ROUNDS_DIR)
	echo '$(GATE_ROUNDS_HEADER)' > $(GATE_ROUNDS_DIR)/round_0.txt
	! bash -o pipefail -c '$(FLOW_ENV) && export RESULTS_DIR=$(FLOW_RESULTS) SRAM2_LVT_GATES=$(GATE_CHECK_LIST) SRAM2_GATE_ROUND= \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath $(GATE_ROUND_SCRIPT)) > $(GATE_ROUNDS_DIR)/check_fails.log 2>&1'
	grep 'FLW-0980' $(GATE_ROUNDS_DIR)/check_fails.log
	echo "the post-tree step fails on a tree built without the chosen LVT gates, as it must"

# REPORTS
# The flow's variables, for scripts run outside its stages.
$(FLOW_OBJECTS)/vars.sh: $(FLOW_INPUTS)
	$(FLOW_MAKE) vars

FLOW_ENV = export FLOW_HOME=$(FLOW_HOME) && source $(FLOW_OBJECTS)/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts

place-report: place $(FLOW_OBJECTS)/vars.sh
	bash -o pipefail -c '$(FLOW_ENV) && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/report_place.tcl) \
	  | tee $(FLOW_REPORTS)/place_timing.log'

# Ends under a margin at a saved stage, grouped by register, with their time split by kind.
STAGE_REPORT_DB ?= 3_place
STAGE_REPORT_MARGIN ?= 30
STAGE_REPORT_SPEF ?=
STAGE_REPORT_RESULTS ?= $(FLOW_RESULTS)
STAGE_REPORT_SDC ?=

stage-report: $(FLOW_OBJECTS)/vars.sh
	bash -o pipefail -c '$(FLOW_ENV) && export RESULTS_DIR=$(STAGE_REPORT_RESULTS) \
	  STAGE_REPORT_DB=$(STAGE_REPORT_DB) STAGE_REPORT_MARGIN=$(STAGE_REPORT_MARGIN) \
	  STAGE_REPORT_SPEF=$(STAGE_REPORT_SPEF) STAGE_REPORT_SDC=$(STAGE_REPORT_SDC) STAGE_REPORT_STAGES=$(abspath flow/stages.txt) \
	  && $(LAYPNR) -threads 4 -exit $(abspath flow/stage_report.tcl) | tee $(subst /results/,/reports/,$(STAGE_REPORT_RESULTS))/stages_$(STAGE_REPORT_DB)$(STAGE_REPORT_TAG).txt'

place-picture: place $(FLOW_OBJECTS)/vars.sh
	bash -c '$(FLOW_ENV) && export DEF_FILE=$(PLACED_DEF) PICTURE=$(PLACED_PICTURE) QT_QPA_PLATFORM=offscreen \
	  && $(OPENROAD) -no_splash -exit $(abspath flow/picture.tcl)'

# ROUTED STAGE
ROUTE_REPORT_STAGE ?= 5_route
ROUTE_REPORT_RESULTS ?= $(FLOW_RESULTS)
ROUTE_REPORT_DRC ?= $(FLOW_REPORTS)/5_route_drc.rpt
ROUTE_REPORT_DIR ?= $(FLOW_REPORTS)/route_report

route-report: route $(FLOW_OBJECTS)/vars.sh
	mkdir -p $(ROUTE_REPORT_DIR)
	bash -o pipefail -c '$(FLOW_ENV) && export RESULTS_DIR=$(ROUTE_REPORT_RESULTS) REPORT_STAGE=$(ROUTE_REPORT_STAGE) \
	  REPORT_DIR=$(ROUTE_REPORT_DIR) DRC_REPORT=$(ROUTE_REPORT_DRC) LOG_DIR=$(FLOW_LOGS) \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/route_report.tcl) \
	  | tee $(ROUTE_REPORT_DIR)/$(ROUTE_REPORT_STAGE)_timing.log'
	echo "global route overflow: $$($(GRT_OVERFLOW))" | tee -a $(ROUTE_REPORT_DIR)/$(ROUTE_REPORT_STAGE)_summary.txt

$(ROUTED_DEF): $(FLOW_RESULTS)/5_route.odb $(FLOW_OBJECTS)/vars.sh
	bash -c '$(FLOW_ENV) && echo "read_db $<; write_def $@" > $(FLOW_WORK)/write_route_def.tcl \
	  && $(LAYPNR) -exit $(FLOW_WORK)/write_route_def.tcl'

route-picture: route $(ROUTED_DEF)
	bash -c '$(FLOW_ENV) && export DEF_FILE=$(ROUTED_DEF) PICTURE=$(ROUTED_PICTURE) QT_QPA_PLATFORM=offscreen \
	  && $(OPENROAD) -no_splash -exit $(abspath flow/picture.tcl)'

# Congestion and placement density maps of a saved stage, from the open router's own global route
# of that stage with the flow's layer adjustment.
CONGESTION_DB ?= 5_1_grt

congestion-picture: $(FLOW_OBJECTS)/vars.sh
	bash -c '$(FLOW_ENV) && echo "read_db $(FLOW_RESULTS)/$(CONGESTION_DB).odb; write_def $(FLOW_RESULTS)/$(CONGESTION_DB).def" \
	  > $(FLOW_WORK)/write_congestion_def.tcl && $(LAYPNR) -exit $(FLOW_WORK)/write_congestion_def.tcl \
	  && export DEF_FILE=$(FLOW_RESULTS)/$(CONGESTION_DB).def PICTURE_ROUTING=$(FLOW_REPORTS)/congestion_$(CONGESTION_DB).png \
	  PICTURE_DENSITY=$(FLOW_REPORTS)/density_$(CONGESTION_DB).png QT_QPA_PLATFORM=offscreen \
	  && $(OPENROAD) -no_splash -exit $(abspath flow/congestion_picture.tcl)'

# The final database in outline: cells, macros and the upper straps of the grid.
FINAL_PICTURE := $(ECO_REPORTS)/overview.png

final-picture: eco
	mkdir -p $(ECO_REPORTS)
	bash -c '$(FLOW_ENV) && export DEF_FILE=$(FINAL_DEF) PICTURE=$(FINAL_PICTURE) PICTURE_STYLE=overview \
	  PICTURE_WIDTH=$(or $(PICTURE_WIDTH),640) PICTURE_SPARES=$(or $(PICTURE_SPARES),0) QT_QPA_PLATFORM=offscreen \
	  && $(OPENROAD) -no_splash -exit $(abspath flow/picture.tcl)'


# ECO
# The ECO round reads the finished database and writes the fill stage of its own variant. The
# flow's final report and GDS merge then run on that variant.
# The sign-off constraints of each mode, which a speed grade names as its own.
FUNC_SDC := constraints/feq_func.sdc
SHIFT_SDC := constraints/feq_shift.sdc
ECO_SHIFT_SDC = $(abspath $(SHIFT_SDC))
# The round's script. A speed grade names its own, with the folder of sign-off's parasitics of the
# routed database that it repairs from (the Makefile's rule writes them).
ECO_SCRIPT ?= flow/eco.tcl
ECO_SIGNOFF_PARASITICS ?=
ECO_PARASITICS_DEPS = $(if $(ECO_SIGNOFF_PARASITICS),$(ECO_SIGNOFF_PARASITICS)/SS.spef $(ECO_SIGNOFF_PARASITICS)/FF.spef)

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_SCRIPT) $(ECO_SHIFT_SDC) $(FLOW_OBJECTS)/vars.sh $(ECO_PARASITICS_DEPS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	bash -o pipefail -c '$(FLOW_ENV) && export ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_SHIFT_CONSTRAINTS=$(ECO_SHIFT_SDC) \
	  ECO_SIGNOFF_PARASITICS=$(ECO_SIGNOFF_PARASITICS) \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath $(ECO_SCRIPT)) | tee $(ECO_LOGS)/eco.log'

$(FINAL_ODB): $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(FLOW_ECO_VARIANT) do-6_report do-gds

eco: final $(FINAL_ODB)

# HAND-OFF VIEWS
# The views are written from VIEW_ODB, the 1.0 database unless release 1.1's targets name the ECO's.
VIEW_ODB ?= $(FINAL_ODB)
VIEW_GDS ?= $(FINAL_GDS)
VIEW_CHAINS ?= $(SCAN_CHAINS)

# Each corner is written in a session of its own, from constraints without set_driving_cell,
# which would count the clock port's driver into every arc of the model. scan_en is left open
# with its setup cut, as in the flow's constraints: with scan_en held by case analysis, laypnr
# 0.25 times the full adders' carry arcs about 10 ps slower than without, and the SS model's
# minimum period came out at 685.8 ps (u_phase accumulator), where the sign-off timer finds
# +13.2 ps of setup slack at 678 ps.
$(VIEWS)/feq_views.sdc: $(FLOW_SDC) $(FUNC_SDC)
	mkdir -p $(VIEWS)
	{ echo 'set ::feq_scan_enable_free 1'; \
	  grep -v '^ *set_driving_cell' $(FUNC_SDC); \
	  echo 'set_false_path -setup -from [get_ports scan_en]'; } > $@

# The shift mode's models hold scan_en at 1, as the shift constraints do, and keep only the
# chains' arcs that the mode times.
$(VIEWS)/feq_views_shift.sdc: $(SHIFT_SDC)
	mkdir -p $(VIEWS)
	grep -v '^ *set_driving_cell' $< > $@

VIEW_LIBS_slow = $$SLOW_LIB_FILES
VIEW_LIBS_typical = $$TC_NLDM_LIB_FILES $$MACRO_LIBS
VIEW_LIBS_fast = $$FAST_LIB_FILES

$(VIEWS)/feq_slow.lib $(VIEWS)/feq_typical.lib $(VIEWS)/feq_fast.lib: $(VIEWS)/feq_%.lib: $(VIEW_ODB) $(VIEWS)/feq_views.sdc flow/views.tcl
	bash -o pipefail -c '$(FLOW_ENV) && export VIEW_CORNER=$* VIEW_DIR=$(VIEWS) VIEW_DB=$(VIEW_ODB) \
	  VIEW_SDC=$(VIEWS)/feq_views.sdc VIEW_LIBS="$(VIEW_LIBS_$*)" SIGNOFF_ROLE=$* \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/views.tcl) | tee $(VIEWS)/feq_$*.log'

$(VIEWS)/feq_shift_slow.lib $(VIEWS)/feq_shift_typical.lib $(VIEWS)/feq_shift_fast.lib: $(VIEWS)/feq_shift_%.lib: $(VIEWS)/feq_%.lib $(VIEWS)/feq_views_shift.sdc flow/views.tcl
	bash -o pipefail -c '$(FLOW_ENV) && export VIEW_CORNER=$* VIEW_NAME=shift_$* VIEW_DIR=$(VIEWS) VIEW_DB=$(VIEW_ODB) \
	  VIEW_SDC=$(VIEWS)/feq_views_shift.sdc VIEW_SPEF=$(VIEWS)/feq_$*.spef VIEW_LIBS="$(VIEW_LIBS_$*)" SIGNOFF_ROLE=$* \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/views.tcl) | tee $(VIEWS)/feq_shift_$*.log'

$(VIEWS)/feq.lef: $(VIEW_ODB) flow/views_abstract.tcl
	mkdir -p $(VIEWS)
	bash -o pipefail -c '$(FLOW_ENV) && export VIEW_DIR=$(VIEWS) VIEW_DB=$(VIEW_ODB) \
	  && $(LAYPNR) -exit $(abspath flow/views_abstract.tcl) | tee $(VIEWS)/feq_abstract.log'

# The sign-off constraints of both modes go as they are, since they choose their memory derates by
# corner and count the budgets from the layout's own clock arrival: the release's own mode files,
# and the memories' setup checks, which are read after either.
$(VIEWS)/feq_func.sdc: $(FUNC_SDC)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/feq_shift.sdc: $(SHIFT_SDC)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/feq_memory_checks.sdc: constraints/feq_memory_checks.sdc
	mkdir -p $(VIEWS)
	cp $< $@

VIEW_MODELS = $(foreach corner,slow typical fast,$(VIEWS)/feq_$(corner).lib $(VIEWS)/feq_shift_$(corner).lib)

views: $(VIEWS)/feq.lef $(VIEW_MODELS) $(VIEWS)/feq_func.sdc $(VIEWS)/feq_shift.sdc $(VIEWS)/feq_memory_checks.sdc
	cp $(VIEW_GDS) $(VIEWS)/feq.gds
	cp $(VIEW_CHAINS) $(VIEWS)/feq_scan_chains.txt
	rm -f $(VIEWS)/feq.sdc
	test -s $(VIEWS)/feq.v -a -s $(VIEWS)/feq_pins.txt
	test -s $(VIEWS)/feq_slow.spef -a -s $(VIEWS)/feq_typical.spef -a -s $(VIEWS)/feq_fast.spef
	for name in slow typical fast shift_slow shift_typical shift_fast; do \
	  test -s $(VIEWS)/feq_$${name}_insertion.txt || exit 1; done

# VIEWS CHECK
# Each corner's views are timed in a top of their own and set against the flat block, which is
# timed once as the views see it (no driver on the clock pins, no credit for a clock path shared
# with the budgets' reference register) and once with the sign-off constraints as they stand.
# Both modes are read back: the shift mode on the chains' ports alone.
VIEWS_CHECK ?= $(abspath $(BUILD))/views_check
VIEW_CHECK_TOLERANCE ?= 2
VIEW_MODEL_slow ?= $(VIEWS)/feq_slow.lib
VIEW_MODEL_typical ?= $(VIEWS)/feq_typical.lib
VIEW_MODEL_fast ?= $(VIEWS)/feq_fast.lib
VIEW_MODEL_shift_slow ?= $(VIEWS)/feq_shift_slow.lib
VIEW_MODEL_shift_typical ?= $(VIEWS)/feq_shift_typical.lib
VIEW_MODEL_shift_fast ?= $(VIEWS)/feq_shift_fast.lib
VIEW_CHECK_SDC_views = $(abspath $(FUNC_SDC))
VIEW_CHECK_SDC_block = $(VIEWS_CHECK)/feq_block.sdc
VIEW_CHECK_SDC_signoff = $(abspath $(FUNC_SDC))
VIEW_CHECK_SDC_shift_views = $(abspath $(SHIFT_SDC))
VIEW_CHECK_SDC_shift_block = $(VIEWS_CHECK)/feq_shift_block.sdc
VIEW_CHECK_SDC_shift_signoff = $(abspath $(SHIFT_SDC))
VIEW_CHECK_RUNS := $(foreach corner,slow typical fast,$(foreach run,views block signoff,$(VIEWS_CHECK)/$(corner)_$(run).tsv))
VIEW_CHECK_SHIFT_RUNS := $(foreach corner,slow typical fast,$(foreach run,views block signoff,$(VIEWS_CHECK)/shift_$(corner)_$(run).tsv))

.PHONY: views-check

$(VIEWS_CHECK)/feq_block.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $< > $@
	grep -q 'set_driving_cell.*all_inputs -no_clocks' $@

$(VIEWS_CHECK)/feq_shift_block.sdc: $(SHIFT_SDC)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $< > $@
	grep -q 'set_driving_cell.*all_inputs -no_clocks' $@

$(VIEW_CHECK_RUNS): $(VIEWS_CHECK)/%.tsv: views $(VIEWS_CHECK)/feq_block.sdc flow/views_check.tcl tests/cases/feq_top.v
	rm -f $@
	bash -o pipefail -c '$(FLOW_ENV) && export VIEW_CORNER=$(firstword $(subst _, ,$*)) \
	  VIEW_CHECK_RUN=$(lastword $(subst _, ,$*)) VIEW_DIR=$(VIEWS) VIEW_CHECK_OUT=$@ \
	  VIEW_LIBS="$(VIEW_LIBS_$(firstword $(subst _, ,$*)))" SIGNOFF_ROLE=$(firstword $(subst _, ,$*)) \
	  VIEW_MODEL=$(VIEW_MODEL_$(firstword $(subst _, ,$*))) VIEW_CHECK_SDC=$(VIEW_CHECK_SDC_$(lastword $(subst _, ,$*))) \
	  VIEW_CHECK_TOP=$(abspath tests/cases/feq_top.v) \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/views_check.tcl) > $(VIEWS_CHECK)/$*.log 2>&1' \
	  || { tail -n 5 $(VIEWS_CHECK)/$*.log; exit 1; }

$(VIEW_CHECK_SHIFT_RUNS): $(VIEWS_CHECK)/shift_%.tsv: views $(VIEWS_CHECK)/feq_shift_block.sdc flow/views_check.tcl tests/cases/feq_top.v
	rm -f $@
	bash -o pipefail -c '$(FLOW_ENV) && export VIEW_CORNER=$(firstword $(subst _, ,$*)) VIEW_NAME=shift_$(firstword $(subst _, ,$*)) \
	  VIEW_CHECK_RUN=$(lastword $(subst _, ,$*)) VIEW_DIR=$(VIEWS) VIEW_CHECK_OUT=$@ VIEW_CHECK_GROUPS="scan_in scan_out" \
	  VIEW_LIBS="$(VIEW_LIBS_$(firstword $(subst _, ,$*)))" SIGNOFF_ROLE=$(firstword $(subst _, ,$*)) \
	  VIEW_MODEL=$(VIEW_MODEL_shift_$(firstword $(subst _, ,$*))) VIEW_CHECK_SDC=$(VIEW_CHECK_SDC_shift_$(lastword $(subst _, ,$*))) \
	  VIEW_CHECK_TOP=$(abspath tests/cases/feq_top.v) \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/views_check.tcl) > $(VIEWS_CHECK)/shift_$*.log 2>&1' \
	  || { tail -n 5 $(VIEWS_CHECK)/shift_$*.log; exit 1; }

views-check: $(VIEW_CHECK_RUNS) $(VIEW_CHECK_SHIFT_RUNS)
	bash -o pipefail -c '{ $(PYTHON) scripts/views_check.py --dir $(VIEWS_CHECK) --views $(VIEWS) --tolerance $(VIEW_CHECK_TOLERANCE) \
	  && $(PYTHON) scripts/views_check.py --mode shift --dir $(VIEWS_CHECK) --views $(VIEWS) --tolerance $(VIEW_CHECK_TOLERANCE); } \
	  | tee $(VIEWS_CHECK)/views_check.txt'

clean-flow:
	rm -rf $(FLOW_WORK) $(VIEWS)

# CLONE REPORT
# Placed fanout and slack of the broadcast registers and their copies. The report reads the
# finished database as it stands and never starts the flow, so a missing one stops it.
CLONE_DIR ?= $(abspath $(BUILD))/clones
CLONE_SPEF ?= $(ECO_RESULTS)/6_final.spef
CLONE_THREADS ?= 4
STA ?= sta

CLONE_ENV = $(FLOW_ENV) && export CLONE_SPEF=$(CLONE_SPEF) CLONE_SDC=$(abspath $(FUNC_SDC))

.PHONY: clone-report clone-report-netlist

clone-report: flow/clone_report.tcl $(FUNC_SDC)
	@test -s $(FINAL_ODB) -a -s $(CLONE_SPEF) -a -s $(FLOW_OBJECTS)/vars.sh \
	  || { echo "No finished database and SPEF under $(FLOW_WORK)."; exit 1; }
	mkdir -p $(CLONE_DIR)
	bash -o pipefail -c '$(CLONE_ENV) && export CLONE_DB=$(FINAL_ODB) CLONE_REPORT=$(CLONE_DIR)/clone_report.txt \
	  && $(LAYPNR) -threads $(CLONE_THREADS) -exit $(abspath flow/clone_report.tcl) | tee $(CLONE_DIR)/clone_report.log'

# The same report from OpenSTA on the routed netlist, as a second timer.
clone-report-netlist: flow/clone_report.tcl $(FUNC_SDC)
	@test -s $(FINAL_NETLIST) -a -s $(CLONE_SPEF) -a -s $(FLOW_OBJECTS)/vars.sh \
	  || { echo "No routed netlist and SPEF under $(FLOW_WORK)."; exit 1; }
	mkdir -p $(CLONE_DIR)
	bash -o pipefail -c '$(CLONE_ENV) && export CLONE_NETLIST=$(FINAL_NETLIST) CLONE_REPORT=$(CLONE_DIR)/clone_report_netlist.txt \
	  && $(STA) -no_splash -threads $(CLONE_THREADS) -exit $(abspath flow/clone_report.tcl) | tee $(CLONE_DIR)/clone_report_netlist.log'

# RELEASE 1.1 ECO
# The ECO reads the finished 1.0 database once its fingerprint equals release-1's, and writes the
# fill stage of its own variant, eco1. The flow's final report and GDS merge then run on it.
ECO1_RESULTS := $(FLOW_WORK)/results/asap7/feq/eco1
ECO1_REPORTS := $(FLOW_WORK)/reports/asap7/feq/eco1
ECO1_LOGS := $(FLOW_WORK)/logs/asap7/feq/eco1
ECO1_FINAL_ODB := $(ECO1_RESULTS)/6_final.odb
ECO1_FINAL_DEF := $(ECO1_RESULTS)/6_final.def
ECO1_FINAL_GDS := $(ECO1_RESULTS)/6_final.gds
ECO1_FINAL_NETLIST := $(ECO1_RESULTS)/6_final.v
ECO1_SCAN_CHAINS := $(ECO1_RESULTS)/scan_chains.txt

$(FINGERPRINT_1_0): $(FINAL_ODB) flow/fingerprint.tcl $(FLOW_OBJECTS)/vars.sh
	mkdir -p $(@D)
	bash -o pipefail -c '$(FLOW_ENV) && export FINGERPRINT_DB=$(FINAL_ODB) FINGERPRINT_OUT=$@ \
	  && $(LAYPNR) -exit $(abspath flow/fingerprint.tcl)' || { rm -f $@; exit 1; }

$(ECO1_RESULTS)/6_1_fill.odb: $(FINGERPRINT_OK) flow/eco1.tcl $(ECO_SHIFT_SDC) $(ECO1_SYNTH_DONE) $(FLOW_OBJECTS)/vars.sh
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	bash -o pipefail -c '$(FLOW_ENV) && export RESULTS_DIR=$(ECO_RESULTS) ECO1_RESULTS_DIR=$(ECO1_RESULTS) \
	  ECO1_SHIFT_CONSTRAINTS=$(ECO_SHIFT_SDC) ECO1_CHAINS_IN=$(SCAN_CHAINS) \
	  ECO1_REGISTERS_BEFORE=$(abspath $(SYNTH_DIR))/registers.txt ECO1_REGISTERS_AFTER=$(abspath $(ECO1_SYNTH_DIR))/registers.txt \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/eco1.tcl) | tee $(ECO1_LOGS)/eco1.log'

$(ECO1_FINAL_ODB): $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco1 do-6_report do-gds

eco1: eco $(ECO1_FINAL_ODB)

# RELEASE 1.4 METAL ECO
# The stage reads the base's finished database, its sign-off parasitics and the plan, rewires
# spare cells only and writes the fill stage of its own variant, metal1. The flow's final report
# and GDS merge then run on it.
METAL1_VARIANT := metal1
METAL1_RESULTS := $(FLOW_WORK)/results/asap7/feq/$(METAL1_VARIANT)
METAL1_REPORTS := $(FLOW_WORK)/reports/asap7/feq/$(METAL1_VARIANT)
METAL1_LOGS := $(FLOW_WORK)/logs/asap7/feq/$(METAL1_VARIANT)
METAL1_FINAL_ODB := $(METAL1_RESULTS)/6_final.odb
METAL1_FINAL_DEF := $(METAL1_RESULTS)/6_final.def
METAL1_FINAL_GDS := $(METAL1_RESULTS)/6_final.gds
METAL1_FINAL_NETLIST := $(METAL1_RESULTS)/6_final.v
METAL1_PLAN ?=
METAL1_PARASITICS ?=

.PHONY: metal1-eco

# The stage's change checks, run alone on a database by scripts/metal_eco_check_faults.sh.
METAL1_FAULTS_ENV = PNR="$(LAYPNR) -threads 1"

$(METAL1_RESULTS)/6_1_fill.odb: $(FINAL_ODB) flow/metal_eco.tcl flow/metal_eco_changes.tcl $(METAL1_PLAN) $(ECO_SHIFT_SDC) $(FLOW_OBJECTS)/vars.sh \
  $(METAL1_PARASITICS)/SS.spef $(METAL1_PARASITICS)/FF.spef
	@test -n "$(METAL1_PLAN)" -a -n "$(METAL1_PARASITICS)" || { echo "metal1-eco: no plan or parasitics named"; exit 1; }
	mkdir -p $(METAL1_RESULTS) $(METAL1_REPORTS) $(METAL1_LOGS)
	bash -o pipefail -c '$(FLOW_ENV) && export RESULTS_DIR=$(ECO_RESULTS) ECO_RESULTS_DIR=$(METAL1_RESULTS) \
	  ECO_SHIFT_CONSTRAINTS=$(ECO_SHIFT_SDC) ECO_SIGNOFF_PARASITICS=$(METAL1_PARASITICS) ECO_PLAN=$(METAL1_PLAN) \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/metal_eco.tcl) | tee $(METAL1_LOGS)/metal_eco.log'

$(METAL1_FINAL_ODB): $(METAL1_RESULTS)/6_1_fill.odb
	cp $(METAL1_RESULTS)/6_1_fill.sdc $(METAL1_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(METAL1_VARIANT) do-6_report do-gds

metal1-eco: eco $(METAL1_FINAL_ODB)

# RESET ECO
# The stage reads the finished database of a variant of the layout (RESET_ECO_BASE), takes the core
# reset out of the memory write enables by ties alone, a tie cell of its own beside each gate or,
# with RESET_ECO_MODE=metal, the spare clusters' ties, and writes the fill stage of its own variant
# (RESET_ECO_VARIANT). The flow's final report and GDS merge then run on it.
RESET_ECO_BASE ?=
RESET_ECO_VARIANT ?=
RESET_ECO_MODE ?= cells
RESET_ECO_BASE_RESULTS = $(FLOW_WORK)/results/asap7/feq/$(RESET_ECO_BASE)
RESET_ECO_RESULTS = $(FLOW_WORK)/results/asap7/feq/$(RESET_ECO_VARIANT)
RESET_ECO_REPORTS = $(FLOW_WORK)/reports/asap7/feq/$(RESET_ECO_VARIANT)
RESET_ECO_LOGS = $(FLOW_WORK)/logs/asap7/feq/$(RESET_ECO_VARIANT)

.PHONY: reset-eco

$(RESET_ECO_RESULTS)/6_1_fill.odb: $(RESET_ECO_BASE_RESULTS)/6_final.odb flow/reset_eco.tcl flow/metal_eco_changes.tcl \
  $(ECO_SHIFT_SDC) $(FLOW_OBJECTS)/vars.sh
	@test -n "$(RESET_ECO_BASE)" -a -n "$(RESET_ECO_VARIANT)" || { echo "reset-eco: no base or variant named"; exit 1; }
	mkdir -p $(RESET_ECO_RESULTS) $(RESET_ECO_REPORTS) $(RESET_ECO_LOGS)
	bash -o pipefail -c '$(FLOW_ENV) && export RESULTS_DIR=$(RESET_ECO_BASE_RESULTS) RESET_ECO_RESULTS_DIR=$(RESET_ECO_RESULTS) \
	  RESET_ECO_MODE=$(RESET_ECO_MODE) ECO_SHIFT_CONSTRAINTS=$(ECO_SHIFT_SDC) \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/reset_eco.tcl) | tee $(RESET_ECO_LOGS)/reset_eco.log'

$(RESET_ECO_RESULTS)/6_final.odb: $(RESET_ECO_RESULTS)/6_1_fill.odb
	cp $(RESET_ECO_RESULTS)/6_1_fill.sdc $(RESET_ECO_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(RESET_ECO_VARIANT) do-6_report do-gds

reset-eco: $(RESET_ECO_RESULTS)/6_final.odb
