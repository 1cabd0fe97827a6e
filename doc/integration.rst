Ronaldsay-FEQ integration notes
===============================

Ronaldsay-FEQ is delivered as one flat ASAP7 hard macro, the top module
``feq``. The chip places 64 of them per line, one per 128-bin share of the
equalizer. Each slice sits between the FFT block on its west side and the
IFFT block on its east side, takes error bins and the phase slope from the
north and has its register port on the south edge.

The block has passed the whole sign-off in both modes (run signoff-2 in the
run records). The figures below come from that run unless stated.

Outline and layers
------------------

The outline is a 1.4:1 rectangle with its long side east-west, fixed at RTL
freeze at 63% utilization of the synthesized cells and macros. The die is
134.028 x 95.85 um and the core 131.004 x 93.69 um. The derivation is in the
specification (Floorplan).

The block uses M1 to M7 for signals and M8 and M9 for its supply straps,
which also carry its supply pins (VDD, VSS). The chip routes no signals
across the block.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Side
     - Pins
     - Neighbour
   * - West
     - ``fft_valid``, ``fft_start``, ``fft_x_i``, ``fft_x_q``, ``fft_y_i``,
       ``fft_y_q`` (82 pins)
     - FFT
   * - East
     - ``ifft_valid``, ``ifft_x_i``, ``ifft_x_q``, ``ifft_y_i``,
       ``ifft_y_q`` (81 pins)
     - IFFT
   * - North
     - ``err_`` and ``slope_`` (83 pins)
     - Error FFT and timing recovery, from the far side of the die
   * - South
     - ``reg_``, ``scan_``, ``core_clk`` at the centre, ``cfg_clk``,
       ``core_rst_n``, ``cfg_rst_n`` (116 pins)
     - Host, test, clock and reset distribution

Buses are lane-major along their edge. The exact pin positions and order are
given by the pin order file, which the flow writes and the chip must follow.
The ports are defined in the Ronaldsay-FEQ interface.

Clocks
------

* ``core_clk`` runs at 678 ps (1.475 GHz) and enters at the centre of the
  south edge. The block builds its clock tree from that pin, with clock gates
  only at the leaves.
* ``cfg_clk`` runs at 5 ns and is asynchronous to ``core_clk``. It clocks
  only the register port.
* In scan shift both clocks must come from one tester source at 10 ns.

The block's port budgets count from the mean arrival of its clock at the
port registers. The chip must therefore balance its ``core_clk`` to the
neighbours against the block's insertion delay:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk`` mean arrival
     - 301.8 ps
     - 210.9 ps
     - 160.0 ps
   * - ``cfg_clk`` mean arrival
     - 298.5 ps
     - 209.9 ps
     - 159.1 ps

These figures count from a BUFx2 driving the clock pin, as the budgets
assume. From the pin itself, with a sharp edge, the mean arrival of
``core_clk`` is 263.6 ps at SS. The views give the figure at each corner.

The ``cfg_clk`` tree is delayed at its root to match ``core_clk``, because
both clocks come from one source in scan shift.

Port timing
-----------

These are the budgets the block is built to, outside the block, with a
BUFx2 driver and a 4 fF load assumed at each port.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Ports
     - Outside the block
     - Clock
   * - ``fft_`` in
     - 305 ps (45%)
     - ``core_clk``
   * - ``err_``, ``slope_`` in
     - 373 ps (55%)
     - ``core_clk``
   * - ``ifft_`` out
     - 271 ps (40%)
     - ``core_clk``
   * - ``reg_`` in and out
     - 2.5 ns
     - ``cfg_clk``

The minimum delay outside is 0 for all of them.

Streams
-------

The bin and error streams have no backpressure. The chip must deliver each
error block exactly 192 ``core_clk`` cycles after its input block started,
and a new slope at least 4 cycles before the first block that is to use it.
Anything else is dropped and flagged in STATUS, as the interface says.

Resets
------

Both resets are active low and asynchronous at the pin, and each is
synchronized inside the block. Either can be applied alone.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Reset
     - Minimum length
     - Condition
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - ``core_clk`` and ``cfg_clk`` running
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - ``cfg_clk`` and ``core_clk`` running

Neither reset clears the taps. After power-up the host must load a preset
over the register port before it enables adaptation or uses the output.

Register port
-------------

The host drives the register port on ``cfg_clk`` with the four-phase
handshake of the interface. It raises ``reg_req`` with the other request
signals held, waits for ``reg_ack``, drops ``reg_req`` and waits for
``reg_ack`` to fall before the next request. A register access is
acknowledged within 16 ``cfg_clk`` cycles, and a tap read can take up to
130 ``core_clk`` cycles longer. A preset is 512 tap writes.

Power
-----

The static IR drop inside the block is held to 3% of the supply on each
rail, from its supply pins to its cells, and measures 1.34% on VDD and 1.50%
on VSS, fed over the twelve M9 straps of each net. The drop of the chip's
grid to those pins comes on top, so the chip budgets it separately. The
block takes 108 mW at TT on the sustained workload, 61 mW of it in the
register files, whose power is the kit's Liberty figure plus an estimated
1.8 mW each. With ``core_clk`` running and no valid input, the standard
cells take 3.17% of their workload power.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` as shift enable, all on the south edge. ``scan_en`` must
be held low in functional operation, and both resets high while the chains
shift. The chains invert along their length,
and chain 15 holds the ``cfg_clk`` flops followed by ``core_clk`` flops. The
chain order file lists the flops of each chain in order.

Hand-off views
--------------

``make views`` builds these from the routed database into ``build/views``.
Each Liberty corner is written in a session of its own, from constraints
without a driving cell on the clock port.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Layout of the block. The platform has no layout for the SRAMs, so
       their cells stay empty.
   * - LEF
     - Abstract with pins, obstructions and supply pins
   * - Liberty
     - Timing models at SS, TT and FF
   * - Netlist and SPEF
     - Final netlist, and extracted parasitics at each corner
   * - SDC
     - The sign-off constraints of ``func`` and ``shift`` as they stand. They
       source the sign-off command's port-budget helper and take the corner
       from ``SIGNOFF_ROLE`` (``slow``, ``typical`` or ``fast``).
   * - Insertion delay
     - At each corner, the register that the port budgets count from, with its
       early and late clock arrival and the mean over all registers, from the
       clock pin with no driver
   * - Pin order
     - Pin positions and order on each edge
   * - Scan chains
     - Chain order, flop by flop (``scan_chains.txt`` of the flow)

The SRAMs inside the block have a typical timing view only, derated for the
slow and fast corners. Any timing figure in the Liberty views that passes
through an SRAM is therefore an estimate.

The Liberty views carry the block's on-chip variation in their setup and
hold checks but not in their clock-to-output arcs. The chip must apply its
cell derate to the block's arcs, as the block's own constraints do (0.95 early,
1.05 late), or the outputs come out about 20 ps optimistic at SS.

``make views-check`` reads the views back in a small top at each corner and
compares the slack of each port group with the flat block. The method and
the figures are in the run records (Hand-off views read back).
