Release 1.5 closure
===================

Release 1.5 (``feq_compact``) is the release 1.1 block laid out from the synthesis of the 1.1 RTL
in the 70% outline that the trial fixed (run record "Compact outline trial"). It was built by the
1.0 flow with the compact settings, its own floorplan, macro and post-tree scripts, and the ECO
round from sign-off's own SS and FF parasitics, and signed off with ``--record`` (run compact-rec).

::

   make compact
   signoff run signoff/feq_compact.toml -j 8 --record --out build/signoff/feq_compact
   make compact-own-checks compact-views-check

Flow
----

- Floorplan at 70.2% for the 1.1 synthesis. The macro groups stand 2.43 um clear of the M5 straps
  and the delay group at 1.0's phase against the M6 straps (trial record, Detailed routing).
- The post-tree step swapped 8 RVT clock gates for LVT (enables at -9.5 to +9.8 ps with
  placement parasitics): the four field gates and the port gate of ``u_err_in``, the count gate
  of ``u_regs`` and the bypass gates of tap memories b0_x and b0_y.
- Global route: no overflow, tightest tile 119% at (92.3, 25.1) um over the b1_x tap macro's pin
  face, 1.5% of the die above 100% (1.0: 119% and 1.7%). Detailed routing closed with no violation
  after 8 rounds.
- The ECO round read sign-off's parasitics of the routed database. It found no setup end failing
  and 53 hold ends under 10 ps, and left setup +11.32 ps at SS and hold +10.37 ps (func FF) and
  +10.17 ps (shift FF) in its own extraction.

Sign-off
--------

``SIGNOFF PASS feq_compact: 29 passed``, with antenna, rebuilt, levels, faults and record not
applicable. Selected items:

::

   setup/func/SS  0.018086 ns, u_regs.host_write$_DFF_P_/QN to u_tap_b1_y.u_sram.bypass_data[18]$_DFF_P_/D
   hold/func/FF   0.009839 ns, reg_wdata[7] to u_reg_port.core_data[7]$_DFF_P_/D
   hold/shift/FF  0.009839 ns, reg_wdata[7] to u_reg_port.core_data[7]$_DFF_P_/D
   drop/VDD       1.2389 % (at most 3), 8.67 mV at u_tap_b0_y.u_sram.u_macro (103.206, 59.28)
   drop/VSS       1.2811 % (at most 3), 8.97 mV at output1008 (125.523, 22.14)
   port_skew/func/SS/core_clk  0.013377 ns (at most 0.0339), 0 of 383 port registers over
   frozen: ports 0 changes, pin_order 0 changes

The lowest clock gate enables at SS in sign-off's own timing:

==========================================  =====  =========  ==========
Enable                                      Vt     From       Slack (ps)
==========================================  =====  =========  ==========
``u_err_in.g_field_gate[1].u_gate.u_icg``   LVT    err_valid  +32.6
``u_err_in.g_field_gate[0].u_gate.u_icg``   LVT    err_valid  +35.0
``u_err_in.g_field_gate[2].u_gate.u_icg``   LVT    err_valid  +38.8
``u_phase.u_gate_step.u_icg``               RVT    fft_valid  +39.3
``u_err_in.g_field_gate[3].u_gate.u_icg``   LVT    err_valid  +40.9
``u_regs.u_count_gate.u_icg``               LVT    index_u2   +41.6
``u_err_in.u_port_gate.u_icg`` (north)      LVT    err_valid  +42.4
==========================================  =====  =========  ==========

Own checks on the ECO database: X check on the RTL and the routed netlist, scan shift through the
16 chains (6,093 elements) with the three faulty chain files each failing, idle ratio 3.76%, SLVT
share 12.26%, route report, floorplan check at 70.0% (and its failure on the same placement held
to 1.0's 63%, and on a flop outside every chain), and the clone report (no group within 10 ps of
failing setup). The views were written one corner a session and read back in both modes: VIEWS
CHECK PASS for func and for shift.

Against release 1.1
-------------------

=============================  ====================  ====================
Figure                         1.1 (eco1-rec)        1.5 (compact-rec)
=============================  ====================  ====================
Die                            134.028 x 95.85 um    127.278 x 90.99 um
Die area                       12,846.6 um2          11,581.0 um2 (-9.85%)
Core                           131.004 x 93.69 um    124.254 x 88.83 um
Rows outside macros and halos  9,478 um2             8,242 um2
Cell area (no fill, tap)       6,847.2 um2           6,882.9 um2
Row density, routed            72.2%                 83.5%
Utilization, routed            72.6%                 81.0%
Placed cells                   46,801                46,870
Wire length (sign-off)         239,121 um            223,248 um
Setup, func SS                 +13.24 ps             +18.09 ps
Hold, func FF / shift FF       +9.79 / +7.26 ps      +9.84 / +9.84 ps
Power, TT workload             108.4 mW              108.3 mW
IR drop VDD / VSS              1.34 / 1.50%          1.24 / 1.28%
SLVT share                     11.70%                12.26%
Idle ratio                     3.17%                 3.76%
Port skew, core_clk SS         7.9 ps                13.4 ps
=============================  ====================  ====================

Row density is the cell area over the rows outside the macros and their halos; utilization
counts the macros over the whole core. Both power figures hold the 14.4 mW of the register-file
estimate (eight macros at 1.8 mW).

Port skew
~~~~~~~~~

The rise from 7.9 to 13.4 ps comes from the LVT swap of the post-tree step. We ran
``make port-skew-report`` on the final databases of eco1-rec and compact-rec with sign-off's
SPEF of each corner, one corner a session (runs port-skew-report on eco1-rec and on compact-rec).
It repeats sign-off's figures, with 383 ``core_clk`` port registers in both and at SS 7.9 ps at
``u_bin_in.y_q[10]`` in 1.1 and 13.4 ps at ``u_err_in.error_x_q_u0[13]`` in 1.5.

==================  =====================  =====================  ====================  ====================
Group (registers)   1.1 SS                 1.5 SS                 1.1 FF                1.5 FF
==================  =====================  =====================  ====================  ====================
fft\_ west (162)    -4.1 (-7.9 to +0.9)    -3.2 (-5.8 to +3.5)    -2.3 (-4.7 to +1.4)   -3.0 (-5.8 to +3.1)
err\_ north (92)    -1.5 (-6.1 to +1.4)    -8.0 (-13.4 to +2.5)   +0.6 (-2.3 to +3.3)   -3.1 (-6.2 to +3.3)
slope\_ north (17)  -2.1 (-5.1 to -1.7)    +0.9 (-1.1 to +1.4)    -0.6 (-1.9 to -0.2)   +0.9 (-2.5 to +1.5)
ifft\_ east (81)    -2.9 (-4.4 to -1.0)    -0.1 (-1.1 to +0.4)    +1.4 (0.0 to +3.1)    +0.9 (-2.6 to +1.4)
scan\_ south (31)   +0.1 (-6.1 to +3.9)    -1.8 (-4.2 to +2.5)    -0.2 (-6.1 to +3.4)   -0.4 (-2.3 to +3.2)
reg\_ south (81)    -0.1 (-2.0 to +0.9)    +0.2 (-4.7 to +4.0)    +0.1 (-1.5 to +1.6)   +0.2 (-2.0 to +2.1)
==================  =====================  =====================  ====================  ====================

Each entry is the group's mean, earliest and latest clock arrival in ps against the mean of all
registers of the clock (``core_clk`` 301.9 and 306.3 ps at SS, 160.0 and 157.3 ps at FF, and
``cfg_clk`` for ``reg_``).

Only the ``err_`` group moved by more than 3 ps. Its early registers are the 86 behind the four field gates and the
port gate of ``u_err_in``, which are 4.0 to 13.4 ps early at SS in 1.5 against -6.1 to +1.4 ps
in 1.1. These are five of the eight gates that the post-tree step swapped to LVT, after the tree
had been balanced on their RVT delay. The earliest register hangs from the leaf buffer
``clkbuf_0__06687_`` (BUFx12f at (45.47, 80.86) um, seventh cell from the ``core_clk`` pin) behind
``u_err_in.g_field_gate[1].u_gate.u_icg`` (ICGx1 LVT at (45.36, 80.06) um, sixth cell). At SS that
gate takes 24.0 ps from its clock input to its output, against 31.0 ps as RVT, and its leaf buffer
gains 2 ps more on the sharper slew. In 1.1 the same gate, as RVT, puts the ``err_`` group's
earliest register at -6.1 ps, and the block's earliest is ``u_bin_in.y_q[10]`` behind
``u_bin_in.g_field_gate[3]`` at the west edge (leaf ``clkbuf_0__06691_``, BUFx16f at
(2.21, 36.05) um, seventh cell). The latest port registers sit within +4.0 ps in both
releases.

Timed again with the five gates as RVT (``PORT_SKEW_SWAPS``, run port-skew-report on compact-rec
with RVT gates), the ``err_`` group reads -0.5 ps (-4.5 to +3.0) at SS, and the largest offset
of any port register is 5.9 ps at SS and 5.8 ps at FF, both in ``fft_``. At FF the LVT gates gain
less, so the FF figure stayed at 6.2 ps against 1.1's 6.1 ps. The swap moves the mean arrival by
0.1 ps. The 13.4 ps stays well inside sign-off's bar of 33.9 ps. Swapping the gates before the
tree is built, so that the tree balances their LVT delay, was not tried.

Notes
-----

- The worst hold is +9.84 ps at ``reg_wdata[7]``, 0.16 ps under the flow's 10 ps margin, on the
  register port's input as in 1.3 and 1.4. The ECO round's worst hold after routing was +10.37 ps
  at another end, so its own extraction put this one above the margin.
- IR drop fell against 1.1 although the current density rose; the straps keep 1.0's pitch on a
  smaller die, so no cell stands farther from a strap. We did not trace it further.
- The run repeats exactly at 8 threads: a second build of the same floorplan gave the same route
  (3,501 violations in the first round, none after 8).
