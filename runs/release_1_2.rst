Release 1.2 (release-1.2)
=========================

Run release-1.2 is the release run of Ronaldsay-FEQ 1.2: ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of commit d2db381, with no build folder, in a working
copy beside the locked limits so that the lock check runs. It ran the three release targets in
turn. ``signoff-1.0`` made the 1.0 synthesis, the flow to GDS with the 1.0 ECO stage and the
whole sign-off of ``feq``, then the own checks and the views check on the 1.0 database.
``signoff-1.1`` compared the 1.0 database's fingerprint with release-1's, synthesized the
patched RTL, ran the release 1.1 ECO stage and the whole sign-off of ``feq_eco1``, then its own
checks and views check. ``signoff-1.2`` made the 1.525 GHz grade from synthesis of the 1.1 RTL
against its own constraints, ran the sign-off command's parasitics check on the grade's routed
database and the grade's ECO round from those parasitics, the whole sign-off of ``feq_1525``,
and the grade's own checks and views check. Every sign-off had ``--release`` (nothing may be
open). It started at 17:19:41 UTC on 24 December 2026, took 7,722 s (128 min 42 s) on 15 cores
(the flow at 8 threads, the sign-offs at 8 jobs) and ended with exit status 0::

    make signoff-1.0: every part passed
    make signoff-1.1: every part passed
    make signoff-1.2: every part passed
    make signoff: release 1.0 exit 0, release 1.1 exit 0, release 1.2 exit 0

``signoff/pending`` was empty, and ``tb/`` was the locked bench of release 1.1. Two CI runs
(``.ci/run`` at low priority, of commits d2db381 and f2e4fdd) ran beside it for
its first 87 minutes. ``runs/signoff.csv`` was the same after the run as at d2db381.

The grade's final DEF is byte for byte the one that run g1525-rec2 signed off, and the 1.0
database's fingerprint equals release-1's, so 1.0 and 1.1 are reproduced at this commit.

Verdicts
--------

::

    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    1.0 database fingerprint 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e, release-1 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e
    SIGNOFF PASS feq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_1525: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three ``report.json`` files have ``"release": true`` and an empty ``not_run`` list, and
``lock`` and ``record`` passed in all three.

Excerpts of feq_1525's report.json
----------------------------------

::

    PASS  slack        setup 0.010506 ns (func SS, err_valid to a north field clock gate's ENA);
                       hold 0.009989 ns (func FF and shift FF, err_start to u_err_in.index_u0[5])
    PASS  frozen       ports, pins, pin_order, outline: 0 changes against the 1.1 database
    PASS  clocks       port skew 7.0 ps of core_clk at SS (at most 32.8 ps); 0 of 383 port registers over
    PASS  power        111.9 mW on the run test=workload,seed=1,period_ns=0.654, mode func, corner TT
    PASS  ir           1.4816 % on VDD, 1.5113 % on VSS (at most 3)
    PASS  goals        bins_per_cycle 2; bin and update latency 8 (at most 10)
    PASS  equiv        6114 of 6114 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6425 of 6436 registers' next states proved equal to the RTL;
                       0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  mutants      all: 100 %, 30 of 30 caught; control: 90 %, 18 of 20 caught
                       (1 others proved equivalent, 1 set aside)
    PASS  record       every figure within its bound of runs/signoff.csv

Figures of ``feq_1525``: ``placed_cells`` 46,533, ``cell_area_um2`` 6,818.8, ``wire_length_um``
230,189, ``power_mw`` 111.92, ``ir_drop_pct`` 1.51, ``port_skew_ns`` 0.0070, ``registers``
6,098, ``synth_cells`` 38,862, ``timed_endpoints`` 25,882, ``exceptions`` 9 on 310 endpoints.
Every recorded figure of the three configurations equals its row in runs/signoff.csv to the
digits written there. ``feq`` and ``feq_eco1`` read setup +13.24 ps and shift hold at FF
+7.34 ps and +7.26 ps, as in release-1 and release-1.1.

At a release only the design's own bench counts for mutants. In the grade, as in release 1.1,
control mutants 92 (the reset term of a U4 clock gate's enable) and 107 (the reset term of a
delay-buffer write enable) survive there, and the reset checks of the second bench catch both;
99 was set aside by the command's rule and one was proved equivalent.

Own checks and views
--------------------

All ran in the same ``make signoff``, for each release on its own database, and passed. On the
grade's: X check on the RTL and on the routed netlist, scan shift of the 16 chains with every
one of 6,093 elements at its place (and the three faulty chain files each failing), idle ratio
4.24%, SLVT share 15.53% (7,227 of 46,533 cells), route report (0 router DRC, setup +6.6 ps and
hold +10.3 ps in the router's timing, port registers within 8.5 ps of the mean at SS, 0 global
route overflow). The grade's views were written for both modes at SS, TT and FF, each corner in
a session of its own, and read back: VIEWS CHECK PASS for ``func`` and for ``shift``, largest
difference between views and block 0.42 ps. On 1.0 and 1.1 the same checks passed with idle
ratio 3.17% and SLVT 11.71% and 11.70%.

Targets and results of the grade
--------------------------------

From run g1525-rec2 (sign-off) and its own checks and views check on the same database, which
this run repeated. The 1.475 GHz figures are in the record of release-1.1.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Item
     - Target
     - Measured
   * - Clock, sign-off, extracted, 5% OCV
     - 656 ps, slack at least 0 in every mode and corner
     - setup +10.5 ps (func SS), hold +9.99 ps (func and shift FF)
   * - Outline, pins, layers
     - as the 1.475 GHz block
     - frozen check: 0 changes to ports, pins, pin order and outline
   * - Size
     -
     - 46,533 placed cells, 6,818.8 um2; synthesis 38,862 cells
   * - Bins in, west
     - 295.2 ps (45%)
     - setup +23.9 ps, hold +38.4 ps (SS)
   * - Bins out, east
     - 262.4 ps (40%)
     - setup +151.6 ps, hold +84.4 ps (SS)
   * - Error bins and slope, north
     - 373 ps
     - setup +8.7 ps, hold +16.2 ps (SS)
   * - Register port, south
     - 2.5 ns on cfg_clk
     - setup +2,108 ps in, +2,280 ps out (SS)
   * - Port skew
     - within 30 ps of the mean
     - 7.0 ps
   * - Static IR
     - 3% per rail
     - 1.48% VDD, 1.51% VSS
   * - SLVT share, idle ratio
     - at most 25%, at most 15%
     - 15.53%, 4.24%
   * - Latency, throughput
     - at most 10 cycles each, 2 bins a cycle
     - 8, 8, 2.000
   * - Power, sustained workload
     -
     - 111.9 mW at TT with the bench at 654 ps, 62.8 mW of it in the register files (estimate)
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70%
     - 99.3%, 98.0%; 30 of 30; control 18 of 20 by the main bench alone, as a release counts
       them

The register files' 62.8 mW is sign-off's macro figure: the kit's figure for the eight
instances, 48.42 mW, plus the 1.8 mW a macro that the locked limits set (``macro_mw``, the
specification's SRAM estimate in section IR drop), 48.42 + 8 x 1.8 = 62.82 mW. The record of
the grade gives the split.

Build
-----

``make signoff-1.2`` builds the grade from synthesis (``make g1525``, constraints
``constraints/feq_1525_*.sdc``, layout settings ``flow/grade_1525.mk``). Before its ECO round
(``flow/eco_1525.tcl``) the sign-off command's parasitics check alone writes the routed
database's SPEFs that the round repairs from. It then runs the whole sign-off of
``signoff/feq_1525.toml``, ``make g1525-own-checks`` and ``make g1525-views-check``. The
grade's frozen check starts from the 1.1 database, so 1.1 is built first.

Checks on the release database after the run
--------------------------------------------

- Clone report (run clones-1.2): no broadcast register group within 10 ps of failing setup. The
  closest group is the slope at +21.7 ps (not cloned), and the closest cloned group mu at
  +23.0 ps. The DEF's sha256 equals g1525-rec2's. Record: Broadcast registers and their copies,
  section Releases 1.1 and 1.2.
- The host_update run at exactly 656 ps (run host-656, ``make g1525-host-update-656``) fails only
  on its own requirement that some host write land before the update read; no data or ordering
  check fails. The record of the grade (section Bench period) gives the output.

Not run or not checked
----------------------

- The clone report was not run again on the 1.0 database. Its figures in the clone record are
  from release-1's database, whose fingerprint this run found unchanged.
- The grade's picture and power breakdown were made from run g1525-rec2, not from this run;
  the DEF they rest on is the same.
