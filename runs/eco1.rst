Release 1.1 ECO: row holds on the 1.0 layout
============================================

Release 1.1 adds CONTROL.hold_x and hold_y (interface, section Row holds) as a
functional ECO on the routed 1.0 database. The 1.0 flow rebuilds that database
unchanged, ``make`` compares it with release-1's fingerprint, and the ECO stage
(layout variant ``eco1``) edits it. This record covers run eco1-1, the ECO
stage as committed, on the 1.0 database rebuilt from commit 229ed62 on this
machine.

Start database
--------------

The fingerprint lists every instance with its master, place, orientation and
status, and every net with its routed length, sorted, and keeps the checksum
of that list. It was written from the 1.0 database rebuilt by the unchanged
flow at its pinned thread count. That rebuild is release-1's: the 1.0 ECO
stage's log repeats the lines of runs eco-s1 and release-1 (48 hold ends under
10 ps before, 94 nets routed again, shift FF hold +10.04 ps after), and the
sign-off of the ECO database below gives release-1's setup slack.

::

   1.0 database fingerprint 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e, release-1 033eefa2...

The comparison was seen to fail on a copy of the database with one decap
cell moved by one site (FILLER_0_1016, 56.376 to 56.430 um). The list then
differs in that one line, and make stops before the ECO:

::

   1.0 database fingerprint ae03e4e3565d17de8ea813b693b52edc431941a43c0c29d4fbe783212d3dc7cd, release-1 033eefa2...
   The rebuilt 1.0 database differs from release-1's, so the ECO does not start.
   make: *** [Makefile:113: .../fingerprint.ok] Error 1

The edit
--------

The patched RTL was synthesized with the 1.0 synthesis script. Its register
record adds exactly the ten registers below, each behind the clock gate
given, and drops none. The ECO stage reads both records and stops if they
differ from the ten flops it makes. Equivalence of the result is proved
below, so the patched synthesis is a reference and is never placed. Its own
SLVT share (26.8%) is not the block's: the ECO database's is (own checks).

=================================  ==========  =================================
Register                           Gate        Placed beside, chain ahead of
=================================  ==========  =================================
``u_regs.hold_x``                  config      ``u_regs.adapt_en``
``u_regs.hold_y``                  config      ``u_regs.rotate_en``
``u_regs.hold_copy[0..3]``         config      ``u_regs.adapt_copy[0..3]``
``u_err_in.held_x``, ``held_y``    north port  ``u_err_in.error_mu[0]``, ``[1]``
``u_err_in.held_x_u1``, ``_y_u1``  U1          ``u_err_in.mu_u1[0]``, ``[1]``
=================================  ==========  =================================

Each new flop is an SDFH scan flop on the leaf of its gate's tree nearest to
its neighbour, and is stitched just ahead of it, so chains 4, 5 and 15 grow
by 1, 6 and 3. The logic takes 37 cells: each CONTROL bit's load copies
rotate_en's (AO32 with the reset, the data bit and the CONTROL select), the
held marks take an OAI21 and an AND2 each and their U1 copies a NAND2, two
AND3 gate the U2 tap valids by row, four AND2 gate the adapt_en copies by the
unit's hold copy, and twelve cells decode the new CONTROL and ID read-back.

The first layout took the block start from ``err_valid`` and ``err_start``
after their input buffers. Those nets are on the error block's critical path
(``err_start`` to ``u_err_in.error_open``), and setup fell from +7.96 to
+0.88 ps in the ECO's timing. The north port's clock runs only while
``err_valid`` is high, so the RTL patch now takes ``err_start`` alone for
the mark, and the ECO gives it a cell of its own beside the pin's input
buffer: setup came back to +8.12 ps. With a plain buffer there, the sign-off
slack check read +9.1 and +9.5 ps of hold at FF on the two held flops,
under the 10 ps margin. With a delay cell (HB1xp67) they read +24.7 and
+28.2 ps in the ECO's timing and are no longer among sign-off's worst hold
ends.

::

   [INFO FLW-0979] ECO1: 47 cells added, 92 nets touched.
   [INFO FLW-0980] ECO1: 503 fill cells taken out around the new cells.
   [INFO FLW-0983] ECO1: after the edit, 0 setup ends fail and 0 hold ends are under 10 ps.
   [INFO FLW-0986] ECO1: nothing to repair after the edit.
   [INFO FLW-0987] ECO1: after routing, 0 setup and 0 hold ends fail, and 0 hold ends are under 10 ps.
   [INFO FLW-0991] ECO1: cells_added 47 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 92

Timing before and after
-----------------------

The ECO's own timing loads both modes at both corners with extracted
parasitics, before the edit and after routing.

============  ==================  ==================
Scene         Before (1.0)        After (eco1-1)
============  ==================  ==================
func SS       setup +7.96 ps      setup +8.11 ps
func FF       hold +10.04 ps      hold +10.04 ps
shift SS      hold +23.54 ps      hold +23.54 ps
shift FF      hold +10.04 ps      hold +10.04 ps
============  ==================  ==================

The worst new data and scan ends over the four scenes (the stage reports all
30: the ten flops' D and SI pins, and the SI pins of the ten flops that they
were put ahead of):

==================================  ===========  ==================
End                                 Setup ps     Hold ps
==================================  ===========  ==================
``u_err_in.held_x`` D               +21.81 SS    +24.66 FF
``u_err_in.held_x_u1`` D            +469.51 SS   +17.85 FF
``u_regs.hold_copy[0]`` SI          +565.31 SS   +15.50 FF
``u_regs.hold_x`` D (from           +129.92 SS   +55.22 FF
``core_data[2]``)
``u_err_in.mu_u1[1]`` SI            +548.07 SS   +17.64 shift FF
==================================  ===========  ==================

Checks of the ECO database
--------------------------

- Equivalence: the routed netlist with its scan chains stitched against the
  patched RTL, with ``scan_en`` held at 0: EQUIVALENT (``make eco1-equiv``).
- Frozen (sign-off, ``feq_eco1``): ports, pins, pin order, outline and
  placement unchanged; the clock tree changed only by the ten added sinks,
  each listed by name. Figures: cells_added 47, cells_removed 0,
  cells_resized 0, cells_moved 0, nets_rerouted 98 (the sign-off command
  counts the nets whose wires differ, and the ECO the nets it routed again).
- Scan shift: 16 chains, 6,093 elements, every element at its place in the
  new chain file; the three faulty chain files each fail.
- Route check: router DRC 0 (the ECO's own report), setup +8.12 ps and hold
  +10.04 ps at the flow's final report, no unrouted net. The check was seen
  to fail on a DRC report holding one violation.
- Own checks (eco1-own, ``make eco1-own-checks``): X check passes on the
  patched RTL and the routed netlist, idle ratio 3.17% (1.5256 of 48.054
  mW), SLVT share 11.70%, route report with 0 router DRC and 46,801 cells.
- Views written and read back (eco1-views, ``make eco1-views-check``):
  VIEWS CHECK PASS in both modes, largest difference 0.72 ps between the
  views and the flat block. At SS the block's ports read, with the sign-off
  constraints: ``fft_`` in setup +23.98 and hold +36.83 ps, ``err_`` and
  ``slope_`` in +12.53 and +37.80 ps, ``ifft_`` out +166.94 and +80.74 ps,
  ``reg_`` in setup +2,007.17 ps and out +2,284.31 ps. The port budgets
  count from the register nearest the mean clock arrival, which moved, so
  these are 2 to 3 ps above release 1.0's.
- The shift mode's check was seen to fail with the slow shift model given
  as the fast one (scan_in hold -74.75 ps against +15.85 ps on the block).
- The same read-back of both modes on the 1.0 database (``make
  views-check``, which ``make signoff-1.0`` runs) passed too, largest
  difference 0.72 ps, with the 1.0 figures of the functional mode
  (``core_clk`` from the pin 240.26 / 287.02 ps at SS).

Sign-off (eco1-rec)
-------------------

``signoff run signoff/feq_eco1.toml --record`` on the ECO database wrote
``feq_eco1``'s rows of the sign-off record, leaving ``feq``'s as they were:

::

   PASS  frozen       7 of 7 items passed, 227 s
           pass placement: 0 changes
           pass clock_tree: 0 changes
           note: clock_tree: frozen.except allows 10 changes
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  mutants      2 of 2 items passed, 983 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 1048 s
           note: not a full proof: 12 of 19390 compare points rest on 20000 random cycles (u_phase.base_product[10], u_phase.base_product[11], u_phase.base_product[12] and 9 more)
   SIGNOFF PASS feq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The report lists 30 of 30 mutants and 20 of 20 control mutants caught with
both benches, and 6,424 of 6,436 registers' next states proved equal to the
patched RTL. Control mutants 92, 99 and 107 are caught only by the reset
checks of the second bench, which a release does not count.

==========================  ===============  ===============
Figure                      1.0 (release-1)  1.1 (eco1-rec)
==========================  ===============  ===============
Setup, func SS              +13.24 ps        +13.24 ps
Hold, func FF               +9.79 ps         +9.79 ps
Hold, shift FF              +7.34 ps         +7.26 ps
Placed cells                46,754           46,801
Cell area                   6,840.3 um2      6,847.2 um2
Power, TT workload          108.4 mW         108.4 mW
IR drop VDD / VSS           1.34 / 1.50%     1.34 / 1.50%
Wire length                 238,459 um       239,121 um
Synthesized cells           39,053           38,976
==========================  ===============  ===============

The synthesized count is the patched RTL's reference synthesis, which is
not placed. The worst shift hold end is the 1.0 path from
``u_reg_port.core_data[31]`` to ``u_regs.host_write_data[31]``, which the
ECO did not touch. It lost 0.08 ps, and the cause was not traced.
