Routed runs at RTL freeze
=========================

These runs took the design from the last RTL changes to the frozen outline and the first
whole sign-off without a miss in the design's own checks. Each went from synthesis to the
ECO stage in 3.5 to 4.5 minutes at 8 threads.

RTL changes
-----------

Two RTL changes came from a failing test and a report, and the RTL was frozen after them
(review rows S4 and S5).

- The resets run failed on a register read acknowledged just before a core reset, which
  returned 0. The core took the still-raised request in reset and after it, reloading its
  read-data holding register while the port sampled it. The core now takes no request in
  reset, and after a reset only once it has seen the request low. The port withdraws a
  request that meets the core reset and raises it again.
- The err_valid port clock gate failed its gating check by 5 to 17 ps in every earlier
  routed run, because the gate of 84 registers was clocked about 170 ps ahead of them. Each
  of the two input ports now has four data gates and one control gate (116 gates in all).

Synthesis of the frozen RTL gives 39,061 cells (6,088 registers) and 5,661.1 um2 of cells
before scan, as the floorplan step measures them.

Runs
----

rtl-f
  The frozen RTL on the old outline (131.814 x 94.23 um, 62.2%). The ECO stage found no
  failing end (setup +13.8 ps, hold +9.5 ps with extracted parasitics) and stopped on a
  ``return`` at the script's top level; it now ends with ``exit``. A whole sign-off of this
  database failed three checks: crossings (the acknowledge synchronizer's first stage fed
  the lockup latch of chain 15), ir (tap macros 4.09% on VDD, 3.68% on VSS) and slack in
  shift (cfg_clk to core_clk hold -107 ps, reset removal -20 ps).

frz-1
  The outline fixed at 63% of the frozen cells (131.004 x 93.69 um). The router left
  1,197 violations, all at the edge pins of the four delay macros on M4::

      558 at x 42 M4    538 at x 25 M4    65 at x 25 M5

  The delay macros had moved from 26.082 um (483 sites) to 25.920 um (480 sites). On an
  even site count an M3 track (offset 9 nm, pitch 36 nm) runs over each 24 nm pin stub, and
  the router reaches the pin from below next to the M4 supply bars. Every clean placement
  so far had stood on an odd site count, so the macro script now rounds to one.

frz-2
  Odd site counts: 0 router violations, setup +12.8 ps, hold +9.5 ps.

frz-3
  Chain 15's cfg_clk part no longer ends on a synchronizer's first stage. Buffers at the
  cfg_clk root delay its tree towards core_clk's, since shift clocks both from one source::

      cfg_clk mean arrival 140.4 ps before core_clk's, 0 root buffers.
      ...
      cfg_clk mean arrival -2.3 ps before core_clk's, 9 root buffers.

  Shift hold then failed the other way, core_clk to cfg_clk, by 5.4 ps at FF and 1.9 ps
  at TT. The macro grid gained M5 at 1.35 um and two M7 pairs over each macro. VDD met the
  drop limit and VSS reached 3.43%, at the centre of u_tap_b1_y, 5.6 um from its nearest M9
  ground strap.

frz-4
  The root buffers stop within 20 ps of core_clk's arrival without passing it (8 buffers,
  14.0 ps left): all 39 slack items pass.

frz-5
  M8 and M9 at 10.8 um instead of 21.6 um. Slack, power and ir pass, and a whole sign-off
  of this database passed. The SLVT share, though, was 27.41% against the 25% limit. The
  repair before detailed routing had found one failing end and then resized 8,890 cells,
  6,247 of them to another threshold voltage (frz-4 had 15.14% SLVT, with 1,230 such swaps
  at that step)::

      [INFO RSZ-0094] Found 1 endpoints with setup violations.
      [INFO RSZ-0051] Resized 8890 instances: 2476 up, 0 up match, 167 down, 6247 VT

frz-6
  The global-route step gets no SLVT cell (``set_dont_use``). SLVT falls to 11.72%, the
  router leaves no violation, and the ECO stage finds no failing end. This is the
  database of the whole sign-off signoff-2.

Results
-------

==========================  ===========  ===========  ===========  ===========  ===========  ===========
Item                        rtl-f        frz-2        frz-3        frz-4        frz-5        frz-6
==========================  ===========  ===========  ===========  ===========  ===========  ===========
Core, um                    131.8x94.2   131.0x93.7   131.0x93.7   131.0x93.7   131.0x93.7   131.0x93.7
Router violations           0            0            0            0            0            0
Flow setup WNS, ps          +13.8        +12.8        +13.8        +10.3        +21.6        +8.5
Flow hold WNS, ps           +9.5         +9.5         +7.5         +7.9         +8.2         +9.2
Sign-off setup WNS, ps      +11.1        ..           ..           +16.0        +22.7        +13.2
Sign-off shift hold, ps     -107.4       ..           -5.4         +1.0         +0.7         +0.14
Static drop VDD / VSS, %    4.09 / 3.68  ..           pass / 3.43  ..           1.46 / 1.58  1.34 / 1.50
SLVT share, %               ..           ..           15.64        15.14        27.41        11.72
Instances (with fill)       ..           ..           83,132       83,540       82,548       82,823
Routed utilization          ..           ..           72.4%        72.3%        73.1%        73.0%
==========================  ===========  ===========  ===========  ===========  ===========  ===========

Figures marked ``..`` were not measured on that run.

Not checked here
----------------

- The shift hold margin is below 1 ps at the fast corner. It passes, but an ECO that
  touches the cfg_clk tree or the register port needs that check again.
- The macro power in the drop analysis is the register files' Liberty power on the
  workload plus the planned 1.8 mW; the models are estimates, as sign-off notes.
