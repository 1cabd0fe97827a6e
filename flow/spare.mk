# Layout settings of the spare-cell base (feq_spare): the 1.525 GHz grade's settings with one more
# step, the spare clusters, made after the first placement and before the chains are stitched.
include $(dir $(lastword $(MAKEFILE_LIST)))grade_1525.mk

# FLOORPLAN
# The revision field's tie cells stay as synthesis left them, one cell a bit, and are not
# duplicated at their loads.
export FOOTPRINT_TCL = $(FLOW_DIR)/spare_pins.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares.tcl
