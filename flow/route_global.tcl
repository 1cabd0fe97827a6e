# LAYER ADJUSTMENT
# M2 and M4 are blocked over the macros, so every east-west net that crosses the tap macro group
# runs on M6, the only horizontal layer above them. The first global routes overflowed there by
# one or two tracks, with the rest of M6 a third full. M6 carries long straight runs with no pin
# access, which the router packs nearly to its tracks, so it is not derated.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.0

# THRESHOLD VOLTAGE
# SLVT is capped at a quarter of the cells. The repair before detailed routing resizes thousands
# of cells on paths that already meet timing, and in one run it took SLVT from 15% to 27% of the
# cells, so it is given no SLVT cell to choose.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
