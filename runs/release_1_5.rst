Release 1.5 (release-1.5)
=========================

Run release-1.5 is the release run of Ronaldsay-FEQ 1.5: ``make signoff SIGNOFF_ARGS=--release`` in
a fresh clone of commit 2173095, with no build folder and an empty HOME, in a working copy beside
the locked limits so that the lock check runs. The target first made the 1.1 synthesis, which the
1.1 ECO and the 1.5 layout both read, and then built the six databases in four makes side by side:
the 1.0 flow with its ECO stage and the 1.1 ECO (after the 1.0 fingerprint check), the 1.525 GHz
grade, the spare base with the 1.4 ECO stage on it, and the compact layout of 1.5. It then ran four
sign-off chains side by side, 1.0 then 1.1, 1.2, 1.3 then 1.4, and 1.5, each release with the whole
sign-off at 4 jobs (``--release``), its own checks and its views with their read-back in both
modes. It started at 06:50 UTC on 25 December 2026, took 8,354 s (139 min 14 s) on 15 cores and
ended with exit status 0::

    make signoff-1.0: every part passed
    make signoff-1.3: every part passed
    make signoff-1.5: every part passed
    make signoff-1.2: every part passed
    make signoff-1.1: every part passed
    make signoff-1.4: every part passed
    make signoff: release 1.0 passed
    make signoff: release 1.1 passed
    make signoff: release 1.2 passed
    make signoff: release 1.3 passed
    make signoff: release 1.4 passed
    make signoff: release 1.5 passed

The builds took 21 minutes. The first four sign-offs ran from 07:12 to about 08:05, and their own
checks and views ended by 08:22. The 1.1 and 1.4 sign-offs followed, and the 1.4 chain ended the run.
Every part of each release passed. ``signoff/pending`` was empty, ``tb/`` was the locked bench, and
``runs/signoff.csv`` was the same after the run as at 2173095. Runs in the working copy (checks of
CI targets) shared the machine during the builds.

The final DEFs of 1.1, 1.2, 1.3 and 1.4 are byte for byte those of runs eco1-rec, g1525-rec2,
spare-rec and metal1-rec (sha256 e10e9f06..., 8c347563..., dd8dbf32... and 8bbf2b7a...), the 1.5
DEF is that of run compact-rec (6f195305...), and the 1.0 database's fingerprint equals
release-1's.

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

All six ``report.json`` files have ``"release": true`` and an empty ``not_run`` list, and
``lock`` and ``record`` passed in all six.

Excerpts of feq_compact's report.json
-------------------------------------

::

    PASS  slack        setup 0.018086 ns (func SS, u_regs.host_write to u_tap_b1_y.u_sram.bypass_data[18]);
                       hold 0.009839 ns (func FF and shift FF, reg_wdata[7] to u_reg_port.core_data[7])
    PASS  frozen       ports, pin_order: 0 changes against the 1.1 database
    PASS  equiv        6115 of 6115 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6428 of 6438 registers' next states proved equal to the RTL;
                       0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  mutants      all: 100 %, 30 of 30 caught; control: 90 %, 18 of 20 caught
    PASS  ir           VDD 1.2389 %, VSS 1.2811 % (at most 3)
    PASS  record       every figure within its bound of runs/signoff.csv

CI
--

``bash .ci/run`` in a clean clone of 5707c0d, the commit that declares 1.5, with an empty HOME and
nothing else running on the machine, passed in 1,695 s (28 min 15 s).

CI runs the bench, coverage and mutants of 1.0, 1.1, 1.3, 1.4 and 1.5 beside two lists of layout
steps. One builds 1.0, 1.1 and the 1.5 compact layout, from synthesis to the routed-design checks
and equivalence, with the early check of 1.0 and 1.5 and the floorplan checks' failing cases. The
other builds the 1.3 base (with its early check) and the 1.4 ECO, with both equivalence checks and
the ECO checks' failing cases. The 1.2 layout, which the base repeats with the spare step added, is
built only by ``make signoff``.

Not checked
-----------

- The release run's own reports stay in its clean clone and are not committed.
- The commits after 2173095 change documents only.
