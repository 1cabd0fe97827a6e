Hand-off views read back
========================

The hand-off views of the routed database in ``build/o4`` (the database of run frz-6, signed
off in signoff-2) were written again with both modes' constraints and read back as the chip
will read them. The run was::

    make views-check BUILD=build/o4 VIEWS=build/views_check/views \
      VIEWS_CHECK=build/views_check/check FLOW_THREADS=4

It took 1 min 19 s at 4 threads, the views included. The check alone, on views already
written, takes 36 s.

Views
-----

The views folder now holds both modes' sign-off constraints (``feq_func.sdc``,
``feq_shift.sdc``), copied as they stand. We copy rather than write them from a session,
because a written SDC fixes one corner's register file derates and one layout's reference
registers, and the earlier one was written without the driving cells. Each corner also gets
an insertion file: the register the budgets count from, with its early and late clock arrival
from the pin.

=========  ============================================  ==========  =========  =========
Corner     Reference register (``core_clk``)             Early ps    Late ps    Mean ps
=========  ============================================  ==========  =========  =========
SS         ``u_tap_b1_x.tap_u6[56]``                     240.27      287.00     263.64
TT         ``u_tap_b1_x.u_gradient.partial_sum[0][11]``  171.64      202.19     186.91
FF         ``u_tap_b1_x.tap_u5[42]``                     132.65      154.80     143.72
=========  ============================================  ==========  =========  =========

The abstract has 362 signal pins (163 on M4 at the west and east edges, 199 on M5 at the
north and south edges) and VDD and VSS on M8 and M9. It obstructs the whole die on M1 to M7,
and also on M8, M9 and the six Vt implant layers, so the supply pins lie inside an
obstruction of their own layer. The GDS holds ``fakeregfile_64x64`` and
``fakeregfile_128x64`` as empty cells (no shapes, no subcells), four instances each.

Method
------

At each corner a session links ``tests/cases/feq_top.v`` (one ``feq`` with its ports wired
to the top) against the technology and cell LEFs, the block's abstract, the kit's Liberty and
the block's Liberty of that corner. The top's ports take the functional constraints as they
stand, so they carry the same budgets, BUFx2 drivers, 4 fF loads, uncertainty and derates as
the block's ports.

* The block's clock pins are roots of clocks of their own, propagated and with zero slew, so
  the edge reaches them at once. The timing model is characterized there.
* The port clocks reach no register and keep only the budgets. Their latency is the arrival
  at the block's reference register, late (``-max``) for a launch and early (``-min``) for a
  capture, which is how the block counts its input and output budgets. The mean alone would
  be 23 ps off either way at SS.
* ``set_clock_latency`` on the real clock does not work here. The router takes an ideal
  clock's latency as the arrival at the registers inside the block and starts the block's pin
  earlier by the model's clock tree delay (-244 ps early, -330 ps late at SS).
* The derates stay on. The model's setup and hold checks carry them, but its clock-to-output
  arcs do not (a model written with derates set to 1 has the same arcs). With the derates off
  at the top, outputs came out 20 ps optimistic in setup and hold at SS.

The reference is the flat routed block in the same router at each corner, from the views'
netlist and that corner's SPEF, with the functional constraints read after the parasitics.
It is timed as the views see it: no driver on the clock pins (a copy of the constraints with
``[all_inputs -no_clocks]`` on the driver line) and no credit for a clock path common to a
launch and the reference register. A third session times it with the constraints unchanged.

Results
-------

Worst slack in ps of each port group, from the views at the top and from the flat block.

==============  ======  ========  ========  ========  ========  ========  ========
Group           Check   SS views  SS block  TT views  TT block  FF views  FF block
==============  ======  ========  ========  ========  ========  ========  ========
``fft_`` in     setup   28.42     28.26     129.44    129.29    180.95    180.90
``fft_`` in     hold    40.78     41.01     31.44     31.58     18.76     18.92
``err_``,       setup   16.78     16.70     98.53     98.51     143.13    143.10
``slope_`` in
``err_``,       hold    44.02     44.25     27.16     27.20     16.63     16.63
``slope_`` in
``ifft_`` out   setup   155.55    156.21    234.53    234.88    278.07    278.12
``ifft_`` out   hold    70.12     70.13     44.45     44.47     29.02     29.09
``reg_`` in     setup   2011.42   2011.21   2165.90   2165.79   2254.50   2254.48
``reg_`` in     hold    38.82     39.06     19.08     19.16     11.91     12.06
``reg_`` out    setup   2244.08   2244.37   2319.95   2320.31   2365.86   2366.10
``reg_`` out    hold    72.72     72.91     46.32     46.42     32.24     32.30
``scan_in``     setup   85.72     85.33     166.38    166.15    208.24    208.06
``scan_in``     hold    52.36     52.65     27.96     28.11     15.77     15.86
``scan_out``    setup   92.29     93.01     169.88    170.24    212.81    212.99
``scan_out``    hold    41.34     41.36     25.60     25.61     16.24     16.25
==============  ======  ========  ========  ========  ========  ========  ========

The largest difference is 0.72 ps (``scan_out`` setup at SS), against a tolerance of 2 ps.
The insertion delays of both clocks in the views equal the block's to 0.01 ps at every
corner, at the same reference registers. We take the remaining spread for the port nets,
which the top sees as a lumped load and the block as routed RC.

Against the block as signed off
-------------------------------

At SS, in ps, the views against the flat block with its constraints unchanged (router) and
against the sign-off command (signoff-2). The command's input figures come from its list of
each endpoint's worst path, which bounds a group from above.

==============  ======  ========  ============  ============
Group           Check   Views     Router,       Sign-off
                                  sign-off SDC  command
==============  ======  ========  ============  ============
``fft_`` in     setup   28.42     21.64         24.06
``fft_`` in     hold    40.78     34.39         34.61
``err_``,       setup   16.78     10.08         13.59
``slope_`` in
``err_``,       hold    44.02     37.63         37.73
``slope_`` in
``ifft_`` out   setup   155.55    164.48        204.46
``ifft_`` out   hold    70.12     78.41         116.12
``reg_`` in     setup   2011.42   2007.18       2019.12
``reg_`` in     hold    38.82     35.03         33.23
``reg_`` out    setup   2244.08   2284.42       2293.06
``reg_`` out    hold    72.72     107.55        113.20
``scan_in``     setup   85.72     78.71         79.90
``scan_in``     hold    52.36     48.62         46.12
``scan_out``    setup   92.29     101.28        139.92
``scan_out``    hold    41.34     49.63         85.19
==============  ======  ========  ============  ============

* The inputs are 6.4 to 7.0 ps worse with the constraints unchanged (3.7 to 4.2 ps on
  ``reg_``). The BUFx2 on the clock pin adds its own early and late spread and a slower edge
  at the root, and an input budget counted from a reference register gets no credit for the
  clock path it shares with the capturing register.
* The outputs are 8.3 to 9.0 ps better on ``ifft_`` and ``scan_out`` and 34.8 (hold) to 40.3
  ps (setup) better on ``reg_``. This is the credit for the clock path common to the
  launching register and the reference register, long on ``cfg_clk`` because of its delayed
  root. A register of the neighbour shares none of the block's tree, so the views rightly
  leave it out.
* The sign-off command gives a further 36 to 40 ps on the ``core_clk`` outputs. Its timer
  takes the reference register's late arrival for an output's setup capture and its early
  arrival for hold, with no credit, where the router takes early for setup and late for hold
  with the credit. On ``reg_`` outputs the router's large credit makes up most of that.

The views are therefore the more cautious reading of every output group.

Bad input
---------

With the slow Liberty handed in as the fast model (``VIEW_MODEL_fast=.../feq_slow.lib``)
every fast group failed and the target stopped::

    fast     ifft_out  setup      47.93    278.12 -230.19       281.79  <<
    fast     fft_in    hold      -77.47     18.92  -96.39        15.65  <<
    FAIL fast ifft_out setup: views 47.93 ps, block 278.12 ps
    VIEWS CHECK FAIL
    make: *** [tools/pnr.mk:229: views-check] Error 1

A slow model written from the constraints with their driving cells left in was identical to
the committed way's but for its stamp, and passed. The router's model does not count the
clock port's driver into its arcs, so that hazard no longer shows. The other one, a fast model
taking the slow clock-to-output when several corners share a session, was not tried again.

Not checked
-----------

* The shift mode. Its constraints are copied into the views, but the timing models are of the
  functional mode and nothing reads the shift constraints back.
* The reset pins (bounded by a maximum delay only) and ``scan_en`` (constant in function).
* The abstract beyond its pin names against the model's ports. Its obstructions cover M1 to
  M7 only, so the chip's grid can land on the M8 and M9 supply pins.
* The three SPEF files, which are one extraction (the kit has one RC corner).

The first models, written with ``scan_en`` held by case analysis, gave an SS minimum period
of 685.8 ps for ``core_clk``, above the 678 ps clock. The router's timer slows the carry arcs
of the full adders by about 10 ps under any case analysis: the path from
``u_phase.accumulator[1][0]`` to ``u_phase.accumulator[1][28]`` reads -7.77 ps with the
functional constraints and +31.47 ps with ``scan_en`` left open, on the same database and
SPEF. The models are now written with ``scan_en`` open and its setup cut, as in the flow's
constraints, and the SS minimum period is 669.5 ps on the database of run eco-s1, where the check
read every figure of the table above within 0.1 ps.
