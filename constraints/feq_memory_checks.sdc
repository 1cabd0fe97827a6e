# MEMORY CHECKS
# Read after a mode's constraints, which set sram_late and sram_cells with the memories' read delay
# derate. The memory macros' setup and hold checks (a flat 50 ps in their views) are typical, like
# their read delay, so the setup check takes the same late ratio: 71.5 ps at SS and 55 ps at FF.
# An early ratio under 1 would shrink the hold check and credit the path, so hold keeps its
# typical 50 ps at every corner.
if {![info exists sram_late] || ![info exists sram_cells]} {
    error "feq_memory_checks.sdc: the mode's constraints, which set sram_late and sram_cells, are read first"
}
set_timing_derate -late $sram_late -cell_check $sram_cells
