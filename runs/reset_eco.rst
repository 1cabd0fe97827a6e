Reset ECO, releases 1.9 to 1.11
===============================

Releases 1.9 (``feq_eco2``), 1.10 (``feq_compact2``) and 1.11 (``feq_metal2``) take the core reset
out of the memory write enables of 1.1, 1.5 and 1.4 (specification, section Reset ECO, releases
1.9 to 1.11). Here we record the bench that shows the fault on those lines, the ECO stage's runs
and the three record sign-offs.

The fault and its test
----------------------

The 1.1 and 1.5 sources have ``write_enable = (host_write_here | update_write) & ~rst`` in
``feq_tap_unit`` and ``write_enable = valid_f3 & ~rst`` in ``feq_delay_buf``; the 1.4 sources have
``update_taken`` in place of ``update_write``. ``eco2/rtl.patch`` and ``metal2/rtl.patch`` take
the term out of the two expressions and nothing else.

The bench of the two-port lines (``tb/feq_write_tb.sv``, checkers in ``tb/feq_write_checks.sv``,
``FEQ_EDGE_ENABLES`` defined) was run by the project's simulator:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run (``make`` target)
     - Result
   * - ``phases`` and ``host`` on the 1.1 and 1.4 sources (``write2-bench-before``)
     - each fails with all 16 enables changing between edges
   * - ``phases`` on the 1.9 sources and on the 1.11 sources at 654 ps (``write2-bench``)
     - ``BENCH PASS``; 36 of 36 resets fall with tap and delay-buffer writes enabled, 216 writes at
       a reset's first edge; 22,671 and 24,145 edges checked
   * - ``host`` on the same (``write2-bench``)
     - ``BENCH PASS``; 24 of 24 resets fall on a host tap write, 72 writes at a reset's first edge
   * - The locked bench's ``resets``, ``framing`` and ``workload`` with the checkers
     - no checker error on either; in ``resets`` 1,727 macro writes on the 1.9 sources and 2,247 on
       the 1.11 sources, 12 of them at a reset's first edge. The run itself fails under this
       simulator as before (run record "Register port reset race in the locked bench")
   * - Seven broken 1.9 copies (``write2-bench-faults``)
     - each fails with its messages, and the unbroken copy passes

Sign-off runs the same benches in Verilator as extra benches of the three levels.

The stage
---------

``flow/reset_eco.tcl`` (``make eco2``, ``compact2``, ``metal2``) was run on the final databases of
1.1 (variant ``eco1``, DEF sha256 e10e9f06...), 1.5 (``compact_eco``, 6f195305...) and 1.4
(``metal1``, 8bbf2b7a...), each rebuilt from the committed files and equal to its record run.

- The first run followed the reset's buffers by a name pattern that missed ``BUFx6f``, so it took a
  buffer of the reset tree for the gate to tie, and would have cut the reset of every load behind
  it. The stage now follows every BUF and HB cell and stops (FLW-0929) if the input that it would
  tie belongs to a buffer or an inverter. The reset flops' own tie cells, named after the flop in
  1.5, are no longer taken for the flop.
- The second version tied each of the eight gate inputs in place. Run trial-eco2, a whole sign-off
  of 1.9 without ``--record``, failed only on equiv and rtl: the next states of the eight
  ``bypass_half`` registers differed. Synthesis had taken their reset from the tap enable gate's
  reset term, so tying it there took the reset off the bypass. The project's equivalence check
  gave no answer (exit 2) on 1.9 and 1.11, and proved 1.10, whose synthesis gave the bypass its own
  reset.
- The stage as committed splits such a gate: the original keeps its reset input for the bypass, and
  a copy with the input tied drives the write gate's enable and the first buffer towards the
  macro's ``wen_in``.

================================  ===================  ===================  ===================
Stage (router's extraction)       1.9 on 1.1           1.10 on 1.5          1.11 on 1.4
================================  ===================  ===================  ===================
Gates tied in place               4 (delay AND3)       4 (delay AND3)       4 (delay AND3)
Gates split, copy                 4 (tap OA21, AOI21)  4 (tap OA21)         4 (tap OA21), spare
                                                                            AO21x1
Cells added                       12 (8 ties, 4        12                   0; 4 spare AO21 and
                                  copies)                                   6 spare ties wired
Nets routed again                 25                   25                   28
Worst setup at SS, before/after   +8.11 / +8.12 ps     +11.32 / +11.32 ps   +3.86 / +3.88 ps
Worst hold over the scenes        +10.04 ps            +10.37 ps            +9.76 ps
M8 and M9                         unchanged            unchanged            501 shapes, unchanged
================================  ===================  ===================  ===================

In 1.11 the delay gates take the high ties of clusters ``spare_grid22`` and ``spare_grid12``, 18.7
to 22.8 um away, and the four copies are spare AO21s 6.5 to 13.2 um from the gates that they copy.
The router reworked one neighbour's wire in 1.11 (``net8930``), as in 1.4's change.

Equivalence
-----------

The project's equivalence check of each routed netlist, scan chains stitched, against its mended
RTL (``make eco2-equiv``, ``compact2-equiv``, ``metal2-equiv-own``): EQUIVALENT, exit 0, for all
three. The same check of the 1.1 netlist as released against the 1.9 RTL ended NOT-EQUIVALENT
(exit 1), so the check sees the change.

Sign-off
--------

Each level was signed off whole with ``--record`` at 8 jobs (``signoff run signoff/NAME.toml -j 8
--record``), one at a time, with the project's own checks and views read-back after each (``make
eco2-own-checks eco2-views-check`` and the same for ``compact2`` and ``metal2``). The 1.10 and
1.11 runs shared the machine with a CI run on a clean clone, which passed.

====================================  ==================  ===================  ==================
Item                                  eco2-rec (1.9)      compact2-rec (1.10)  metal2-rec (1.11)
====================================  ==================  ===================  ==================
Verdict                               SIGNOFF PASS, 29    SIGNOFF PASS, 29     SIGNOFF PASS, 29
Frozen against the base               0 changes           0 changes            0 changes
Cells added, removed, moved, resized  12, 0, 0, 0         12, 0, 0, 0          0, 0, 0, 0
Setup, func SS                        +3.757 ps           +9.666 ps            +9.329 ps
Setup at the memory inputs, SS        +3.757 ps           +9.666 ps            +13.622 ps
Hold, func FF and shift FF            +9.789, +7.264 ps   +9.839, +9.839 ps    +9.511, +9.511 ps
Power, TT workload                    108.43 mW           108.30 mW            112.17 mW
IR drop VDD / VSS                     1.34 / 1.50%        1.24 / 1.28%         1.63 / 1.65%
Mutants, all and control              30 of 30, 20 of 20  30 of 30, 20 of 20   30 of 30, 20 of 20
SLVT share, idle ratio (own checks)   11.70%, 3.18%       12.26%, 3.76%        12.41%, 3.97%
Views read-back, largest difference   0.71 ps             0.59 ps              1.14 ps
====================================  ==================  ===================  ==================

The worst setup end of 1.9 is ``u_tap_b1_x.u_sram.u_macro/wdata_in[34]`` from
``u_regs.host_unit[0]``, that of 1.10 ``u_tap_b0_y.u_sram.u_macro/wmask_in[23]``; both are their
bases' worst ends with the memory checks scaled (run record "Memory setup checks scaled, releases
1.0 to 1.7"), and move by under 0.1 ps. 1.11's is 1.4's, ``u_tap_b0_x.tap_u6[17]``. The mutant
counts take the extra benches as well; at a release only the locked bench counts.

Excerpt of eco2-rec::

   PASS  frozen       8 of 8 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  mutants      2 of 2 items passed, 640 s
   PASS  rtl          7 of 7 items passed, 677 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS feq_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run trial-eco2, the same sign-off on the database with the taps tied in place, ended::

   FAIL  equiv        5 of 6 items passed, 245 s
           fail registers: 8 of 6114 registers' next states differ from the synthesised netlist: u_tap_b0_x.u_sram.bypass_half[0], ...
   FAIL  rtl          5 of 6 items passed, 631 s
   SIGNOFF FAIL feq_eco2 (not signed off): 27 passed; failed: equiv, rtl, record; not applicable: antenna, rebuilt, levels, faults
