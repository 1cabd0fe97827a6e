# Layout settings of release 1.8 (feq_sram3): 1.7's floorplan, grid and clock tree settings, on a
# synthesis of its own. Only the clock gates that take LVT before the tree differ.
include $(dir $(lastword $(MAKEFILE_LIST)))sram2.mk

# CLOCK TREE
# Clock gates that take LVT before the tree, chosen by make sram3-gate-rounds.
export SRAM2_LVT_GATES = $(FLOW_DIR)/sram3_lvt_gates.txt
