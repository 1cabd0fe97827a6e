Release 1.0 (release-1)
=======================

Run release-1 is the release run of Ronaldsay-FEQ 1.0: ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of commit f01e4fb, with no build folder, in a working
copy beside the locked limits so that the lock check runs. It made synthesis, the flow to GDS
with the ECO stage, the whole sign-off in ``func`` and ``shift`` at SS, TT and FF with
``--release`` (nothing may be open), the own checks, the hand-off views and their read-back
check. It started at 02:41:30 UTC on 24 December 2026, took 1,666 s (27 min 46 s) on 15 cores
(the flow at 8 threads, the sign-off at 8 jobs) and ended with exit status 0.
``signoff/pending`` was empty.

An earlier start of the same command on the same commit was lost with its machine before its
own checks ended; none of its figures are used.

The database is the same as closure-1's and eco-s1's: the cell counts, area, wire length and
every slack below equal those runs' figures. The sign-off record check compared all 23
recorded figures with runs/signoff.csv and passed.

Verdict
-------

::

    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` has ``"release": true`` and an empty ``not_run`` list. ``lock`` (the locked
limits file unchanged and included) and ``record`` both passed.

Excerpts of report.json
-----------------------

::

    PASS  lock         0 of 1 locked files are missing or changed
    PASS  slack        39 of 39 items passed
       setup/func/SS     0.01324 ns, u_sincos_l1.cos_value[7]/QN to u_rotator_l1.partial_sum[0][13]/D
       hold/func/FF      0.009789 ns, u_tap_b1_x.u_butterfly.partial_carry[1][8]/QN to ...reduced[1][78]/SI
       hold/shift/FF     0.00734 ns, u_reg_port.core_data[31]/QN to u_regs.host_write_data[31]/D
       min_period/func/SS  0.521 ns, u_delay_l0.u_half0.u_macro/rclk
    PASS  clocks       16 of 16 items passed
       port_skew/func/SS/core_clk  7.8 ps (at most 33.9), mean arrival 301.8 ps
       port_skew/func/SS/cfg_clk   2.0 ps (at most 250), mean arrival 298.5 ps
       slew/func/TT                26.1 ps (at most 60)
    PASS  ir           drop/VDD 1.3436 %, drop/VSS 1.5023 % (at most 3)
    PASS  power        108.4 mW on test=workload,seed=1, func, TT; 100 % of 178609 pins annotated
    PASS  routing      0 of 51992 signal nets open, 0 violations, 0 nets above M7
    PASS  drc          0 violations; 27204 markers in 14 rules that stock blocks break too
    PASS  lvs          7 of 7 items passed (metal and vias traced to the cells' pins)
    PASS  equiv        6104 of 6104 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6414 of 6426 registers' next states proved equal to the RTL;
                       0 differences in 64 random runs of 20000 cycles
    PASS  bench        14 of 14 items passed
    PASS  gatesim      20 of 20: every run on the synthesized and the routed netlist
    PASS  coverage     lines 99.653 %, branches 98.522 %
    PASS  mutants      all 30 of 30; control 90 % (18 of 20, 1 proved equivalent, 1 set aside)
    PASS  goals        die_area_um2 12847 (12846 to 12847), die_aspect 1.3983 (1.39 to 1.41),
                       bins_per_cycle 2, bin and update latency 8 (at most 10)
    PASS  size         38725 cells, buffers and ties aside
    PASS  record       23 of 23 items passed

Figures of the run: ``synth_cells`` 39,053, ``registers`` 6,088, ``cell_area_um2`` 6,840.3,
``die_area_um2`` 12,846.6, ``wire_length_um`` 238,459, ``power_mw`` 108.41,
``setup_slack_ns`` 0.01324, ``hold_slack_ns`` 0.00734, ``timed_endpoints`` 25,842,
``exceptions`` 9 on 298 endpoints.

The ``rtl`` check is not a full proof for 12 of its 19,360 compare points, which rest on its
random runs: bits 10 and up of ``u_phase.base_product``, a product register of the phase unit.
None of them is a broadcast register or a copy of one. The ``equiv`` check (routed against
synthesized netlist) proved every register, and the project's equivalence of the routed
netlist against the RTL (``make equiv-final``) runs in CI.

At a release only the design's own bench counts for mutants, not the reset checks of the
second bench. Control mutants 92 and 106 survive there (reset_checks.rst), 93 was proved
equivalent and 99 was set aside by the command's rule; 90% against the limit of 70%.

Own checks and views
--------------------

All ran in the same ``make signoff`` on the same database and passed.

===================================  ==================================================
Check                                Result
===================================  ==================================================
X check, RTL and routed netlist      XCHECK PASS, 748 core and 98 cfg cycles, 0 failures
Scan shift                           SCAN PASS, 16 chains, every element read at its
                                     place in 18 loads
Scan shift on faulty chain files     3 faulty files, each failed for its own reason
Idle ratio                           3.17% (1.5252 mW idle, 48.039 mW on the workload)
SLVT share                           11.71% (5,475 of 46,754 cells)
Routed design report                 global route overflow 0, 0 router violations
Hand-off views read back             VIEWS CHECK PASS, largest difference 0.72 ps
===================================  ==================================================

The views were written in one router session a corner (SS, TT, FF), from the functional
constraints without driving cells and with ``scan_en`` open. The read-back table equals that
of views_check.rst within 0.06 ps; the insertion delays at the reference registers are, at
SS, 240.26 ps early and 287.02 ps late for ``core_clk`` and 249.29 and 289.48 ps for
``cfg_clk``.

Excerpt of the views check (SS)::

    corner   group     check      views     block    diff sign-off SDC
    slow     fft_in    setup      28.40     28.24   +0.16        21.64
    slow     err_in    setup      16.76     16.68   +0.08        10.08
    slow     ifft_out  setup     155.54    156.20   -0.66       164.48
    slow     reg_in    hold       38.82     39.06   -0.24        35.03
    slow     scan_out  setup      92.28     93.00   -0.72       101.28
    Slack and insertion delay in ps. Tolerance 2.0 ps on views - block.
    VIEWS CHECK PASS

Not covered by this run
-----------------------

- The reset checks of the second bench count for coverage and mutants but not at a release,
  where the design's own bench alone catches 18 of 20 control mutants (above).
- The register files' timing views are typical only and their power is estimated, so the
  paths through them, the power and the drop are estimates.
- The views check reads the functional mode only; the shift constraints are copied into the
  views unread (views_check.rst).
