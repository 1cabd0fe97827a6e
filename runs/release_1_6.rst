Release 1.6 (release-1.6)
=========================

Run release-1.6 is the release run of Ronaldsay-FEQ 1.6: ``make signoff SIGNOFF_ARGS=--release`` in
a fresh clone of commit 1a9d427, with no build folder, in a working copy beside the locked limits
so that the lock check runs. The target first made the 1.1 synthesis and then built the seven
databases in five makes side by side: the 1.0 flow with its ECO stage and the 1.1 ECO (after the
1.0 fingerprint check), the 1.525 GHz grade, the spare base with the 1.4 ECO stage on it, the
compact layout of 1.5 and the single-port SRAM derivative of 1.6 from its own synthesis. It then
ran five sign-off chains side by side, 1.0 then 1.1, 1.2, 1.3 then 1.4, 1.5 and 1.6, each release
with the whole sign-off at 4 jobs (``--release``), its own checks and its views with their
read-back in both modes. It started at 13:14 UTC on 25 December 2026, took 9,147 s
(152 min 27 s) on 15 cores and ended with exit status 0::

    make signoff-1.5: every part passed
    make signoff-1.3: every part passed
    make signoff-1.0: every part passed
    make signoff-1.2: every part passed
    make signoff-1.6: every part passed
    make signoff-1.1: every part passed
    make signoff-1.4: every part passed
    make signoff: release 1.0 passed
    make signoff: release 1.1 passed
    make signoff: release 1.2 passed
    make signoff: release 1.3 passed
    make signoff: release 1.4 passed
    make signoff: release 1.5 passed
    make signoff: release 1.6 passed

The builds took 18 minutes (the last DEF, 1.4's, at 13:31). The five first sign-offs ran from
13:31 to 14:25 and their own checks and views ended by 14:58. The 1.1 and 1.4 sign-offs followed,
and the 1.4 chain ended the run at 15:46. ``signoff/pending`` was empty, ``tb/`` was the locked bench, and
``runs/signoff.csv`` was the same after the run as at 1a9d427. Checks of the 1.6 CI list in the
working copy shared the machine during the first 20 minutes.

The final DEFs of 1.1 to 1.5 are byte for byte those of runs eco1-rec, g1525-rec2, spare-rec,
metal1-rec and compact-rec (sha256 e10e9f06..., 8c347563..., dd8dbf32..., 8bbf2b7a... and
6f195305...), the 1.6 DEF is that of run sram-rec (cb47ef1a...), and the 1.0 database's
fingerprint equals release-1's.

Verdicts
--------

::

    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    1.0 database fingerprint 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e, release-1 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e
    SIGNOFF PASS feq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_1525: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_sram: 30 passed; not applicable: antenna, rebuilt, levels, faults

All seven ``report.json`` files have ``"release": true`` and an empty ``not_run`` list, and
``lock`` and ``record`` passed in all seven.

Excerpts of feq_sram's report.json
----------------------------------

::

    PASS  slack        setup 0.013604 ns (func SS, err_valid to u_err_in.error_open);
                       hold 0.010081 ns (func FF and shift FF, u_tap_b1_x.u_butterfly.partial_sum[1][5]
                       to u_tap_b1_x.u_butterfly.reduced[1][124] SI)
    PASS  frozen       ports, pin_order: 0 changes against the 1.1 database
    PASS  equiv        6221 of 6221 registers' next states proved equal to the synthesised netlist;
                       872 of 872 macro inputs
    PASS  rtl          6532 of 6543 registers' next states proved equal to the RTL;
                       0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  bench        12 runs of the locked bench, BENCH PASS
    PASS  gatesim      the 12 runs on the synthesised and the routed netlist, from seed1 to seed3 and ones
    PASS  coverage     lines 99.676 % (616 of 618), branches 98.605 % (212 of 215)
    PASS  mutants      all: 93.333 %, 28 of 30 caught; control: 75 %, 15 of 20 caught
                       (1 proved equivalent, 1 set aside)
    PASS  ir           VDD 1.3781 %, VSS 1.1723 % (at most 3)
    PASS  lvs          0 shorts, 0 of 52649 nets open
    PASS  record       every figure within its bound of runs/signoff.csv

At a release the second benches do not count, so coverage and mutants above are the locked
bench's alone on the patched RTL.

Own checks and views of 1.6
---------------------------

``make sram-own-checks`` passed: X check on the RTL and the routed netlist, scan shift through all
16 chains and the three faulty chain files failing as they must, idle ratio 3.59%, SLVT share
12.49%, port registers within 15.4 ps of the mean at SS, the floorplan check with this outline's
figures and its failing case on 1.0's settings, and the clone report with no group within 10 ps
of failing setup. ``make sram-views-check`` read the views back in both modes (VIEWS CHECK PASS).

CI
--

``bash .ci/run`` in a clean clone of 8b886d1, the commit that declares 1.6, with an empty HOME and
nothing else running on the machine, passed in 2,178 s (36 min 18 s). The 1.6 list (its benches,
coverage, mutants and broken copies, then its synthesis, layout, early check, floorplan and route
checks and equivalence) ended last.

Not checked
-----------

- The release run's own reports stay in its clean clone and are not committed.
- The commits after 1a9d427 change documents, the CI lists and the port skew target only.
