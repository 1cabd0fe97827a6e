First synthesis
===============

This is the first synthesis of the complete RTL, taken from the working tree before its first
commit. It ran with the functional constraints at SS (0.63 V, 100 C), the LVT, RVT and SLVT
libraries mixed, registers kept by name and polarity, high effort and 4 threads. A run takes
about a minute.

::

   make synth
   make equiv

Results
-------

======================================  ===============================================
Item                                    Result
======================================  ===============================================
Cells                                   39,336 (39,328 standard cells and 8 macros)
Logic cells (buffers and ties aside)    39,003
Flops                                   6,087, of which 6 are reset synchronizer flops
Clock gates                             108 (ICGx1, all kept as instantiated)
Area                                    7,705.6 um2: 5,687.5 standard cells (1,776.8 in
                                        flops) and 2,018.0 in the eight macros
Threshold voltage share                 LVT 48.1%, RVT 34.2%, SLVT 17.6% (limit 25%)
Setup at SS, synthesis estimate         met with 3 ps to spare at 678 ps, under a late
                                        cell derate of 1.10
Setup at SS, netlist as written         WNS -1,221 ps, TNS -280,881 ps, 1,436 endpoints
Equivalence with the RTL                equivalent (exit 0) in 20 s
Constraints                             no SDC-002 in synthesis; the early sign-off run
                                        on this netlist passes sdc, constrained and
                                        exceptions in both modes at SS, TT and FF
======================================  ===============================================

The cell count sits at the bottom of the planned 40,000 to 60,000. The macro read paths rest on
the typical-only register file views with the SS derate of 1.43, so their slack is an estimate.

Worst paths
-----------

The synthesis estimate counts the wires, the buffers and the sizing that layout will add. These
are its worst paths at SS, with the synthesis derate of 1.10 on the standard cells:

=====  ==================================  ===========================================  =====================
Slack  From                                To                                           Stage
=====  ==================================  ===========================================  =====================
3.5    ``u_tap_b1_x.u_gradient.mu_u4[3]``  ``u_tap_b1_x.u_gradient.dy_q[15]``           U5 shift by mu, round
7.2    ``u_err_in.ex_q[1]``                ``u_tap_b0_x.u_gradient.partial_sum[2][5]``  U3 partial products
7.4    ``u_rotator_l0.yr_q[5]``            ``u_tap_b0_x.u_butterfly.reduced[0][59]``    F4 partial products
17.0   ``err_valid``                       ``u_err_in.slot_u0[0]``                      U0 north port
20.7   ``err_valid``                       ``u_err_in.error_slot[1]``                   U0 north port
225.0  ``u_bin_out.ifft_x_q[7]``           ``ifft_x_q[7]``                              F7 east port
=====  ==================================  ===========================================  =====================

No path misses 678 ps by the estimate. The worst stages are the multiplier and shift stages
(U5, U3, F4), and they meet with a few ps at the synthesis derate. At the layout's derate of
1.05 the same paths would have about 30 ps more, derived from some 630 ps of cell delay and not
timed.

The netlist as written has no buffer trees on wide nets, and its report times wires by fan-out
alone. Three groups of endpoints miss there:

::

   Endpoint u_tap_b0_x.u_sram.bypass_half[0]$_DFF_P_/D, slack -1221.1, from u_regs.host_unit[0]$_DFF_P_/CLK
   Endpoint u_tap_b0_y.u_sram.bypass_half[0]$_DFF_P_/D, slack -1146.0, from u_regs.host_unit[1]$_DFF_P_/CLK

- The write mask of each tap macro is one signal for each half of the word, so one x1 gate
  drives 32 mask pins of 5 fF (about 170 fF). Placement repair buffers these nets, and the
  estimate already counts them as buffered.
- The rotated bins of F3 fan out to the Booth digits of both tap units of a lane (F4, down to
  -167 ps).
- The error bin registers of U2 fan out to the Booth digits of both gradient units of a lane
  (U3, down to -145 ps). These two groups are left to repair as well, but the placed run should
  be read for them, since the registers may need a copy for each tap unit.

Settings that decided
---------------------

The first run credited every input path with the depth of the estimated clock tree (143 ps)
and charged every output with it. Before the tree is built, ``at_mean_arrival`` gives only the
clock, so synthesis counted the port delays from the clock source. Sign-off counts them from
the mean clock arrival at the registers, which equals timing with ideal clocks, and in that view
the port paths missed (``fft_valid`` to the bin counter by 68 ps). The synthesis script now
sets a network latency of zero on both clocks, so that ports are timed as sign-off times them.
The constraints themselves are unchanged.

With the ports mended the estimate met with 1 ps at medium effort, with no margin for layout.
High effort alone gave the spare time back as area. The script now also aims at a late cell
derate of 1.10 in place of 1.05, and runs at high effort. All four runs are of the same RTL:

================================  ============  ============  ============  ==============
Item                              Tree          Zero          High          High effort,
                                  credited      latency       effort        derate 1.10
================================  ============  ============  ============  ==============
Cells                             39,767        39,852        38,446        39,336
Area (um2)                        7,763.7       7,775.9       7,631.9       7,705.6
Estimate at 678 ps                +3 ps         +1 ps         +1 ps         +3 ps at 1.10
Worst port path, ideal clocks     -68.1 ps      none fails    not read      none fails
SLVT share                        20.2%         19.8%         14.0%         17.6%
Run time                          14 s          14 s          64 s          62 s
================================  ============  ============  ============  ==============

Constraints
-----------

The register files have a typical view only. Their cell delays are derated by the ratio of the
LVT flop clock-to-output (DFFHQNx1) at each corner to its typical value, taking the worse edge:
1.43 late at SS and 0.74 early at FF. The kit gives 1.40 and 1.43 for the two edges at SS, and
0.749 and 0.743 at FF. The other side keeps the 10% that sign-off asks for, and a session that
loads both corners takes 1.43 and 0.74 together.

Not checked
-----------

- Hold, the fast corner and every placed or routed figure. Synthesis times setup at one corner.
- Scan. The chains are not stitched, so the equivalence check ran with the scan outputs still
  tied low on both sides. It holds ``scan_en`` at 0 and sets ``control_rule: off``, so glitches on
  clocks and resets and the crossings are not looked at there.
- The sign-off check of the netlist against the RTL register by register, which needs the final
  netlist.
