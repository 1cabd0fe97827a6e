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

IR drop against 1.1
-------------------

We read sign-off's drop maps (voltage and current of each rail) from the records of runs eco1-rec
(``feq_eco1``, the 1.1 ECO on the 1.0 database) and compact-rec (``feq_compact``), and the special
nets of each final DEF. Both report PASS. The 1.1 record gives:

::

   drop/VDD  1.3436 % (at most 3), 9.4 mV at clkbuf_leaf_1_core_clk (92.448, 69.39)
   drop/VSS  1.5023 % (at most 3), 10.5 mV at clkbuf_leaf_1_core_clk (92.448, 69.66)

Both grids come from the same grid script, so every strap has the same width, pitch and offset from
the core's corner. Neither configuration names sources. Sign-off therefore feeds each rail at its M9
straps over their whole length (12 VDD and 12 VSS in 1.1, 11 VDD and 12 VSS in 1.5), and the M9
column is also the distance to the nearest source.

=======  ====  =======  ==============================  =================  ===========  ====  ====  ====  ====  ========
Release  Rail  Drop     Worst instance                  Place (um)         M5           M6    M7    M8    M9    Die edge
=======  ====  =======  ==============================  =================  ===========  ====  ====  ====  ====  ========
1.1      VDD   1.3436%  ``clkbuf_leaf_1_core_clk``      (92.448, 69.390)   1.36 (4.04)  2.61  0.97  4.69  3.66  26.46 N
1.1      VSS   1.5023%  ``clkbuf_leaf_1_core_clk``      (92.448, 69.660)   1.16 (4.24)  2.13  1.84  1.62  0.86  26.19 N
1.5      VDD   1.2389%  ``u_tap_b0_y.u_sram.u_macro``   (103.206, 59.280)  0.56         2.10  1.86  4.00  3.71  24.07 E
1.5      VSS   1.2811%  ``output1008``                  (125.523, 22.140)  4.91         2.47  2.51  4.86  0.19  1.76 E
=======  ====  =======  ==============================  =================  ===========  ====  ====  ====  ====  ========

Distances are in um, from the worst pin to the centre line of the nearest strap of the same rail.
The 1.1 cell is a BUFx16f, the 1.5 VSS cell a BUFx2 at the end of its row, 0.24 um from the core's
east edge. The 1.5 VDD worst is the tap macro's single supply node, and its M5 and M7 straps are the
macro grid's. In 1.1 the nearest core M5 pair (x = 93.804 and 93.612 um) lies in the macro halo
beyond the end of the rails and has no via to them, so the rail is tied up at the distance in
brackets.

The drop did not fall because the die is smaller. The M9 sources stand 10.8 um apart in both, and
the worst pins lie as close to one in 1.1 as in 1.5 (3.66 against 3.71 um on VDD, and on VSS 0.06 um
outside a strap's edge in 1.1 and under one in 1.5). The current density did rise, and the average
drop with it (3.36 to 3.57 mV on VDD, 2.78 to 3.02 mV on VSS). The 1.1 worst lies at the ends of the
112 row rails that stop at the halo west of the b0_x and b1_x tap macros (x = 93.15 um, 2.16 um
short of their faces at 95.31 um). The last rail-to-M5 stacks on those rails stand at x = 88.404
(VDD) and 88.212 um (VSS), and the next core M5 pair falls inside the halo. So the last 4.75 and
4.94 um of M1 and M2 rail are fed from one side only, and they carry up to 43 and 52 uW of cells
(the leaf clock buffer, the read-data flops and the clock gates of ``u_tap_b0_x``). Their stacks
already read 6.0 and 5.6 mV, because the tap macros' current loads the grid around them. In 1.5 the
tap group's west face is at x = 90.666 um, so the same rails end at 88.506 um, only 0.10 and 0.29 um
past that M5 pair. Those rails are tied up at their ends, and no cell within 6 um of a tap macro
reads above 7.32 and 6.20 mV. The narrower core adds a rail end of its own at the east edge: the
last core M5 pair stands at x = 120.804 and 120.612 um, 4.96 and 5.15 um short of the rail ends
(0.91 and 1.10 um in 1.1). This is where the 1.5 VSS worst lies. Those rails carry less (up to 31
and 43 uW, 7 uW on average against 13 uW at 1.1's tap face), and they end 18 um east of the tap
group, with their last stacks at 5.85 and 5.13 mV. Their ends read 8.58 and 8.97 mV, so the tap
macro b0_y becomes the VDD worst at 8.67 mV. The lower figure thus comes from where the tap group
falls against the fixed strap grid, not from the outline.

================================================  ==========================  ==========================
Figure (VDD / VSS)                                1.1 (eco1-rec)              1.5 (compact-rec)
================================================  ==========================  ==========================
Rail past the last M5 stack, tap group west face  4.75 / 4.94 um              0.10 / 0.29 um
Worst cell within 6 um of a tap macro             9.41 / 10.52 mV             7.32 / 6.20 mV
Rail past the last M5 stack, core east edge       0.91 / 1.10 um              4.96 / 5.15 um
Worst pin on those east rail ends                 4.47 / 4.53 mV              8.58 / 8.97 mV
Tap macros' own worst pin                         8.00-8.18 / 7.56-9.43 mV    8.44-8.67 / 7.13-7.36 mV
Average drop (solver log)                         3.36 / 2.78 mV              3.57 / 3.02 mV
================================================  ==========================  ==========================

Not determined:

- How the drop splits between the layers. The maps hold only pin voltages and segment currents,
  and we did not run the solver again to get node voltages, so the share of the rail ends against
  the grid around the tap macros comes from the pins beside the last stack.
- Why the tap macros' own ground drop fell (worst 9.43 mV at b1_y in 1.1, 7.36 mV at b0_y in 1.5).
  Their centres stand 3.74 to 4.62 um from a VSS M9 strap in 1.1 and 0.91 to 1.53 um in 1.5, but
  the VDD figures do not follow that distance, so we do not give it as the cause.
- No layout was changed to confirm the cause. Neither a 1.1 floorplan with the tap group moved nor
  a core M5 strap at the rail ends was tried.

Notes
-----

- The worst hold is +9.84 ps at ``reg_wdata[7]``, 0.16 ps under the flow's 10 ps margin, on the
  register port's input as in 1.3 and 1.4. The ECO round's worst hold after routing was +10.37 ps
  at another end, so its own extraction put this one above the margin.
- IR drop fell against 1.1 although the current density rose. The cause is where the tap group
  falls against the strap grid (section "IR drop against 1.1" above).
- The run repeats exactly at 8 threads: a second build of the same floorplan gave the same route
  (3,501 violations in the first round, none after 8).
