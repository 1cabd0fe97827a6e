Compact outline trial
=====================

Release 1.5 lays the release 1.1 block out again from the synthesis of the 1.1 RTL in an outline
6 to 10% smaller than 1.0's. The outline is sized by the specification's rule (section Floorplan,
"Compact outline") and tried before detailed routing. We tried the 70% row first, the smallest,
through placement, the clock tree and global route with the repairs of the 1.0 flow.

::

   make compact-global-route
   make compact-stage-report STAGE_REPORT_DB=3_place STAGE_REPORT_MARGIN=0
   make compact-stage-report STAGE_REPORT_DB=5_1_grt STAGE_REPORT_MARGIN=10
   make compact-congestion-picture

Pass marks
----------

- No global-route overflow with 1.0's layer adjustment (a quarter on M2 to M7, M6 not derated).
- No tile above the 94% of what detailed routing can fill that run route-first of 1.0 read
  (GRT-9011).
- Placed setup WNS at SS no worse than about -30 ps, with the flow constraints (scan flops,
  clock gates, 5% derates and uncertainty in, ideal clocks), as 1.0's last placement read
  (-30.9 ps, run place_final).

The second mark cannot be held as written. 1.0's own database, the one that release 1.0 signs
off, reads 119% at (103.7, 53.6) um with 1.7% of the die above 100% by the same message, and the
1.1 block routes on it with no router violation. The 94% is that of 1.0's first routed run, before
its closure. We report the figure for every try and hold it against 1.0's final 119%.

Tries
-----

All tries are at 70%: core 2,301 sites x 329 rows (124.254 x 88.83 um), die 127.278 x 90.99 um,
11,581.0 um2, and the floorplan step reads 70.2% for the 1.1 synthesis (5,691.2 um2 of cells).

- t1: 1.0's macro rules (groups placed by shares of the core width, 0.25 and 0.78), which give
  20.57 um of rows west of the delay buffers, 44.73 um between the groups and 16.87 um east of
  the tap macros. Clock gates as synthesis left them.
- t2: t1 with the LVT gate swap after the tree (13 gates with enables under 20 ps, among them
  the four field gates and the port gate of ``u_err_in``, -46.7 to -12.8 ps before the swap).
- t3: the groups placed from the core's edges with 17.87 um west and 18.06 um east, to give the
  east tap units and the output ports more room, since the density map showed full bins there
  and the west strip was the least full (75.7% of the rows against 82% east and 84.7% between
  the groups in t1). Gate swap as t2.
- t1b: t2's macro places made by the new macro script from the edges (20.57 um west, 16.87 um
  east). It reproduces t2 exactly: same placement, same global route.

=================================  ===============  ===============  ===============
Figure                             t1               t2 and t1b       t3
=================================  ===============  ===============  ===============
Placed WNS at SS (ps)              not kept         -36.9            -47.2
Global-route overflow (tracks)     0                0                1 (M4)
Tightest tile (GRT-9011)           114%             116%             111%
Die above 100%                     1.5%             1.6%             0.5%
Setup WNS after GRT repair (ps)    -0.9             +8.0             +5.7
Utilization after GRT repair       81.4%            81.9%            80.8%
Global-route wire length (um)      301,323          301,857          295,658
=================================  ===============  ===============  ===============

1.0's database for comparison: tightest tile 119%, 1.7% of the die above 100%, 317,985 um of
global-route wire, placed WNS -30.9 ps.

Reading the tries
-----------------

- The tightest tiles of every try, and of 1.0, lie over a tap macro a few microns inside its pin
  face, where M2 to M4 are blocked and the macro's 150 or so pins leave the nets M5 to M7. Row
  density does not set them.
- t1's worst end after repair was the enable of a field gate of ``u_err_in`` behind ``err_valid``
  (-0.9 ps). The LVT swap of t2 takes those enables out of the worst ends; the first ends are
  then the tap units' U3 products, which are logic, not wire.
- t3 lowered the crowded share of the die from 1.6% to 0.5%, but its global route ends with one
  track over on M4 after the incremental route that follows repair, and the tap units' U3 paths
  from ``u_err_in`` grew at placement (-47.2 ps against -36.9 ps), since the tap group moved
  west, away from the east units' rows. A fresh global route of the same database had no
  overflow, but the flow's own route is the one that detailed routing starts from.
- t2 passes the overflow mark and stands 6 ps past 1.0's placed figure. Its crowded tiles are
  fewer and lighter than 1.0's.

Outline fixed
-------------

We fix the 70% outline with t2's floorplan, built by the compact macro script from the core's
edges (t1b), in the specification. Detailed routing starts from it, with the groups moved clear of
the grid's straps (below). The 68.5% and 67% rows were
not tried, since no mark that t2 misses comes from the row density.

Detailed routing
----------------

The first detailed route of t1b's floorplan (run compact-r1) did not close: 1,334 violations
were left after 8 rounds, all on M4 and M5 at the pin faces of the delay group (764 at its east
face, x = 40.9 um, and 570 at its west face, x = 24.2 um), the router reporting pins hemmed in by
obstructions or supply wires. The tap group's faces had none.

::

   [WARNING DRT-9910] 1334 violations are left after 8 rounds; this layout does not close.
   Violations left: 708 Metal Spacing on M4, 194 Lef58EolKeepOut on M4, 183 Lef58SpacingEndOfLine on M4,
     126 Short on M4, 88 Corner Spacing on M4, 22 Lef58EolKeepOut on M5, ...

The delay group's faces stood 0.83 um and 1.35 um from the core's M5 straps (5.4 um pitch from
0.3 um inside the core's west edge), where 1.0's faces stand 1.7 to 3.0 um from one: the shares
of a narrower core had moved the group against the fixed strap grid. The macro script now moves
each group to the odd site within 2.7 um (half the strap pitch) of its place by row width whose
faces stand farthest from a strap. Both groups then stand 2.43 um clear. The delay group comes to
1.0's own place (x = 25.866 um), the tap group moves 0.65 um east, and the rows are 22.19 um west,
43.76 um between the groups and 16.22 um east.

The second route (compact-r2) came down to 3 violations and then swung between 18 and 30 for
several rounds without closing, all at the delay group's east face, in three bunches (y = 22.0 to
23.9, 28.2 to 29.3 and 60.0 to 61.6 um). We stopped it. Each bunch lies on a core M6 strap (5.4 um
pitch from 0.513 um above the core's south edge, at y = 23.19, 28.59 and 60.99 um) where it crosses
the densest write-data pins (0.144 um apart). In the compact core the centred delay group stands
2.16 um lower than 1.0's against that strap grid. A third route with the rows beside every pin
face held to 60% of cells (compact-r3, since those rows read 81 to 83% against 69 to 74% in 1.0)
left the same bunches, so crowding was not the cause, and the bands were taken out again.

The macro script now keeps 1.0's phase of the delay group against the M6 straps (0.567 um), on
the 2.16 um grid nearest the centre line, so that the group's pins meet the grid exactly as 1.0's
routed pins do. The group's south edge moves from 10.80 to 12.96 um, leaving 9.72 um of rows south
and 6.63 um north of it. The next route (compact-r4) closed with no violation after 9 rounds
(3,765, 1,143, 623, 511, 347, 11, 2, 2 and 0), and so did the same floorplan without the bands.

The routed floorplan was not taken through the trial's marks again before routing. Measured
afterwards on its own database (run compact-1), it has no global-route overflow, a tightest tile
of 119% with 1.5% of the die above 100% (1.0's figures), and +8.8 ps after the global-route
repair (t2: +8.0 ps), but a placed WNS of -78.5 ps, against -36.9 ps for t2 and the mark of about
-30 ps. The worst placed group runs from ``u_rotator_l1.xr_i`` to b1_y's butterfly with 43.7 ps of
wire: the first placement spread those bins farther with the delay group 1.6 um east and 2.2 um
north. The tree, repair and routing recovered it, and sign-off reads +18.1 ps.

Not checked
-----------

- Only one seed and thread count (8) were run for each try.
- t1's placed timing was not kept: its database was cleared when the flow settings changed.
  Its placement equals t2's, since the gate swap comes after the tree.
