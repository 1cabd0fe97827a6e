Release 1.2: the 1.525 GHz grade
================================

The grade ``feq_1525`` is the 1.1 block at a 656 ps ``core_clk`` with the
same function, pins, pin order and outline. It is built from synthesis of
the 1.1 RTL (the 1.0 RTL with release 1.1's patches) in a build folder of
its own (``build/g1525``), as the layout variants ``g1525`` and
``g1525_eco``. ``grade_1525/`` holds no RTL patch, because the block met
656 ps without one.

Starting point
--------------

We first timed the routed 1.1 database against the grade's constraints
(656 ps, north inputs at 373 ps, register-file setup checks scaled), with
the flow's timer and the database's own extraction (``make stage-report
STAGE_REPORT_DB=6_final`` on the 1.1 results with ``STAGE_REPORT_SDC`` set
to the grade's flow constraints). It reads -23.6 ps and -215 ps of total
negative slack. The groups under 0 ps:

=======  =======  ==========================================================
Ends     Slack    Start and end
=======  =======  ==========================================================
24       -23.6    ``u_regs.host_unit`` to ``u_tap_b1_x`` register-file write data
1        -14.0    ``err_valid`` to ``u_err_in.error_open``
31       -13.5    ``u_sincos_l1.cos_value`` to ``u_rotator_l1.partial_sum`` (F2)
1        -8.5     ``err_valid`` to ``u_err_in.valid_u0``
27       -7.5     ``u_sincos_l0.sin_value`` to ``u_rotator_l0.partial_sum`` (F2)
4        -7.4     ``err_valid`` to the north field clock gates' enables
22       -4.2     ``u_err_in.ey_i`` to ``u_tap_b1_y.u_gradient.partial_sum`` (U3)
3        -3.6     ``u_gradient.mu_u4`` to ``u_gradient.dy_q`` (U5)
=======  =======  ==========================================================

These are the three kinds of path that the plan expected: the host write
into the tap memories once the register files' setup check is scaled, the
north pin logic against an absolute 373 ps, and the multiplier stages of the
rotators and gradient units.

Where the time goes
-------------------

``flow/stage_report.tcl`` splits each group's worst path into launch clock,
clock-to-output, cell delay with its logic levels, wire delay and what the
capture side leaves, and gives the worst slack into each named stage
(``flow/stages.txt``). At placement of the grade (run g1525-rec, ideal clocks)
the rotator F2 and F3 stages and the U3 partial products led:

===============================================  =====  ===  ======  =====  ========
Group (placement, 656 ps)                        Slack  c2q  Cells   Wire   Levels
===============================================  =====  ===  ======  =====  ========
``u_rotator_l1.partial_carry`` to ``xr_q``       -28.6  30   520.3   14.4   19
``u_phase.slice_sample`` to ``base_product``     -19.7  27   521.9   3.1    15
``u_err_in.ey_q`` to ``u_gradient.partial_sum``  -11.8  13   546.1   11.4   17
``u_sincos_l1.sin_value`` to ``partial_sum``     -10.0  24   523.3   4.3    11
===============================================  =====  ===  ======  =====  ========

The paths are logic: about 520 ps of cells in 11 to 19 levels, under 17 ps
of wire. The clock-to-output of the LVT flops is 13 to 31 ps. Nothing is
lost to wire, so placement and macro positions are not the lever at this
period, and the gap is what synthesis and repair at 678 ps left unspent.

Change and result
-----------------

The one change is the grade's own constraints from synthesis on
(``constraints/feq_1525_*.sdc``): synthesis, placement, the tree and every
repair now aim at 656 ps, the north inputs at 373 ps and the register-file
setup checks at their scaled values. The flow settings and hooks are the
1.475 GHz block's (``flow/grade_1525.mk`` includes ``flow/config.mk`` and
changes nothing), with the hold margin at 10 ps in all four scenes. The ECO
round is the 1.475 GHz block's too, except that since run g1525-rec2 it
repairs from sign-off's parasitics (Hold and the 3.3 ps, below).

Worst setup slack into each stage (ps, flow timer, run g1525-rec for the
grade; the routed columns use the database's own extraction):

====================  ============  ==========  ============  ============
Stage                 1.1 at 656    Grade,      Grade,        Grade,
                      (routed)      placement   global route  routed
====================  ============  ==========  ============  ============
rotator_l0 F1         347.1         371.5       331.0         332.9
rotator_l0 F2         -7.5          -6.9        2.7           8.5
rotator_l0 F3         2.5           -17.0       16.5          22.6
rotator_l1 F2         -13.5         -10.0       12.1          14.5
rotator_l1 F3         15.5          -28.6       14.7          19.8
tap_b0_x U3           -3.6          0.2         10.9          13.7
tap_b0_x U4           13.6          41.7        25.8          32.2
tap_b0_x U5           -3.6          59.3        24.9          25.4
tap_b0_x U6           12.1          37.7        20.5          28.2
whole block           -23.6         -28.6       +2.7          +6.6
====================  ============  ==========  ============  ============

F1 is the booth encoding of the bins and has over 300 ps to spare, so the
rotator's time sits in F2 and F3, as in the 1.475 GHz block. The register-file
read stages kept about 130 ps. The host write into ``u_tap_b1_x`` is no
longer among the ends under 30 ps, and the north clock-gate enables read
+6.6 ps, the block's worst end in the flow and at sign-off.

Run g1525-1 built the grade with the register files' hold checks scaled by
the early ratio as well. Its sign-off timing (``--only
slack,electrical,clocks``) passed with +11.4 ps of setup and +9.7 ps of
hold, but the sign-off constraint check refused the early check derate,
since it shrinks the hold check and credits the path. The constraints now
scale only the setup checks, and run g1525-rec is the rebuild with them.
Run g1525-rec2 then changed only the ECO round (Hold and the 3.3 ps, below);
the figures below are its sign-off and own checks.

=============================  ==================  ==================
Figure                         1.1 (eco1-rec)      Grade (g1525-rec2)
=============================  ==================  ==================
Period                         678 ps              656 ps
Setup, func SS                 +13.24 ps           +10.51 ps
Hold, func FF                  +9.79 ps            +9.99 ps
Hold, shift FF                 +7.26 ps            +9.99 ps
Worst setup end                ``u_phase``         ``err_valid`` to a north clock gate
Port skew                      7.9 ps              7.0 ps
Placed cells                   46,801              46,533
Cell area                      6,847.2 um2         6,818.8 um2
Synthesized cells              38,976 (patched)    38,862
SLVT share                     11.70%              15.53%
Idle ratio                     3.17%               4.24%
Power, TT workload             108.4 mW            111.9 mW
IR drop VDD / VSS              1.34 / 1.50%        1.48 / 1.51%
Wire length                    239,121 um          230,189 um
=============================  ==================  ==================

The grade's power is measured with the bench's core clock at 654 ps (see
Bench period below), 0.3% faster than 656 ps. Standard cells take 49.1 mW
of it and the register files 62.8 mW (estimate, below). ``make power-breakdown``
splits the standard cells (``scripts/power_breakdown.py``, on run
g1525-rec2's power report):

====================  ========  ========  ========
Group (mW)            1.1       Grade     Cells
====================  ========  ========  ========
flops and latches     15.94     16.65     6,099
logic                 17.77     18.90     33,259
clock tree buffers    6.05      6.34      557
repair buffers        5.29      4.95      3,032
hold buffers          1.73      1.75      3,470
clock gates           0.49      0.50      116
SLVT cells            6.63      9.24      7,227
====================  ========  ========  ========

Leakage is 1.1 mW in all, 1.03 mW of it in the register files. The
standard cells of 1.1 draw 47.3 mW, of which little can be recovered at the
same pins and function, which is why power recovery gave way to this grade.

The same instance rows give the register files 48.42 mW, the kit's figure
for the eight macros on this activity. Sign-off's macro figure, 62.82 mW,
adds the 1.8 mW a macro that the locked limits set (``macro_mw``, the
specification's SRAM estimate in section IR drop): 48.42 + 8 x 1.8 =
62.82 mW. The same 14.4 mW is the gap between sign-off's internal, switching
and leakage figures (97.5 mW) and its total of 111.9 mW, so the total
carries it once. In 1.1 the rows give 46.74 mW and sign-off 61.14 mW, the
same 14.4 mW apart (run eco1-rec). The register files' share is therefore an
estimate on two counts, the typical-only view and the added 1.8 mW.

Hold and the 3.3 ps
-------------------

The flow reads the 1.1 block's worst shift hold at FF 3.3 ps above
sign-off, on the same path (``u_reg_port.core_data[31]`` to
``u_regs.host_write_data[31]``). The two timers agree within 0.04 ps on one
SPEF, and swapping the SPEFs swaps the figures, so the difference is the
extraction. The record Shift hold at FF, sign-off against the ECO stage's
timing (run shift-trace) gives it arc by arc.

In run g1525-rec the grade's ECO round still timed from the router's own
extraction. It left every end at +10.24 ps or more in its own timing, and
sign-off then read +9.36 ps at shift FF (``u_reg_port.core_data[17]`` to
``u_regs.host_write_data[17]``) and +9.91 ps at func FF
(``u_rotator_l0.partial_sum[1][1]``). The round's own session, given
sign-off's FF parasitics of that database in place of its own extraction,
read the same two ends at +9.40 and +9.91 ps and no other end under 10 ps.
So the round sees what sign-off sees once it reads sign-off's parasitics.

The grade's round (``flow/eco_1525.tcl``, the 1.475 GHz round with that one
change) therefore starts from sign-off's own extraction of the routed
database. ``make g1525`` first runs the sign-off command's parasitics check
alone on the layout variant ``g1525`` (``-D layout=g1525 --only
parasitics``), and the round reads its SS and FF SPEFs into the slow and
fast scenes of both modes. After routing, the round times the touched nets
by the router's extraction, as before. ``flow/eco.tcl`` and the 1.0 and 1.1
rounds are unchanged. Run g1525-rec2 is the grade rebuilt with it and
signed off with ``--record``:

===================================  =============  =============
Figure                               g1525-rec      g1525-rec2
===================================  =============  =============
Parasitics the round repairs from    router's       sign-off's
Hold ends under 10 ps before it      36             41
Hold buffers inserted                35             39
Nets routed again                    70             78
Worst hold after it, round's timing  +10.24 ps      +10.09 ps
Setup, func SS, sign-off             +10.14 ps      +10.51 ps
Hold, func FF, sign-off              +9.91 ps       +9.99 ps
Hold, shift FF, sign-off             +9.36 ps       +9.99 ps
===================================  =============  =============

Timed again in the round's session with g1525-rec2's sign-off parasitics,
every hold end reads +10.09 ps or more in all four scenes; the register
port's hand-over ends now read +10.3 ps or more at shift FF
(``host_write_data[28]``, +10.33 ps). Sign-off's worst hold in both modes at
FF is now one end, ``err_start`` to ``u_err_in.index_u0[5]``, at +9.989 ps,
0.011 ps under the margin. The round reads that end at +12.53 ps on the same
parasitics, so the 2.5 ps between the two are not the parasitics. The end
is an input port, whose hold budget counts from the register that each
session finds nearest the mean clock arrival: the round's functional mode
takes the flow constraints with both corners in one session, where sign-off
times each corner alone. This was not traced further. Sign-off's slack on
it is positive, and the margin is the flow's, not a limit.

Bench period
------------

The sign-off command clocks every bench run at the SDC's period unless the
run gives its own. The bench puts the ``cfg_clk`` edges on even picoseconds
and the rising edges of ``core_clk`` on odd ones, so that the two never
meet in the simulator. At exactly 656 ps the rising edges fall on even
picoseconds, and one in 625 of them lands on a ``cfg_clk`` edge, which
breaks that rule.

The host_update run aims host tap writes at six classes of timing against
the update of their bin and requires each class to be reached at least
once. At 656 ps the aim never lands a write before the update read, so the
run fails on that requirement alone. Run host-656 (``make
g1525-host-update-656``, seed 5) gave::

    host tap writes before the update read: 0
    BENCH FAIL at 35108.700 ns, cycle 53519: no host tap write landed before the update read
    host tap writes at the update read edge: 2
    host tap writes between read and write-back: 8
    ...
    53527 core cycles, 575 register transfers, at most 47 model candidates
    BENCH FAIL 1 errors

The one error is that requirement. No output, register read or model
comparison failed, so the data and the order of the host writes that did
land were checked and passed. Seeds 1, 2 and 3 at 656 ps give the same
class counts and the same single error, which places the cause in the clock
ratio and not in the data. Seed 5 passes at 654 ps (one write before the
update read) and at 658 ps (two).

Every run of the grade's configuration therefore gives ``+period_ns=0.654``,
0.3% faster than 656 ps, with the rising edges on odd picoseconds. All runs
pass there, and at 658 ps. The run at 656 ps stays as a listed miss of the
bench, not of the design.

Not done
--------

- No RTL balancing, SLVT change, clone or useful skew was needed, so none was
  tried.
- Sign-off's worst hold at FF, ``err_start`` to ``u_err_in.index_u0[5]``,
  is 0.011 ps under the flow's 10 ps margin, and the round reads it 2.5 ps
  higher (above); the cause is not traced.
- The register files' figures remain estimates from their typical view.
