Releases 1.3 and 1.4 (release-1.4)
==================================

Run release-1.4 is the release run of Ronaldsay-FEQ 1.3 and 1.4: ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of commit a089baf, with no build folder, in a working
copy beside the locked limits so that the lock check runs. The target first built the five
databases, each build a make of its own and the three builds side by side: the 1.0 flow with its
ECO stage and the 1.1 ECO (after the 1.0 fingerprint check), the 1.525 GHz grade, and the spare
base with the 1.4 ECO stage on it. It then ran three sign-off chains side by side, 1.0 then 1.1,
1.2, and 1.3 then 1.4, each release with the whole sign-off at 5 jobs (``--release``), its own
checks and its views with their read-back in both modes. It started at 01:44 UTC on 25 December
2026, took 9,193 s (153 min 13 s) on 15 cores and ended with exit status 0::

    make signoff-1.0: every part passed
    make signoff-1.3: every part passed
    make signoff-1.2: every part passed
    make signoff-1.1: every part passed
    make signoff-1.4: every part passed
    make signoff: release 1.0 passed
    make signoff: release 1.1 passed
    make signoff: release 1.2 passed
    make signoff: release 1.3 passed
    make signoff: release 1.4 passed

The builds took 19 minutes, and the 1.4 chain, the longest, ended the run. Every part of
each release passed: the sign-off, the own checks and the views with their read-back. A CI run of commit b55792e ran beside the first 10 minutes.
``signoff/pending`` was empty, ``tb/`` was the locked bench, and ``runs/signoff.csv`` was the
same after the run as at a089baf.

The final DEFs of 1.1, 1.2, 1.3 and 1.4 are byte for byte those of runs eco1-rec,
g1525-rec2, spare-rec and metal1-rec (sha256 e10e9f06..., 8c347563..., dd8dbf32... and
8bbf2b7a...), and the 1.0 database's fingerprint equals release-1's.

Verdicts
--------

::

    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    1.0 database fingerprint 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e, release-1 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e
    SIGNOFF PASS feq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_1525: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults

All five ``report.json`` files have ``"release": true`` and an empty ``not_run`` list, and
``lock`` and ``record`` passed in all five.

Excerpts of feq_metal1's report.json
------------------------------------

::

    PASS  slack        setup 0.00931 ns (func SS, u_tap_b0_x.tap_u6[17]);
                       hold 0.009511 ns (func FF and shift FF, reg_wdata[0] to u_reg_port.core_data[0])
    PASS  frozen       ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes against
                       the 1.3 database; layers V7, M8, V8, M9: 0 changes
    PASS  equiv        6194 of 6194 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6505 of 6516 registers' next states proved equal to the RTL;
                       0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  mutants      all: 100 %, 30 of 30 caught; control: 90 %, 18 of 20 caught
                       (1 others proved equivalent, 1 set aside)
    PASS  record       every figure within its bound of runs/signoff.csv

Not checked
-----------

- The CI time was measured on b55792e, before the sign-off target's last change; the CI
  targets are the same at a089baf.
- The release run's own reports stay in its clean clone and are not committed.

