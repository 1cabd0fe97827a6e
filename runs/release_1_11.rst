Releases 1.9 to 1.11 (release-1.11)
===================================

Run release-1.11 is the release run of Ronaldsay-FEQ 1.9, 1.10 and 1.11: ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of commit 608b5b3, with no build folder and an empty
HOME, in a working copy beside the locked limits so that the lock check runs. The target made the
1.1 synthesis and that of the 1.9 sources, built the twelve databases in six makes side by side
(1.0 with its ECO stage, the 1.1 ECO and 1.9's reset ECO; the grade; the spare base, 1.4 and
1.11's metal change; the compact layout, its ECO and 1.10's reset ECO; 1.6 followed by 1.7; and 1.8
from its own synthesis), then ran five sign-off chains side by side: 1.0, 1.1 and 1.9; 1.2 and
1.10; 1.3, 1.4 and 1.11; 1.5 and 1.8; 1.6 and 1.7. Each release had the whole sign-off at 4 jobs
(``--release``), its own checks and its views with their read-back in both modes. It started at
14:40:58 UTC on 26 December 2026 and took 9,401 s (156 min 41 s) on 15 cores. Nothing else ran on
the machine. It ended with exit status 2, because 1.7 fails::

    make signoff: release 1.0 passed
    make signoff: release 1.1 passed
    make signoff: release 1.2 passed
    make signoff: release 1.3 passed
    make signoff: release 1.4 passed
    make signoff: release 1.5 passed
    make signoff: release 1.6 passed
    make signoff: release 1.7 failed or did not run
    make signoff: release 1.8 passed
    make signoff: release 1.9 passed
    make signoff: release 1.10 passed
    make signoff: release 1.11 passed

The builds took 15 minutes (the last DEF, 1.11's, at 14:56). The first five sign-offs ended
between 15:33 and 15:36 and their own checks and views by 16:02. The 1.1, 1.10, 1.4, 1.8 and 1.7
sign-offs ended between 16:22 and 16:34, 1.9's at 16:54 and 1.11's at 17:10; the 1.11 chain
finished last, at 17:17. ``signoff/pending`` held 1.7's setup row alone, the lock check passed (so
the bench's locked files were unchanged), and ``runs/signoff.csv`` was the same after the run as at
608b5b3.

The final DEFs are byte for byte those of the recorded runs:

=======  ==================  ===============
Release  Recorded run        DEF sha256
=======  ==================  ===============
1.1      eco1-rec            e10e9f06...
1.2      g1525-rec2          8c347563...
1.3      spare-rec           dd8dbf32...
1.4      metal1-rec          8bbf2b7a...
1.5      compact-rec         6f195305...
1.6      sram-rec            cb47ef1a...
1.7      sram2-rec           3bdd9f76...
1.8      sram3-rec           dd19678f...
1.9      eco2-rec            482a1270...
1.10     compact2-rec        76e53dac...
1.11     metal2-rec          23ac564d...
=======  ==================  ===============

The 1.0 database's fingerprint equals release-1's.

Verdicts
--------

::

    1.0 database fingerprint 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e, release-1 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e
    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_1525: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_sram: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_compact2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_sram3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL feq_sram2 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_metal2: 30 passed; not applicable: antenna, rebuilt, levels, faults

All twelve ``report.json`` files have ``"release": true`` and an empty ``not_run`` list, and
``lock`` and ``record`` passed in all twelve. 1.7 fails slack alone, on the item that
``signoff/pending`` lists (``setup/func/SS: -0.001618 ns``, write data of
``u_delay_l1.u_half0`` from ``u_err_in.lane_u0[1]``): at a release nothing may be open, so the
listed miss fails instead of standing open. Its own checks and views passed.

Excerpts of feq_eco2's, feq_compact2's and feq_metal2's report.json
-------------------------------------------------------------------

::

    feq_eco2
    PASS  slack    setup/func/SS: 0.003757 ns (at least 0), u_regs.host_unit[0]$_DFF_P_/QN to u_tap_b1_x.u_sram.u_macro/wdata_in[34]; ...
    PASS  frozen   ports: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes; placement: 0 changes; clock_tree: 0 changes; layer/M8: 0 changes; layer/M9: 0 changes
    PASS  rtl      ports: the same port bits as the RTL; outputs: 114 of 114 outputs proved equal to the RTL; registers: 6424 of 6436 registers' next states proved equal to the RTL; ...
    PASS  mutants  all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent); control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside); ...
    PASS  ir       drop/VDD: 1.3436 % (at most 3), 9.4 mV at clkbuf_leaf_1_core_clk (92.448, 69.39); drop/VSS: 1.5023 % (at most 3), 10.5 mV at clkbuf_leaf_1_core_clk (92.448, 69.66)
    feq_compact2
    PASS  slack    setup/func/SS: 0.009666 ns (at least 0), u_regs.host_unit[0]$_DFF_P_/QN to u_tap_b0_y.u_sram.u_macro/wmask_in[23]; ...
    PASS  frozen   ports: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes; placement: 0 changes; clock_tree: 0 changes; layer/M8: 0 changes; layer/M9: 0 changes
    PASS  mutants  all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent); control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside); ...
    PASS  clocks   tree/func: 6107 clock pins; port_skew/func/SS/core_clk: 0.013381 ns (at most 0.0339), u_err_in.error_x_q_u0[13]$_DFF_P_/CLK at 0.2929, mean 0.3063; ...
    feq_metal2
    PASS  slack    setup/func/SS: 0.009329 ns (at least 0), u_tap_b0_x.u_gradient.dy_i[1]$_DFF_P_/QN to u_tap_b0_x.tap_u6[17]$_DFF_P_/D; ...
    PASS  frozen   ports: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes; base_layers: 0 changes; clock_tree: 0 changes; layer/V7: 0 changes; layer/M8: 0 changes; ...
    PASS  bench    run/test=workload,seed=1,period_ns=0.654: BENCH PASS; ...
    PASS  mutants  all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent); control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside); ...
    PASS  ir       drop/VDD: 1.6349 % (at most 3), 11.4 mV at _46262_ (92.907, 25.11); drop/VSS: 1.653 % (at most 3), 11.6 mV at _46644_ (92.367, 25.38)

Sign-off counts an extra bench for mutants except at a release, so the figures above are the
locked bench's alone: 30 of 30 and 19 of 20 control mutants for 1.9, 1.10 and 1.11, against 30 of 30
and 20 of 20 with the write-enable bench in runs eco2-rec, compact2-rec and metal2-rec. In this run
1.0 to 1.5 catch 30 of 30 and 18 of 20, and 1.6 to 1.8 catch 28 of 30 and 15 of 20.

CI
--

``bash .ci/run`` in a clean clone of 608b5b3, with an empty HOME, passed in 1,672 s (27 min 52 s),
with its six lists side by side, after the release run and with nothing else on the machine. It
made the DEFs of 1.8, 1.9, 1.10 and 1.11 byte for byte those of runs sram3-rec, eco2-rec,
compact2-rec and metal2-rec.
