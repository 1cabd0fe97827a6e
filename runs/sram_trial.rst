Single-port SRAM outline trial
==============================

Release 1.6 lays out the 1.1 block with its delay buffer in the kit's single-port SRAM. The
outline follows the specification's rule (section Floorplan, "Single-port SRAM outline") and was
tried through placement, the clock tree and global route before detailed routing, with the marks
of the compact outline trial: no global-route overflow, the tightest tile (GRT-9011) held against
1.0's 119%, and a placed setup WNS at SS of about -30 ps with the flow constraints (scan flops,
clock gates, derates and uncertainty in, ideal clocks).

::

   make sram-global-route
   make sram-stage-report STAGE_REPORT_DB=3_place STAGE_REPORT_MARGIN=0
   make sram-stage-report STAGE_REPORT_DB=5_1_grt STAGE_REPORT_MARGIN=10
   make sram-congestion-picture CONGESTION_DB=5_1_grt

Tries
-----

t1 to t3 ran on the first synthesis of the patched RTL, whose constraints still left the SRAMs
at the common 5% derate (5,719.7 um2 of cells, die 137.214 x 98.01 um). The delay group stands
back to back (half 0 in R0, half 1 in MY) at x = 20.142 um and the tap group at x = 101.466 um
in every try. They differ in the delay group's rows.

- t1: the two SRAM rows abutted (21.6 um pitch), the lower row at y = 25.92 um.
- t2: the rows 23.76 um apart, the lower row at y = 23.76 um, the place within three 2.16 um
  steps of the centre line with the fewest connected pins under M6 strap pairs (66).
- t3: t2's pitch, centred on the core at y = 25.92 um.
- sram-rec: t2's macro script on the frozen synthesis (the derivative's own constraints, 5,779.4
  um2 of cells), re-sized by the same rule to a die of 137.70 x 98.28 um. The macro script puts
  the groups at the same places, and this is the floorplan that was routed.

=================================  ============  ============  ============  ============
Figure                             t1            t2            t3            sram-rec
=================================  ============  ============  ============  ============
Placed WNS at SS (ps)              -26.0         -47.9         -61.1         -43.9
Global-route overflow (tracks)     0             0             0             0
Tightest tile (GRT-9011)           118%          118%          118%          118%
Die above 100%                     1.3%          1.3%          0.9%          0.7%
Setup WNS after GRT repair (ps)    +6.6          +4.5          -5.3          +8.1
Global-route wire length (um)      320,401       323,839       319,897       327,669
Detailed route                     2 left        0             not routed    0
=================================  ============  ============  ============  ============

1.0's database for comparison: tightest tile 119%, 1.7% of the die above 100%, 317,985 um of
global-route wire, placed WNS -30.9 ps.

Reading the tries
-----------------

- The tightest tiles lie at the tap macros' pin faces in every try, as in 1.0 and 1.5, at
  (115.1, 34.2) um in sram-rec, and the congestion map is fullest around the tap group.
- t1 could not route clean. With the rows abutted, the upper macro's ``rd_out[0]`` pin lies 0.048
  um from the lower macro's M4 blockage, and two M4 spacing violations stayed there through every
  round. The rows therefore stand one 2.16 um step apart, which also means that they cannot meet
  the M6 straps in one phase. The macro script takes the place with the fewest pins under strap
  pairs instead.
- t3 centres the group and loses 13 ps at placement and 10 ps after repair against t2.
- sram-rec's worst placed ends are logic, not wire: the U3 products of ``u_tap_b1_x`` from
  ``u_delay_l1.qx_q`` (548.1 ps of cells in 16 levels against 8.3 ps of wire) and the rotators' F2
  products from ``u_sincos_l0`` (505 to 567 ps of cells, under 11 ps of wire). The clock tree and
  repair recover them (+8.1 ps after global route, +11.4 ps at the flow's final report).

Outline fixed
-------------

sram-rec's floorplan passes the overflow and tile marks and misses the placed-WNS mark by 14 ps
(-43.9 ps against about -30 ps). The worst placed paths carry under 20 ps of wire, so no macro
place or strip width would move the figure. The one try that met it (t1) does not route. The
miss is listed as an open item, and the outline is fixed in the specification at 63% of the frozen
synthesis.

Not checked
-----------

- Only one seed and thread count (8) were run for each try.
- t1 to t3 ran before the derivative's constraints derated the SRAMs, so their synthesis differs
  from the frozen one. The released floorplan (sram-rec) was measured again on the frozen
  synthesis before routing.
