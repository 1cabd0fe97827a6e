Sign-off from a clean checkout (closure-1)
==========================================

Run closure-1 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 98e2391,
with no build folder: synthesis, the flow to GDS, the ECO stage with the shift hold repair
(eco_shift_hold.rst), the whole sign-off in ``func`` and ``shift`` at SS, TT and FF, the own
checks, the hand-off views and their read-back check. It took 38 minutes 25 seconds on 15
cores (the flow at 8 threads, the sign-off at 8 jobs) and ended with exit status 0.
``signoff/pending`` was empty, and stays empty.

The database is the same as eco-s1's: synthesis and layout gave the same cells, and every
sign-off figure below equals the slack run on eco-s1. runs/signoff.csv is this run's
``--record`` output.

Verdict
-------

::

    SIGNOFF PASS feq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone that stands alone, and CI judges it in the working
copy. ``record`` is not applicable on the run that writes runs/signoff.csv.

Excerpts of report.json
-----------------------

::

    PASS  slack        39 of 39 items passed
       setup/func/SS     0.01324 ns, u_sincos_l1.cos_value[7]/QN to u_rotator_l1.partial_sum[0][13]/D
       hold/func/FF      0.009789 ns, u_tap_b1_x.u_butterfly.partial_carry[1][8]/QN to ...reduced[1][78]/SI
       hold/shift/FF     0.00734 ns, u_reg_port.core_data[31]/QN to u_regs.host_write_data[31]/D
       hold/shift/TT     0.015391 ns
    PASS  clocks       16 of 16 items passed
       port_skew/func/SS/core_clk  7.8 ps (at most 33.9), mean arrival 301.8 ps
       port_skew/func/SS/cfg_clk   2.0 ps (at most 250), mean arrival 298.5 ps
    PASS  ir           drop/VDD 1.3436 %, drop/VSS 1.5023 % (at most 3)
    PASS  power        108.4 mW on test=workload,seed=1, func, TT; macros 61.1 mW; 100 % annotated
    PASS  routing      0 of 51992 signal nets open, 0 violations, 0 nets above M7
    PASS  drc          0 violations; 27204 markers in 14 rules that stock blocks break too
    PASS  gatesim      20 of 20: every run on the synthesized and the routed netlist
    PASS  coverage     lines 99.653 %, branches 98.522 %
    PASS  mutants      all 30 of 30, control 20 of 20 (17 of 20 by the main bench alone)
    PASS  goals        die_area_um2 12847 (12846 to 12847), die_aspect 1.3983 (1.39 to 1.41),
                       bins_per_cycle 2, bin and update latency 8 (at most 10)
    PASS  size         38725 cells, buffers and ties aside

Figures of the run: ``synth_cells`` 39,053, ``placed_cells`` 46,754, ``cell_area_um2``
6,840.3, ``registers`` 6,088, ``utilisation_pct`` 73.0, ``wire_length_um`` 238,459.

Own checks, views and reports
-----------------------------

All ran in the same ``make signoff`` on the same database and passed.

===================================  ==================================================
Check                                Result
===================================  ==================================================
X check, RTL and routed netlist      XCHECK PASS, 748 core and 98 cfg cycles, 0 failures
Scan shift                           SCAN PASS, 16 chains, every element at its place
Scan shift on faulty chain files     3 faulty files, each failed for its own reason
Idle ratio                           3.17% (1.5252 mW idle, 48.039 mW on the workload)
SLVT share                           11.71% (5,475 of 46,754 cells)
Routed design report                 0 router violations, overflow 0
Hand-off views read back             VIEWS CHECK PASS, largest difference 0.72 ps
===================================  ==================================================

The routed design report of this run read the flow's last stage before the ECO (setup 8.5
ps, hold 9.2 ps at the flow's own timing). It now reads the ECO's final database, which gives
setup 8.0 ps and hold 10.0 ps on eco-s1's database.

``make clone-report`` on this database gave the table of clones.rst unchanged: no broadcast
group within 10 ps of failing setup, the closest the block start port at +26.3 ps.

Not covered by this run
-----------------------

- The views of this run were written with ``scan_en`` held by case analysis. They have since
  been written with it open (views_check.rst), which the release run release-1 covers
  (release.rst).
- The reset checks run as a second bench. At a release only the main bench counts, and it
  catches 17 of the 20 control mutants (bar 14).
