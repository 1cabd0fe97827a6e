Memory setup checks scaled, releases 1.0 to 1.7
===============================================

The memory macros (``fakeregfile_64x64`` and ``fakeregfile_128x64``, and the
single-port ``fakeram7_128x64`` of 1.6 and 1.7) have a typical view only, with
a flat 50 ps setup and hold check on every input. The constraints of the 678 ps
releases scaled their read delay by corner and left the checks typical. The
1.525 GHz grade's constraints scale the setup check by the same late ratio
(design review row G8). The sign-off modes of 1.0, 1.1, 1.5, 1.6 and 1.7 now
read ``constraints/feq_memory_checks.sdc`` after their own file, which adds::

   set_timing_derate -late $sram_late -cell_check $sram_cells

so the setup check is 71.5 ps at SS and 55 ps at FF. Hold keeps 50 ps. The
layouts of these releases are not laid out again: their flow and synthesis
constraints are unchanged, and the DEFs built in this session are byte-equal
to the record runs (1.1 ``e10e9f06``, 1.5 ``6f195305``, 1.6 ``cb47ef1a``, 1.7
``3bdd9f76``).

Runs
----

Runs mslack-1.0, mslack-1.1, mslack-1.5, mslack-1.6 and mslack-1.7 are sign-off's
slack and constraint checks on each routed database, with parasitics extracted
afresh::

   signoff run signoff/feq_eco1.toml --only slack,sdc -j 4 --out build/scaled/feq_eco1

and the same for ``feq``, ``feq_compact``, ``feq_sram`` and ``feq_sram2``, two
or three at a time. Each took 10 to 12 minutes, most of it the constraint check.
The memory-input figures are read from sign-off's own timing tables
(``timing/MODE/CORNER/sta.tsv``) by ``scripts/memory_slack.py``, which takes the
table's macro pins and the worst end among them. ``make memory-slack-LEVEL``
runs the slack check alone and the reader in one step.

Results
-------

Setup at SS in ``func``, with the checks scaled, and the record runs' figure
with them typical:

=======  ==========  =========================  ================  ===============================================
Release  Run         Worst setup, memory input  Worst setup, all  Worst memory-input end, from
=======  ==========  =========================  ================  ===============================================
1.0      mslack-1.0  +4.17 ps                   +4.17 ps          ``u_tap_b1_x`` ``wdata_in[34]``, ``u_regs.host_unit[0]``
1.1      mslack-1.1  +3.72 ps                   +3.72 ps          ``u_tap_b1_x`` ``wdata_in[34]``, ``u_regs.host_unit[0]``
1.5      mslack-1.5  +9.70 ps                   +9.70 ps          ``u_tap_b0_y`` ``wmask_in[23]``, ``u_regs.host_unit[0]``
1.6      mslack-1.6  +16.21 ps                  +13.60 ps         ``u_tap_b1_x`` ``wdata_in[13]``, ``u_regs.host_unit[1]``
1.7      mslack-1.7  -1.62 ps                   -1.62 ps          ``u_delay_l1.u_half0`` ``wd_in[4]``, ``u_err_in.lane_u0[1]``
=======  ==========  =========================  ================  ===============================================

The record runs' worst setup was +13.24 ps (1.0), +13.24 ps (1.1), +18.09 ps
(1.5), +13.60 ps (1.6) and +19.02 ps (1.7). Each memory-input end loses 21.5 ps,
so the order of the ends at the memories does not change. Hold is unchanged:
the hold check keeps its typical value, and the worst hold ends at FF are the
record runs' (+7.34, +7.26, +9.84, +10.08 and +10.16 ps in the shift mode or
``func``).

Release 1.7 fails the slack check by 1.62 ps. Its worst end is the write data
of a delay-line SRAM, whose selection between the waiting and the new write
follows the half that the error path reads (``u_err_in.lane_u0``). On the same
placement 1.6 reads +61.30 ps at that end, so the 63 ps come from 1.7's clock
tree and the steps after it; the arrival at the SRAM clock pins was not split
out. 1.7 is signed off with
the checks typical at its release commit, and it stays as it is: release 1.8
carries the fix, laid out to the scaled checks (run record "Release 1.8
closure").

Release 1.2 to 1.4, the 656 ps grade and its spare base, have scaled their
setup checks since 1.2 and are not affected.

Record
------

``runs/signoff.csv`` holds each release's main figures, which sign-off's
record check compares within 2% of the period (13.56 ps of slack). The setup
figures of 1.0, 1.1, 1.5 and 1.7 were renewed by runs of the slack check with
``--record`` (``signoff run signoff/feq.toml --only slack --record``); 1.6's
worst end is not at a memory and its figure is unchanged.
