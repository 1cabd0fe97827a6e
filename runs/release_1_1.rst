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
empty. A CI run of the same commit (``.ci/run``, at low priority) ran beside it for its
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

Targets and results
-------------------

The figures of the ECO database are those of eco1-rec, which this run repeated, with the own
checks of eco1-own and the views check of eco1-views. Release 1.0's are in the record of
release-1.

.. list-table::
   :header-rows: 1
   :widths: 22 34 34 10

   * - Item
     - Target
     - Measured
     - Run
   * - Clock, sign-off, extracted, 5% OCV
     - 678 ps, slack at least 0 in every mode and corner
     - setup +13.2 ps (func SS), hold +9.8 ps (func FF), +7.3 ps (shift FF)
     - eco1-rec
   * - Router DRC, opens, kit DRC
     - 0
     - 0, 0, 0
     - eco1-rec
   * - Outline
     - rectangle 1.4:1, long side east-west, 63% at RTL freeze
     - 134.028 x 95.85 um, 12,846.6 um2, 1.398:1, unchanged from 1.0, 73.1% routed
     - eco1-rec
   * - Layers
     - signal M1-M7, M8-M9 power
     - no signal above M7
     - eco1-rec
   * - Size
     - about 85,000 instances planned
     - 46,801 placed cells, 6,847.2 um2, without fill, decap and tap (1.0: 46,754); the
       patched RTL synthesizes to 38,976 cells
     - eco1-rec
   * - ECO (project's targets)
     - at most 60 cells added; none removed, moved or resized
     - 47 added, 0 removed, 0 moved, 0 resized, 98 nets rerouted
     - eco1-rec
   * - Bins in, west
     - input delay 305 ps (45%)
     - setup +24.0 ps, hold +36.8 ps at the ports (SS)
     - eco1-views
   * - Bins out, east
     - output delay 271 ps (40%)
     - setup +166.9 ps, hold +80.7 ps (SS)
     - eco1-views
   * - Error bins and slope, north
     - input delay 373 ps (55%)
     - setup +12.5 ps, hold +37.8 ps (SS)
     - eco1-views
   * - Register port, south
     - 2.5 ns in and out on cfg_clk
     - setup +2,007 ps in, +2,284 ps out (SS)
     - eco1-views
   * - Port skew
     - port registers within 30 ps of the mean
     - 7.9 ps (core_clk) at SS
     - eco1-rec
   * - Static IR
     - 3% per rail
     - 1.34% VDD, 1.50% VSS (estimate: register files)
     - eco1-rec
   * - SLVT share
     - at most 25% of cells
     - 11.70%
     - eco1-own
   * - Idle standard-cell power
     - at most 15% of full load
     - 3.17% (TT, routed netlist with SPEF)
     - eco1-own
   * - Bins in to bins out, error bins in to tap written
     - at most 10 cycles each
     - 8 and 8, cycle-exact on RTL and on the synthesized and routed netlists
     - eco1-rec
   * - Throughput
     - LANES = 2 bins a cycle
     - 2.000
     - eco1-rec
   * - Power, sustained workload
     -
     - 108.4 mW at TT, 61.1 mW of it in the register files (estimate)
     - eco1-rec
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.66%, 98.52%; 30 of 30; control 18 of 20 by the main bench alone, 20 of 20 with the
       reset checks
     - release-1.1

The port rows are the slack at the ports under the block's own constraints, as ``make
eco1-views-check`` times the routed block; the sign-off command checks the same budgets in its
slack and clock checks. LANES stays at 2, the top of its range, because synthesis gives about
39,000 cells.

The register files' 61.1 mW is sign-off's macro figure. It is the kit's figure for the eight
instances on the workload, 46.74 mW, plus the 1.8 mW a macro that the locked limits set
(``macro_mw``, the specification's SRAM estimate in section IR drop): 46.74 + 8 x 1.8 =
61.14 mW. The IR drop counts the same estimate.

Build
-----

Release 1.1 is kept as an ECO. ``rtl/``, ``tb/``, ``model/``, ``flow/`` and the 1.0
configuration stay as release 1.0 left them, and the build applies ``eco/*.patch`` to a copy in
``build/eco1/src``. The ECO stage (``flow/eco1.tcl``, layout variant ``eco1``) runs only when
the rebuilt 1.0 database's fingerprint equals the committed one (``eco/feq_1_0.fingerprint``,
written by ``flow/fingerprint.tcl`` through ``make fingerprint``). ``make signoff-1.1`` then
signs off ``feq_eco1`` and runs ``make eco1-own-checks`` and ``make eco1-views-check`` on the
ECO database. ``make eco1-views`` writes the views into ``build/eco1/views``.

Checks on the release database after the run
--------------------------------------------

- Clone report (run clones-1.1): no broadcast register group within 10 ps of failing setup. The
  closest group is the block start at +26.3 ps, and the closest cloned group mu at +31.8 ps.
  The DEF's sha256 equals eco1-rec's. Record: Broadcast registers and their copies, section
  Releases 1.1 and 1.2.
- Equivalence of the routed ECO netlist, scan chains stitched, against the patched RTL, once
  ``eco1-equiv`` called the neutral ``equiv`` target: EQUIVALENT in 20 s at 4 threads, with
  ``scan_en`` held at 0. The recipe's own command was run, ``make equiv`` with the variables
  that ``make eco1-equiv`` passes and the work folder in a scratch folder, because the
  prerequisite ``eco1`` would first have rebuilt the 1.0 flow, since the build folder held no
  finished 1.0 base stages at the time. ``make -n -o eco1 eco1-equiv`` expands to the same command.
  The same command with the 1.0 routed netlist in place of the ECO's gave NOT-EQUIVALENT and
  failed the target (exit 1, 2 min 13 s).

Not run or not checked
----------------------

- The 1.0 own checks and views were not run in this release run; release-1 ran them on the same
  1.0 database.
- ``make eco1-equiv`` itself, with its ``eco1`` prerequisite, was not run after the change.
