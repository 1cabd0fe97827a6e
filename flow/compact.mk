# Layout settings of the compact outline (feq_compact). The release 1.1 block is laid out again
# from synthesis in a smaller core. Only what is written below differs from flow/config.mk, which
# the 1.0 database and its fingerprint rest on.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 0.70
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/compact_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/compact_macros.tcl
# um of rows west of the delay buffers and east of the tap macros
export COMPACT_WEST_ROWS = 20.57
export COMPACT_EAST_ROWS = 16.87

# CLOCK TREE
# After the tree, clock gates whose enables read under the margin (ps) take LVT gates.
export POST_CTS_TCL = $(FLOW_DIR)/compact_post_cts.tcl
export COMPACT_GATE_MARGIN = 20
