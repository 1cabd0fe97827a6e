Release 1.7 closure
===================

Release 1.7 is 1.6's placed database with the clock tree built again by the
tree hook of the specification's section "Clock tree of release 1.7" (Floorplan).
The cause and the tries behind it are in the run record "Clock tree of
release 1.6 beside 1.1, 1.2 and 1.5". Here we record the gate rounds, the
routed build and its sign-off.

Placement
---------

The variant ``sram2`` starts from 1.6's placement output, copied with its
dates, and builds from the tree stage on. ``make sram2-place-check`` compares
the two ``3_place.odb`` files by hash before any gate is swapped::

    3_place.odb 1.6 4dd4f543...
    3_place.odb 1.7 4dd4f543...

The swap of the chosen LVT gates is the first step of the tree stage, so the
placed database never holds them.

LVT gate rounds
---------------

``make sram2-gate-rounds`` builds the tree from the placed database with the
gates chosen so far swapped in, and adds every RVT gate whose enable reads
under 20 ps at SS on that tree. The flow's tree hook, settings and thread count
are used, so the last tree is the flow's own.

.. list-table::
   :header-rows: 1

   * - Round
     - Gates in LVT
     - Gates added
     - Tree latency after the tree, ps
   * - 1
     - 0
     - 10: ``u_err_in`` field gates 0 to 3 and port gate,
       ``u_phase.u_gate_accumulate``, ``u_regs.u_count_gate``, bypass gates
       of ``u_tap_b0_y``, ``u_tap_b1_x``, ``u_tap_b1_y``
     - 296.1 to 303.7
   * - 2
     - 10
     - 1: ``u_phase.u_gate_slope`` (19.0 ps)
     - 303.7 to 312.4
   * - 3
     - 11
     - 1: ``u_tap_b0_x.u_sram.u_bypass_gate`` (9.5 ps)
     - 336.3 to 344.2
   * - final tree
     - 12
     - none; the step after the tree passes (FLW-0981)
     - 286.6 to 295.0

Each round changes the tree well beyond the gates it swaps (up to 32 ps of
latency between rounds), which is why a set chosen on one tree cannot be
swapped after another. The third round still added a gate, so no fourth
choosing round was run. The flow's tree with the twelve is the check: it
reads no RVT gate under the margin. Four LVT gates still read under 20 ps on
it (``u_regs.u_count_gate`` at -6.7 ps, ``u_err_in.u_port_gate`` at 7.9 ps,
two at 19.7 and 19.8 ps) and are left to repair, as in 1.6. CI runs the rounds
again and compares the list with the committed one.

Routed build
------------

``make sram2`` took 13 minutes at 8 threads from the tree to the ECO round's
GDS. Global routing had no overflow and detailed routing ended with no
violation. The flow's final report read +12.5 ps of setup and +8.7 ps of hold
before the ECO round. The round, from sign-off's own parasitics of the routed
database, found 50 hold ends under 10 ps, added 54 hold buffers, and left one
end under 10 ps by its own extraction.

Sign-off
--------

The first sign-off run failed ``frozen`` alone: we had listed
``base_layers``, which holds every cell in place and belongs to a metal-only
change. The configuration now keeps ports, pins, pin order and outline with the
M8 and M9 layers, and ``--only frozen`` passed with 0 changes in all six items.
Run sram2-rec is the whole sign-off with ``--record``, 24 min 50 s at
``-j 8``::

    SIGNOFF PASS feq_sram2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks (X check, scan shift and its broken chain files, idle ratio,
SLVT share, route report) and the views with their read-back in both modes
passed on the same database in the first run (``make signoff-1.7``), whose
database the record run read unchanged. ``make sram2-check-route``,
``make sram2-equiv`` and ``make sram2-gate-check-fails`` passed as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (eco1-rec)
     - 1.6 (sram-rec)
     - 1.7 (sram2-rec)
   * - ``core_clk`` insertion at SS, early to late (views check)
     - 242.7 to 284.7 ps
     - 288.9 to 338.1 ps
     - 241.8 to 283.6 ps
   * - Mean register clock arrival at SS (sign-off)
     - 301.9 ps
     - 342.9 ps
     - 296.1 ps
   * - Register levels
     - 6 to 8
     - 8 to 10
     - 7 to 8
   * - Tree cells (buffers), area
     - 649 (535), 138.9 um2
     - 560 (448), 124.2 um2
     - 565 (453), 130.1 um2
   * - Clock network power, TT workload
     - 6.55 mW
     - 6.29 mW
     - 6.38 mW
   * - Port skew at SS
     - 7.9 ps
     - 15.4 ps
     - 5.6 ps
   * - Clock skew at SS (sign-off)
     - 20.6 ps
     - 22.6 ps
     - 20.6 ps
   * - Setup, func SS
     - +13.2 ps
     - +13.6 ps
     - +19.0 ps
   * - Hold, func FF and shift FF
     - +9.8 and +7.3 ps
     - +10.08 and +10.08 ps
     - +10.16 and +10.16 ps
   * - Power, TT workload
     - 108.4 mW
     - 108.8 mW
     - 108.7 mW
   * - IR drop, VDD and VSS
     - 1.34% and 1.50%
     - 1.38% and 1.17%
     - 1.38% and 1.17%
   * - SLVT share
     - ..
     - 12.49%
     - 8.84%
   * - Idle power ratio
     - ..
     - 3.59%
     - 3.04%
   * - Wire length
     - 239,121 um
     - 245,594 um
     - 247,383 um
   * - Cell area
     - 6,847.2 um2
     - 6,933.3 um2
     - 6,999.9 um2

Port skew by group at SS, from ``make sram2-port-skew-report`` on sign-off's
SPEF (ps against the mean of all registers of the clock):

=======  ========  ====  ===============  ===============
Group    Clock     Regs  1.6 range        1.7 range
=======  ========  ====  ===============  ===============
fft      core_clk  162   -15.4 to +0.6    -3.9 to +1.5
err      core_clk  92    -9.1 to +0.6     -4.0 to +5.6
slope    core_clk  17    -12.8 to -1.2    -4.3 to -0.5
ifft     core_clk  81    -3.4 to +1.7     -2.0 to +2.7
reg      cfg_clk   81    -1.3 to +1.2     -1.4 to +0.8
=======  ========  ====  ===============  ===============

At FF the widest group is ``ifft_`` at -5.5 ps.

The tree meets all four targets: port skew 5.6 ps (at most 7.9), late
insertion 283.6 ps (at most 295), setup +19.0 ps and hold +10.16 ps in both
modes. The clock network draws 0.09 mW more than 1.6's at TT. The x3 gates
are larger than x1, and the tree has five more buffers.

Not checked or left open
------------------------

- The tree builder's choices move by 20 to 40 ps on small changes of its
  inputs, as the rounds show. The insertion figure is that of this tree, with
  11 ps to spare, and a change of the netlist or placement can move it by as
  much.
- The clock gates and macro gates are sized in the tree hook, outside
  synthesis, so the routed netlist differs from the synthesis in gate sizes.
  Equivalence (``make sram2-equiv``, sign-off's equiv) covers this.
- Clock power is sign-off's clock figure at TT on the sustained workload. It
  was not split into tree buffers and gates.
