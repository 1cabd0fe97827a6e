# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, M5 and M6 as the platform has them, then a mesh of
# M7, M8 and M9. The M8 and M9 straps are the block's supply pins. M8 and M9 have 0.4 ohm a
# square in the drop analysis, so they stand at 10.8 um: at 21.6 um the ground of the tap
# macros, 5.6 um from the nearest M9 strap, dropped 3.4% against the 3% limit.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays put V6 cuts 34 nm apart and V8 cuts too close for the GDS rules, so both
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Each register file draws up to 9.6 mW on the workload (its Liberty power and the planned 1.8 mW),
# through M4 supply bars 96 nm wide. With M5 at half the core pitch and no M7 over the macros, the
# tap macros dropped 4.1% against the 3% limit. M5 at a quarter of the core pitch shortens the
# bars' path to a via, and two M7 pairs over each macro join M6 straight to the M8 straps above.
# The grid's own halo is kept small: at the row halo the core straps stopped short of the rails
# beside the macros, which lost their vias. The delay buffers' SRAMs take the same grid: their M4
# bars also run east-west, every 0.768 um, and the M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_128x64} \
  -halo 0.5
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.32 -pitch 4.18 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

# UPPER LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis. The
# values are the extraction rules' (kohm/um, as setRC.tcl), and the database keeps them.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
