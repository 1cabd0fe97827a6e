Shift hold at FF, sign-off against the ECO stage's timing
=========================================================

In the shift mode the tester drives ``cfg_clk`` and ``core_clk`` from one source, so the
register port's hand-over from ``u_reg_port.core_data`` (``cfg_clk``) to
``u_regs.host_write_data`` (``core_clk``) is checked for hold. On the release 1.1 database
sign-off reads the worst shift hold at FF as +7.26 ps, from ``core_data[31]`` to
``host_write_data[31]``. The ECO stage (``flow/eco1.tcl``, scene ``shift_fast``) reads its
worst shift hold as +10.04 ps at ``u_rotator_l0.partial_carry[1][12]/SI``. We timed the one
path in both setups and compared them arc by arc. The whole gap comes from the parasitics.

Sessions
--------

Both sessions ran on the release 1.1 database with scratch scripts in
``build/reports_11/trace``. The full path reports (``-fields {slew cap input_pins}
-digits 3``, clock paths expanded) are ``build/reports_11/shift_hold_signoff.rpt`` and
``shift_hold_flow.rpt``.

* The sign-off session is OpenROAD set up as the record's ``timing/shift/FF`` session is. It
  reads the FF libraries with sign-off's copies of the sequential ones, the record's layout
  database, its FF extraction, and ``constraints/feq_shift.sdc`` with ``SIGNOFF_ROLE`` at
  ``fast``. The clocks are propagated, the analysis is on-chip variation, and the SPEF is read
  before and after the constraints. It reads +7.261 ps, the record's +7.260623 ps, and the same
  with the SPEF read once only.
* The flow session is the router's timer set up as the ECO stage is. It loads
  ``eco1/6_final.odb`` with both corners, reads ``feq_flow.sdc`` as mode func and
  ``feq_shift.sdc`` as mode shift, and reads the stage's own extraction of the final layout
  (``eco1/6_final.spef``, the same file as ``eco1_after.spef``) into all four scenes. It reads
  +10.559 ps on this path in ``shift_fast``, and +10.04 ps at ``partial_carry[1][12]/SI`` as
  the worst, as the ECO log does.

The gap on this path is therefore 3.30 ps. The 2.7 ps in the eco-s1 record
(``eco_shift_hold.rst``) set the flow's worst end against sign-off's, which are different ends.

Arc by arc
----------

============================================  ==================  ==================
Item                                          Sign-off session    Flow session
============================================  ==================  ==================
``cfg_clk`` port, slew and delay              19.05, 7.82 ps      19.10, 7.83 ps
``core_clk`` port, slew and delay             23.38, 10.77 ps     23.40, 10.78 ps
Port load (set_load 4 fF and the wire)        5.31, 6.73 fF       5.32, 6.73 fF
Driving cell on the clock ports               BUFx2 R, FF         BUFx2 R, FF
Cell and net derates, early / late            0.95 / 1.05         0.95 / 1.05
Register-file derate, late / early            1.10 / 0.74         1.43 / 0.74
Clock uncertainty                             8.000 ps            8.000 ps
Clock reconvergence pessimism                 0.000 ps            0.000 ps
Launch clock at ``core_data[31]/CLK``         147.091 ps          147.475 ps
Data arrival at ``host_write_data[31]/D``     192.779 ps          194.894 ps
Capture clock at ``host_write_data[31]``      172.656 ps          171.541 ps
Library hold time                             4.863 ps            4.793 ps
Slack                                         +7.261 ps           +10.559 ps
============================================  ==================  ==================

The port delays are split differently (the flow's timer puts 0.14 and 0.29 ps of them on the
port's wire) but add up to the same. The two clocks enter at different ports, so no clock
path is shared and there is no pessimism to remove. The late derate was confirmed on
``clkbuf_0_core_clk`` in both sessions (16.270 and 16.194 ps from the library table,
17.084 and 17.004 ps on the path). The flow reads the shift constraints without ``SIGNOFF_ROLE``, so its
register files take the envelope (late 1.43). No register file is on this path.

The lines that differ most, sign-off session first::

     2    3.150   24.655   35.827  182.918 ^ u_reg_port.core_data[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.140   11.604    9.073  192.637 v _46396_/Y (INVx1_ASAP7_75t_R)
    15    8.935    9.403   17.247  145.996 ^ clkbuf_leaf_2__06621_/Y (BUFx24_ASAP7_75t_R)
                  15.263    3.971   31.826 ^ clkbuf_1_0__f_core_clk/A (BUFx16f_ASAP7_75t_R)
     5   32.807   21.898   20.243   52.069 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_R)
                  24.721    4.195   56.264 ^ clkbuf_2_1__f_core_clk/A (BUFx24_ASAP7_75t_R)
     3   11.605   15.730   21.139  147.982 ^ clkbuf_0__06623_/Y (BUFx8_ASAP7_75t_R)
                  16.773    2.249  150.232 ^ clkbuf_leaf_1__06623_/A (BUFx10_ASAP7_75t_R)
                            4.863  185.519   library hold time
                                     7.261   slack (MET)

and the flow session::

     2    3.448   26.341   36.687  184.162 ^ u_reg_port.core_data[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.312   12.833    9.944  194.736 v _46396_/Y (INVx1_ASAP7_75t_R)
    15    9.823    9.812   17.396  146.319 ^ clkbuf_leaf_2__06621_/Y (BUFx24_ASAP7_75t_R)
                  14.821    3.810   31.589 ^ clkbuf_1_0__f_core_clk/A (BUFx16f_ASAP7_75t_R)
     5   31.764   21.427   20.059   51.648 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_R)
                  24.014    3.994   55.642 ^ clkbuf_2_1__f_core_clk/A (BUFx24_ASAP7_75t_R)
     3   11.156   15.485   21.003  146.933 ^ clkbuf_0__06623_/Y (BUFx8_ASAP7_75t_R)
                  16.420    2.124  149.056 ^ clkbuf_leaf_1__06623_/A (BUFx10_ASAP7_75t_R)
                            4.793  184.335   library hold time
                                    10.559   slack (MET)

The 3.30 ps is made up as follows:

=================================================  ==========
Part                                               Slack
=================================================  ==========
Data cells on heavier loads (QN and INV)           +1.731 ps
Data wires                                         -0.002 ps
Launch clock later (root chain, gate leaf)         +0.384 ps
Capture clock earlier (``core_clk`` trunk)         +1.115 ps
Hold time smaller at the faster D slew             +0.070 ps
=================================================  ==========

The data cells are ``core_data[31]`` (+0.860 ps) and ``_46396_`` (+0.871 ps). Of the launch
clock, 0.232 ps is the eight root buffers of ``cfg_clk`` and 0.210 ps the port gate's leaf
buffer and its wire. Of the capture clock, 0.927 ps is the ``core_clk`` trunk down to the host
gate and 0.261 ps the gate's first buffer and its wire. The gate and the leaf buffer give back
0.073 ps.

Parasitics
----------

Sign-off extracts with OpenRCX, the kit's ``rcx_patterns.rules`` and the via resistances of the
kit's ``setRC.tcl``. The ECO stage uses the router's own extractor with the same rules. On
the path's nets the router's extraction is heavier on short nets on the lower layers and
lighter on the long trunk nets of ``core_clk``:

===========================  ============  ============  ========
Net                          Sign-off fF   Flow fF       Change
===========================  ============  ============  ========
``_00682_`` (QN)             2.084         2.382         +14%
``_09118_`` (to D)           0.565         0.737         +30%
``clknet_leaf_2__06621_``    2.377         3.265         +37%
``clknet_0_core_clk``        6.077         5.813         -4%
``clknet_1_0__f_core_clk``   19.790        18.748        -5%
``clknet_0__06623_``         7.604         7.155         -6%
===========================  ============  ============  ========

Swapping the SPEF alone moves each session onto the other's figure:

=================  ======================  ============
Session            SPEF                    Slack
=================  ======================  ============
Sign-off           sign-off's extraction   +7.261 ps
Sign-off           ECO stage's extraction  +10.538 ps
Flow               sign-off's extraction   +7.297 ps
Flow               ECO stage's extraction  +10.559 ps
=================  ======================  ============

On the same SPEF the two timers agree within 0.04 ps, every arc within 0.03 ps. With
sign-off's extraction the flow session's worst ``shift_fast`` hold becomes
``host_write_data[31]`` at +7.297 ps.

Libraries
---------

Sign-off reads its own copies of the kit's sequential libraries, in which the clock gates'
CLK to GCLK fall arc has no ``when`` condition. With the kit's files, OpenROAD disables the
gates' rising arc under the shift mode's ``scan_en`` constant, finds no path from
``core_data[31]`` to ``host_write_data[31]`` and reads +12.02 ps elsewhere as the worst. The
router's timer keeps the arc with the kit's files. The libraries change no delay on this path,
but a second timer must read sign-off's copies.

What the flow can do
--------------------

* Time the ECO stage from an OpenRCX extraction made as sign-off makes it, on a DEF written by
  the stage, and read that SPEF into the four scenes. The flow session then reads this path
  within 0.04 ps of sign-off, under the 10 ps hold margin, so the stage would repair it.
  The 1.525 GHz grade's round does this with sign-off's own SS and FF parasitics of the routed
  database, which the sign-off command's parasitics check writes (run g1525-rec2, in the grade's
  run record). Its sign-off hold at shift FF rose from +9.36 to +9.99 ps, and the register
  port's hand-over ends read +10.3 ps or more. The 1.0 and 1.1 rounds are unchanged.
* Until then, count 3.3 ps more hold margin on short cross-domain paths in the shift scenes
  than the stage's own timing shows. With its own extraction the stage saw this end at
  +10.56 ps, above the 10 ps margin, so it did not repair it.
* Give the shift scenes the corner's register-file derate rather than the envelope. The
  constraints read ``SIGNOFF_ROLE`` once for each mode, so each corner needs a mode of its own
  for that. It does not change this path, only shift setup into and out of the register files.

Not checked
-----------

* The router's extractor options (coupling threshold, resistance from the LEF) were not tried
  against OpenRCX.
* The early derate was not confirmed arc by arc. Equal delays on the same SPEF show that both
  sessions apply the same derates.
* The flow session reads +24.28 ps as the worst ``shift_slow`` hold, at
  ``u_rotator_l1.partial_sum[1][0]/SI``, where the ECO log has +23.54 ps at
  ``u_delay_l0.index_f3[3]/SI``. This was not followed up.
