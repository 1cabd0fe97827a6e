Spare base and trial ECO
========================

Release 1.3 lays out the 1.525 GHz grade again with spare clusters and the
revision field (specification, section Spare cells and revision field). It
is built by the grade's flow with the spare step added after the first
placement, and closed by the grade's ECO round from sign-off's parasitics.
Before the base was frozen, the change of release 1.4 was run on each
candidate as a trial of the spare plan.

::

   make spare            # synthesis, layout, sign-off parasitics, ECO round
   make metal1           # the 1.4 ECO stage on the finished base

The spare step
--------------

The step (``flow/spares.tcl``) runs where the chains are stitched. It takes
the plain first placement, puts one cluster on each point of a 15 um grid
that is clear of the macros and their halos, finds the register groups by
name and puts clusters at the centres of equal parts of each group, puts a
tie of the other polarity beside each revision tie, legalizes every cell
once and fixes the spares. The chains are stitched afterwards, so the spare
flops join them by place.

::

   [INFO FLW-0964] Revision field: 8 tie pairs, the widest 0.270 um apart.
   [INFO FLW-0962] Spares: 61 clusters (34 on the grid, 27 beside register groups) and 8 revision ties, 114.2 um2.
   [INFO FLW-0944] Scan: 6214 flops in 16 chains of 388 to 389, 87 on cfg_clk, scan_en tree of 397 buffers in 3 levels.

Candidates
----------

spare-1 had the RTL's clock gates in RVT, as releases 1.0 to 1.2 have them.
After the ECO round six setup ends failed at SS, five of them the enables
of the north port's clock gates in the error unit:

::

   u_err_in.u_port_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  784.30  798.12  -13.82 (VIOLATED)
   u_err_in.g_field_gate[3].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  802.54  814.05  -11.52 (VIOLATED)

The enable comes from ``err_valid`` through the input buffer and one OR
gate, 73 ps after the 373 ps budget. The tree put two buffer levels under
the port gate where the grade has one, so the gate is clocked 36 ps earlier
than in the grade, and the field gates were placed 12 um further from the
north edge. The RVT gate's enable setup is 57 ps at SS, the LVT gate's 42.
The base's RTL patch therefore takes the LVT clock gate, the flow's first
threshold voltage as for flops and clock buffers, and spare-2 met setup
with +16.1 ps at SS on sign-off's parasitics before its ECO round.

spare-2 passed every sign-off check but the record (setup +13.46 ps, hold
+10.35 ps). Trial metal1-trial-1 on it met timing on every new end but bound
11 of 52 cells more than 10 um from a load (run record "Release 1.4 metal
ECO", section Binding). Three causes were in the plan and the patch:

- Each tap unit's cone needs up to six inverters and two NAND2, and its
  three dense clusters hold three of each.
- The status clusters sat at the centre of the status and read-data
  registers together, between the two halves of ``read_data`` and 12 um or
  more from the status registers.
- Synthesis merged the flags of two tap units into one OAI22, which then had
  to sit between the units.

spare-3 changes the plan by rule, not by net: each register group takes
one dense cluster for every 20 flops and at least three (four for each U6
group, which now counts its mask, index and valid registers, five for the
output registers), and the status and read-data registers are groups of
their own. The 1.4 patch keeps each tap unit's flag as a net, so the units'
flags meet only in the register unit.

============================  ========  ========  ========
Item                          spare-1   spare-2   spare-3
============================  ========  ========  ========
Clusters, grid and dense      34 + 18   34 + 18   34 + 27
Spare area (um2)              97.4      97.4      114.2
Clock gates                   RVT       LVT       LVT
Setup, SS, after ECO round    -13.82    +11.26    +6.66
Hold, worst scene, after      +10.17    +10.35    +9.73
============================  ========  ========  ========

The setup and hold rows are the ECO round's own timing after routing, on the
router's extraction, which reads setup about 6 ps lower than sign-off on
these databases.

Trials
------

Trial metal1-trial-2 on spare-3 kept every new end clear, but took 22 ps
from an existing U6 end through a spare wired 13 um from an overflow flag. That was the ECO stage's
choice, not the plan's: with the stage reusing the layout's inverter on that
flag, run metal1-3 met setup on every end (+3.9 ps after routing on the
router's extraction, +9.3 ps at sign-off) and the 10 ps hold margin on every
new end. Nine of its 45 bound cells sit more than 10 um from a load, against
the aim of about 10 um. They carry the four tap units' flags into the
register unit, which lies 20 to 45 um from the units, and no cluster
placement by rule shortens that. The base was frozen as spare-3 with this
outcome recorded (run record "Release 1.4 metal ECO").

Freeze
------

spare-3 was recorded (``signoff run signoff/feq_spare.toml --record``):

::

   SIGNOFF PASS feq_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================  ===============================================
Item                          spare-rec
============================  ===============================================
Setup, func SS                +12.63 ps
Hold, func and shift FF       +9.507 ps, ``reg_wdata[0]`` to
                              ``u_reg_port.core_data[0]``
Port skew, SS                 6.4 ps (``core_clk``), 4.3 ps (``cfg_clk``)
Cell area (sign-off)          7,056.4 um2, 114.2 of them spares
Power, TT workload            112.2 mW (62.8 mW register files, estimate)
IR drop VDD / VSS             1.64 / 1.66%
Idle ratio                    3.97%
SLVT share                    12.41% of 48,198 standard cells (862 spares)
Spare report                  61 clusters complete, tied and chained, 1.64%
                              of the function's cell area
============================  ===============================================

The own checks (X check on the RTL and the routed netlist, scan shift and
its three faulty chain files, idle ratio, SLVT share, route report, spare
report and its failing case) and the views with their read-back in both
modes passed on this database (``make spare-own-checks``,
``make spare-views-check``). The floorplan check counts 6,214 chained flops
and the six reset synchronizers, and fails on a placed design with one flop
outside every chain (``make spare-check-floorplan``).

Open
----

- Hold at FF is +9.507 ps on the register port's ``reg_wdata[0]``, 0.49 ps
  under the flow's margin of 10 ps, with positive slack. The ECO round's
  worst hold after its own routing was +9.73 ps, on another end.
- Nine cells of the 1.4 change sit more than 10 um from a load (above).
