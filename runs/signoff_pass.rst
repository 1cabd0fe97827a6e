Second whole sign-off (signoff-2)
=================================

``signoff run signoff/feq.toml -j 8 -D build=FOLDER --record`` on the database of run frz-6
(route_freeze.rst), built from commit 84e3bf2. Both
modes (``func``, ``shift``) at SS, TT and FF. It took 21 minutes at 8 cores. The verdict is the
command's last line::

    SIGNOFF PASS feq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable on the run that writes runs/signoff.csv; that file is the
command's output for this run and is committed as written.

Excerpts of report.json
------------------------

::

    PASS  slack        39 of 39 items passed
       setup/func/SS     0.01324 ns, u_sincos_l1.cos_value[7]/QN to u_rotator_l1.partial_sum[0][13]/D
       hold/func/SS      0.02363 ns, u_rotator_l0.yr_q[9]/QN to u_delay_l0.index_f3[3]/SI
       hold/func/FF      0.009235 ns
       hold/shift/FF     0.000142 ns, u_regs.read_data to u_reg_port.reg_rdata (worst hold)
    PASS  clocks       16 of 16 items passed
       port_skew/func/SS/core_clk  7.8 ps (at most 33.9), mean arrival 301.8 ps
       port_skew/func/SS/cfg_clk   2.0 ps (at most 250), mean arrival 298.5 ps
       clock_skew_ns 0.0206, clock_slew_ps 26.1
    PASS  electrical   13 of 13; worst slew u_rotator_l1.xr_q[9]/SE 0.2296 ns (at most 0.32)
    PASS  ir           drop/VDD 1.34 %, drop/VSS 1.50 % (at most 3)
    PASS  power        108.4 mW on test=workload,seed=1, func, TT; macros 61.1 mW
    PASS  routing      0 opens, 0 shorts, 0 violations; 238,434 um of wire
    PASS  drc          0 violations (258 rules)
    PASS  lvs          7 of 7 (no device extraction on this kit)
    PASS  gatesim      20 of 20: every run on the synthesized and the final netlist,
                       from three random starts and from all ones
    PASS  rtl          114 of 114 outputs, 6414 of 6426 registers proved, the rest by 64 runs
                       of 20,000 random cycles with no difference
    PASS  equiv        6104 of 6104 registers proved against the synthesized netlist
    PASS  coverage     lines 99.65 %, branches 98.52 %
    PASS  mutants      30 of 30 (all), 18 of 20 (control)
    PASS  goals        bins_per_cycle 2, bin latency 8, update latency 8

The split err_valid gate (review row S5) is no longer the worst functional path. The
worst is now inside the rotator, from the cosine table register to the first partial sum.

The previous database, frz-5 (the same but for the global-route repair), also passed the
whole sign-off, with setup +22.7 ps; its SLVT share of 27.41% failed the own check, and
frz-6 replaced it.

Own checks on the same database
-------------------------------

==================================  ==================  ========================
Check                               Result              Limit
==================================  ==================  ========================
X check, RTL and routed netlist     pass, 0 failures    no unknown control output
Scan shift, routed netlist          pass, 16 chains     every chain
Idle ratio, TT, routed with SPEF    3.17%               at most 15%
SLVT share, routed                  11.72%              at most 25%
==================================  ==================  ========================

Idle standard-cell power is 1.525 mW against 48.039 mW on the workload's traffic window.

Left open
---------

- Mutants 92 and 106 survive. The first removes the reset term of a tap unit's U4 clock
  gate enable, and the registers behind it hold only data that is used under valid flags,
  which are reset. The second lets a bin at F3 write the delay buffer in the first cycle
  of a core reset, into a slot that every later matched block rewrites before reading. No
  port shows either change, the command did not prove them equivalent, and no test was
  added for them.
- The shift hold margin is 0.14 ps at FF, on the read data from the core to the register
  port. The flow repairs hold in the functional constraints only, where that path is a
  bounded crossing, so nothing holds this margin but the balanced cfg_clk tree. The bench, not the layout, is the only check of
  the register port's data stability across the crossing (the command checks structure
  only).
- Power and drop of the register files rest on the kit's macro Liberty views and the
  planned 1.8 mW a macro, as the command notes.
