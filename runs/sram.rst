Release 1.6 closure
===================

Release 1.6 (``feq_sram``) is the 1.1 block with its delay buffer in the kit's single-port SRAM.
It is synthesized from the 1.1 RTL with the patch of ``sram/`` and laid out by its own settings
(``flow/sram.mk``) in the outline that the trial fixed (run record "Single-port SRAM outline
trial"). The locked 1.1 bench passes on it unpatched, and its own bench and checks run beside it.

::

   make sram
   signoff run signoff/feq_sram.toml -j 8 --record --out build/signoff/feq_sram
   make sram-own-checks sram-views-check sram-port-skew-report

Run sram-rec ends in SIGNOFF PASS with 29 checks passed and nothing open.

Constraints
-----------

The first sign-off of the routed database failed two checks. ``sdc`` found the four SRAMs derated
by the common 5% with a typical view only, because the 1.1 constraints scale only cells named
``fakeregfile_*``. 1.6 now has its own functional, shift and flow constraints, the 1.1 files with
the SRAMs added to that scaling (1.43 late at SS, 0.74 early at FF), and synthesis and layout were
run again on them. The synthesis grew from 5,719.7 to 5,779.4 um2 of cells, so the outline was
sized again by the same rule before the trial's last measurement. ``frozen`` could not read its
start, the 1.1 database, because that database places ``fakeregfile_128x64``, which 1.6 does not
list. The configuration now lists that macro with its model, and the frozen check compares ports
and pin order. Sign-off notes that the macro is not placed at this level.

Routing and the ECO round
-------------------------

The route closed with no violation, and the flow's final report read +11.4 ps at SS. The ECO round
worked from sign-off's own SS and FF parasitics of that database:

::

   [INFO RSZ-0032] Inserted 36 hold buffers.
   [INFO FLW-0976] ECO after: scene slow       max slack    11.38 ps at u_tap_b1_y.u_gradient.dx_i[15]$_DFF_P_/D
   [INFO FLW-0976] ECO after: scene fast       min slack    10.18 ps at u_tap_b0_x.tap_u5[23]$_DFF_P_/SI
   [INFO FLW-0976] ECO after: scene shift_fast min slack    10.11 ps at u_rotator_l1.partial_sum[3][11]$_DFF_P_/SI
   [INFO FLW-0977] ECO: after routing, 0 setup and 0 hold ends fail, and 0 hold ends are under 10 ps.

Sign-off then read +13.6 ps setup and +10.08 ps hold, so every hold end keeps the flow's 10 ps.

Against release 1.1
-------------------

1.1's figures are from eco1-rec and eco1-own, 1.6's from sram-rec, its own checks and its second
bench. Row density is the standard cells and taps over the rows left outside the macros and their
2.16 um halos.

=================================  ======================  ======================
Figure                             1.1                     1.6
=================================  ======================  ======================
Die                                134.028 x 95.85 um,     137.70 x 98.28 um,
                                   12,846.6 um2            13,533.2 um2 (+5.3%)
Core                               131.004 x 93.69 um      134.676 x 96.12 um
Macro area                         2,059.9 um2             2,380.9 um2
Rows outside macros and halos      9,478 um2, 72.9% full   9,798 um2, 71.4% full
Routed utilization (flow report)   73%                     72%
Cell area (no fill, decap, tap)    6,847.2 um2             6,933.3 um2
Wire length                        239,121 um              245,590 um
Setup slack, func SS               +13.2 ps                +13.6 ps
Hold slack, func FF and shift FF   +9.8 and +7.3 ps        +10.08 and +10.08 ps
Power at TT, workload              108.4 mW                108.8 mW
Static IR drop, VDD and VSS        1.34% and 1.50%         1.38% and 1.17%
SLVT share                         11.70%                  12.49%
Idle ratio                         3.17%                   3.59%
Port skew, core_clk SS             7.9 ps                  15.4 ps
Deepest write queue in the bench   (no queue)              1 entry a lane
=================================  ======================  ======================

- The die grows by the SRAMs' area and by the cells, 86 um2 more than 1.1's, among them the
  queues' 112 flops and their address and data choice.
- Power stays within 0.4 mW of 1.1's. The SRAMs carry the same 1.8 mW estimate as the register
  files they replace, and the kit's views give no read or write energy of their own.
- On the first routed database, timed by OpenSTA with the 1.43 scaling, the SRAM read paths kept
  about 138 ps at SS, and the writes into the SRAMs, from the F3 registers and the queue through a
  2:1 address and data choice, +26 ps of setup.

Port skew
---------

Sign-off's port skew is 15.4 ps at SS, against 7.9 ps in 1.1 and 13.4 ps in 1.5. As in 1.5, the
early port registers sit behind clock gates that the step after the tree swapped to LVT, which
the tree was balanced without. 1.6 swaps ten gates, two more of them at the port registers than
1.5 did (``make sram-port-skew-report``, func SS):

=======  =========  =======  ==========  ==================================================
Group    Registers  Mean     Earliest    Gate of the earliest (after the swap)
=======  =========  =======  ==========  ==================================================
fft_     162        -6.7     -15.4       ``u_phase.u_gate_accumulate`` (LVT, 58 registers)
err_     92         -7.7     -9.1        ``u_err_in`` field and port gates (LVT)
slope_   17         -11.6    -12.8       ``u_phase.u_gate_slope`` (LVT)
ifft_    81         -0.7     -3.4        ``u_bin_out.u_port_gate`` (RVT)
reg_     81         -0.3     -1.3        the ``cfg_clk`` tree
=======  =========  =======  ==========  ==================================================

At FF the largest offset is 7.3 ps (``err_``). The ``fft_`` group's earliest registers are those
of ``u_phase.accumulator``, which ``fft_valid`` and ``fft_start`` reach with no register between.

Bench
-----

The second bench (runs gaps, cuts, errors, resets and mixed) passes on the RTL, the synthesized
netlist and the routed netlist, and the 1.1 bench's resets, framing and workload runs pass with
the checkers bound in. Each run reached one waiting write a lane and never two. The cuts run
squashed 628 writes, and the resets run had a write waiting at 4 core resets and 4 register-port
resets. Every reset check reports 8 macros and 13 memory gates exempt. All nine broken copies of
``make sram-bench-faults`` fail with their check's message, and the unbroken copy passes.

Coverage over all benches is 99.7% of lines and 98.6% of branches, the same by the locked bench
alone. Mutants: 29 of 30 are caught over all benches and 19 of 20 control mutants (one more was
proved equivalent and replaced). The locked bench alone, which is what binds at a release, catches 28 of 30
and 14 of 20 control mutants, at the bar. Six control mutants are caught only by the second
bench (the reset value of the first write valid, the queue's squash, the new write's half check,
the wait decision and the reset terms of two clock-gate enables).

Not closed
----------

- Two mutants of the queue survive every bench: ``queue_leaves[0]`` stuck at 1 in the queue's
  valid, and the open mark's hold term inverted. Both change only a write that waits two edges,
  which the specification shows legal traffic never makes. No case reaches them.
- The locked bench's ``resets`` run fails under the project's own simulator, on the 1.1 RTL as on
  1.6 (``reg_rdata changed between transfers`` at 31,013.7 ns), and passes under sign-off's. The
  difference was not traced.
- The placed WNS mark of the trial is missed (-43.9 ps against about -30 ps).
- Port skew rose to 15.4 ps from the gate swap after the tree. The tree was not balanced again
  after the swap.
