Release 1.4 metal ECO
=====================

Release 1.4 adds the saturation flag (STATUS[5]) and revision 3 to the routed
1.3 database by wiring alone: the new logic is bound to the spare cells that
the base already holds, and no cell is added, moved, removed or resized. This
record covers run metal1-trial-1, the ECO stage and its check as committed, on
the 1.3 candidate (layout variant ``spare_eco``, database sha256 d6f58837...).
Sign-off's own extraction of that database was not there yet, so the router's
extraction of it (its ``6_final.spef``) stood in for SS and FF. The plan was
made from the base's synthesis (sha256 e680d037...) and the patched synthesis
(9af93add...).

The plan
--------

Both syntheses map to the same register names, and the patched one adds five
registers. The plan takes the fan-in cone of each new flop's D and of
``u_regs.read_value[5]`` back to nets that the base also names, or to flop
outputs, and passes the two buffers of the patched synthesis through.

=========  =====  ===================================================================
Type       Count  Use
=========  =====  ===================================================================
SDFHx1     5      ``u_tap_b0_x .. u_tap_b1_y.saturated_u6``, ``u_regs.status_saturated``
INVx1      28     16 on the overflow flags, 4 on valid_u6_next, 4 on update_taken,
                  request_data[5], core reset, status_saturated (twice)
NAND2x1    8      two overflow flags each
AOI22x1    4      overflow pairs with mask_u6_next, one a tap unit
NOR2x1     5      four D of saturated_u6, the OR of the four flags
OAI22x1    2      saturated_u6 with update_taken, two tap units each
AO21x1     3      clear and set of status_saturated, ``read_value[5]``
=========  =====  ===================================================================

The loads of ``u_regs.register_data[5]`` (one OA33 input) move to
``read_value[5]``, and revision bit 0 changes from its TIELO to the TIEHI
beside it. The plan lists, for each base net it names, the base driver with
its input nets and the base loads.

Binding
-------

Every new cell first settles between the base pins that it connects, each net
weighted by the cube of its lateness (setup slack through its driver before
the edit). Flops take the nearest free spare flop to their place, gates follow
with the latest paths first, and then cells move to free spares or swap while
that shortens the weighted wire (9 moves in 3 passes). Eight plan inverters
take a net the layout already has instead of a spare:

- two overflow flags are driven by an inverter in the layout, whose input is
  taken directly (``u_tap_b0_x.overflow_u5[1]``, ``u_tap_b1_y.overflow_u5[2]``)
- five base inverters with at least 60 ps of setup slack (request_data[5],
  three overflow flags of b1_x and b1_y, one of b0_y)
- the core reset's inverter, which repair rebuilt (``rebuffer3400``), with the
  AO21 on a buffered copy 9.96 um away against 15.14 um on the driver's net

Inverters on overflow flags with less slack get a spare of their own, because
such a base inverter drives 16 loads and read 48 ps with a 91 ps slew at SS on
the base before its hold round.

Distances are Manhattan, in um, from the spare to the nearest pin of each input
net and to each load.

=======================  =======  ===========================  =====  =======  ===========================
Element                  Type     Spare                        In     Load     Role
=======================  =======  ===========================  =====  =======  ===========================
u_regs.status_saturated  SDFHx1   spare_grid19_flop0           4.49   19.86    STATUS[5]
u_tap_b0_x.saturated_u6  SDFHx1   spare_u_tap_b0_x_u6_1_flop0  3.90   3.50     b0_x flag
u_tap_b0_y.saturated_u6  SDFHx1   spare_grid25_flop0           0.89   14.04    b0_y flag
u_tap_b1_x.saturated_u6  SDFHx1   spare_grid15_flop0           4.38   24.92    b1_x flag
u_tap_b1_y.saturated_u6  SDFHx1   spare_grid10_flop0           3.85   40.01    b1_y flag
_101890_                 INVx1    spare_grid15_inv             1.83   0.45     b1_x overflow[0]
_119152_                 NAND2x1  spare_grid15_nand2           4.67   1.08     b1_x overflow[1:0]
_126806_                 AOI22x1  spare_grid15_aoi22           10.28  0.78     b1_x with mask
_126807_                 NOR2x1   spare_grid15_nor2            5.25   4.16     b1_x D
_069874_                 INVx1    spare_u_tap_b0_x_u6_1_inv    7.79   0.34     b0_x overflow[0]
_100611_                 NAND2x1  spare_u_tap_b0_x_u6_1_nand2  6.39   1.12     b0_x overflow[1:0]
_125225_                 AOI22x1  spare_u_tap_b0_x_u6_1_aoi22  10.37  0.89     b0_x with mask
_125226_                 NOR2x1   spare_u_tap_b0_x_u6_1_nor2   6.93   3.70     b0_x D
_070191_                 INVx1    spare_grid25_inv             10.09  0.13     b0_y overflow[0]
_122477_                 NAND2x1  spare_grid25_nand2           4.07   1.23     b0_y overflow[1:0]
_125227_                 AOI22x1  spare_grid25_aoi22           21.38  3.27     b0_y with mask
_125228_                 NOR2x1   spare_u_tap_b0_y_u6_1_nor2   19.69  0.89     b0_y D
_084878_                 INVx1    spare_u_tap_b1_x_u6_1_inv    6.64   0.13     b1_x overflow[2]
_101677_                 NAND2x1  spare_u_tap_b1_x_u6_1_nand2  0.55   6.46     b1_x overflow[3:2]
_110406_                 INVx1    spare_u_tap_b0_y_u6_2_inv    5.86   0.34     b0_y overflow[2]
_122319_                 NAND2x1  spare_u_tap_b0_y_u6_2_nand2  4.67   4.18     b0_y overflow[3:2]
_084746_                 INVx1    spare_u_tap_b0_x_u6_2_inv    6.84   0.13     b0_x overflow[2]
_118114_                 NAND2x1  spare_u_tap_b0_x_u6_2_nand2  4.34   4.77     b0_x overflow[3:2]
_101764_                 INVx1    spare_u_tap_b0_y_u6_0_inv    10.30  4.23     b0_x overflow[3]
_109528_                 INVx1    spare_grid10_inv             5.53   0.34     b1_y overflow[3]
_122320_                 NAND2x1  spare_u_tap_b1_y_u6_1_nand2  13.41  1.27     b1_y overflow[3:2]
_126012_                 AOI22x1  spare_u_tap_b1_y_u6_1_aoi22  22.58  0.45     b1_y with mask
_126013_                 NOR2x1   spare_u_tap_b1_y_u6_1_nor2   5.44   3.64     b1_y D
_110718_                 INVx1    spare_u_tap_b0_y_u6_1_inv    6.99   3.96     b0_y overflow[1]
_109979_                 INVx1    spare_u_tap_b1_y_u6_1_inv    5.61   0.83     b1_y overflow[1]
_123231_                 NAND2x1  spare_grid10_nand2           8.26   0.69     b1_y overflow[1:0]
_085406_                 AO21x1   spare_grid14_ao21            8.43   12.18    read_value[5]
_100574_                 INVx1    spare_u_tap_b1_y_u6_2_inv    17.93  5.37     b1_y valid
_100587_                 INVx1    spare_grid20_inv             3.23   7.00     b0_x valid
_100579_                 INVx1    spare_u_tap_b1_x_u6_2_inv    11.07  5.35     b1_x valid
_068372_                 INVx1    spare_u_tap_b0_x_u6_0_inv    19.97  2.27     b1_x update_taken
_100567_                 OAI22x1  spare_u_tap_b0_x_u6_0_oai22  38.81  1.73     b1 flags taken
_100568_                 NOR2x1   spare_u_tap_b0_x_u6_0_nor2   8.00   0.48     any flag (low)
_118324_                 AO21x1   spare_u_tap_b0_x_u6_0_ao21   11.45  12.54    set or reset
_118325_                 INVx1    spare_grid19_inv             12.66  4.26     STATUS[5] D
_100592_                 INVx1    spare_grid30_inv             35.84  19.60    b0_y valid
_118323_                 AO21x1   spare_grid19_ao21            7.20   11.50    hold unless cleared
_068523_                 INVx1    spare_u_tap_b1_x_u6_0_inv    21.88  26.66    b1_y update_taken
_068030_                 INVx1    spare_grid24_inv             35.47  24.31    b0_x update_taken
_100566_                 OAI22x1  spare_u_tap_b0_x_u6_1_oai22  35.46  7.91     b0 flags taken
_068217_                 INVx1    spare_grid18_inv             35.54  35.44    b0_y update_taken
_082016_                 INVx1    spare_grid14_inv             16.10  0.79     STATUS[5] read
=======================  =======  ===========================  =====  =======  ===========================

Spares used: 5 SDFHx1, 20 INVx1, 8 NAND2x1, 5 NOR2x1, 4 AOI22x1, 3 AO21x1 and
2 OAI22x1, of 104 spare flops and 52 of each gate. Eleven cells are more than
10 um from a load. Most of that is the floorplan: the flags of four tap units
meet in the register unit 20 to 45 um away, b0_y's mask and valid are 40 um
from its overflow flags, and the update_taken inverters go where the nearer
inverters were taken by later paths.

Timing of the new ends
----------------------

New ends are the five flops' D, ``read_data[5]`` behind the moved load, and the
five scan inputs that the bound flops' QN drive. Before routing they were timed
on placement estimates, and after routing on the router's extraction. Slack in
ps, worst over the ends in each row:

=========================  ==============  ==============  ==============  ==============
Ends                       SS func setup   FF func hold    SS shift hold   FF shift hold
=========================  ==============  ==============  ==============  ==============
Flop D, estimated          +18.51          +42.88          +89.49          +42.88
Flop D, extracted          +21.85 (b0_y)   +41.87          +87.13          +41.87
read_data[5], estimated    +21.08          +76.74          +166.76         +76.74
read_data[5], extracted    +42.49          +69.67          +152.69         +69.67
Scan inputs, extracted     +400.03         +26.44          +62.59          +26.44
=========================  ==============  ==============  ==============  ==============

The four tap flags read +21.85 (b0_y), +42.35 (b0_x), +44.53 (b1_y) and
+46.06 ps (b1_x) of setup at SS, and STATUS[5] +96.70 ps. No new end is under
the 10 ps hold margin, so no spare delay cell was put in. The other ends of
the block did not move:

=================  =====================  =====================
Worst other end    Base                   After the ECO
=================  =====================  =====================
SS setup           +11.26 ps              +11.26 ps
SS hold            +23.12 ps              +23.11 ps
FF hold            +10.37 ps              +10.37 ps
Shift FF hold      +10.37 ps              +10.37 ps
=================  =====================  =====================

::

   METAL ECO: after routing, 0 new ends fail setup and 0 are under the hold margin of 10 ps
   METAL ECO: cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 105 hold_cells 0
   METAL ECO: shapes on M8 and M9: 41 before, 41 after, unchanged

Routing and frozen figures
--------------------------

- 105 nets were routed again: the new nets, the base nets that gained loads,
  the tie nets of the bound spares, the moved net and the revision bit. No
  other net's wire changed. Router DRC 0.
- The rerouted nets use M2 to M7 (817, 459, 176, 102, 21 and 4 wire shapes).
  The 41 shapes on M8 and M9, all of the power grid, are the same before and
  after. That run counted the grid's stripes only; the check now counts its
  vias to M8 and M9 as well (501 shapes, see Checks of the stage on bad input).
- Every instance keeps its master, place, orientation and status: 0 added,
  removed, resized or moved. Fill was not touched.

Function
--------

The ECO netlist was compared with the patched synthesis by
``scripts/metal_eco_check.py``: every register's next state and every output over 2,048
random states, half of them drawn mostly low or mostly high so that word
decodes (register addresses) are met. 6,103 next states, 5 of them on bound
spare flops, and 114 outputs agree. Four names that both netlists use carry
another value in the layout (``u_err_in.tap_mu[5]``, ``[7]``, ``[15]`` and
``u_regs.adapt_copy[1]``), on the base as well: repair left those names on the
far side of an inverter pair that it added. The stage therefore takes a base
net by name only when its driver is the base's on the base's inputs, and from
its loads otherwise. That was seen on a trial plan that named
``u_regs.adapt_copy[1]``, which was taken from its loads as ``net2867``.

The check was seen to fail on the same netlist with the two mask inputs of
b0_x's AOI22 swapped (``u_tap_b0_x.saturated_u6`` differs), and on the base
netlist (the five flags and ``read_data[8]``, the revision bit, differ). The
stage was seen to fail on a plan with an AND2 in place of a NOR2:

::

   [ERROR FLW-0822] METAL ECO: plan gate _100568_ is AND2x2, a type that no spare cell has

Equivalence by the project's own check
--------------------------------------

The project's own equivalence check proves the 1.4 netlist, chains stitched and ``scan_en`` held
at 0, equal to the patched RTL (``make metal1-equiv-own``). It first ended without an answer with
either set of synthesis hints. With the patched synthesis's hints, 6,098 of its 6,103 register
instances are in the 1.4 netlist. The five new registers sit in spare flops that keep the spares'
names (``spare_grid19_flop0`` holds ``u_regs.status_saturated``), so they found no partner, the
point ``u_regs.read_data[5]`` stayed undecided and no register relation was found. With the
base's hints, ``read_data[5]`` and ``read_data[8]`` (revision bit 0) stayed undecided, because the
base differs from the 1.4 RTL there. Polarity was not the cause: both syntheses put every register
on QN.

The check now renames those five registers in its copy of the hints, from the ECO stage's
bindings file.

========  ============================================  ====================================================  ==========
Run       Hints                                         Result                                                Time
========  ============================================  ====================================================  ==========
before    patched synthesis                             no answer, ``read_data[5]`` undecided, 5 unpaired     103 s
before    base synthesis                                no answer, ``read_data[5]`` and ``[8]`` undecided     167 s
after     patched synthesis, spare names from bindings  EQUIVALENT, 1,622 of 1,622 points                     21 to 24 s
========  ============================================  ====================================================  ==========

On copies of the netlist, putting the revision tie back gave a difference at ``reg_rdata[8]``.
Changing one bound NAND2 to a NOR2, or tying the D pin of the ``status_saturated`` flop low,
ended without an answer, which fails the target as well. A bindings file that is missing, or
that names a flop with no register in the hints, stops the check. The 1.3 base is proved by the
same check unchanged (``make spare-equiv``, 26 s, 1,622 of 1,622 points), so the 12 compare points
of ``u_phase.base_product`` that sign-off's own RTL check leaves to random runs are proved for
1.3 and 1.4 as for 1.0 to 1.2.

How the binding got here
------------------------

The first binding took the nearest spare to the centre of the pins. On the routed base before its hold round and on an earlier
1.3 candidate it failed setup at the tap flags, because the overflow flags
have only 13 to 45 ps of setup slack on their own paths.

=====================================================  ==========================
Step (development runs on earlier databases)           Worst tap flag, SS setup
=====================================================  ==========================
Nearest spare to the centre of the pins                -92.96 ps
Slack-weighted places, own inverters on late flags     -18.54 ps
Latest paths first, refinement, inverter inputs taken  -3.31 ps
Weights as a continuous function of slack              +8.09 ps
=====================================================  ==========================

In the refinement runs a flop that moved kept the QN net of the spare it left;
the connection check that the stage now runs stopped on it.

Trial-2 and the 1.4 database
----------------------------

Trial-1 put 11 of 52 bound cells more than 10 um from a load, so the spare
plan and the patch were changed by rule (run record "Spare base and trial
ECO", section Candidates) and the base was built again as spare-3, whose
sign-off parasitics the stage now reads. Trial metal1-trial-2 on spare-3
kept every new end clear, but took 22 ps from an existing U6 end: it bound a
spare inverter 13 um from b0_x's ``overflow_u5[3]``, which the U6 word is
timed through, while the layout's own inverter on that flag had 43.8 ps of
slack and was passed over at the 60 ps reuse bound. With the bound at 30 ps
the stage reuses 15 layout inverters, and that run (metal1-3, ``make
metal1``) is the 1.4 database.

=====================================  ===============  ===============  ===============
Item                                   metal1-trial-1   metal1-trial-2   metal1-3
=====================================  ===============  ===============  ===============
Base                                   spare-2          spare-3          spare-3
Base parasitics                        router's         sign-off's       sign-off's
Plan gates (after reuse)               50 (42)          55 (49)          55 (40)
Spares bound                           47               54               45
Cells over 10 um from a load           11               11               9
New ends, worst SS setup               +21.85           +21.79           +11.63
New ends, worst hold (four scenes)     +26.44           +25.25           +17.17
Other ends, worst SS setup, extracted  +11.26           -10.10           +3.86
Nets routed again                      105              116              104
Cells added, removed, moved, resized   0                0                0
M8 and M9 shapes                       unchanged        unchanged        unchanged
=====================================  ===============  ===============  ===============

Slack is in ps, after routing, on the router's extraction. The base alone
reads +12.34 ps of setup at SS on sign-off's parasitics and +6.66 ps on the
router's. The nine cells of metal1-3 that sit more than 10 um from a load are
the flag flops of b0_y and b1_y and STATUS[5] (14 to 26 um), and gates of the
tap flags' way into the register unit: the flags of four tap units meet there
20 to 45 um from the units, a distance that clusters cannot shorten.

The new ends of metal1-3, worst of each kind, in ps, before routing (on
placement estimates of the new wires over sign-off's parasitics of the base)
and after (on the router's extraction). The shift scenes' setup is over
9,300 ps and left out.

=========================  =========  ========  ========  ==============  ==============
Ends (metal1-3)            SS setup   SS hold   FF hold   shift SS hold   shift FF hold
=========================  =========  ========  ========  ==============  ==============
Flop D, estimated          +12.80     +88.93    +38.19    +88.93          +38.19
Flop D, extracted          +11.63     +92.70    +42.09    +92.70          +42.09
read_data[5], estimated    +181.60    +134.34   +65.86    +134.34         +65.86
read_data[5], extracted    +209.01    +125.77   +61.81    +125.77         +61.81
Scan inputs, estimated     +425.17    +43.21    +16.91    +43.21          +16.91
Scan inputs, extracted     +430.81    +43.84    +17.17    +43.84          +17.17
=========================  =========  ========  ========  ==============  ==============

The rerouted nets of metal1-3 use M2 to M7 (940, 530, 168, 71, 20 and 5 wire
shapes). Sign-off's frozen check of the recorded run (metal1-rec) found the
ports, pins, pin order, outline, base layers, clock tree and the layers V7,
M8, V8 and M9 unchanged, and gives 104 nets rerouted, 0 cells resized or
moved, and one cell added and one removed. The DEF components of the base
and of 1.4 are the same 83,070 names and masters, and the base-layer check
finds every cell in its place. The cell added and the cell removed are the
two ties of revision bit 0 (see Sign-off's cell count).

Sign-off's cell count
---------------------

Sign-off counts added and removed cells on netlists that it writes from the
start and final layouts, and a cell with no connected pin is left out of that
count. We compared the connected instances of the 1.3 DEF (``spare_eco``) and
the 1.4 DEF, that is every component with at least one signal pin on a net.
Each side has 48,137 of the 83,070 components, and the two sets differ in the
two ties of revision bit 0, which the revision change swaps:

==============================================  ========  ================  ================
Instance                                        Master    1.3               1.4
==============================================  ========  ================  ================
``u_regs.u_revision.g_bit[0].g_low.u_tie``      TIELOx1   L on ``_08643_``  open
``spare_revision0_tie``                         TIEHIx1   open              H on ``_08643_``
==============================================  ========  ================  ================

The start and final netlists in sign-off's frozen folder of the recorded run
show the same swap:

::

   start  TIEHIx1_ASAP7_75t_L spare_revision0_tie ();
   start  TIELOx1_ASAP7_75t_L \u_regs.u_revision.g_bit[0].g_low.u_tie  (.L(_08643_));
   final  TIEHIx1_ASAP7_75t_L spare_revision0_tie (.H(_08643_));
   final  TIELOx1_ASAP7_75t_L \u_regs.u_revision.g_bit[0].g_low.u_tie  ();

Sign-off therefore counts ``spare_revision0_tie`` as added and the TIELO of
bit 0 as removed. Both cells keep their master and place in the DEF, and the
34,933 cells with no connected pin in each of sign-off's netlists differ in
these two names alone. The figures come from the open tie of the pair, and 1.4 adds, removes
and moves no cell.

Checks of the stage on bad input
--------------------------------

At its end the stage compares every instance and every shape on M8 and M9
with the state that it took before the edit, and stops without writing a
database if a cell was added, removed, resized or moved (FLW-848) or a shape
on M8 or M9 changed (FLW-849). These checks are in
``flow/metal_eco_changes.tcl``, which the stage sources, so that
``scripts/metal_eco_check_faults.sh`` runs the same procedures on the 1.4
database. It takes the start state, changes the block in memory as a bad
edit would, and checks it. The script passes only if the database as it is
passes and each fault stops with its own error (``make metal1-eco-faults``,
about 6 s).

=======  =========================================================  ====  ========
Case     Change after the start state                               Exit  Error
=======  =========================================================  ====  ========
none     none                                                       0     none
moved    ``spare_grid19_flop0`` one site (54 nm) to the right       1     FLW-0848
m8       VDD's M8 stripe at y = 84.88 um, 1 um shorter at its end   1     FLW-0849
=======  =========================================================  ====  ========

::

   fault: spare_grid19_flop0 moved from 69822 53460 to 69876 53460, one site
   [INFO FLW-0844] METAL ECO: moved spare_grid19_flop0
   [INFO FLW-0846] METAL ECO: cells_added 0 cells_removed 0 cells_resized 0 cells_moved 1 nets_rerouted 0
   [INFO FLW-0847] METAL ECO: shapes on M8 and M9: 501 before, 501 after, unchanged
   [ERROR FLW-0848] METAL ECO: cells were added, removed, resized or moved

   fault: M8 stripe of VDD at 1512 84080 132516 85680 cut back to 131516 at its right end
   [INFO FLW-0846] METAL ECO: cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 0
   [INFO FLW-0847] METAL ECO: shapes on M8 and M9: 501 before, 501 after, CHANGED
   [ERROR FLW-0849] METAL ECO: wires on M8 or M9 changed

The first version of the M8 and M9 check held the grid's 41 stripes but
not its 460 block vias (``via7_8`` and ``via8_9``), which have no tech via.
It now takes the block via where there is no tech via, and counts 501
shapes. The lines above are from that version.

The script itself was seen to fail once. With the move test weakened in a
copy of the check file (place and orientation both had to differ), it
reported ``moved: NOT as expected`` and exited 1.

Moving the checks into their own file changed no result. The stage was run
again on the same base, plan and parasitics into a scratch folder (4 threads
against the 8 of metal1-3), and its FLW lines, report, bindings, SDC and
extraction equal those of metal1-3. The flow's final report step on its
``6_1_fill.odb`` wrote a ``6_final.def`` byte for byte equal to the 1.4 one
(sha256 8bbf2b7a...), and the same ``6_final.v`` and ``6_final.spef``.

Open
----

- Trial-1 timed the base on the router's extraction; trial-2 and metal1-3
  read sign-off's own SS and FF extraction of the finished base.
- On spare-2, spare inverters were short near the tap units (each tap cone
  takes up to six and its three dense clusters held three), and the status
  group's clusters sat between the two halves of ``read_data``. spare-3 has
  four clusters a U6 group and the status registers as a group of their own.
- Nine cells of the 1.4 database sit more than 10 um from a load, against
  the plan's aim of about 10 um (see Trial-2 and the 1.4 database).
- The cones are the patched synthesis's. A cone mapped for this layout (NOR2 on
  each overflow pair and OAI22 with NAND2 of valid and mask) would put two
  gates behind the overflow flags instead of four.
