# PROJECT SIMULATIONS (poppy)
BUILD          ?= build
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
PYTHON         ?= python3
CHECKS_DIR     ?= $(BUILD)/checks
SIM_THREADS    ?= 4
SIM_SEED       ?= 1

SIM_RTL        ?= $(sort $(wildcard rtl/*.sv))
SIM_MACROS     ?= sim/fakeregfile_64x64.sv sim/fakeregfile_128x64.sv
POPPY          := poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED)

# The routed results and the chain file are named by the layout's make include (pnr.mk).
FINAL_SPEF     := $(patsubst %.v,%.spef,$(FINAL_NETLIST))
SYNTH_NETLIST  ?= $(BUILD)/synth/feq.v

# The routed netlist once it exists, the synthesized one before.
CHECK_NETLIST  ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(SYNTH_NETLIST))

.PHONY: xcheck xcheck-netlist idle-ratio scan-shift scan-shift-faults vt-share sim-cells

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT cells behave the same, so each model file
# is copied under their names into the build folder. dff.v repeats the SEQ file's flops.
KIT_MODELS_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS     := $(filter-out %/dff.v,$(wildcard $(KIT_MODELS_DIR)/*.v))
KIT_SEQ_MODEL  := $(wildcard $(KIT_MODELS_DIR)/asap7sc7p5t_SEQ_RVT_*.v)
# Kit cells that the RTL instantiates: the clock gate, and the tie cells where the RTL has them.
SIM_RTL_CELLS  ?= $(KIT_SEQ_MODEL)
SIM_CELLS_DIR  := $(CHECKS_DIR)/cells
SIM_CELLS      := $(KIT_MODELS) $(foreach vt,L SL,$(patsubst $(KIT_MODELS_DIR)/%,$(SIM_CELLS_DIR)/$(vt)/%,$(KIT_MODELS)))

define vt_copy
$(SIM_CELLS_DIR)/$(1)/%.v: $(KIT_MODELS_DIR)/%.v
	@mkdir -p $$(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' $$< >$$@
endef
$(foreach vt,L SL,$(eval $(call vt_copy,$(vt))))

sim-cells: $(SIM_CELLS)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "sim-cells: no kit models in $(KIT_MODELS_DIR)"; exit 1; }

# X CHECK
# The RTL instantiates the kit's clock gate, whose model comes from the kit at run time.
xcheck: sim-cells
	XCHECK_SIM="$(POPPY) --top feq_xcheck_tb" \
	  scripts/xcheck.sh rtl $(CHECKS_DIR)/xcheck $(SIM_RTL) $(SIM_MACROS) $(SIM_RTL_CELLS)

xcheck-netlist: sim-cells
	XCHECK_SIM="$(POPPY) --top feq_xcheck_tb -nospecify" \
	  scripts/xcheck.sh netlist $(CHECKS_DIR)/xcheck $(CHECK_NETLIST) $(SIM_CELLS) $(SIM_MACROS)

# IDLE RATIO
# The activity comes from poppy's SAIF. Verilator was tried first: its run of the synthesized
# netlist with the kit's models sent no bin out and failed the bench, and the bench's main block
# took over an hour to compile optimized.
POWER_NETLIST  ?= $(CHECK_NETLIST)
POWER_BENCH    ?= tb/feq_tb.sv
POWER_DESIGN   ?= design.json
POWER_CONSTRAINTS ?= constraints/feq_func.sdc
POWER_SPEF     ?= $(if $(filter $(FINAL_NETLIST),$(POWER_NETLIST)),$(wildcard $(FINAL_SPEF)))

idle-ratio: sim-cells
	PLATFORM_DIR=$(PLATFORM_DIR) STA=sta POWER_BENCH=$(POWER_BENCH) POWER_DESIGN=$(abspath $(POWER_DESIGN)) \
	POWER_CONSTRAINTS=$(abspath $(POWER_CONSTRAINTS)) \
	POWER_SIM="$(POPPY) --top feq_power_top -nospecify" \
	POWER_SIM_ACTIVITY="--activity {saif} --activity-scope feq_power_top.tb.dut --activity-from {from_ps}" \
	POWER_MODELS="$(SIM_CELLS) $(SIM_MACROS)" \
	  scripts/idle_ratio.sh $(POWER_NETLIST) $(CHECKS_DIR)/power $(POWER_SPEF)

# SCAN SHIFT
# The stitched design is the routed netlist, or before routing the latest placed DEF.
SCAN_DESIGN    ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(PLACED_DEF))
SCAN_CHAIN_FILE ?= $(SCAN_CHAINS)

SCAN_ENV       := PLATFORM_DIR=$(PLATFORM_DIR) SCAN_SIM="$(POPPY) --top feq_scan_tb -nospecify" \
                  SCAN_MODELS="$(SIM_CELLS) $(SIM_MACROS)"

scan-shift: sim-cells
	$(SCAN_ENV) scripts/scan_shift.sh $(SCAN_DESIGN) $(SCAN_CHAIN_FILE) $(CHECKS_DIR)/scan

# The same shift on faulty copies of the chain file, made in the build folder, each of which must fail.
scan-shift-faults: sim-cells
	$(SCAN_ENV) scripts/scan_faults.sh $(SCAN_DESIGN) $(SCAN_CHAIN_FILE) $(CHECKS_DIR)/scan_faults

# VT SHARE
VT_DESIGN      ?= $(firstword $(wildcard $(FINAL_DEF)) $(SYNTH_NETLIST))

vt-share:
	$(PYTHON) scripts/vt_share.py $(VT_DESIGN)

# BENCH RUN
# One run of the testbench on the RTL, outside the sign-off configurations, for runs that they
# do not hold (BENCH_ARGS gives the plusargs, BENCH_DEFINES the names defined for the bench).
BENCH_DIR      ?= tb
BENCH_TOP      ?= feq_tb
BENCH_FILES    ?= $(BENCH_DIR)/feq_tb.sv
BENCH_ARGS     ?= +test=workload +seed=1
BENCH_DEFINES  ?=

.PHONY: bench-run

bench-run: sim-cells
	$(POPPY) --top $(BENCH_TOP) -I $(BENCH_DIR) $(addprefix +define+,$(BENCH_DEFINES)) $(SIM_RTL) $(SIM_MACROS) \
	  $(SIM_RTL_CELLS) $(BENCH_FILES) $(BENCH_ARGS)
