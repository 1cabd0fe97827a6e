Broadcast registers and their copies
====================================

The stage valids, mu and adapt_en of the slice reach every multiplier of their stage, so the
RTL holds one copy of each per lane or per tap unit, with keep attributes (specification,
section Clocking). The per-block slope and the block start feed the phase of both lanes. We
measured the placed fanout and the slack of every copy on the routed database of run frz-6,
to see whether any group needs more copies.

Registers and copies
--------------------

Lanes are l = 0, 1 and tap units u = b0_x, b0_y, b1_x, b1_y. A count such as 1 + 2 + 4 is the
original register, then its lane copies, then its tap-unit copies. Every copy drives the units
of its own lane or tap unit only.

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 40

   * - Signal
     - Registers
     - Copies
     - Each copy drives
   * - valid F0
     - ``u_bin_in.valid_f0``, ``lane_valid[l]``, ``tap_valid[u]``
     - 1 + 2 + 4
     - valid_f0: the error input's forward check and the bin output. lane_valid: the F1 gates
       of the cos and sin table, the rotator and the delay buffer, and lane_valid_f1.
       tap_valid: the index gate and valid_f1 of its tap unit
   * - valid F1
     - ``lane_valid_f1[l]`` (top), ``valid_f1`` in each tap unit
     - 2 + 4
     - lane: the F2 gates of the rotator and the delay buffer. Tap unit: the tap read enable
       and address select, and the host read hit seen by the register block
   * - valid F2
     - ``lane_valid_f2[l]``, ``valid_f2``
     - 2 + 4
     - lane: the F3 gates of the rotator and the delay buffer. Tap unit: valid_f3 only
   * - valid F3
     - ``lane_valid_f3[l]``, ``valid_f3``
     - 2 + 4
     - lane: the write enables of both delay macros. Tap unit: the butterfly's F4 gate
   * - valid F4, F5
     - ``valid_f4``, ``valid_f5``
     - 4 each
     - the butterfly's F5 and F6 gates
   * - valid U0
     - ``u_err_in.valid_u0``, ``lane_u0[l]``
     - 1 + 2
     - valid_u0: the error input's U1 gate and valids. lane_u0: the delay-buffer read
   * - valid U1
     - ``u_err_in.valid_u1``, ``lane_u1[l]``, ``tap_u1[u]``
     - 1 + 2 + 4
     - valid_u1: the error input's U2 gate, tap_u2 and the drop check. lane_u1: the
       delay-buffer U2 gate. tap_u1: the tap read and U2 gate of its unit
   * - valid U2
     - ``u_err_in.tap_u2[u]``
     - 4
     - the gradient's U3 gate, the unit's U3 gate and valid_u3
   * - valid U3 to U6
     - ``valid_u3`` to ``valid_u6`` in each tap unit
     - 4 each
     - the gradient's U4 and U5 gates, the unit's U4 to U6 gates, the macro write (U6), and the
       displaced count of the register block
   * - mu
     - ``u_err_in.mu_u1[3:0]``, then ``u_err_in.tap_mu[u]`` (4 bits each)
     - 1 + 4
     - the gradient of its unit: the rounding row of the U3 partial products and mu_u3
   * - adapt_en
     - ``u_regs.adapt_en``, ``u_regs.adapt_copy[u]``
     - 1 + 4
     - adapt_en: the error input's take, valids and drop count. adapt_copy: the update valids
       and the tap write of its unit
   * - slope
     - ``u_phase.slope[15:0]``, ``step_taken[28:0]``, ``start_ready[l][28:0]``
     - no copy
     - slope feeds only the sample register. step_taken is loaded at each block start and
       steps both lane accumulators. start_ready holds the start phase of one lane
   * - block start
     - none
     - no copy
     - bin_start is decoded from ``fft_valid`` and ``fft_start`` in cycle 0 and loads both
       phase accumulators and the bin counter. Its port stands in for it below

The netlist keeps every RTL name, with the cell suffix that synthesis adds
(``u_bin_in.tap_valid[2]$_SDFF_PP0_``). Neither synthesis nor the router added a copy of any of
these registers. The units that the report finds behind each copy agree with this table.

Measurement
-----------

We ran ``make clone-report BUILD=FOLDER`` on the finished database of frz-6 with its SPEF and
the functional constraints, clocks propagated. It runs ``flow/clone_report.tcl`` in the router
and took 8.5 s at 4 threads. Setup is timed at SS and hold at FF, and the SRAM read derates
take the envelope of the two corners, as the constraints do when no corner is named.

- Q fanout is the largest number of loads on the output net of one bit of a copy, and tree
  the largest number of sinks behind its buffers and inverters. Sinks is the sum over all
  bits and copies of a group.
- Slack is the worst path through the copies' outputs to a functional end. Paths to the next
  flop's scan input are listed apart in the report and left out here.
- The router's timer slows the carry arcs of full adders by about 10 ps whenever a case
  analysis is set. The lane 1 phase accumulator then came out at -7.8 ps against +31.7 ps in
  OpenSTA, on the same netlist and SPEF. The script therefore lifts the scan_en constant and
  cuts its setup, as the flow's constraints do. With the constant kept, the slope group came
  out at -0.7 ps, to the same accumulator.

Results
-------

Slack in ps, frz-6, functional mode.

=============  =========  ========  =====  =====  ========  =======
Signal         Copies     Q fanout  Tree   Sinks  Setup SS  Hold FF
=============  =========  ========  =====  =====  ========  =======
valid F0       1 + 2 + 4  3         3      21     +282.5    +39.6
valid F1       2 + 4      2         15     66     +39.1     +33.5
valid F2       2 + 4      2         3      14     +258.6    +41.3
valid F3       2 + 4      2         3      18     +88.7     +32.2
valid F4       4          2         3      12     +230.0    +32.5
valid F5       4          2         2      8      +337.3    +90.5
valid U0       1 + 2      3         4      10     +157.6    +28.6
valid U1       1 + 2 + 4  3         9      44     +45.9     +31.8
valid U2       4          2         4      13     +120.0    +49.5
valid U3       4          2         4      14     +106.2    +35.5
valid U4       4          2         4      16     +162.8    +38.3
valid U5       4          2         4      16     +169.7    +46.4
valid U6       4          2         2      8      +91.3     +31.9
mu             1 + 4      5         16     171    +31.8     +16.4
adapt_en       1 + 4      3         10     42     +58.6     +29.2
slope          no copy    9         9      353    +36.9     +15.8
block start    port       1         4      4      +26.3     +20.2
=============  =========  ========  =====  =====  ========  =======

No group is within 10 ps of failing setup, so placed timing asks for no further copies on this
layout. The tightest are the block start (fft_start to the lane 1 phase accumulator), mu
(``tap_mu[5]`` into the gradient partial sums of unit b0_y), the slope (step_taken into the
lane 1 accumulator) and the tap read of valid F1 (to the bypass gate of the b0_y tap
wrapper). Each is at least 17 ps above the worst path of
the design, +8.5 ps in the flow's final report, so the broadcast registers do not limit the clock.

The valids reach their multipliers through the stage clock gates, which is why their copies
carry only two or three loads. The wide nets are the tap read selects behind valid_f1,
tap_u1 and adapt_copy (9 to 15 sinks), mu (13 to 16 sinks a bit) and step_taken (9 a bit).
Some lines of the report::

    group        copy                           bits more  Q_fan   tree  bufs  setup_D  setup_Q   hold_Q  hold_SI
    valid F1     u_tap_b0_y.valid_f1               1    0      1     15     3    264.6     39.1     33.5     26.3
    mu           u_err_in.tap_mu[7:4]              4    0      2     14    13    383.6     31.8     22.6     12.2
    adapt_en     u_regs.adapt_copy[0]              1    0      2     10     1    228.5     58.6     43.2      9.3
    slope        u_phase.step_taken[28:0]         29    0      9      9    16    233.5     36.9     32.2     14.9
    block start  fft_start (port)                  1    0      1      4     2        -     26.3     20.2        -

Two inputs of the copies are close, though neither is a fanout question. The err_valid port
reaches valid_u0 and lane_u0 with +17.1 ps, and start_ready of lane 1 is reached with
+30.7 ps. The closest scan hop is adapt_copy[0] to the next flop's scan input, with +9.3 ps of
hold at FF.

Release database
----------------

``make clone-report`` on the database of the release run release-1 (the same as closure-1's,
after the shift hold repair of eco-s1) gave the table above with one change: adapt_en at
+60.7 ps of setup (``adapt_copy[0]``), where frz-6 gave +58.6 ps. Fanout, trees, sinks and
every other slack are equal, and the report ends "No group is within 10.0 ps of failing
setup". The closest scan hop is now ``u_tap_b1_x.valid_f1`` to the next flop's scan input at
+10.5 ps of hold at FF; adapt_copy[0]'s hop reads +22.5 ps after the hold repair.

Releases 1.1 and 1.2
--------------------

The report is run on each release database, with that release's SPEF and
functional constraints. Runs clones-1.1 and clones-1.2 are ``make
clone-report`` with ``FINAL_ODB``, ``CLONE_SPEF``, ``CLONE_DIR`` and
``FUNC_SDC`` set to:

- 1.1: the ECO database ``eco1/6_final.odb`` with its ``6_final.spef`` and
  ``constraints/feq_func.sdc`` (678 ps);
- 1.2: the grade's ``g1525_eco/6_final.odb`` with its ``6_final.spef`` and
  ``constraints/feq_1525_func.sdc`` (656 ps), in the grade's build folder
  and layout variant.

Each took under 10 s at 3 threads. The two databases are the released
ones. The sha256 of the 1.1 final DEF, ``e10e9f06...392789``, equals the
input that eco1-rec's sign-off report lists for it, and that of the grade,
``8c347563...2af4de``, the one in g1525-rec2's report. The release records
give the release runs' DEFs as byte-equal to those two runs'. The release
runs' own reports were made in clean clones and are not kept, so the hashes
were not compared with them directly.

Slack in ps, functional mode, setup at SS and hold at FF. The columns are
those of the table above.

Release 1.1 (clones-1.1):

=============  =========  ========  =====  =====  ========  =======
Signal         Copies     Q fanout  Tree   Sinks  Setup SS  Hold FF
=============  =========  ========  =====  =====  ========  =======
valid F0       1 + 2 + 4  3         3      21     +282.5    +39.4
valid F1       2 + 4      2         15     66     +39.1     +33.5
valid F2       2 + 4      2         3      14     +258.6    +41.3
valid F3       2 + 4      2         3      18     +88.7     +32.2
valid F4       4          2         3      12     +230.0    +32.5
valid F5       4          2         2      8      +337.3    +90.5
valid U0       1 + 2      3         4      10     +157.6    +28.6
valid U1       1 + 2 + 4  3         9      44     +45.9     +31.9
valid U2       4          2         4      13     +119.6    +49.4
valid U3       4          2         4      14     +105.9    +35.7
valid U4       4          2         4      16     +163.0    +38.3
valid U5       4          2         4      16     +171.5    +46.4
valid U6       4          2         2      8      +92.4     +31.9
mu             1 + 4      5         16     171    +31.8     +16.4
adapt_en       1 + 4      3         3      15     +45.7     +39.0
slope          no copy    9         9      353    +36.9     +15.8
block start    port       1         4      4      +26.3     +20.3
=============  =========  ========  =====  =====  ========  =======

Release 1.2, the 1.525 GHz grade (clones-1.2):

=============  =========  ========  =====  =====  ========  =======
Signal         Copies     Q fanout  Tree   Sinks  Setup SS  Hold FF
=============  =========  ========  =====  =====  ========  =======
valid F0       1 + 2 + 4  3         3      21     +274.7    +37.1
valid F1       2 + 4      2         15     66     +29.7     +20.8
valid F2       2 + 4      2         3      14     +234.5    +34.7
valid F3       2 + 4      2         3      18     +161.9    +20.9
valid F4       4          2         3      12     +244.8    +45.4
valid F5       4          2         2      8      +306.5    +80.3
valid U0       1 + 2      3         3      9      +113.8    +23.5
valid U1       1 + 2 + 4  3         9      44     +36.8     +29.0
valid U2       4          2         4      15     +89.7     +35.1
valid U3       4          2         4      16     +75.1     +36.0
valid U4       4          2         4      16     +149.0    +40.7
valid U5       4          2         4      16     +146.0    +33.8
valid U6       4          2         2      8      +80.9     +25.5
mu             1 + 4      3         15     183    +23.0     +14.8
adapt_en       1 + 4      3         5      17     +49.1     +35.8
slope          no copy    10        10     364    +21.7     +13.9
block start    port       1         6      6      +27.3     +18.0
=============  =========  ========  =====  =====  ========  =======

Both reports end "No group is within 10.0 ps of failing setup", so neither
release asks for further copies.

In 1.1 only adapt_en moved by more than 2 ps against release-1. The ECO
gates each adapt_en copy by its unit's hold copy with an AND2, so the copy
now drives that gate and the tree behind it counts 3 sinks, not 10, and its
setup fell from +60.7 to +45.7 ps (``adapt_copy[0]``). The closest group is
still the block start at +26.3 ps, and the closest cloned group mu at
+31.8 ps (``tap_mu[7:4]``). The closest scan hop is unchanged,
``u_tap_b1_x.valid_f1`` at +10.5 ps of hold at FF.

The grade is a new placement, and with 22 ps less period most groups have
less slack. Its closest group is the slope at +21.7 ps, through
``step_taken`` inside the phase unit, then mu at +23.0 ps (``tap_mu[15:12]`` into the
gradient of unit b1_y), the block start at +27.3 ps and valid F1 at
+29.7 ps. The slope is 15.1 ps above the grade's worst path in the flow's
final report (+6.6 ps) and 11.2 ps above sign-off's setup slack (+10.5 ps).
The lowest hold is +13.9 ps (``u_phase.slope``), and the closest scan hop
is ``start_ready`` of lane 1 at +11.3 ps. Two inputs are closer than in
1.1, though neither is a fanout question: ``err_valid`` reaches valid_u0
and lane_u0 with +12.7 ps (1.1: +17.0 ps), and the slope port reaches
``u_phase.slope`` with +14.0 ps (1.1: +63.5 ps), both against the absolute
373 ps north budget.

Releases 1.3 and 1.4
--------------------

Runs clones-1.3 and clones-1.4 are the same report on the base's
``spare_eco/6_final.odb`` and on 1.4's ``metal1/6_final.odb``, each with its
own ``6_final.spef`` and ``constraints/feq_1525_func.sdc``, in the base's build
folder (``make clone-report`` over the base's layout variables, with
``FINAL_ODB`` and ``CLONE_SPEF`` set for 1.4).

=============  =========  ========  ========  ========  ========
Signal         Copies     1.3 setup 1.3 hold  1.4 setup 1.4 hold
=============  =========  ========  ========  ========  ========
valid F1       2 + 4      +47.3     +28.9     +47.2     +28.9
valid U0       1 + 2      +185.9    +20.9     +185.8    +21.0
valid U1       1 + 2 + 4  +53.1     +31.1     +52.9     +31.1
valid U5       4          +150.7    +42.8     +113.1    +47.0
valid U6       4          +103.1    +34.5     +103.2    +41.2
mu             1 + 4      +34.1     +15.1     +34.1     +15.1
adapt_en       1 + 4      +45.5     +35.1     +45.7     +35.1
slope          no copy    +32.6     +22.5     +32.6     +22.5
block start    port       +34.3     +19.8     +34.4     +19.8
=============  =========  ========  ========  ========  ========

The other groups have over 95 ps of setup and moved by under 0.2 ps from
1.3 to 1.4. Both reports end "No group is within 10.0 ps of failing setup".
The closest group of both is the slope at +32.6 ps and the closest cloned
group mu at +34.1 ps. The change of 1.4 reads ``valid_u6_next``, which
comes from the U5 valid copies, so valid U5 lost 37.6 ps of setup and
stays 103 ps clear.

Second timer
------------

``make clone-report-netlist`` runs the same script in OpenSTA on the routed netlist with the
same SPEF (154 s). Fanout, sinks and units are the same, and most slacks agree within 0.3 ps.
The router is more pessimistic in three places:

- the tap read paths behind valid_f1 and tap_u1, by 6 to 12 ps of setup and up to 7 ps of
  hold (valid F1 +45.1 ps and valid U1 +51.9 ps of setup in OpenSTA). On the one path
  compared cell by cell, all of the gap lies in an OA332 cell of the read select.
- start_ready of lane 0, by 7.3 ps of setup at +417 ps.
- the path into start_ready of lane 1, by 0.6 ps.

In OpenSTA the case analysis changes nothing, and with the scan_en constant kept the slope
group stays at +37.1 ps.

Equivalence
-----------

Each clone is its own RTL register. On the release database:

- ``make equiv-final`` proved the routed netlist, with its scan chains stitched and
  ``scan_en`` held at 0, equivalent to the RTL.
- The sign-off command's ``equiv`` check in release-1 proved all 6,104 registers' next states
  of the routed netlist equal to the synthesized netlist's.
- Its ``rtl`` check proved 6,414 of 6,426 registers' next states equal to the RTL. The other
  12 are bits 7 to 18 of ``u_phase.base_product``, which is not a broadcast register; they
  rest on 64 random runs of 20,000 cycles, with no difference.

Left open
---------

- The specification counts block start among the cloned registers, but the RTL has no block
  start register. The port path stands in for it in the table.
- The slope is not cloned. Its registers are one for both lanes (step_taken) or one a lane
  (start_ready).
- Only the functional mode at SS and FF was timed. TT and the shift mode were not.
- The second timer was run on frz-6 only, not on the 1.1 to 1.4 databases.
