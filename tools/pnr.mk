# PLACE AND ROUTE (laypnr under the OpenROAD flow scripts)
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
FLOW_THREADS := 8

FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/feq/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/feq/base
FLOW_OBJECTS := $(FLOW_WORK)/objects/asap7/feq/base
FLOW_NETLIST ?= $(abspath $(or $(SYNTH_NETLIST),$(BUILD)/synth/feq.v))
FLOW_SDC ?= $(abspath constraints/feq_flow.sdc)

PLACED_DEF := $(FLOW_RESULTS)/3_place.odb.def
SCAN_CHAINS := $(FLOW_RESULTS)/scan_chains.txt
PLACED_PICTURE := $(FLOW_REPORTS)/placement.png
ROUTED_DEF := $(FLOW_RESULTS)/5_route.def
ROUTED_PICTURE := $(FLOW_REPORTS)/route.png

# The ECO is a variant of the flow, so its final report and GDS come from the flow's own steps.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/feq/eco
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/feq/eco
ECO_LOGS := $(FLOW_WORK)/logs/asap7/feq/eco
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
FINAL_DEF := $(ECO_RESULTS)/6_final.def
FINAL_GDS := $(ECO_RESULTS)/6_final.gds
FINAL_NETLIST := $(ECO_RESULTS)/6_final.v

VIEWS := $(abspath $(BUILD))/views

# The flow's own synthesis step is never run: the netlist and SDC are copied in, and -o keeps
# make from redoing every stage on each call.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_STAGE_FILES = $(FLOW_RESULTS)/[2-6]_* $(FLOW_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/*.def

.PHONY: floorplan place cts route final eco views place-report place-picture route-report route-picture \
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
$(FLOW_RESULTS)/floorplan.hooks: flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl | $(FLOW_RESULTS)/1_2_yosys.v
	rm -f $(FLOW_STAGE_FILES)
	touch $@

$(FLOW_RESULTS)/place.hooks: flow/scan_stitch.tcl $(FLOW_RESULTS)/floorplan.hooks
	rm -f $(FLOW_RESULTS)/[3-6]_* $(FLOW_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/*.def
	touch $@

$(FLOW_RESULTS)/cts.hooks: flow/cts.tcl flow/post_cts.tcl $(FLOW_RESULTS)/place.hooks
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
GRT_LOG := $(FLOW_WORK)/logs/asap7/feq/base/5_1_grt.log
GRT_OVERFLOW = awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+%/ { n = split($$0, f, "/"); v = f[n] + 0 } \
  /GRT-9010/ { match($$0, /by [0-9]+ tracks/); v = substr($$0, RSTART + 3, RLENGTH - 10) + 0 } \
  /GRT-0752/ { v = 0 } \
  END { if (v == "") { print "none"; exit 1 } print v }' $(GRT_LOG)

route: cts $(FLOW_RESULTS)/route.hooks
	$(FLOW_MAKE) grt
	overflow=$$($(GRT_OVERFLOW)) || { echo "No overflow figure in $(GRT_LOG)."; exit 1; }; \
	  echo "Global route overflow: $$overflow"; \
	  if [ "$$overflow" != 0 ]; then echo "Detailed routing is not started on an overflowing global route."; exit 1; fi
	$(FLOW_MAKE) route

final: route $(FLOW_RESULTS)/final.hooks
	$(FLOW_MAKE) finish

# REPORTS
# The flow's variables, for scripts run outside its stages.
$(FLOW_OBJECTS)/vars.sh: $(FLOW_INPUTS)
	$(FLOW_MAKE) vars

FLOW_ENV = export FLOW_HOME=$(FLOW_HOME) && source $(FLOW_OBJECTS)/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts

place-report: place $(FLOW_OBJECTS)/vars.sh
	bash -o pipefail -c '$(FLOW_ENV) && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/report_place.tcl) \
	  | tee $(FLOW_REPORTS)/place_timing.log'

place-picture: place $(FLOW_OBJECTS)/vars.sh
	bash -c '$(FLOW_ENV) && export DEF_FILE=$(PLACED_DEF) PICTURE=$(PLACED_PICTURE) QT_QPA_PLATFORM=offscreen \
	  && $(OPENROAD) -no_splash -exit $(abspath flow/picture.tcl)'

# ROUTED STAGE
ROUTE_REPORT_STAGE ?= 5_route
ROUTE_REPORT_RESULTS ?= $(FLOW_RESULTS)
ROUTE_REPORT_DRC ?= $(FLOW_REPORTS)/5_route_drc.rpt

route-report: route $(FLOW_OBJECTS)/vars.sh
	bash -o pipefail -c '$(FLOW_ENV) && export RESULTS_DIR=$(ROUTE_REPORT_RESULTS) REPORT_STAGE=$(ROUTE_REPORT_STAGE) \
	  REPORT_DIR=$(FLOW_REPORTS)/route_report DRC_REPORT=$(ROUTE_REPORT_DRC) LOG_DIR=$(FLOW_WORK)/logs/asap7/feq/base \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/route_report.tcl) \
	  | tee $(FLOW_REPORTS)/$(ROUTE_REPORT_STAGE)_timing.log'
	echo "global route overflow: $$($(GRT_OVERFLOW))" | tee -a $(FLOW_REPORTS)/route_report/$(ROUTE_REPORT_STAGE)_summary.txt

$(ROUTED_DEF): $(FLOW_RESULTS)/5_route.odb $(FLOW_OBJECTS)/vars.sh
	bash -c '$(FLOW_ENV) && echo "read_db $<; write_def $@" > $(FLOW_WORK)/write_route_def.tcl \
	  && $(LAYPNR) -exit $(FLOW_WORK)/write_route_def.tcl'

route-picture: route $(ROUTED_DEF)
	bash -c '$(FLOW_ENV) && export DEF_FILE=$(ROUTED_DEF) PICTURE=$(ROUTED_PICTURE) QT_QPA_PLATFORM=offscreen \
	  && $(OPENROAD) -no_splash -exit $(abspath flow/picture.tcl)'

# ECO
# The ECO round reads the finished database and writes the fill stage of its own variant. The
# flow's final report and GDS merge then run on that variant.
ECO_SHIFT_SDC := $(abspath constraints/feq_shift.sdc)

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb flow/eco.tcl $(ECO_SHIFT_SDC) $(FLOW_OBJECTS)/vars.sh
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	bash -o pipefail -c '$(FLOW_ENV) && export ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_SHIFT_CONSTRAINTS=$(ECO_SHIFT_SDC) \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/eco.tcl) | tee $(ECO_LOGS)/eco.log'

$(FINAL_ODB): $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds

eco: final $(FINAL_ODB)

# HAND-OFF VIEWS
# Each corner is written in a session of its own, from constraints without set_driving_cell,
# which would count the clock port's driver into every arc of the model.
$(VIEWS)/feq_views.sdc: $(FLOW_SDC) constraints/feq_func.sdc
	mkdir -p $(VIEWS)
	grep -v '^ *set_driving_cell' constraints/feq_func.sdc > $@

VIEW_LIBS_slow = $$SLOW_LIB_FILES
VIEW_LIBS_typical = $$TC_NLDM_LIB_FILES $$MACRO_LIBS
VIEW_LIBS_fast = $$FAST_LIB_FILES

$(VIEWS)/feq_%.lib: $(FINAL_ODB) $(VIEWS)/feq_views.sdc flow/views.tcl
	bash -o pipefail -c '$(FLOW_ENV) && export VIEW_CORNER=$* VIEW_DIR=$(VIEWS) VIEW_DB=$(FINAL_ODB) \
	  VIEW_SDC=$(VIEWS)/feq_views.sdc VIEW_LIBS="$(VIEW_LIBS_$*)" SIGNOFF_ROLE=$* \
	  && $(LAYPNR) -threads $(FLOW_THREADS) -exit $(abspath flow/views.tcl) | tee $(VIEWS)/feq_$*.log'

$(VIEWS)/feq.lef: $(FINAL_ODB) flow/views_abstract.tcl
	mkdir -p $(VIEWS)
	bash -o pipefail -c '$(FLOW_ENV) && export VIEW_DIR=$(VIEWS) VIEW_DB=$(FINAL_ODB) \
	  && $(LAYPNR) -exit $(abspath flow/views_abstract.tcl) | tee $(VIEWS)/feq_abstract.log'

views: $(VIEWS)/feq.lef $(VIEWS)/feq_slow.lib $(VIEWS)/feq_typical.lib $(VIEWS)/feq_fast.lib
	cp $(FINAL_GDS) $(VIEWS)/feq.gds
	cp $(SCAN_CHAINS) $(VIEWS)/feq_scan_chains.txt
	test -s $(VIEWS)/feq.v -a -s $(VIEWS)/feq_pins.txt -a -s $(VIEWS)/feq.sdc
	test -s $(VIEWS)/feq_slow.spef -a -s $(VIEWS)/feq_typical.spef -a -s $(VIEWS)/feq_fast.spef

clean-flow:
	rm -rf $(FLOW_WORK) $(VIEWS)
