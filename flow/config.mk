FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = feq
export DESIGN_NICKNAME = feq
export PLATFORM = asap7

FLOW_NETLIST ?= $(PROJECT_ROOT)/build/synth/feq.v
FLOW_SDC ?= $(PROJECT_ROOT)/constraints/feq_flow.sdc
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# The flow copies its SDC into the results, so the flow constraints find the functional ones here,
# and the clock tree step reads them again from FLOW_CONSTRAINTS once SDC_FILE is unset.
export FLOW_CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export FLOW_CONSTRAINTS = $(FLOW_SDC)

# RUNS
export NUM_CORES = 8
export OR_SEED = 1

# LIBRARIES AND CORNERS
# LVT comes first, so flops, clock buffers, taps and fillers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# Steps that read LIB_FILES alone see the slow corner, not the platform's fast default.
export CORNER = WC

MACRO_NAMES = fakeregfile_64x64 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The macros have a typical view only. It is read at both corners, and the SDC derates it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The fakeregfiles have no layout.
export GDS_ALLOW_EMPTY = fakeregfile.*

# The platform sets its own list after this file and bars SDF*, which would freeze the size of
# every scan flop. Clock gates stay as synthesis left them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG*

# FLOORPLAN
# The pin hook fixes every pin, so the flow skips its own pin placement.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Rows stop 2.16 um from each macro, the grid on which rows, M4 tracks and macro pins agree.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# ROUTING LAYERS
# M1 holds the cell pins and rails, so signal routing starts on M2. M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.08

# TIMING REPAIR
# Slew repair keeps half of the 320 ps limit in hand, so the long nets that carry the rotated
# bins to the tap units are buffered from placement on.
export SLEW_MARGIN = 50
# ps, as the SDC
export HOLD_SLACK_MARGIN = 10

# CLOCK TREE
# Skew is bounded, because the tree builder otherwise spends it on data paths, and sign-off holds
# the port registers within 30 ps of the mean arrival. Repair waits for the constraints to be read
# again against the built tree, in the post-tree hook.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
