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
FLOW_SDC ?= $(abspath constraints/feq_func.sdc)

PLACED_DEF := $(FLOW_RESULTS)/3_place.odb.def
SCAN_CHAINS := $(FLOW_RESULTS)/scan_chains.txt
PLACED_PICTURE := $(FLOW_REPORTS)/placement.png

# The flow's own synthesis step is never run: the netlist and SDC are copied in, and -o keeps
# make from redoing every stage on each call.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_STAGE_FILES = $(FLOW_RESULTS)/[2-6]_* $(FLOW_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/*.def

.PHONY: floorplan place cts route final place-report place-picture clean-flow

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
$(FLOW_RESULTS)/floorplan.hooks: flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl | $(FLOW_RESULTS)/1_2_yosys.v
	rm -f $(FLOW_STAGE_FILES)
	touch $@

$(FLOW_RESULTS)/place.hooks: flow/scan_stitch.tcl $(FLOW_RESULTS)/floorplan.hooks
	rm -f $(FLOW_RESULTS)/[3-6]_* $(FLOW_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/*.def
	touch $@

FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/floorplan.hooks

# STAGES
floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan

place: $(FLOW_INPUTS) $(FLOW_RESULTS)/place.hooks
	$(FLOW_MAKE) place
	if [ ! $(PLACED_DEF) -nt $(FLOW_RESULTS)/3_place.odb ]; then $(FLOW_MAKE) 3_place.odb.def; fi

cts: place
	$(FLOW_MAKE) cts

route: cts
	$(FLOW_MAKE) route

final: route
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

clean-flow:
	rm -rf $(FLOW_WORK)
