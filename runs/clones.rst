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
