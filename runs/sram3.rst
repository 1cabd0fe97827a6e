Release 1.8 closure
===================

Release 1.8 (``feq_sram3``) is release 1.7's block with the core reset taken off the write enables of
the tap and delay-buffer memories (specification, Floorplan, "Memory writes at a core reset, release
1.8"), synthesized and laid out again to the memories' scaled setup checks. Here we record the bench
that shows the fault, the layout and its sign-off.

The fault and its test
----------------------

In 1.0 to 1.7 ``feq_tap_unit`` has ``write_enable = (host_write_here | update_write) & ~rst``, and
``feq_delay_buf`` has the same ``& ~rst`` on its new and waiting writes. ``rst`` is the core reset
synchronizer's output, which rises as soon as ``core_rst_n`` falls. The patch ``sram3/rtl.patch``
takes the term out of the three expressions and nothing else.

The derivative's bench gained, under ``FEQ_EDGE_ENABLES``, a check on each memory macro's write
enable and on the enable of its write clock gate (16 in all), which fails when either changes other
than in the time step of a ``core_clk`` rising edge, and the ``+test=phases`` run, which drops the
core reset at random points of the cycle while the memories are written. The same define lets a
macro be written at the first edge of a reset and at no later one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run (``make`` target)
     - Result
   * - ``phases`` on the 1.6 and 1.7 sources (``sram3-bench-before``)
     - ``BENCH FAIL 0 bench errors, 16 checker errors``: all 16 enables change between edges
   * - Every 1.8 run (``sram3-bench``): gaps, cuts, errors, resets, mixed, phases
     - ``BENCH PASS`` each; ``phases``: 36 resets, all 36 with a tap and a delay-buffer write
       enabled, 216 writes at a reset's first edge
   * - Broken 1.8 copies (``sram3-bench-faults``)
     - all 5 fail with their messages, and the unbroken copy passes
   * - 1.6 bench without the define (``sram-bench``, ``sram-bench-faults``)
     - unchanged: 5 runs pass, and all 9 broken copies fail

The ``phases`` run also passes with seeds 1 to 8, and in Verilator with the define. It keeps its
blocks aligned with their error blocks, so no write waits in the delay buffer's queue when a reset
falls (``FIGURE sram_waiting_resets 0``): the two broken copies that need a waiting write are caught
by ``+test=resets``, whose resets fall at the clock's falling edge.

Layout
------

The flow is 1.6's floorplan, grid and placement settings with 1.7's tree hook and post-tree step
(``flow/sram3.mk``), on 1.8's own synthesis, with ``constraints/feq_sram3_flow.sdc``: 1.6's flow
constraints and the memories' scaled setup checks. Synthesis reads 1.6's functional constraints.

* Synthesis: 38,850 cells. Placement: -29.9 ps worst setup with ideal clocks (1.6's placement read
  -52.5 ps).
* ``make sram3-gate-rounds``: round 1 added 11 gates (tree latency 290.7 to 302.6 ps), round 2 none
  (282.9 to 296.8 ps). The 11 are 1.7's twelve less ``u_phase.u_gate_slope``. The list is
  ``flow/sram3_lvt_gates.txt``; the flow's tree reads no RVT gate under 20 ps (FLW-0981).
* ``make sram3`` (tree to ECO round): no global-route overflow, no router violation. The ECO round
  from sign-off's parasitics added 25 hold buffers and ended at +7.37 ps setup and +10.06 ps hold by
  its own timing.
* ``make sram3-check-route`` and ``make sram3-equiv`` passed (equivalent, 8 boxes compared at their
  pins).

Run sram3-try1 is sign-off's slack, clocks and electrical checks on that database (``--only
slack,clocks,electrical``): all passed, +11.20 ps setup at SS with the checks scaled, +42.08 ps at the
memory inputs (``u_tap_b0_x`` write data from ``u_regs.host_unit[0]``).

Sign-off
--------

Run sram3-rec is the whole sign-off with ``--record``, about 15 minutes at ``-j 8``::

    SIGNOFF PASS feq_sram3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks (X check on RTL and netlist, scan shift and its broken chain files, idle ratio, SLVT
share, route report, floorplan check) and the views with their read-back in both modes passed on the
same database (``make sram3-own-checks sram3-views-check``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.7 (sram2-rec, and mslack-1.7)
     - 1.8 (sram3-rec)
   * - Setup, func SS, memory checks scaled
     - -1.62 ps (+19.02 ps with them typical)
     - +11.20 ps
   * - Setup at the memory inputs, func SS, scaled
     - -1.62 ps
     - +42.08 ps
   * - Hold, func FF and shift FF
     - +10.16 and +10.16 ps
     - +10.04 and +10.04 ps
   * - ``core_clk`` insertion at SS, early to late (views check)
     - 241.8 to 283.6 ps
     - 241.0 to 283.9 ps
   * - Mean register clock arrival at SS (sign-off)
     - 296.1 ps
     - 294.2 ps
   * - Port skew at SS (sign-off)
     - 5.6 ps
     - 7.2 ps
   * - Tree cells (buffers), area (``make sram3-tree-report``)
     - 565 (453), 130.1 um2
     - 508 (396), 119.0 um2
   * - Register levels
     - 7 to 8
     - 6 to 8
   * - Clock network power, TT workload
     - 6.38 mW
     - 6.04 mW
   * - Power, TT workload
     - 108.7 mW
     - 108.4 mW
   * - Static IR drop, VDD and VSS
     - 1.38% and 1.17%
     - 1.38% and 1.17%
   * - Standard cells, cell area
     - 48,090, 6,999.9 um2
     - 47,200, 6,964.8 um2
   * - SLVT share, idle ratio
     - 8.84%, 3.04%
     - 8.28%, 3.45%
   * - Wire
     - 247,383 um
     - 246,630 um
   * - Views read back, largest difference
     - 0.57 ps
     - 0.47 ps

Clock network power is the tree buffers and clock gates of ``make power-breakdown`` on the
sign-off run's power table. Sign-off's frozen check against the 1.7 database passed with 0 changes
in ports, pins, pin order, outline and the M8 and M9 layers. Coverage is 99.7% of lines and 98.6%
of branches. Mutants: 29 of 30 and 19 of 20 control mutants caught (one more control mutant was
proved equivalent). The two that survive are 1.6's queue mutants, ``queue_leaves[0]`` stuck at 1 in
the queue's valid and the open mark's hold term inverted (README, Open items).

Not closed
----------

- Port skew is 7.2 ps at SS against 1.7's 5.6 ps, from a tree built on a new placement: the
  ``ifft_`` registers arrive 7.2 ps before the mean at SS and 8.7 ps at FF (``make
  sram3-port-skew-report``, which matches sign-off). Every other group is within 5.2 ps. The tree
  report puts 80 of the 81 ``ifft_`` registers at level 6, one level above most of the block.
- The ``phases`` run never has a write waiting when its reset falls.
- The edge checks hold in zero-delay RTL simulation only; with cell delays every change would
  follow the edge by its own delay, so they are not run on netlists.
