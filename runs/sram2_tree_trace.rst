Clock tree of release 1.6 beside 1.1, 1.2 and 1.5
====================================================

Release 1.6 reaches its registers about 50 ps later than 1.1 and its port
registers hang two levels deeper. Before changing anything we read the four
routed ``core_clk`` trees level by level with ``make clock-tree-report``
(``TREE_REPORT_RELEASE`` 1.1, 1.2 and 1.5, and ``make sram-tree-report`` for
1.6). Each report reads the release's final DEF with the SS SPEF of its
sign-off record (eco1-rec, g1525-rec2, compact-rec, sram-rec), one corner a
session. Its port groups agree with the port skew report on the same inputs
(1.6: ``fft_`` down to -15.4 ps and ``slope_`` -12.8 ps, 1.1: -7.9 ps, 1.5:
-13.4 ps).

The trees as built
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - 1.5
     - 1.6
   * - Die, um
     - 134.03 x 95.85
     - 134.03 x 95.85
     - 127.28 x 90.99
     - 137.70 x 98.28
   * - Port to farthest corner, um
     - 162.8
     - 162.8
     - 154.7
     - 167.2
   * - Root buffer, centre buffer
     - BUFx12f, BUFx16f
     - BUFx10, BUFx16f
     - BUFx16f (one)
     - BUFx4, BUFx12f
   * - Centre fanout
     - 5
     - 2
     - 4
     - 2
   * - Registers by level of their leaf
     - 6:180 7:4624 8:1203
     - 7:298 8:3600 9:2056 10:53
     - 6:2160 7:3847
     - 8:5493 9:617 10:7
   * - Register clock gates by level
     - 4 to 7, mostly 5
     - 5 to 9, mostly 7
     - 3 to 6, mostly 5 and 6
     - 6 to 9, mostly 6 and 7
   * - Macro gates (ICGx8DC) by level
     - 7:4 8:10 9:2
     - 8:2 9:6 10:8
     - 7:6 8:10
     - 8:2 9:4 10:6
   * - Levels below each register gate
     - 2
     - 2
     - 2
     - 2
   * - Leaf buffers, mean and largest fanout
     - 371, 16.2, 38
     - 264, 22.8, 64
     - 361, 16.7, 48
     - 260, 23.6, 64
   * - Mean leaf span, um
     - 14.5
     - 17.5
     - 13.4
     - 20.2
   * - Largest slew at a register after the tree, ps
     - 37.4
     - 45.2
     - 37.7
     - 45.0
   * - Tree cells, um2
     - 649, 138.9
     - 645, 137.7
     - 745, 148.2
     - 560, 124.2
   * - Tree latency after the tree, ps
     - 293.4 to 305.6
     - 317.7 to 329.4
     - 299.9 to 308.3
     - 331.1 to 343.3

The trunk is the same in all but 1.5. The root buffer sits at the port on the
south edge and drives about 48 um to a buffer near the centre (46.4 um in
1.6). 1.6's root buffer is a BUFx4, and its output arrives 13 ps later than
1.1's BUFx12f (74.7 against 61.4 ps), which is about the 7 ps that the longer
die explains plus a weaker root.

Below each register gate every tree has the same two levels (the gate drives
one buffer, which drives the leaves). The two extra levels of 1.6 are all above
the gates. The centre buffer splits two ways instead of five, and one more
level of small buffers (35 cells, 2.5 loads each, 11 um span) stands before the
gates. The macro gates end one or two levels below the registers' leaves,
six of them at level 10. The 1.2 grade has the same shape and depth. Its
macro gates also reach level 10, and its leaf slew was also eased to 45 ps.

Cause
-----

Two things differ between the deep trees (1.2, 1.6) and the shallow ones
(1.1, 1.5), and we tested both by building 1.6's tree again from its placed
database with the flow's own tree settings (``-max_skew 25``). Each try took
20 seconds. The first row reproduces 1.6's tree exactly.

.. list-table::
   :header-rows: 1

   * - Try on 1.6's placement
     - Latency, ps
     - Skew, ps
     - Depth
     - Leaf slew, ps
     - Leaves (mean, max)
     - Port registers, worst ps
   * - 1.6 as built (x8 macro gates as sinks, x1 register gates)
     - 331.1 to 343.3
     - 12.2
     - 7 to 10
     - 45.0
     - 260 (23.6, 64)
     - 5.7
   * - macro gates taken off the tree too
     - 306.7 to 322.2
     - 15.5
     - 7 to 9
     - 45.7
     - 256 (23.9, 64)
     - 7.3
   * - register gates x2, macro gates x8 as sinks
     - 341.4 to 352.7
     - 11.3
     - 6 to 7
     - 37.5
     - 347 (17.5, 39)
     - 5.7
   * - macro gates x3 as sinks, register gates x1
     - 324.5 to 342.3
     - 17.8
     - 7 to 10
     - 37.8
     - 401 (15.3, 48)
     - 7.6
   * - macro gates x3 as sinks, register gates x2
     - 295.3 to 311.9
     - 16.6
     - 6 to 7
     - 44.8
     - 209 (28.8, 64)
     - 7.3
   * - macro gates x3 as sinks, register gates x3
     - 296.1 to 303.7
     - 7.6
     - 7 to 8
     - 37.4
     - 334 (18.0, 33)
     - 4.4
   * - 1.6 as built with ``-max_skew 40``
     - 278.0 to 300.3
     - 22.3
     - 6 to 8
     - 37.6
     - 321 (19.1, 48)
     - 11.4

- **Macro gates.** A macro gate's clock pin is an ICGx8DC pin of 5.56 fF at SS,
  against 0.45 fF for a flop and 2.06 fF for an x1 to x3 gate. With the SRAM
  pins held off, each of the twelve gates is an unloaded sink as heavy as
  twelve registers, and they stand beside their macros. The tree reaches them
  one or two levels below the registers and balances the rest down to them.
  With the gates at x3 while the tree is built, 1.6's tree comes out at 7 to 8
  levels instead of 7 to 10.
- **Register gates.** Behind the x1 register gates the tree eased its leaf slew
  aim from 37.5 to 45 ps and loaded leaves with up to 64 registers. 1.1 and
  1.5 kept the aim with the same gates, so the x1 gates do not always cause
  this. With x3 gates the aim held in every try, the leaves shrank to at most
  33 registers, and the skew fell to 7.6 ps.
- Neither change alone was enough. The builder's choices move by 20 to 40 ps
  on small changes (x2 against x3 gates), so the rows above are single builds,
  not trends.
- Raising ``-max_skew`` from 25 to 36 ps or more gives a shallower tree in 1.2,
  1.5 and 1.6 alike, but the skew doubles. In 1.6 it puts ``err_`` and
  ``fft_`` registers 11.4 ps from the mean before any gate is swapped, so the
  port skew target would be lost. The skew limit stays at 25 ps.
- Geometry explains about 7 ps (half-perimeter 167.2 against 162.8 um).

Attempts
--------

1. We held the macro gates off the tree with their pins, and after the tree
   hung each gate on the ungated leaf net nearest to it. The latency was 286.5
   to 296.5 ps before the hang. The leaves near the tap macros are small
   ungated ones, and four gates with up to 37 um of wire on one of them put
   ``u_bin_out.ifft_valid`` 17 to 19 ps late. Feeding each gate through a
   buffer of its own from the leaf's input net made it worse (+60 ps on the
   same register). We dropped this attempt.
2. The macro gates stay sinks of the tree, sized x3 while it is built and x8
   once their pins are joined again, and the register gates are sized x3. This
   is the 1.7 tree hook. With the LVT gate choice of three rounds it gives
   286.6 to 295.0 ps after the tree, 8.4 ps of skew and 7 to 8 levels. The run
   record "Release 1.7 closure" has the routed figures.

The tree hook and the post-tree hook are ``flow/sram2_cts.tcl`` and
``flow/sram2_post_cts.tcl``. The tries themselves were scratch scripts in the
build folder and are not kept. The hook of attempt 1 is not in the repository.
