Release 1.7 (release-1.7)
=========================

Run release-1.7 is the release run of Ronaldsay-FEQ 1.7: ``make signoff SIGNOFF_ARGS=--release`` in
a fresh clone of commit de47093, with no build folder, in a working copy beside the locked limits
so that the lock check runs. The target first made the 1.1 synthesis and then built the eight
databases in five makes side by side: the 1.0 flow with its ECO stage and the 1.1 ECO (after the
1.0 fingerprint check), the 1.525 GHz grade, the spare base with the 1.4 ECO stage on it, the
compact layout of 1.5, and the single-port SRAM derivative of 1.6 followed by 1.7 from 1.6's
placement. It then ran five sign-off chains side by side, 1.0 then 1.1, 1.2, 1.3 then 1.4, 1.5,
and 1.6 then 1.7, each release with the whole sign-off at 4 jobs (``--release``), its own checks
and its views with their read-back in both modes. It started at 20:19 UTC on 25 December 2026,
took 9,201 s (153 min 21 s) on 15 cores and ended with exit status 0::

    make signoff-1.5: every part passed
    make signoff-1.0: every part passed
    make signoff-1.3: every part passed
    make signoff-1.2: every part passed
    make signoff-1.6: every part passed
    make signoff-1.1: every part passed
    make signoff-1.4: every part passed
    make signoff-1.7: every part passed
    make signoff: release 1.0 passed
    make signoff: release 1.1 passed
    make signoff: release 1.2 passed
    make signoff: release 1.3 passed
    make signoff: release 1.4 passed
    make signoff: release 1.5 passed
    make signoff: release 1.6 passed
    make signoff: release 1.7 passed

The builds took 22 minutes (the last DEF, 1.7's, at 20:41). The five first sign-offs ended by
21:33 and their own checks and views by 22:04. The 1.1, 1.4 and 1.7 sign-offs followed, and
the 1.6 and 1.7 chain ended the run at 22:52. ``signoff/pending`` was empty, ``tb/`` was the locked bench, and ``runs/signoff.csv``
was the same after the run as at de47093. Nothing else ran on the machine.

The final DEFs of 1.1 to 1.6 are byte for byte those of runs eco1-rec, g1525-rec2, spare-rec,
metal1-rec, compact-rec and sram-rec (sha256 e10e9f06..., 8c347563..., dd8dbf32...,
8bbf2b7a..., 6f195305... and cb47ef1a...), the 1.7 DEF is that of run sram2-rec (3bdd9f76...),
and the 1.0 database's fingerprint equals release-1's. 1.7's placement output before any gate swap
equals 1.6's (``make sram2-place-check`` in 1.7's own checks)::

    3_place.odb 1.6 4dd4f5435c0a592d218c6a4b31310e9def2ed64c7a168d441e7230c642517d55
    3_place.odb 1.7 4dd4f5435c0a592d218c6a4b31310e9def2ed64c7a168d441e7230c642517d55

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
    SIGNOFF PASS feq_sram2: 30 passed; not applicable: antenna, rebuilt, levels, faults

All eight ``report.json`` files have ``"release": true`` and an empty ``not_run`` list, and
``lock`` and ``record`` passed in all eight.

Excerpts of feq_sram2's report.json
-----------------------------------

::

    PASS  slack       setup/func/SS: 0.019021 ns (at least 0), u_phase.slice_sample[5]$_DFF_P_/QN to u_phase.base_product[21]$_DFF_P_/D; recovery/func/SS: 0.51685 ns (at least 0), core_rst_n to u_c ...
    PASS  frozen      ports: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes; layer/M8: 0 changes; layer/M9: 0 changes
    PASS  equiv       ports: the same port bits as the synthesised netlist; outputs: 114 of 114 outputs proved equal to the synthesised netlist; registers: 6221 of 6221 registers' next states prove ...
    PASS  rtl         ports: the same port bits as the RTL; outputs: 114 of 114 outputs proved equal to the RTL; registers: 6532 of 6543 registers' next states proved equal to the RTL; clocks: 5950 ...
    PASS  bench       run/test=workload,seed=1: BENCH PASS; run/test=idle,seed=2: BENCH PASS; run/test=update_latency,seed=3: BENCH PASS; run/test=registers,seed=4: BENCH PASS; run/test=host_update ...
    PASS  gatesim     synth/test=workload,seed=1: passes from seed1, seed2, seed3, ones; synth/test=idle,seed=2: passes from seed1, seed2, seed3, ones; synth/test=update_latency,seed=3: passes from ...
    PASS  coverage    pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason; lines: 99.676 % (at least 90), 616 of 618 covered; not build/sram/src/rtl/feq_regs.sv: ...
    PASS  mutants     all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent); see build/signoff/feq_sram2/mutants/mutants.csv; control: 75 % (at least 70), 15 of 20 caught (1 oth ...
    PASS  ir          drop/VDD: 1.3769 % (at most 3), 9.64 mV at u_tap_b1_y.u_sram.u_macro (114.006, 35.52); drop/VSS: 1.1714 % (at most 3), 8.2 mV at u_tap_b1_y.u_sram.u_macro (114.006, 35.52)
    PASS  lvs         gds/wires: 0 wires, vias or pins of the database are missing from the GDS; gds/cells: 0 cells differ between the GDS and the database; wells: 0 n-wells reach no tap (fill ever ...
    PASS  record      listed: 0 figures are not in runs/signoff.csv (--record writes them); measured: 0 recorded figures were not measured; bench_bin_latency_cycles: 8, recorded as 8 (within 0.16); ...

At a release the second benches do not count, so coverage and mutants above are the locked
bench's alone on the patched RTL. The second bench of 1.6 and its checks passed on 1.7 in run
sram2-rec.

Own checks and views of 1.7
---------------------------

``make sram2-own-checks`` passed: X check on the RTL and the routed netlist, scan shift through all
16 chains and the three faulty chain files failing as they must, idle ratio 3.04%, SLVT share
8.84%, the route report, and the placement hash above. ``make sram2-views-check`` read the views
back in both modes (VIEWS CHECK PASS), with ``core_clk`` insertion at SS of 241.8 to 283.6 ps.

CI
--

``bash .ci/run`` in a clean clone of de47093, with an empty HOME and nothing else running on the
machine, passed in 2,432 s (40 min 32 s). The SRAM list ended last at 40.6 minutes, the 1.0 list
at 38.9. The SRAM list spent its time as follows (minutes from the start, from the build files'
dates):

=======================================================  ===========
Step                                                     Ended at
=======================================================  ===========
1.6 benches, coverage, mutants and broken copies         20.6
1.6 synthesis and placement                              24.6
1.6 early check and floorplan checks                     28.6
1.7 placement check, gate rounds, failing post-tree case 30.8
1.7 tree to route and final report                       33.3
Sign-off's parasitics of the routed database             35.0
ECO round and GDS                                        39.2
Route check and equivalence                              40.5
=======================================================  ===========

Routing 1.7 in place of 1.6 kept the list within 4.3 minutes of 1.6's CI time (36 min 18 s), under
the 45 minute bar but above the 30 minute aim. The early check of 1.6 (4 minutes) and the ECO
round (4 minutes) are the largest single steps after the benches.

Not checked
-----------

- The release run's own reports stay in its clean clone and are not committed.
- The commits after de47093 change documents only.
