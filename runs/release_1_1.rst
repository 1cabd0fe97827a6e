Release 1.1 (release-1.1)
=========================

Run release-1.1 is the release run of Ronaldsay-FEQ 1.1: ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of commit b9935de, with no build folder, in a working
copy beside the locked limits so that the lock check runs. It made the 1.0 synthesis, the flow
to GDS with the 1.0 ECO stage and the whole sign-off of ``feq``, then compared the 1.0
database's fingerprint with release-1's, synthesized the patched RTL, ran the release 1.1 ECO
stage and the whole sign-off of ``feq_eco1``, both with ``--release`` (nothing may be open),
and then the own checks, the hand-off views and their read-back check on the ECO database. It
started at 05:40:29 UTC on 24 December 2026, took 3,740 s (62 min 20 s) on 15 cores (the flow
at 8 threads, the sign-offs at 8 jobs) and ended with exit status 0. ``signoff/pending`` was
empty. A CI run of the same commit (``.ci/run``, at low priority) shared the machine for its
first 23 minutes.

The ECO database is eco1-rec's: its final DEF is byte for byte the one that run signed off,
and the record check compared every recorded figure of both configurations with
runs/signoff.csv and passed.

Verdicts
--------

::

    1.0 database fingerprint 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e, release-1 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e
    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ``report.json`` files have ``"release": true`` and an empty ``not_run`` list, and
``lock`` and ``record`` passed in both.

Excerpts of feq_eco1's report.json
----------------------------------

::

    PASS  frozen       ports, pins, pin_order, outline, placement: 0 changes; clock_tree: 0 changes
                       (frozen.except allows 10); listed: 0 frozen.except names that match no change
    PASS  goals        cells_added 47 (at most 60); cells_removed 0, cells_moved 0, cells_resized 0
                       (at most 0); bins_per_cycle 2; bin and update latency 8 (at most 10)
    PASS  slack        setup 0.013236 ns (func SS); hold 0.009789 ns (func FF), 0.007261 ns (shift FF)
    PASS  equiv        6114 of 6114 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6424 of 6436 registers' next states proved equal to the RTL;
                       0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  bench        16 of 16 items passed (12 runs, holds and hold_host among them)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      all: 100 %, 30 of 30 caught; control: 90 %, 18 of 20 caught
                       (1 others proved equivalent, 1 set aside)
    PASS  record       every figure within its bound of runs/signoff.csv

Figures: ``cells_added`` 47, ``nets_rerouted`` 98, ``placed_cells`` 46,801, ``cell_area_um2``
6,847.2, ``wire_length_um`` 239,121, ``power_mw`` 108.43, ``ir_drop_pct`` 1.50,
``port_skew_ns`` 0.0079, ``registers`` 6,098, ``synth_cells`` 38,976 (the patched RTL's
reference synthesis), ``timed_endpoints`` 25,882, ``exceptions`` 9 on 310 endpoints. ``feq``'s
figures equal release-1's.

At a release only the design's own bench counts for mutants. Control mutants 92 (the reset term
of a U4 clock gate's enable) and 107 (the reset term of a delay-buffer write enable) survive
there, and the reset checks of the second bench catch both; 93 was proved equivalent and 99 set
aside by the command's rule. No mutant of the new logic survives. The ``rtl`` check leaves the
same 12 compare points of ``u_phase.base_product`` to its random runs as in release 1.0.

Own checks and views
--------------------

All ran in the same ``make signoff`` on the ECO database and passed: X check on the patched RTL
and on the routed netlist, scan shift of the 16 chains with every one of 6,093 elements at its
place (and the three faulty chain files each failing), idle ratio 3.17%, SLVT share 11.70%,
route report (0 router DRC, setup +8.1 ps and hold +10.0 ps in the router's timing, 46,801
cells). The views were written for both modes and read back: VIEWS CHECK PASS for ``func`` and
for ``shift``, largest difference 0.72 ps.

Not run or not checked
----------------------

- The 1.0 own checks and views were not run in this release run; release-1 ran them on the same
  1.0 database.
- The clone report was not run on the ECO database.
