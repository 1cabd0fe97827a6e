Release 1.8 (release-1.8)
=========================

Run release-1.8 is the release run of Ronaldsay-FEQ 1.8: ``make signoff SIGNOFF_ARGS=--release`` in a
fresh clone of commit a05737a, with no build folder, in a working copy beside the locked limits so
that the lock check runs. The target made the 1.1 synthesis, built the nine databases in six makes
side by side (1.0 with its ECO stage and the 1.1 ECO, the grade, the spare base with 1.4, the compact
layout, 1.6 followed by 1.7, and 1.8 from its own synthesis), then ran five sign-off chains side by
side: 1.0 then 1.1, 1.2, 1.3 then 1.4, 1.5 then 1.8, and 1.6 then 1.7, each release with the whole
sign-off at 4 jobs (``--release``), its own checks and its views with their read-back in both modes.
It started at 08:50:45 UTC on 26 December 2026 and took 5,155 s (85 min 55 s) on 15 cores. Nothing
else ran on the machine. It ended with exit status 2, because 1.7 fails::

    make signoff-1.8: every part passed
    make signoff-1.4: every part passed
    make signoff-1.7: failed parts: signoff
    make signoff: release 1.0 passed
    make signoff: release 1.1 passed
    make signoff: release 1.2 passed
    make signoff: release 1.3 passed
    make signoff: release 1.4 passed
    make signoff: release 1.5 passed
    make signoff: release 1.6 passed
    make signoff: release 1.7 failed or did not run
    make signoff: release 1.8 passed

The builds took 13 minutes (the last DEF, 1.7's, at 09:03). The first five sign-offs ended by
09:33 and their own checks and views by 09:49. The 1.1, 1.4, 1.7 and 1.8 sign-offs followed; the
1.4 chain finished last, at 10:15, and the run at 10:16. ``signoff/pending`` was empty, the lock
check passed (so the bench's locked files were unchanged), and ``runs/signoff.csv`` was the same
after the run as at a05737a.

The final DEFs of 1.1 to 1.7 are byte for byte those of runs eco1-rec, g1525-rec2, spare-rec,
metal1-rec, compact-rec, sram-rec and sram2-rec (sha256 e10e9f06..., 8c347563..., dd8dbf32...,
8bbf2b7a..., 6f195305..., cb47ef1a... and 3bdd9f76...), the 1.8 DEF is that of run sram3-rec and of
the CI run of a05737a (dd19678f...), and the 1.0 database's fingerprint equals release-1's.

Verdicts
--------

::

    1.0 database fingerprint 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e, release-1 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e
    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_1525: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_sram: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_sram3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL feq_sram2 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults

All nine ``report.json`` files have ``"release": true`` and an empty ``not_run`` list, and ``lock``
and ``record`` passed in all nine. 1.7 fails slack alone, with the memories' setup checks scaled:
``setup/func/SS: -0.001618 ns (at least 0), u_err_in.lane_u0[1]$_SDFF_PP0_/QN to
u_delay_l1.u_half0.u_macro/wd_in[4]; 2 of 12998 endpoints miss, by 0.00225 ns in all``, as run
mslack-1.7 found (run record "Memory setup checks scaled, releases 1.0 to 1.7"). Its own checks and
views passed. 1.0 to 1.6 pass with the scaled checks, and 1.8 is the release that carries the reset
fix.

Excerpts of feq_sram3's report.json
-----------------------------------

::

    PASS  slack       setup/func/SS: 0.011203 ns (at least 0), fft_start to u_phase.accumulator[0][2]$_DFF_P_/D; recovery/func/SS: 0.51672 ns (at least 0), core_rst_n to u_core_reset_sync.stage[1]$_DFF_PN1_/SETN; ...
    PASS  frozen      ports: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes; layer/M8: 0 changes; layer/M9: 0 changes ...
    PASS  equiv       ports: the same port bits as the synthesised netlist; outputs: 114 of 114 outputs proved equal to the synthesised netlist; registers: 6221 of 6221 registers' next states proved equal to the  ...
    PASS  rtl         ports: the same port bits as the RTL; outputs: 114 of 114 outputs proved equal to the RTL; registers: 6533 of 6544 registers' next states proved equal to the RTL; clocks: 5951 of 5951 regist ...
    PASS  bench       run/test=workload,seed=1: BENCH PASS; run/test=idle,seed=2: BENCH PASS; run/test=update_latency,seed=3: BENCH PASS; run/test=registers,seed=4: BENCH PASS; run/test=host_update,seed=5: BENCH  ...
    PASS  gatesim     synth/test=workload,seed=1: passes from seed1, seed2, seed3, ones; synth/test=idle,seed=2: passes from seed1, seed2, seed3, ones; synth/test=update_latency,seed=3: passes from seed1, seed2,  ...
    PASS  coverage    pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason; lines: 99.676 % (at least 90), 616 of 618 covered; not build/sram3/src/rtl/feq_regs.sv:121, build/sra ...
    PASS  mutants     all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent); see build/signoff/feq_sram3/mutants/mutants.csv; control: 75 % (at least 70), 15 of 20 caught (1 others proved equi ...
    PASS  ir          drop/VDD: 1.3766 % (at most 3), 9.64 mV at u_tap_b1_y.u_sram.u_macro (114.006, 35.52); drop/VSS: 1.1711 % (at most 3), 8.2 mV at u_tap_b1_y.u_sram.u_macro (114.006, 35.52) ...
    PASS  lvs         gds/wires: 0 wires, vias or pins of the database are missing from the GDS; gds/cells: 0 cells differ between the GDS and the database; wells: 0 n-wells reach no tap (fill every row); devices ...
    PASS  record      listed: 0 figures are not in runs/signoff.csv (--record writes them); measured: 0 recorded figures were not measured; bench_bin_latency_cycles: 8, recorded as 8 (within 0.16); bench_bins_per ...
    PASS  clocks      tree/func: 6217 clock pins; port_skew/func/SS/core_clk: 0.0072064 ns (at most 0.0339), u_bin_out.ifft_x_q[19]$_DFF_P_/CLK at 0.287, mean 0.2942; 0 of 383 port registers over; port_skew/func/ ...

The release run's mutant figures for 1.8 are 28 of 30 and 15 of 20 control mutants, as 1.7's in
this run and in release-1.7. Sign-off counts an extra bench for mutants except at a release
(``signoff help function``), so these are the locked bench's alone; run sram3-rec, with the second
bench, caught 29 of 30 and 19 of 20.

CI
--

``bash .ci/run`` in a clean clone of a05737a, with an empty HOME, passed in 1,344 s (22 min 24 s),
with its five lists side by side, before the release run and with nothing else on the machine.
