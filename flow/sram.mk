# Layout settings of the single-port SRAM derivative (feq_sram). Only what is written below
# differs from flow/config.mk, which the 1.0 database and its fingerprint rest on.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# MACROS
# The delay buffers are the kit's single-port SRAM, which has no layout either.
MACRO_NAMES = fakeregfile_64x64 fakeram7_128x64
export GDS_ALLOW_EMPTY = fake.*
export FLOORPLAN_DELAY_MACRO = fakeram7_128x64

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 0.63
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/sram_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sram_macros.tcl
export PDN_TCL = $(FLOW_DIR)/sram_pdn.tcl
# um of rows west of the delay buffers and east of the tap macros
export SRAM_WEST_ROWS = 14.76
export SRAM_EAST_ROWS = 16.87
# 2.16 um steps that the delay group may move off the centre line for fewer pins under M6 straps
export SRAM_DELAY_STEPS = 3

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/sram_cts.tcl
# After the tree, clock gates whose enables read under the margin (ps) take LVT gates.
export POST_CTS_TCL = $(FLOW_DIR)/compact_post_cts.tcl
export COMPACT_GATE_MARGIN = 20

# REPORTS
# The delay buffers keep their own write valids from F1, so the lane valid copies end at F2.
export CLONE_LANE_STAGES = 1 2
