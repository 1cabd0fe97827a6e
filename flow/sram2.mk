# Layout settings of the single-port SRAM derivative with its clock tree built again (feq_sram2).
# Up to placement they are 1.6's, whose placed database the variant starts from.
include $(dir $(lastword $(MAKEFILE_LIST)))sram.mk

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/sram2_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/sram2_post_cts.tcl
# Clock gates that take LVT before the tree, chosen by make sram2-gate-rounds.
export SRAM2_LVT_GATES = $(FLOW_DIR)/sram2_lvt_gates.txt

# The tree hook counts the macro clock pins from the macro list.
export MACRO_NAMES
