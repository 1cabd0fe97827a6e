Ronaldsay-FEQ integration notes
===============================

Ronaldsay-FEQ is delivered as one flat ASAP7 hard macro, the top module
``feq``. The chip places 64 of them per line, one per 128-bin share of the
equalizer. Each slice sits between the FFT block on its west side and the
IFFT block on its east side, takes error bins and the phase slope from the
north and has its register port on the south edge.

Releases 1.3 and 1.4 are commit a089baf. Release 1.3 is a spare-cell base of
the 1.525 GHz grade and release 1.4 a metal-only change on it (section The
spare-cell base and its metal changes); their release run (release-1.4)
passed the whole sign-off of all five releases with nothing open, and the
own checks, the views and their read-back check on each release's database.
Release 1.2 is commit d2db381, release 1.1 is commit b9935de, and release
1.0 is commit f01e4fb. Release 1.2 adds the 1.525 GHz grade (section The
1.525 GHz grade); its release run (release-1.2) passed the whole sign-off of
all three releases with nothing open, and the own checks, the views and
their read-back check on each release's database. Release 1.1 adds a hold of each output row's tap updates, made as an ECO on the
routed 1.0 layout. Its release run (release-1.1 in the run records: ``make
signoff`` with ``--release`` from a clean checkout) passed the whole
sign-off of both releases with nothing open, and the own checks, the views
and their read-back check on the 1.1 database, which is run eco1-rec's. Section Changes in release 1.1 gives what changed for
integration. The other sections give release 1.1's figures where they moved
(runs eco1-rec, eco1-own and eco1-views) and release 1.0's (run release-1,
which closure-1 repeated) elsewhere. Figures that rest
on the register files' typical-only timing views or on their estimated power
are marked as estimates.

Changes in release 1.1
----------------------

What changed for the chip:

- CONTROL bits 2 and 3 are now hold_x and hold_y (interface, section Row
  holds). Release 1.0 ignored them. A host written for release 1.0 that
  writes ones there now holds a row's tap updates, so it must write zeros.
- ID reads 0x4645_0202 (release 2 in bits [15:8]) instead of 0x4645_0102.
- The views add a Liberty model of the shift mode at each corner
  (``feq_shift_slow.lib``, ``feq_shift_typical.lib``,
  ``feq_shift_fast.lib``), written with the shift constraints, and the
  read-back check times both modes.
- Ten flops joined the scan chains: chain 4 has 381 flops, chain 5 386 and
  chain 15 296 ``core_clk`` flops after its latch (6,092 flops and one
  latch in all). The chain order file gives each place.
- The insertion delays and margins moved by fractions of a picosecond to a
  few picoseconds, as the tables below give. The reference register that
  the ``core_clk`` budgets count from at SS is now
  ``u_delay_l0.qx_q[9]`` (release 1.0: the register nearest the mean
  arrival of that database).

What did not change: the pins, their shapes and order, the outline, the
layers, the supply pins and grid, the port budgets, the clock and reset
rules, the register port protocol, both latencies, and every other
register. With both holds at 0 the block behaves as release 1.0 cycle for
cycle, except ID.

The 1.525 GHz grade
-------------------

Release 1.2 adds a speed grade, ``feq_1525``, at a 656 ps ``core_clk``. It
is the 1.1 block built again from synthesis against its own constraints,
so its cells, tree and timing views differ, while these stay as 1.1 has
them: the pins, their shapes and order, the outline, the layers, the supply
pins, the register map, and both latencies in cycles. Its figures are from
run g1525-rec2 and the views check of the same database.

===============================  ===================  ===================
Item                             1.475 GHz (1.1)      1.525 GHz grade
===============================  ===================  ===================
``core_clk`` period              678 ps               656 ps
West and east budgets            305 and 271 ps       295.2 and 262.4 ps
North budget                     373 ps               373 ps
``core_clk`` insertion, SS       242.7 to 284.7 ps    271.5 to 318.9 ps
(views, early to late)
``core_clk`` mean arrival        not given            SS 329.6, TT 231.5,
                                                      FF 176.1 ps
``cfg_clk`` mean arrival         within 20 ps of      SS 329.1, TT 234.0,
                                 ``core_clk``         FF 179.2 ps
Power, TT workload               108.4 mW             111.9 mW
Register files in it (estimate)  61.1 mW              62.8 mW
IR drop VDD / VSS                1.34 / 1.50%         1.48 / 1.51%
===============================  ===================  ===================

The grade's power is measured with the bench at 654 ps. Both register-file
figures are the kit's figure for the eight instances (46.7 and 48.4 mW)
plus the 1.8 mW a macro of the specification's estimate (section IR drop),
14.4 mW in all.

The grade's views are written by ``make g1525-views`` into
``build/g1525/views`` with the same files as release 1.1's, and its
constraints are ``constraints/feq_1525_func.sdc`` and
``constraints/feq_1525_shift.sdc``. They scale the register files' setup
checks by the corner ratio of their read delay, which 1.1's do not.

The compact outline
-------------------

Release 1.5 (``feq_compact``) is the 1.475 GHz block of release 1.1 laid
out again in a smaller outline. Function, register map, ID, constraints,
clock and both latencies are 1.1's. What changes for the integrator is the
outline, the pin positions and the views. Its figures are from run
compact-rec and the views check of the same database.

===============================  ======================  ======================
Item                             1.1                     1.5
===============================  ======================  ======================
Die                              134.028 x 95.85 um      127.278 x 90.99 um
Core                             131.004 x 93.69 um      124.254 x 88.83 um
Margins                          1.512 um E/W, 1.08 um   as 1.1
                                 N/S
Pin edges and order              as listed below         as 1.1
``core_clk`` pin (x)             67.02 um                63.564 um
``core_clk`` insertion, SS       242.7 to 284.7 ps       228.6 to 270.4 ps
(views, early to late)
Power, TT workload               108.4 mW                108.3 mW
IR drop VDD / VSS                1.34 / 1.50%            1.24 / 1.28%
===============================  ======================  ======================

- The pins stand on the same edges and in the same order on each edge as
  1.1's, on the same layers (M4 east and west, M5 north and south). Their
  places follow the shorter edges, so each group sits at the same share of
  its edge as in 1.1. ``fft_valid`` is at y = 45.516 um (48.012 in 1.1) and
  ``err_valid`` at x = 44.94 um (48.012). The pin order file of the views
  gives every position.
- The supply pins are the M8 and M9 straps at 1.1's pitch of 10.8 um, so
  the smaller die has fewer of them. Signals use M1 to M7 as in 1.1.
- ``make compact-views`` writes the views into ``build/compact/views``,
  with the same files as 1.1's and 1.1's constraints. They were written one
  corner a session and read back in both modes, with 0.59 ps as the
  largest difference from the flat block.
- The two layouts at the same scale (runs 1.1 eco1-rec and 1.5
  compact-rec, ``make compact-side-picture``):

.. figure:: images/feq_compact_beside_1_1.png

   Release 1.1 (left) and release 1.5 (right), placement density.

The single-port SRAM derivative
-------------------------------

Release 1.6 (``feq_sram``) is release 1.1's block for a memory set without a
two-port register file of the delay buffer's size. Its four delay-buffer
macros are the kit's single-port SRAM ``fakeram7_128x64``, and the tap
macros stay ``fakeregfile_64x64``. Function, register map, ID, constraints,
clock and both latencies are 1.1's, and nothing of the change is seen at
the ports. What changes for the integrator is the outline, the pin
positions, the clock insertion and the views. Its figures are from run
sram-rec and the views check of the same database.

===============================  ======================  ======================
Item                             1.1                     1.6
===============================  ======================  ======================
Die                              134.028 x 95.85 um      137.70 x 98.28 um
Core                             131.004 x 93.69 um      134.676 x 96.12 um
Margins                          1.512 um E/W, 1.08 um   as 1.1
                                 N/S
Pin edges and order              as listed below         as 1.1
``core_clk`` pin (x)             67.02 um                68.94 um
``core_clk`` insertion, SS       242.7 to 284.7 ps       288.9 to 338.1 ps
(views, early to late)
Port skew, SS                    7.9 ps                  15.4 ps
Power, TT workload               108.4 mW                108.8 mW
IR drop VDD / VSS                1.34 / 1.50%            1.38 / 1.17%
===============================  ======================  ======================

- The pins stand on the same edges and in the same order on each edge as
  1.1's, on the same layers. ``fft_valid`` is at y = 49.164 um and
  ``err_valid`` at x = 49.74 um. The pin order file of the views gives
  every position.
- The clock arrives about 50 ps later than in 1.1 at SS. The leaf buffers
  of the port registers stand at tree levels 8 and 9, against 6 to 8 in
  1.1 and 6 and 7 in 1.5. The views carry the insertion delay, and the port
  budgets count from the block's own mean arrival, so the chip balances to
  the views' figures. Release 1.7 builds the tree again (below).
- The block's own SRAM and register-file abstracts are black boxes in its
  GDS, as in 1.1. A chip that merges layout needs the kit's
  ``fakeram7_128x64`` and ``fakeregfile_64x64`` views, and no longer
  ``fakeregfile_128x64``.
- The SRAMs have a typical timing view only and take the register files'
  scaling (1.43 late at SS, 0.74 early at FF), and the same 1.8 mW estimate
  each in the power figure.
- ``make sram-views`` writes the views into ``build/sram/views``, with the
  derivative's own constraints. They were written one corner a session and
  read back in both modes, with 0.44 ps as the largest difference from the
  flat block.
- The two layouts at the same scale (runs 1.1 eco1-rec and 1.6 sram-rec,
  ``make sram-side-picture``):

.. figure:: images/feq_sram_beside_1_1.png

   Release 1.1 (left) and release 1.6 (right), placement density.

The derivative with its clock tree built again
----------------------------------------------

Release 1.7, ``feq_sram2``, is 1.6's block with the same synthesis, outline,
pins, grid and placement, and a new clock tree. The pins, their shapes and
order, the outline and the M8 and M9 grid are held to the 1.6 database by
sign-off's frozen check, so a chip placed for 1.6 takes 1.7 in the same
place. What differs for the integrator is the clock:

=====================================  ===================  ===================  ===================
Item (run)                             1.1 (eco1-rec)       1.6 (sram-rec)       1.7 (sram2-rec)
=====================================  ===================  ===================  ===================
``core_clk`` insertion, SS (views)     242.7 to 284.7 ps    288.9 to 338.1 ps    241.8 to 283.6 ps
Port skew, SS                          7.9 ps               15.4 ps              5.6 ps
Setup slack, func SS                   +13.2 ps             +13.6 ps             +19.0 ps
Hold slack, func and shift FF          +9.8 and +7.3 ps     +10.08 ps            +10.16 ps
Clock network power, TT workload       6.55 mW              6.29 mW              6.38 mW
Power, TT workload                     108.4 mW             108.8 mW             108.7 mW
=====================================  ===================  ===================  ===================

- A chip that balanced its tree to 1.6's views takes about 50 ps off the
  block's insertion at SS with 1.7, which is back at 1.1's figure.
- Every port group lies within 5.6 ps of the block's mean arrival at SS
  (``err_`` latest, +5.6 ps) and 5.5 ps at FF (``ifft_``). The per-group table
  is under "Port register skew".
- ``make sram2-views`` writes the views into ``build/sram2/views``. They were
  read back in both modes (``make sram2-views-check``), within 0.57 ps of
  the flat block.

Memory writes at a core reset
-----------------------------

In releases 1.0 to 1.7 a core reset alone whose fall comes just before the
``core_clk`` edge of a tap write can give the tap memory a runt or late write
clock and leave the word at its address partly written. Nothing flags it, and
the tap stays wrong until the host writes it again. The chip can avoid it on
those releases by clearing CONTROL.adapt_en and making no host tap write
before it asserts ``core_rst_n`` alone, or by loading the preset again after
such a reset. Each line has a release with the fix:

=====================================================  ===================  ==========================
Line                                                   With the fault       With the fix
=====================================================  ===================  ==========================
1.475 GHz, two-port delay memories, own outline        1.0, 1.1             1.9 (``feq_eco2``)
1.475 GHz, two-port delay memories, compact outline    1.5                  1.10 (``feq_compact2``)
1.525 GHz grade                                        1.2, 1.3, 1.4        1.11 (``feq_metal2``)
1.475 GHz, single-port delay memory                    1.6, 1.7             1.8 (``feq_sram3``)
=====================================================  ===================  ==========================

In the releases with the fix the write enables come from flops alone and
change only just after ``core_clk`` edges. A tap write whose enable is up at
the edge at which the core enters reset is made whole, and no memory is
written later in the reset. The core still enters reset at the first edge
after the fall, or at the second when the fall comes too close to the first.

Release 1.8
~~~~~~~~~~~

Release 1.8, ``feq_sram3``, is 1.7's block with the core reset taken off the
write enables of the tap and delay-buffer memories. It is synthesized and laid
out again with 1.7's floorplan, grid and clock tree settings, and timed with
the memories' setup checks scaled. Its pins, their shapes and order, the
outline and the M8 and M9 grid are held to the 1.7 database by sign-off's
frozen check, so a chip placed for 1.6 or 1.7 takes 1.8 in the same place.
Function, register map, ID and constraints are 1.7's. Release 1.8 is commit
a05737a; its release run (release-1.8) passed the whole sign-off of 1.0 to
1.6 and 1.8 with nothing open, and failed 1.7's on setup by 1.6 ps with the
memories' setup checks scaled.

=====================================  ======================  ===================
Item (run)                             1.7 (sram2-rec)         1.8 (sram3-rec)
=====================================  ======================  ===================
``core_clk`` insertion, SS (views)     241.8 to 283.6 ps       241.0 to 283.9 ps
Port skew, SS                          5.6 ps                  7.2 ps
Setup slack, func SS, checks scaled    -1.6 ps (mslack-1.7)    +11.2 ps
Setup slack at the memory inputs       -1.6 ps                 +42.1 ps
Hold slack, func and shift FF          +10.16 ps               +10.04 ps
Clock network power, TT workload       6.38 mW                 6.04 mW
Power, TT workload                     108.7 mW                108.4 mW
=====================================  ======================  ===================

- The ``ifft_`` registers arrive up to 7.2 ps before the mean at SS and
  8.7 ps at FF, and every other group within 5.2 ps (``make
  sram3-port-skew-report`` on sram3-rec, which matches sign-off).
- ``make sram3-views`` writes the views into ``build/sram3/views``. They were
  read back in both modes (``make sram3-views-check``), within 0.47 ps of
  the flat block.

Releases 1.9 to 1.11
~~~~~~~~~~~~~~~~~~~~

Releases 1.9, 1.10 and 1.11 are 1.1, 1.5 and 1.4 with the same fix, each
made as an ECO on that release's routed database (specification, section
Reset ECO, releases 1.9 to 1.11). They are commit 608b5b3; their release
run (release-1.11) passed the whole sign-off of 1.0 to 1.6 and 1.8 to 1.11
with nothing open, and failed 1.7's on its listed setup miss of 1.6 ps. For
the chip:

- Pins, their shapes and order, the outline, the M8 and M9 grid, the
  placement of every cell and the clock tree are the base's, held by
  sign-off's frozen check. A chip placed and timed for 1.1, 1.5 or 1.4
  takes 1.9, 1.10 or 1.11 in the same place.
- Function, register map, ID, constraints, scan chains and latencies are
  the base's: 1.9 and 1.10 read ID 0x4645_0202, 1.11 reads 0x4645_0302.
- 1.9 and 1.10 add 12 cells each (eight tie cells and four copies of the
  tap units' enable gates), and 1.11 adds none: it wires four spare AO21
  cells and six spare ties of the 1.3 base, so it changes the masks of M1
  to M7 and their vias only, as 1.4 did.
- The views of each come from its own database (``make eco2-views``,
  ``compact2-views``, ``metal2-views``).

==================================  ===============  ===============  ===============  ===============  ===============  ===============
Item (run)                          1.1 (eco1-rec)   1.9 (eco2-rec)   1.5 (compact-    1.10 (compact2-  1.4 (metal1-     1.11 (metal2-
                                                                      rec)             rec)             rec)             rec)
==================================  ===============  ===============  ===============  ===============  ===============  ===============
Setup slack, func SS, checks        +3.7 ps          +3.8 ps          +9.7 ps          +9.7 ps          +9.31 ps         +9.33 ps
scaled                              (mslack-1.1)                      (mslack-1.5)
Hold slack, func FF and shift FF    +9.8 and +7.3    +9.79 and +7.26  +9.84 and +9.84  +9.84 and +9.84  +9.51 and +9.51  +9.51 and +9.51
                                    ps               ps               ps               ps               ps               ps
``core_clk`` insertion, SS late     284.7 ps         284.8 ps         270.4 ps         269.7 ps         ..               266.1 ps
(views)
Cells added to the base             ..               12               ..               12               ..               0
Power, TT workload                  108.4 mW         108.4 mW         108.3 mW         108.3 mW         112.2 mW         112.2 mW
IR drop VDD / VSS                   1.34 / 1.50%     1.34 / 1.50%     1.24 / 1.28%     1.24 / 1.28%     1.63 / 1.65%     1.63 / 1.65%
==================================  ===============  ===============  ===============  ===============  ===============  ===============

- 1.11's worst setup end is 1.4's (``u_tap_b0_x.tap_u6[17]``); 1.9's and
  1.10's are a tap macro's write data or mask from ``u_regs.host_unit``, as
  in their bases with the checks scaled.
- The views of 1.9, 1.10 and 1.11 were read back in both modes (``make
  eco2-views-check``, ``compact2-views-check``, ``metal2-views-check``),
  within 0.71, 0.59 and 1.14 ps of the flat block.

The spare-cell base and its metal changes
-----------------------------------------

Release 1.3, ``feq_spare``, lays out the 1.525 GHz grade again with spare
cells, so that a later logic fix needs new metal and via masks only.
Release 1.4, ``feq_metal1``, is the first such fix. Both keep the grade's
pins, their shapes and order, the outline, the layers, the supply pins, the
port budgets and both latencies. Their figures are from runs spare-rec and
metal1-rec.

What changes for the chip:

- ID[15:8] is the function revision: 2 in release 1.3 (as 1.1 and 1.2) and
  3 in release 1.4 (ID 0x4645_0302).
- Release 1.4 adds STATUS[5] ``saturated`` (interface, section Registers).
  A host that writes ones to clear STATUS should write bit 5 only where it
  means to clear the flag.
- The scan chains hold the 122 spare flops as well: 6,214 flops in 16
  chains of 388 or 389, the latch of chain 15 as before. A metal change
  rewires only a spare flop's data input, so the chains and the chain order
  file of 1.3 hold for 1.4.
- The views of each release come from its own database
  (``make spare-views``, ``make metal1-views``).

==================================  ===================  ===================
Item                                1.3 (spare-rec)      1.4 (metal1-rec)
==================================  ===================  ===================
Setup slack, SS                     +12.6 ps             +9.31 ps
Hold slack, FF (func and shift)     +9.51 ps             +9.51 ps
Cells, function and spares          47,336 and 862       the same cells
Cell area, function and spares      6,942.2 and 114.2    the same cells
                                    um2
``core_clk`` port skew, SS          6.4 ps               6.4 ps
Power, TT workload                  112.2 mW             112.2 mW
Register files in it (estimate)     62.8 mW              62.8 mW
IR drop VDD / VSS                   1.64 / 1.66%         1.63 / 1.65%
SLVT share                          12.41%               12.41%
Idle ratio                          3.97%                3.97%
==================================  ===================  ===================

The worst hold end of both is ``reg_wdata[0]`` to
``u_reg_port.core_data[0]`` at FF, 0.49 ps under the flow's 10 ps margin,
with positive slack. The worst setup end of 1.4 is a U6 end that the change
taps (``u_tap_b0_x.tap_u6[17]``). The 1.4 power comes from its own bench's
workload, which adapts at mu 7 to 9 (5 to 9 before) so that it clips no
tap. Its power stimulus therefore differs from the earlier releases'. Cells count the placed standard cells (fill, tap and
decap left out), and the spares are the 61 clusters of 14 cells and the
eight open revision ties. The register files' power is the kit's figure
plus the specification's 1.8 mW a macro, as for 1.2.

Spares
~~~~~~

The base holds 61 clusters: 34 on a 15 um grid over the standard-cell area
and 27 beside the register groups where fixes land (four beside each tap
unit's U6 registers, five beside the output registers, three beside the
status registers and three beside the read-data registers). Each cluster has
one INVx1, NAND2x1, NOR2x1, AO21x1, AOI22x1, OAI22x1, XOR2x2, XNOR2x2, BUFx2
and HB1xp67, two SDFHx1 scan flops and a TIELO and a TIEHI, 114.2 um2 in
all, 1.6% of the function's cell area. The cell figures above count the
spares apart. ``make spare-report`` lists the clusters and the spares in use
and checks that every cluster is complete, tied and chained, and ``make
metal1-spare-report`` lists the spares that 1.4 uses. The picture of
the base (``make spare-picture``) marks each cluster.

.. figure:: images/feq_spare_overview.png

   The base of release 1.3 (run spare-rec), spare clusters marked.

Making a metal change on the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change is made as release 1.4 was:

#. The RTL change is a patch of the base's sources in a folder of its own,
   written so that its new registers are flops on the ungated ``core_clk``
   and its logic reads nets that the base keeps by name
   (``overflow_u5``, ``update_taken``, ``valid_u6_next``, ``mask_u6_next``,
   ``status_selected``, ``status_write``, ``register_data``) or register
   outputs. The model and the bench are patched first.
#. The patched RTL is synthesized against the spare gate types only
   (``SYNTH_GATES``). That netlist is the reference for equivalence.
#. ``scripts/metal_eco_plan.py`` reads it against the base's synthesis and
   lists the new flops, the gates of their cones, the loads that move to new
   nets and the revision bits that change. It stops on a gate type that no
   spare has.
#. The ECO stage (``flow/metal_eco.tcl``) binds each flop and gate to a free
   spare near its pins, latest paths first, reuses the layout's inverters
   that have slack, swaps the revision ties, routes only the touched nets and
   fails if any cell is added, moved, removed or resized or a shape on M8 or
   M9 changes. It times the new ends in the four scenes before and after
   routing. Hold can be repaired only with a spare BUFx2 or HB1xp67.
#. The configuration holds ``[frozen]`` ports, pins, pin order, outline,
   base layers and clock tree against the base, and the layers V7 to M9.

What release 1.4 changed
~~~~~~~~~~~~~~~~~~~~~~~~

Five spare flops and 40 spare gates were wired (14 INVx1, 9 NAND2x1, 10
NOR2x1, 4 AOI22x1 and 3 AO21x1), 15 inverters of the layout give their
outputs to the new logic, the loads of ``register_data[5]`` moved to the
new read value, and revision bit 0 moved from its TIELO to the TIEHI beside
it. 104 nets were routed again on M2 to M7. No cell was added, moved,
removed or resized, and M8, M9 and their vias are unchanged. The run record
"Release 1.4 metal ECO" has the binding table.

What release 1.11 changed
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.11 is a second metal change, made on 1.4's database by the reset
ECO stage rather than the plan above, since it adds no register. The core
reset input of each delay-buffer write-enable gate moved to a spare cluster's
TIEHI, and each tap unit's enable gate gained a copy in a spare AO21x1 that
drives the write gate and the macro's write enable, while the gate itself
keeps driving the bypass register. Four AO21x1 and six TIEHI spares were
wired and 28 nets routed again; no cell was added, moved, removed or resized,
and M8, M9 and their vias are unchanged. ``make metal2-spare-report`` lists
the spares in use. The run record "Reset ECO, releases 1.9 to 1.11" has the
figures.

Outline and layers
------------------

The outline is a 1.4:1 rectangle with its long side east-west, fixed at RTL
freeze at 63% utilization of the synthesized cells and macros. The die is
134.028 x 95.85 um and the core 131.004 x 93.69 um. The derivation is in the
specification (Floorplan). RTL freeze is commit f6cee08, and the outline was
fixed from its synthesis at commit 2924c51.

.. figure:: images/feq_overview.png

   The routed block of release 1.1 (run eco1-rec), 134.0 x 95.9 um.

The colours are the placement density, and the eight register files are the
outlined boxes, with the delay buffers west of centre and the tap memories
east. Bins in (``fft_``) are on the west side, bins out (``ifft_``) on the
east, error bins and slopes (``err_``, ``slope_``) on the north, and the
register port (``reg_``) and scan (``scan_``) on the south. The grid and the
signal wiring are left out. ``make eco1-picture`` draws it from the ECO's
final DEF, and ``make final-picture`` the 1.0 block, which looks the same at
this scale. The 1.525 GHz grade (``make g1525-picture``, run g1525-rec2,
``images/feq_1525_overview.png``) has the same outline, macros and port
sides with its own placement.

The block uses M1 to M7 for signals and M8 and M9 for its supply straps,
which also carry its supply pins (VDD, VSS). The abstract blocks M1 to M7
over the whole die, so the chip routes no signals across the block. M8 and
M9 hold only the straps. The chip's grid lands on them and must not cross
them with other nets. The die includes a margin of 1.512 um east and west and
1.08 um north and south around the core, so no further keep-out is needed
beyond the kit's spacing rules.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Side
     - Pins
     - Neighbour
   * - West
     - ``fft_valid``, ``fft_start``, ``fft_x_i``, ``fft_x_q``, ``fft_y_i``,
       ``fft_y_q`` (82 pins)
     - FFT
   * - East
     - ``ifft_valid``, ``ifft_x_i``, ``ifft_x_q``, ``ifft_y_i``,
       ``ifft_y_q`` (81 pins)
     - IFFT
   * - North
     - ``err_`` and ``slope_`` (83 pins)
     - Error FFT and timing recovery, from the far side of the die
   * - South
     - ``reg_``, ``scan_``, ``core_clk`` at the centre, ``cfg_clk``,
       ``core_rst_n``, ``cfg_rst_n`` (116 pins)
     - Host, test, clock and reset distribution

Buses are lane-major along their edge. The exact pin positions and order are
given by the pin order file, which the flow writes and the chip must follow.
The ports are defined in the Ronaldsay-FEQ interface.

Clocks
------

* ``core_clk`` runs at 678 ps (1.475 GHz) and enters at the centre of the
  south edge. The block builds its clock tree from that pin, with clock gates
  only at the leaves.
* ``cfg_clk`` runs at 5 ns and is asynchronous to ``core_clk``. It clocks
  only the register port.
* In scan shift both clocks must come from one tester source at 10 ns.

The block's port budgets count from the mean arrival of its clock at the
port registers. The chip must therefore balance its ``core_clk`` to the
neighbours against the block's insertion delay:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk`` mean arrival
     - 301.8 ps
     - 210.9 ps
     - 160.0 ps
   * - ``cfg_clk`` mean arrival
     - 298.5 ps
     - 209.9 ps
     - 159.1 ps

These figures count from a BUFx2 driving the clock pin, as the budgets
assume. The views give them from the pin itself with no driver, as the
chip's timer sees the Liberty model, for the register that the budgets count
from:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - From the pin (early / late)
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 242.7 / 284.7 ps
     - 171.7 / 202.2 ps
     - 132.2 / 155.3 ps
   * - ``cfg_clk``
     - 249.3 / 289.5 ps
     - 176.9 / 206.9 ps
     - 136.5 / 157.4 ps

These are release 1.1's (``make eco1-views``). Release 1.0's ``core_clk``
figures were 240.3 / 287.0, 171.6 / 202.2 and 132.6 / 154.8 ps, and its
``cfg_clk`` figures were the same. The mean arrivals above are unchanged to
0.1 ps.

The chip balances its ``core_clk`` to the FFT and IFFT neighbours so that
their registers see the edge at the block's port registers, that is with the
block's pin early by the insertion delay above. A neighbour clocked at the
block's pin would cost the ports that delay.

The ``cfg_clk`` tree is delayed at its root to match ``core_clk``, because
both clocks come from one source in scan shift. In shift the chip must bring
both pins from one tester clock with their arrivals matched. The closest
shift hold end, from the register port into the core registers, has +7.3 ps
at FF, so the two pins may differ by a few picoseconds at most, and
``core_clk`` must not reach its pin later than ``cfg_clk``. In functional
operation the two clocks are unrelated.

Port timing
-----------

These are the budgets the block is built to, outside the block, with a
BUFx2 driver and a 4 fF load assumed at each port.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Ports
     - Outside the block
     - Clock
   * - ``fft_`` in
     - 305 ps (45%)
     - ``core_clk``
   * - ``err_``, ``slope_`` in
     - 373 ps (55%)
     - ``core_clk``
   * - ``ifft_`` out
     - 271 ps (40%)
     - ``core_clk``
   * - ``reg_`` in and out
     - 2.5 ns
     - ``cfg_clk``

The minimum delay outside is 0 for all of them.

Port register skew
~~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival over all registers of the
clock, while each port register sees its own edge a little earlier or later,
as the table gives. The block meets its budgets with these offsets included,
so a chip that balances its neighbours to the mean arrival, as section
Clocks asks, needs no margin of its own for them. They show how far each
group's registers stand from the edge that the neighbours are balanced to,
and so how much of each budget the block spends on its own clock tree.

.. list-table:: Port register arrival against the mean, earliest to latest (ps)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Ports (registers)
     - 1.1, SS
     - 1.5, SS
     - 1.6, SS
     - 1.1, FF
     - 1.5, FF
     - 1.6, FF
   * - ``fft_``, west (162)
     - -7.9 to +0.9
     - -5.8 to +3.5
     - -15.4 to +0.6
     - -4.7 to +1.4
     - -5.8 to +3.1
     - -5.3 to +2.3
   * - ``err_``, north (92)
     - -6.1 to +1.4
     - -13.4 to +2.5
     - -9.1 to +0.6
     - -2.3 to +3.3
     - -6.2 to +3.3
     - -7.3 to -2.5
   * - ``slope_``, north (17)
     - -5.1 to -1.7
     - -1.1 to +1.4
     - -12.8 to -1.2
     - -1.9 to -0.2
     - -2.5 to +1.5
     - -5.8 to -1.3
   * - ``ifft_``, east (81)
     - -4.4 to -1.0
     - -1.1 to +0.4
     - -3.4 to +1.7
     - 0.0 to +3.1
     - -2.6 to +1.4
     - -3.3 to +0.6
   * - ``scan_``, south (31)
     - -6.1 to +3.9
     - -4.2 to +2.5
     - -3.3 to +3.9
     - -6.1 to +3.4
     - -2.3 to +3.2
     - -4.6 to +3.5
   * - ``reg_``, south (81, ``cfg_clk``)
     - -2.0 to +0.9
     - -4.7 to +4.0
     - -1.3 to +1.2
     - -1.5 to +1.6
     - -2.0 to +2.1
     - -2.5 to +3.0

In 1.5 the ``err_`` registers arrive up to 13.4 ps early at SS. They sit
behind the five clock gates of ``u_err_in``, which the layout swaps to LVT
after the tree is built (run record "Release 1.5 closure", section Port
skew). Every other group stays within 7.9 ps of the mean in both releases. The
figures come from port-skew-report on eco1-rec and on compact-rec (``make
port-skew-report`` with ``PORT_SKEW_RELEASE`` 1.1 or 1.5), one corner a
session on sign-off's parasitics, and they match sign-off's port skew of
7.9 and 13.4 ps at SS.

1.6 reads 15.4 ps at SS for the same cause. Its step after the tree swaps
ten gates to LVT, among them ``u_phase.u_gate_accumulate`` and
``u_phase.u_gate_slope``, so the ``fft_`` registers of the phase
accumulator and the ``slope_`` registers arrive early as well as the
``err_`` ones (run record "Release 1.6 closure", section Port skew, from
``make sram-port-skew-report`` on sram-rec).

1.7 builds its tree with the chosen gates already LVT, so no group moves off
the balanced arrival after the tree (``make sram2-port-skew-report`` on
sram2-rec, which matches sign-off's 5.6 ps):

.. list-table:: Release 1.7 port register arrival against the mean (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports (registers)
     - 1.7, SS
     - 1.7, FF
   * - ``fft_``, west (162)
     - -3.9 to +1.5
     - -1.1 to +2.9
   * - ``err_``, north (92)
     - -4.0 to +5.6
     - -0.2 to +2.6
   * - ``slope_``, north (17)
     - -4.3 to -0.5
     - -0.2 to +2.1
   * - ``ifft_``, east (81)
     - -2.0 to +2.7
     - -5.5 to -1.6
   * - ``scan_``, south (31)
     - -2.4 to +4.2
     - -3.8 to +4.7
   * - ``reg_``, south (81, ``cfg_clk``)
     - -1.4 to +0.8
     - -2.7 to +3.0

Streams
-------

The bin and error streams have no backpressure. The chip must deliver each
error block exactly 192 ``core_clk`` cycles after its input block started,
and that input block must have completed. An error block at any other time
is unmatched: its bins are ignored and STATUS.unmatched is set. A new slope
applies from the first block that starts 4 or more cycles after it. A slope
that comes later than that for a block is not dropped and sets no STATUS
bit: the block uses the previous slope, and the new one applies from the
next block that starts 4 or more cycles after it (interface, Phase slope
and SLICE).

Resets
------

Both resets are active low and asynchronous at the pin, and each is
synchronized inside the block. Either can be applied alone.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Reset
     - Minimum length
     - Condition
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - ``core_clk`` and ``cfg_clk`` running
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - ``cfg_clk`` and ``core_clk`` running

Neither reset clears the taps. After power-up the host must load a preset
over the register port before it enables adaptation or uses the output. In
releases 1.0 to 1.7 a core reset alone can leave a tap word partly written
(section Memory writes at a core reset); releases 1.8 to 1.11 write a word
whole or not at all.

Register port
-------------

The host drives the register port on ``cfg_clk`` with the four-phase
handshake of the interface. It raises ``reg_req`` with the other request
signals held, waits for ``reg_ack``, drops ``reg_req`` and waits for
``reg_ack`` to fall before the next request. A register access is
acknowledged within 16 ``cfg_clk`` cycles, and a tap read can take up to
130 ``core_clk`` cycles longer. A preset is 512 tap writes.

Supply and power
----------------

The supply pins are the straps of each net: VDD on 12 M9 and 8 M8 straps,
VSS on 12 M9 and 9 M8 straps, across the die at a 10.8 um pitch. The chip's
grid should feed every M9 strap.

The static IR drop limit is 3% of the supply on each rail, split between
the block and the chip. Fed at its M9 straps with ideal supplies, the block
itself uses 1.34% on VDD and 1.50% on VSS (9.4 mV and 10.5 mV at 0.7 V, TT,
on the sustained workload). That leaves 1.66% on VDD and 1.50% on VSS for the
chip's grid down to the straps. The drop and the power count each register
file at the kit's Liberty figure plus 1.8 mW, the specification's SRAM
estimate (section IR drop), so the eight carry 14.4 mW more than their
views give. These are release 1.1's figures (run eco1-rec).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Power at TT
     - Value
     - Note
   * - Block, sustained workload
     - 108.4 mW
     - estimate (register files)
   * - Register files on the workload
     - 61.1 mW
     - estimate: 46.7 mW from the kit's view plus 8 x 1.8 mW
   * - Clock network
     - 6.5 mW
     -
   * - Leakage
     - 1.1 mW
     -
   * - Standard cells, workload
     - 48.0 mW
     - idle ratio run
   * - Standard cells, idle (``core_clk`` running, no valid input)
     - 1.53 mW (3.17%)
     - idle ratio run

Scan
----

The block has 16 mux-D scan chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, all on the south edge, with ``scan_en`` as the shift
enable. ``scan_en`` must be held low in functional operation. In shift the
tester drives ``scan_en`` high, both clock pins from one source at 10 ns
(100 MHz), and both resets high throughout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chains
     - Contents
   * - 0 to 14
     - 380 or 381 ``core_clk`` flops each, and 386 in chain 5
   * - 15
     - 87 ``cfg_clk`` flops, then the lockup latch ``scan_lockup_15``
       (DLLx1, open while ``cfg_clk`` is low), then 296 ``core_clk``
       flops
   * - Total
     - 6,092 flops and one latch (release 1.0: 6,082, chain 5 of 380 and
       293 ``core_clk`` flops in chain 15)

The scan flop (SDFH) drives the next scan input from its inverting output,
so each chain inverts once per flop, and a chain of odd length inverts from
``scan_in`` to ``scan_out``. The latch adds no cycle and no inversion. The
chain order file lists every element of each chain from ``scan_in`` to
``scan_out``, and the scan shift check reads each flop by name at its place.
The clock gates are open while ``scan_en`` is high. Since release 1.1 the
longest chain (chain 5) has 386 flops, so a shift takes 5 cycles more than
with release 1.0.

Required results
----------------

Latency. Both bounds hold cycle-exact on the RTL and on the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Bound
     - Limit
     - Measured
     - Checked by
   * - Bins in to bins out
     - 10 cycles
     - 8 cycles
     - Every run compares each ``ifft_`` cycle, valid or not, with the
       reference model's states for that cycle. ``test=workload`` also
       requires the longest bin latency to be exactly 8 (FIGURE
       ``bin_latency_cycles``).
   * - Error bins in to tap written
     - 10 cycles
     - 8 cycles
     - ``test=update_latency`` starts a probe block at each of ten offsets
       after an error block and checks for each whether its output used
       the old or the new taps. The first offset that sees the new taps
       must be the one at 8 cycles (FIGURE ``update_latency_cycles``).

Both runs pass on the RTL in the sign-off's bench check, and on the
synthesized and the routed netlist in its gate simulation, each from three
random start states and from all ones (runs closure-1 and release-1, and
for release 1.1 eco1-rec and release-1.1).

Clones. The registers that fan out to the multipliers are copied per lane
and per tap unit in the RTL, with keep attributes. Placed timing on the
routed database shows no group within 10 ps of failing setup, so no more
copies were made. The run records (Broadcast registers and their copies)
list every copy, the units it drives and its own slack.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 14 16 16

   * - Signal
     - Copies
     - Sinks
     - Largest tree
     - Setup SS
     - Hold FF
   * - Stage valids F0 to F5
     - 4 to 7 a stage
     - 8 to 66
     - 15
     - +39.1 ps
     - +32.2 ps
   * - Stage valids U0 to U6
     - 3 to 7 a stage
     - 8 to 44
     - 9
     - +45.9 ps
     - +28.6 ps
   * - mu
     - 1 + 4 (4 bits)
     - 171
     - 16
     - +31.8 ps
     - +16.4 ps
   * - adapt_en
     - 1 + 4
     - 42
     - 10
     - +60.7 ps
     - +29.2 ps
   * - slope (sample, step, start phases)
     - no copy
     - 353
     - 9
     - +36.9 ps
     - +15.8 ps
   * - block start (``fft_start``)
     - decoded at the port
     - 4
     - 4
     - +26.3 ps
     - +20.2 ps

Every copy is its own RTL register, so equivalence proves each one: the
routed netlist with its scan chains stitched against the RTL (``make
equiv-final``, in CI and on the release database), and the sign-off command's ``equiv`` and ``rtl``
checks (runs closure-1 and release-1). In release-1, ``equiv`` proved all
6,104 registers of the routed netlist equal to the synthesized one, and
``rtl`` proved 6,414 of the 6,426 register compare points equal to the RTL;
the other 12 (``u_phase.base_product`` bits 7 to 18, not a broadcast
register) rest on its 64 random runs of 20,000 cycles, with no difference.
On the release 1.1 database (eco1-rec), ``equiv`` proved all 6,114
registers equal to the patched RTL's synthesis and ``rtl`` 6,424 of 6,436
equal to the patched RTL, the same 12 resting on random runs, and ``make
eco1-equiv`` proves the routed ECO netlist equal to the patched RTL. The
grade leaves 11 of these compare points to random runs and the compact
layout 10. The project's own checks prove every register of each release,
these included, with ``scan_en`` held at 0: ``make equiv-final``, ``make
eco1-equiv``, ``make g1525-equiv``, ``make spare-equiv``, ``make
metal1-equiv-own`` and ``make compact-equiv``. The 1.4 check takes the names
of the spare flops that hold the change's new registers from the ECO stage's
bindings. The table above is release 1.0's. Release 1.1 adds one copy of each row's hold
for each tap unit, placed beside that unit's adapt_en copy.

The clone report (``make clone-report``) is run on each release database. The closest group, the
one with the least setup slack at SS, is:

.. list-table::
   :header-rows: 1
   :widths: 18 18 34 30

   * - Release
     - Run
     - Closest group
     - Closest cloned group
   * - 1.0
     - release-1
     - block start, +26.3 ps
     - mu, +31.8 ps
   * - 1.1
     - clones-1.1
     - block start, +26.3 ps
     - mu, +31.8 ps
   * - 1.2 (1.525 GHz)
     - clones-1.2
     - slope, +21.7 ps (not cloned)
     - mu, +23.0 ps
   * - 1.3 (base)
     - clones-1.3
     - slope, +32.6 ps (not cloned)
     - mu, +34.1 ps
   * - 1.4
     - clones-1.4
     - slope, +32.6 ps (not cloned)
     - mu, +34.1 ps

No group of any release is within 10 ps of failing setup. In 1.1 the
adapt_en copies drive the new hold gates, and their setup fell from +60.7
to +45.7 ps. The run records (Broadcast registers and their copies) give
every group of each release.

Idle ratio. The ratio is the standard-cell power with ``core_clk`` running
and no valid input, over that on the sustained workload:

* Workload window: the steady traffic of ``test=workload`` (FIGUREs
  ``traffic_start_ns`` to ``traffic_end_ns``, 2,221 ns), also the window of
  the sign-off's power check.
* Idle window: ``test=idle`` after four blocks of traffic have drained, with
  valid low and random data on the inputs (FIGUREs ``idle_start_ns`` to
  ``idle_end_ns``, 2,034 ns).
* Activity: the simulator's SAIF of the routed netlist with the kit's cell
  models, over each window.
* Standard-cell power: the total less the register files and pads, so
  flops, clock gates, the clock tree, logic and leakage count.
* Corner and parasitics: TT, the functional constraints, the routed SPEF.
  100% of the 178,971 pins are annotated from the SAIF.

On the release database the standard cells take 48.04 mW on the workload
and 1.53 mW idle, a ratio of 3.17% against the limit of 15% (run
release-1, ``make idle-ratio``; closure-1 gave the same). On the release 1.1
database they take 48.05 mW and 1.53 mW, again 3.17% (eco1-own, ``make
eco1-own-checks``).

Hand-off views
--------------

``make views`` builds these from the routed database into ``build/views``.
Each Liberty corner is written in a session of its own, from the
functional constraints without driving cells and with ``scan_en`` left open
and its setup cut. The router's timer slows full-adder arcs under case
analysis, which gave the SS model a minimum period above 678 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Layout of the block. The platform has no layout for the SRAMs, so
       their cells stay empty.
   * - LEF
     - Abstract with the signal pins on M4 and M5, obstructions on M1 to M7
       over the die, and the supply pins on M8 and M9
   * - Liberty
     - Timing models at SS, TT and FF of the functional mode, and of the
       shift mode (release 1.1)
   * - Netlist and SPEF
     - Final netlist, and extracted parasitics at each corner
   * - SDC
     - The sign-off constraints of ``func`` and ``shift`` as they stand, and
       ``feq_memory_checks.sdc``, which scales the memories' setup checks and
       is read after either (the 1.525 GHz grade's mode files hold the same
       line, so there it changes nothing). They source the sign-off command's port-budget
       procedures and take the corner from ``SIGNOFF_ROLE`` (``slow``,
       ``typical`` or ``fast``).
   * - Insertion delay
     - At each corner, the register that the port budgets count from, with its
       early and late clock arrival and the mean over all registers, from the
       clock pin with no driver
   * - Pin order
     - Pin positions and order on each edge
   * - Scan chains
     - Chain order, flop by flop (``scan_chains.txt`` of the flow)

The SRAMs inside the block have a typical timing view only, derated for the
slow and fast corners. Any timing figure in the Liberty views that passes
through an SRAM is therefore an estimate.

The Liberty views carry the block's on-chip variation in their setup and
hold checks but not in their clock-to-output arcs. The chip must apply its
cell derate to the block's arcs, as the block's own constraints do (0.95 early,
1.05 late), or the outputs come out about 20 ps optimistic at SS.

``make views-check`` reads the views back in a small top at each corner and
compares the slack of each port group with the flat block. The method and
the figures are in the run records (Hand-off views read back). For release
1.1, ``make eco1-views`` and ``make eco1-views-check`` do the same on the
ECO database, and the check reads the shift mode's models back too, on
the scan ports (run records, Release 1.1 ECO).
