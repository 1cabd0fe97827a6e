First whole sign-off (signoff-1)
================================

The whole sign-off ran once on the first routed database, built by the CI flow with the stock clock tree, before
the team's clock tree and post-tree repair scripts existed (commit f42f5e7 of the flow; run route-0 in the runs
table). It took 33 minutes on 4 threads. Both modes were timed at SS, TT and FF with extracted parasitics.

Result
------

Fifteen checks passed: placement, grid, size, design, lvs, equiv, parasitics, corners, macros, routing, exceptions,
constrained, clocks, sdc and drc. The verdict was FAIL, with these misses::

    FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_15
    FAIL  crossings    fail unlisted/func: 799 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func/SS: 91 pins over; worst u_rotator_l1.u_gate_f2.u_icg/SE 0.4552 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.32636 ns, scan_in[0] to u_rotator_l1.partial_sum[2][1]/SI
                       fail setup/func/FF: -0.029051 ns, err_start to u_err_in.slot_u0[0]/D
                       fail hold/shift/SS: -0.079031 ns, u_reg_port.core_data[29]/QN to u_regs.host_write_data[29]/D
                       fail removal/shift/SS: -0.012014 ns, core_rst_n to u_core_reset_sync.stage[0]/SETN
    FAIL  rtl          fail registers: 1064 of 6103 registers' next states differ from the RTL (all in the multipliers)
    OPEN  bench        0 of 10 runs passed (bench version of that commit)
    ERROR coverage, mutants, gatesim, power, ir, goals: each needs a passing workload run

============================  =============
Figure                        Value
============================  =============
Placed cells                  48,771
Utilization                   73.6%
Wire length                   236,521 um
Setup slack func SS           -326.4 ps
Hold slack shift SS           -79.0 ps
Clock latency (core_clk)      294.7 ps
Clock skew                    23.4 ps
Port skew                     11.2 ps
Clock slew                    27.3 ps
============================  =============

Causes and fixes
----------------

- The lockup latch of chain 15 is intended: it is now listed under the allowed latches.
- The crossings were unlisted: the register port's request and acknowledge synchronizers, the held address, data and
  read data, and both reset synchronizers are now listed with their schemes.
- The scan inputs had been timed on core_clk in the functional mode. Chains 0 to 14 start on core_clk flops, but with
  the stock flow no hold-and-setup repair was made on them because the flow held scan_en at 0. The flow now uses
  constraints that leave scan_en free (so shift hold is repaired too), and scan_in[15] is timed on cfg_clk, on which
  chain 15 starts.
- Shift hold between the register port's held data and the core registers appears because both clocks come from one
  source in shift. The flow now repairs shift hold.
- The multiplier registers that differ are the constant and restructured bits of the carry-save rows. The equivalence
  check proves the routed netlist equal to the RTL, so they are listed as restructured registers.
- The slew miss is on the scan enable tree into the clock gates' test pins. It is still open.

Not run or not judged: the bench-dependent checks, IR drop and power, since no workload run passed.
