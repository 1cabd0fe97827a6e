Ronaldsay-FEQ specification
===========================

Ronaldsay-FEQ is one slice of the adaptive 2x2 frequency-domain equalizer in
a 75 GBd coherent optical DSP. The DSP places 64 slices per line, and each
slice owns a 128-bin share of every 8,192-bin overlap-save block. The slice
takes LANES = 2 bins a cycle from the FFT, rotates both polarizations by the
timing phase, applies the 2x2 butterfly with taps from SRAM and sends the
result to the IFFT. Error bins come back three blocks later and adapt the
taps. A block share takes 128 / LANES = 64 cycles.

We harden the slice as one flat ASAP7 macro. Everything on ``core_clk`` is
timed at 678 ps (1.475 GHz) at SS, 0.63 V, 100 C. The ports, registers and
their rules are in the Ronaldsay-FEQ interface.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top module, sign-off level
     - ``feq``
   * - Clocks
     - ``core_clk`` (678 ps), ``cfg_clk`` (5 ns, asynchronous)
   * - Resets
     - ``core_rst_n``, ``cfg_rst_n``, active low
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
   * - Port prefixes
     - ``fft_`` west, ``ifft_`` east, ``err_`` and ``slope_`` north,
       ``reg_`` and ``scan_`` south

LANES is a parameter of the top. Only LANES = 2 is built, and elaboration
stops on any other value.

Units
-----

One module a file. The table follows the data.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Instances
     - Contents
   * - ``feq_bin_in``
     - 1
     - West port registers, block framing, bin counter, slot counter,
       framing checks
   * - ``feq_phase``
     - 1
     - Slope capture, start phases and step for each lane, one 29-bit phase
       accumulator a lane
   * - ``feq_sincos``
     - 1 a lane
     - Quadrant fold, quarter-wave table, cos and sin registered
   * - ``feq_rotator``
     - 1 a lane
     - Two complex multiplies (X and Y), rounding and saturation
   * - ``feq_delay_buf``
     - 1 a lane
     - Two delay-buffer macros, write of rotated bins, read for the update
   * - ``feq_tap_unit``
     - 4 (bank x polarization)
     - One tap macro, butterfly (``feq_butterfly``), gradient
       (``feq_gradient``), saturating add and write-back, host tap access
   * - ``feq_err_in``
     - 1
     - North port registers, matching of error blocks to input blocks,
       drop counting
   * - ``feq_bin_out``
     - 1
     - East port registers
   * - ``feq_regs``
     - 1
     - Core-domain registers and tap-window decode
   * - ``feq_reg_port``
     - 1
     - ``cfg_clk`` side of the register port and the crossing into
       ``core_clk``
   * - Wrappers
     -
     - ``feq_sram_tap``, ``feq_sram_delay``, ``feq_clock_gate``,
       ``feq_sync``, ``feq_reset_sync``

Each lane has ten complex multipliers: two in the rotator and eight in its
two tap units (four forward, four update). That is 80 real multipliers,
which are most of the logic. The plan estimated 40,000 to 60,000 synthesized
cells and about 85,000 placed instances. The frozen RTL synthesizes to 39,053
cells as the sign-off command counts them (6,088 registers, 116 clock gates), and the routed block holds 46,754
placed cells of 6,840.3 um2 after scan, clock tree and repair, not counting
fill, decap and tap cells (runs closure-1 and release-1, as the sign-off
command measures them). With fill, decap and tap cells the layout has 82,863 instances. LANES is at
the top of its range, so the size is what the function needs.

Arithmetic
----------

All arithmetic is in integers and bit-exact. A reference model implements
this section and produces the test vectors.

Rounding and saturation:

* rnd_n(v) = floor((v + 2^(n-1) - s) / 2^n), with s = 1 for v < 0 and 0
  otherwise. This is round to nearest with ties away from zero. rnd_0(v) = v.
* sat10 and sat16 saturate to the two's complement range of 10 and 16 bits.

Phase. The signed bin index k is {SLICE[5:0], j[6:0]} read as a 13-bit two's
complement number, where j = 2t + l is the bin within the share. The phase p
is bits [28:20] of the 29-bit product ``slope_value`` x k, a 9-bit two's
complement fraction of a turn. The product always fits, because
2^15 x 2^12 = 2^27. One slope LSB is 2^-29 turn per bin, which is a timing
offset of 2^-16 sample. Full scale is half a sample, a quarter turn at the
band edge.

In hardware each lane keeps a 29-bit accumulator. At ``fft_start`` it loads
the start phase slope x (base + l), with base = {SLICE, 7'b0} as a signed
number, and on each further cycle of the block it adds the step
LANES x slope. The product fits in 29 bits, so the wrapping sum equals it.

Table. T[i] = round(2047 sin(2 pi i / 512)) for i = 0..127 (no exact ties
occur), and T[128] = 2047 stands for sin(pi/2), which the table lacks. The
quadrant q = p[8:7] and index i = p[6:0] select cos and sin:

==  ============  ============
q   cos           sin
==  ============  ============
0   T[128 - i]    T[i]
1   -T[i]         T[128 - i]
2   -T[128 - i]   -T[i]
3   T[i]          -T[128 - i]
==  ============  ============

Rotation. For X = X.i + j X.q:

* Xr.i = sat10(rnd_11(X.i c - X.q s))
* Xr.q = sat10(rnd_11(X.i s + X.q c))

and the same for Y. With rotate_en = 0 the phase is forced to 0 (c = 2047,
s = 0), which returns any 10-bit X unchanged.

Butterfly. Taps are 16-bit I/Q with unity at 2^14. The upper 12 bits
h = H >>> 4 (unity 2^10) multiply. Complex products are summed at full
precision before the rounding:

* Xo = sat10(rnd_10(h_xx Xr + h_xy Yr))
* Yo = sat10(rnd_10(h_yx Xr + h_yy Yr))

Update. For p in {x, y} and Q in {X, Y}:

* H_pQ = sat16(H_pQ + rnd_mu(E_p conj(Q_r)))
* E conj(Q) = (E.i Q.i + E.q Q.q) + j (E.q Q.i - E.i Q.q)

E is the 8-bit error bin, Q_r the rotated input bin (10 bits) of the matched
block and the same bin, and mu = 0..15. Real and imaginary parts are rounded
and saturated separately. The product's LSB is one tap LSB.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Step
     - Operands
     - Full-width result
   * - Rotation
     - 10 x 12 bits, two products
     - 23 bits, 12 after rnd_11
   * - Butterfly
     - 12 x 10 bits, four products
     - 24 bits, 14 after rnd_10
   * - Gradient
     - 8 x 10 bits, two products
     - 19 bits before rnd_mu
   * - Tap add
     - 16 + 19 bits
     - 20 bits before sat16

Pipeline
--------

Cycle 0 is the cycle in which a bin is on the ``fft_`` ports. Each stage
ends with a register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - F0
     - West port registers, bin counter and framing, phase of each lane's
       bin
   * - F1
     - Table lookup to cos and sin, bins delayed
   * - F2
     - Rotation partial products (Booth) compressed to carry-save. Tap
       read address at the macro, read at the end of the cycle
   * - F3
     - Add, round and saturate to Xr and Yr. Tap word registered beside the
       macro, with the same-edge write bypass
   * - F4
     - Butterfly partial products of four products an output (42 rows),
       compressed to about 6
   * - F5
     - Compressed to carry-save with the rounding row
   * - F6
     - Add, round, saturate
   * - F7
     - East port register

The bin is on the ``ifft_`` ports in cycle 8. Rotated bins are written into
the delay buffer a few cycles after they arrive.

For the update, cycle 0 is the cycle in which an error bin is on the
``err_`` ports.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - U0
     - North port registers
   * - U1
     - Delay-buffer read address from the matched block's slot and the bin,
       read at the end of the cycle
   * - U2
     - Rotated bins registered beside the macro, error bins and mu aligned.
       The tap read that serves the update is at the end of this cycle
   * - U3
     - E conj(Q_r) partial products (Booth) compressed to carry-save
   * - U4
     - Add
   * - U5
     - Shift by mu, rounded to nearest with ties away from zero
   * - U6
     - Saturating add to H, write data, enable and mask registered
   * - U7
     - Macro write at the end of the cycle

Release 1.1 adds a hold of each output row's updates (interface, section
Row holds). The error unit keeps, for each row, whether the row has been
held since the open error block started. It marks each update with that at
U0 and with the hold of U1, and a marked update loses its tap valid at U2
for that row's tap units, so it reads but never writes or counts. From U3
on, each tap unit ends its row's updates in flight while the row is held,
as it does for adapt_en.

The forward read of an input bin and the update's tap read fall on the same
edge (the end of cycle 2) for an input bin and an error bin that are on
their ports in the same cycle. In steady state error bin j of block n
arrives with input bin j of block n + 3, so one read serves both. The H that
U6 adds to is that read, registered in cycle 3 and delayed two more
registers. When the forward path is idle the update reads by itself, and
when it reads another bin the error bin is dropped.

Two updates of one bin never overlap. Matched error blocks start at least
64 cycles apart, and an update spans cycles 2 to 7 from its tap read to its
write-back, so the next update of a bin always reads the value that the
previous one wrote. The only writer that can land inside that window is the
host, which the tap unit handles by masking (interface, section Shared
resources).

The rotation and the butterfly are two serial complex multiplies with
rounding, and both latency bounds are fixed by the chip's gradient loop. We
split each multiply tree over two stages (partial products to carry-save,
then the final add), and the butterfly sum over three, to fit the stage
budget below. Both paths take 8 cycles against 10.

Memories
--------

All eight macros are fakeregfile macros of the platform (1R1W, separate read
and write clocks, bit write mask). Each sits behind a wrapper. We write the
macros' simulation models ourselves, because the platform's model has the
wrong ports. The memories are banked by bin[0], so at LANES = 2 bank b
serves lane b.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 40

   * - Macros
     - Size (um)
     - Bank
     - Word and address
   * - 4 x ``fakeregfile_64x64``
     - 8.36 x 28.0
     - bin[0] x polarization p
     - [63:48] H_px.I, [47:32] H_px.Q, [31:16] H_py.I, [15:0] H_py.Q,
       address bin[6:1]
   * - 4 x ``fakeregfile_128x64``
     - 8.36 x 33.6
     - bin[0] x half bin[6]
     - [39:30] Xr.i, [29:20] Xr.q, [19:10] Yr.i, [9:0] Yr.q, [63:40]
       masked off, address {slot[1:0], bin[5:1]}

Tap unit (b, x) holds Hxx and Hxy and produces lane b's Xo. Tap unit (b, y)
holds Hyx and Hyy and produces Yo. The four tap macros hold 128 bins x 4
taps x 32 bits, which is exactly their 16 kbit. The delay buffer holds four
slots of 128 rotated bins at 40 bits, in 20 kbit of the 32 kbit built.

Four slots hold the blocks in flight. Block n is written into its slot as it
arrives and read when its errors arrive 192 cycles later, while block n + 3
is being written into another slot. The slot counter advances only when a
block completes its 64 cycles, so a cut block's slot is reused by the next
block.

The wrappers clock each macro with ``core_clk`` through a clock gate enabled
by its read or write enable, so SRAM clocks stop when idle. The tap wrapper
compares the read and write addresses at each edge and, when they are equal,
returns the written bits from a register. We do this because the read and
write clocks are gated separately and the macro would otherwise have to
resolve the race. The delay buffer does not read and write one address at
one edge, so its wrapper has no bypass. Memory contents are never reset.

Delay buffer on one port
^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.6 (``feq_sram``) is for a memory set with no two-port register file
of the delay buffer's size. Its four delay macros are the kit's single-port
SRAM ``fakeram7_128x64`` (one address, ``ce_in`` and ``we_in``, 16.72 x 21.6
um), which reads or writes one word at an edge. The tap macros stay as they
are, because each is read at the end of cycle 2 and written at the end of
cycle 7 for the same bin. Function, registers, latencies and clock are release
1.1's.

* Each lane still has two macros, now split by the lane index's bit 0
  (bin[1]) with address {slot[1:0], index[5:1]}. The write of an input bin
  from cycle c lands at the edge that ends cycle c + 4, and the read for an
  error bin from cycle e at the edge that ends cycle e + 1. With blocks back
  to back these are bins j - 3 and j, on different halves.
* At each edge a half serves the read if one is due on it, else the lane's
  waiting write if that is for this half, else the new write from F3. A new
  write whose half is taken waits in a one-entry queue of the lane (half,
  address, 40 bits of data and an open mark). Reads never wait.
* A write carries an open mark while its block is still open. The cut of a
  block is seen in the cycle after it (STATUS.framing's register), when the
  cut block's last three bins are in F1 to F3. Those writes and a waiting
  write with the open mark are squashed. The 64th bin of a block clears the
  mark of every write in flight. A cut block is never matched and its slot is
  rewritten by the next block, so no squashed write is ever read. The bins of
  a cut block still go out to the IFFT.
* A core reset clears the marks and the queue, and every write enable is low
  during the reset, as in release 1.1 (in release 1.8 from the edge at which
  the core enters reset, section Memory writes at a core reset). The writes
  dropped belong to blocks whose error blocks are unmatched after the reset.
* Each macro has one clock gate, enabled by its read or write, with the test
  enable on ``scan_en``. Data bits 63:40 are written as zeros and not read.

The queue needs one entry because of two properties of legal traffic.

* Reads on one half are at least two edges apart. Reads come only from
  matched error blocks. Within one, error bins are on consecutive cycles with
  consecutive indices, since ``err_valid`` low closes the block, so
  consecutive reads alternate halves. Matched error blocks start at least 64
  cycles apart, because their input blocks completed. When the earlier one
  ran all 64 bins its last read (index 63, half 1) may be followed at the
  next edge by index 0 on half 0. When it closed early at index k below 63,
  the next read is at least 64 - k edges later. Unmatched error blocks read
  nothing.
* Writes that survive the squash land on one half at least two edges apart.
  Within a block the bins are on consecutive cycles with consecutive indices.
  A completed block ends on index 63 (half 1) and the next starts on index 0
  (half 0). When a block is cut in cycle y, every write of it from cycle y - 3
  on is squashed, so its last write lands by the edge that ends cycle y and
  the next block's first write lands at the end of cycle y + 4 or later.

If a write to half h waits at edge t, h was read at t. At t + 1 half h is not
read and no other write to h arrives, so the waiting write leaves. A new write
at t + 1 is for the other half and enters the queue only if that half is read
at t + 1, as the old entry leaves. Two writes never wait at once, because an
edge has one read a lane. So the queue holds at most one write, and a write
lands at most one edge late. Without the squash, ``fft_valid`` and
``fft_start`` in every cycle during the matched reads of three earlier
complete blocks send every write to half 0 and the queue would grow by one
entry every two edges (94 entries a lane by the end of the reads).

No read needs a write that is still waiting. Bin j of matched block n, which
started in cycle s, is written at the end of cycle s + j + 4, or s + j + 5
after a wait, and read at the end of cycle s + 193 + j. Its slot is written
again only by the fourth completed block after it, more than 60 cycles after
the read (interface, section Shared resources), and a write that waits one
edge does not change that. Two writes to one address are on one half and
land in their order, because a waiting write leaves before any later write to
its half.

The bench checks of release 1.6 follow the delay buffer at its macros. A
probe bound into each SRAM posts its accesses to a model of the delay buffer
bound into the top, which works from the design's ports as this section gives
it, since the mutant runs read the design flat and keep only the top, the
macros and the cells. The checks fail on a queue overflow, on a write that
lands later than the policy allows, on a read of an address whose write is
waiting, on a write that lands after a newer write to its address or after
its block was cut, and on read data that differ from a two-port shadow
written at c + 4. The reset checks of the same bench cover all eight macros
and the new gates (section Verification).

Clocking
--------

``core_clk`` enters at the centre of the south edge. Leaf-level clock gates
(ICG cells behind ``feq_clock_gate``, test enable on ``scan_en``) gate each
pipeline register group by the valid of its stage, computed one cycle early
in a register beside the gate. The port registers (F0, U0 and the slope
capture) have no earlier valid, so their gates take the pin's valid
directly. Each gate's enable is its stage enable OR the domain's
synchronized reset, so a reset reaches all gated flops.

No gate sits near the clock root. Its insertion delay would land on the
port paths and on the broadcast registers that feed all multipliers, which
are the paths with the least room. The SRAM clocks are gated by their
enables and hang on the register tree, not on a separate tree, so they
arrive with the registers around them.

The registers that fan out to all multipliers (stage valid, block start,
mu, adapt_en, and in release 1.1 the row holds) are cloned in the RTL, one
copy per tap unit and per lane, with keep attributes. Placed timing decides where more copies are needed.
The clones are in the RTL, so equivalence sees them on both sides.

``cfg_clk`` clocks only the register port side and its synchronizers, a few
hundred flops placed by the south pins.

Resets and crossings
--------------------

Each domain has a reset synchronizer (``feq_reset_sync``: two flops,
asynchronous assertion, synchronous release). All other flops have a
synchronous reset, because the kit's scan flops have no asynchronous reset.
Control registers are reset and data registers are not. The behaviour of
each reset and the derivation of the minimum lengths (8 ``core_clk`` and
4 ``cfg_clk`` cycles) are in the interface, section Resets.

The only data crossing is the register port:

* The request flop on the ``cfg_clk`` side passes a two-flop synchronizer
  (``feq_sync``) into ``core_clk``. Address, data and direction are held
  stable while the request is up and are read only after the synchronized
  request.
* The core's acknowledge passes a two-flop synchronizer back, then two plain
  ``cfg_clk`` flops. The read data wait in a core-side holding register,
  which is not reset, and are taken once the delayed acknowledge is seen.
* The register port has a separate view of ``core_rst_n``. A synchronizer with
  asynchronous assertion only catches the pulse. Two plain ``cfg_clk``
  flops follow it, and only their output feeds the handshake, so the
  request and acknowledge flops always decide on the same value. The extra
  two flops on the acknowledge keep it aligned with this view.
* When the port sees the view asserted it withdraws its request, and raises
  it again once the view has released and the acknowledge is low. The core
  side abandons a pending request when its synchronized request falls, and
  raises its acknowledge only while the request is up.

Crossing paths are bounded by the specification's maximum delay of 678 ps,
with hold not checked on them.

Scan
----

The design has 16 mux-D scan chains, stitched by location after the first
global placement. Chains 0 to 14 hold ``core_clk`` flops. Chain 15 holds the
``cfg_clk`` flops first, then ``core_clk`` flops behind a lockup latch
(DLLx1 on ``cfg_clk``), so that all chains can have the same length. The
longest chain is at most 5% longer than the shortest.

* In ``shift`` both clocks run at 10 ns from one tester source, so the hop
  from ``cfg_clk`` to ``core_clk`` flops in chain 15 is synchronous. The
  latch holds the data for half a cycle, which covers the skew between the
  two trees.
* The clock gates take ``scan_en`` as test enable, so all flops shift.
* ``scan_en`` is driven through a buffer tree.
* The kit's scan flop has only an inverted output, so data invert along a
  chain. The scan shift simulation accounts for it.
* The reset synchronizer flops are not scanned, and no chain ends on the
  first flop of a synchronizer.
* ``scan_out`` stands in the RTL tied low and is rewired by the stitching.

Floorplan
---------

The core is a 1.4:1 rectangle with its long side east-west, sized for 63%
utilization of the synthesized cells and macros. The die adds a uniform
margin for the pins. The outline is fixed at RTL freeze.

* A_core = (A_cells + A_macros) / 0.63
* width = sqrt(1.4 A_core), height = sqrt(A_core / 1.4)

The macros take 4 x 8.36 x 28.0 + 4 x 8.36 x 33.6 = 2,060 um2. The plan's
estimate of 9,000 um2 of cells gave about 157 x 112 um. The synthesis of the
frozen RTL gives 5,661.1 um2 of cells before scan (39,061 cells), as the
floorplan step measures them, and fixes the outline:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - A_core
     - (5,661.1 + 2,059.9) / 0.63 = 12,256 um2
   * - Core height
     - sqrt(12,256 / 1.4) = 93.56 um, 347 rows of 0.27 um = 93.69 um
   * - Core width
     - 1.4 x 93.56 = 130.99 um, 2,426 sites of 0.054 um = 131.004 um
   * - Margins
     - 1.512 um east and west, 1.08 um north and south (ratio 1.4)
   * - Die
     - 134.028 x 95.85 um (1.398:1)
   * - Utilization at the floorplan
     - 7,721.0 / 12,273.8 = 62.9%

The limits hold this outline as two goals, a die area of 12,846 to 12,847
um2 and a width to height ratio of 1.39 to 1.41. The die measures 12,846.6
um2 and 1.398.

Scan flops, the clock tree and timing repair add area after the floorplan,
so the routed utilization is higher (run table).

::

                  north: err_, slope_ pins and their registers
   +-----------------------------------------------------------------+
   | lane 0: in regs, phase, sincos, rotator | tap unit 0x | tap 0y |o|
   |                     [D0a][D0b]          |   [T0x][T0y]         |u|
   | W: fft_ pins        [D1a][D1b]          |   [T1x][T1y]         |t| E: ifft_ pins
   | lane 1: in regs, phase, sincos, rotator | tap unit 1x | tap 1y | |
   |     register port, crossing, scan, core_clk at the centre        |
   +-----------------------------------------------------------------+
                  south: reg_, scan_, clock and reset pins

* Each lane is a horizontal band running west to east, lane 0 north and
  lane 1 south, mirrored about the centre line.
* The eight macros sit on the centre line as two 2 x 2 groups, delay
  buffers west of the tap memories. Lane 0 (bank 0) takes the north row of
  each group and lane 1 the south row.
* The macros' pins are all on one edge (west in R0, on M4). Each pair stands
  back to back, R0 on the west and MY on the east, so its pins face the
  logic on either side. Tap unit x sits west of its tap macro and unit y
  east of it.
* Rows narrower than 14 um beside a macro get no well taps, so we leave no
  such slivers. The pin edges keep room for about five hold buffers an
  input.
* Port registers sit within a few microns of their pins, with no logic
  between pin and register.
* The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 at 10.8 um,
  and M8 and M9 straps at 10.8 um that carry the block's supply pins. Over
  each macro, M5 straps at 1.35 um cross its M4 supply bars and two M7 pairs
  join them to M8, because a register file draws several milliwatts through
  those thin bars. Signals use M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Side
     - Pins
     - Count
   * - West
     - ``fft_valid``, ``fft_start``, four 20-bit bin buses
     - 82
   * - East
     - ``ifft_valid``, four 20-bit bin buses
     - 81
   * - North
     - ``err_valid``, ``err_start``, four 16-bit error buses,
       ``slope_valid``, ``slope_value``
     - 83
   * - South
     - ``reg_`` (79), ``scan_`` (33), ``core_clk`` at the centre,
       ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - 116

Buses are in lane-major order along their edge. Each edge has more than
1 um a pin at the estimated outline. Macro placement, pins and the grid are
scripts that find their objects by query, and we refine this picture at
placement from the congestion map and the worst paths.

Compact outline
^^^^^^^^^^^^^^^

Release 1.5 (``feq_compact``) lays the release 1.1 block out again from the
synthesis of the 1.1 RTL in a smaller outline, since a line places 64 slices
and each square micron of the slice counts 64 times. The core is sized by the
same rule at a higher starting utilization of the frozen synthesis (7,721.0
um2 of cells and macros), with 1.0's margins. The limits allow 70% to 67%, a
die of 11,580 to 12,078 um2, and a ratio of 1.39 to 1.41.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 10 10

   * - Start
     - Core (sites x rows)
     - Core (um)
     - Die (um)
     - Die um2
     - Saving
   * - 63% (1.0)
     - 2,426 x 347
     - 131.004 x 93.69
     - 134.028 x 95.85
     - 12,846.6
     - 
   * - 70%
     - 2,301 x 329
     - 124.254 x 88.83
     - 127.278 x 90.99
     - 11,581.0
     - 9.85%
   * - 68.5%
     - 2,326 x 332
     - 125.604 x 89.64
     - 128.628 x 91.80
     - 11,808.1
     - 8.08%
   * - 67%
     - 2,352 x 336
     - 127.008 x 90.72
     - 130.032 x 92.88
     - 12,077.4
     - 5.99%

The outline was chosen by a trial through placement, the clock tree and
global route (run record "Compact outline trial"). The 70% row passed with no
global-route overflow and a placed WNS of -36.9 ps, and is fixed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - A_core
     - 7,721.0 / 0.70 = 11,030 um2
   * - Core height
     - sqrt(11,030 / 1.4) = 88.76 um, 329 rows of 0.27 um = 88.83 um
   * - Core width
     - 1.4 x 88.76 = 124.27 um, 2,301 sites of 0.054 um = 124.254 um
   * - Margins
     - 1.512 um east and west, 1.08 um north and south, as 1.0
   * - Die
     - 127.278 x 90.99 um (1.399:1), 11,581.0 um2, 9.85% below 1.0
   * - Utilization at the floorplan
     - 70.2% for the 1.1 synthesis (5,691.2 um2 of cells)
   * - Rows outside the macros and halos
     - 8,242 um2 against 9,478 um2 in 1.0, 83.8% full with 1.1's cells,
       taps and repair (72.9% in 1.0)

The floorplan keeps 1.0's arrangement (lanes as bands, the two 2 x 2 macro
groups on the centre line, tap units beside their macros, port registers at
their pins). The macro script of 1.5 places the groups from the core's edges
by the rows left beside them (20.57 um west of the delay buffers and 16.87 um
east of the tap macros), then moves each group to the odd site within 2.7 um
whose pin faces stand farthest from the core's M5 straps. The rows are then
22.19 um west, 43.76 um between the groups and 16.22 um east, and every pin
face stands 2.43 um from a strap (1.7 to 3.0 um in 1.0). The delay group
keeps 1.0's phase against the core's M6 straps, so that its densest pins
meet those straps as 1.0's do, and its south edge is at 12.96 um. Above and
below the tap group 14.04 um and 14.39 um of rows remain (16.20 um and
17.09 um in 1.0), and 6.63 um and 9.72 um above and below the delay group.
The pins keep 1.1's edges and
their order on each edge, and their places follow the shorter edges. The
grid has 1.0's layers and pitches. After the clock tree, a clock gate whose
enable reads under 20 ps at SS takes the LVT gate of the same footprint,
because the RTL keeps 1.1's RVT gates and repair may not change a gate.

Single-port SRAM outline
^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.6 (``feq_sram``) is sized by 1.0's rule, 63% starting utilization
of its frozen synthesis at 1.4:1 with 1.0's margins. The kit's SRAM is larger
than the register file it replaces (361.2 against 280.9 um2), so the die is
5.3% above 1.1's. The limits allow a die of 13,300 to 14,050 um2 and a ratio
of 1.39 to 1.41.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Frozen synthesis
     - 5,779.4 um2 of cells (39,946, the write queues in), and 4 x 8.36 x
       28.0 + 4 x 16.72 x 21.6 = 2,380.9 um2 of macros, 8,160.3 um2 in all
   * - A_core
     - 8,160.3 / 0.63 = 12,952.9 um2
   * - Core height
     - sqrt(12,952.9 / 1.4) = 96.187 um, 356 rows of 0.27 um = 96.12 um
   * - Core width
     - 1.4 x 96.187 = 134.66 um, 2,494 sites of 0.054 um = 134.676 um
   * - Margins
     - 1.512 um east and west, 1.08 um north and south, as 1.0
   * - Die
     - 137.70 x 98.28 um (1.401:1), 13,533.2 um2, 5.3% above 1.1

The SRAM is 16.72 um wide and 21.6 um tall, with its 138 signal pins on M4
along the west face and its supply bars on M4 running east-west. It stands
only in R0 or MY, because rotated its bars would run beside the M5 straps
that must cross them. Each lane's pair stands back to back, the half 0 macro
in R0 with its pins towards the rotators and the half 1 macro in MY with its
pins towards the tap units, so the group is 33.44 um wide. The two rows
cannot abut: at 21.6 um the upper macro's ``rd_out[0]`` lies 0.048 um from
the lower macro's M4 blockage, which left two M4 spacing violations in the
first route. The rows are 23.76 um apart, the next 2.16 um step, with lane 1
below and lane 0 above.

The strips are derived for this core. The core leaves 75.88 um of rows
beside the two groups and their halos. The east strip keeps 1.5's 16.87 um
for the tap units and the ``ifft_`` registers, and the channel between the
groups keeps about 1.5's routed 43.76 um, where 1.5's trial found its
fullest rows. The west strip takes what is left, 14.76 um, because 1.5 found
it the least full and the delay group's rows above and below now lie in the
lanes' bands. The macro script places the groups from the core's edges by
the west and east strips, then moves each group to the site whose pin faces
stand farthest from the M5 straps, so the rows are 16.47 um west, 43.56 um
between the groups and 15.84 um east, with the pin faces 2.13 um (delay
group) and 2.43 um (tap group) from a strap. With the rows 23.76 um apart the two rows
cannot meet the M6 straps in one phase, so the script takes the place within
three 2.16 um steps of the centre line that puts the fewest connected pins
under M6 strap pairs (66 pins, the lower row at 1.0's phase of 0.567 um).
The grid is 1.0's with the SRAM added to the macro grid. The pins keep 1.1's
edges and order, and the LVT clock-gate step after the tree is 1.5's.

Clock tree of release 1.7
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.7 (``feq_sram2``) keeps 1.6's synthesis, floorplan, grid and placed
database and builds the clock tree again. The tree settings are 1.0's
(``-max_skew 25``, clock wires estimated on M5), and only the tree hook and the
step after the tree differ.

- The SRAM clock pins are held off while the tree is built, as in 1.6, and
  their wrapper gates stay sinks of the register tree. The gates stand as x3
  cells while the tree is built and are sized to x8 when their pins are joined
  again. An x8 gate's clock pin is 5.56 fF, as much as twelve flops, and with
  twelve of them as sinks 1.6's tree was balanced two levels deeper.
- The register clock gates are sized from x1 to x3 of their threshold
  voltage. Behind x1 gates the tree eased its leaf slew aim to 45 ps and grew
  leaves of up to 64 registers.
- The gates that need LVT are swapped before the tree is built. They are
  chosen by ``make sram2-gate-rounds``: a tree is built from the placed
  database with the gates chosen so far, every RVT gate whose enable reads
  under 20 ps at SS joins the set, and the rounds stop when one adds none, at
  the third at most. The set only grows. The list is committed
  (``flow/sram2_lvt_gates.txt``) and CI checks that the rounds give it again.
- After the final tree, any RVT gate whose enable reads under 20 ps fails the
  stage. No gate is swapped after the tree, so no gate's registers move off
  the balanced arrival.

The rounds chose 10, 1 and 1 gates. The final tree has every register at
level 7 or 8, with two levels below each register gate as in 1.1. The run
record "Clock tree of release 1.6 beside 1.1, 1.2 and 1.5" gives the trace
and the tries, and "Release 1.7 closure" the routed figures.

Memory writes at a core reset, release 1.8
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.8 (``feq_sram3``) is release 1.7's block with one change to the
RTL: the write enables of the tap and delay-buffer memories, which are also
the enables of their write clock gates, come from flops alone.

- In releases 1.0 to 1.7 the core reset (``u_core_reset_sync``'s output,
  which rises as soon as ``core_rst_n`` falls) is a term of each tap unit's
  write enable and of the delay buffer's new and waiting writes. A fall just
  before the edge that ends a write cycle moves the enable inside the set-up
  window of the write gate's latch and of the macro's write enable. The
  macro can get a late or runt write clock and the word at the write address
  can take only some bits of the update. Nothing flags it, and a tap word so
  written stays until the host writes it again.
- In 1.8 that term is gone. The write sources (``valid_u6`` and
  ``host_write`` in the tap units, ``live_f3`` and the queue entry in the
  delay buffer) are cleared by the synchronous reset at the edge at which
  the core enters reset, so the enables change only just after ``core_clk``
  edges. A write whose enable is up at that edge is made whole there, and no
  memory is written at a later edge of the reset. The edge at which the core
  enters reset does not move.
- A delay-buffer word written at that edge belongs to a block whose error
  block is unmatched after the reset, as every word written before it.
- The read-data holding register and the register clock gates keep their
  reset terms.

The memories' setup checks are scaled by the late corner ratio of their read
delay (71.5 ps at SS) in the sign-off constraints of every 678 ps release,
by ``constraints/feq_memory_checks.sdc`` read after each mode's file, and
1.8 is laid out to them. The earlier layouts are not laid out again. Its floorplan, grid and clock tree settings are
1.7's. The tree is built on 1.8's own placement, so its LVT gates are chosen
again by ``make sram3-gate-rounds`` (``flow/sram3_lvt_gates.txt``). The run
record "Release 1.8 closure" gives the routed figures. Releases 1.9 to 1.11
make the same change on the lines with two-port delay memories (section
Reset ECO, releases 1.9 to 1.11).

Budgets
-------

Stage
^^^^^

The budget of one stage at SS, for a path between two scan flops:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Left
   * - Period
     -
     - 678
   * - Setup uncertainty
     - 20
     - 658
   * - Flop setup
     - 24
     - 634
   * - Clock skew
     - 15
     - 619
   * - Clock OCV
     - 10
     - 609
   * - Data OCV (divide by 1.05)
     -
     - 580
   * - Scan flop clock-to-output
     - 77
     - 503

That leaves about 503 ps of logic and wire a stage. One 10 x 12 multiply
fits, but a full multiply followed by an add tree does not. Four 12 x 10
products summed in one stage would take about 690 ps at SS in LVT, which is
why the butterfly spans F4 to F6.

Ports
^^^^^

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` in the constraints). The port registers sit on
ordinary leaves of the tree, within 30 ps of that mean, so the insertion
delay does not eat the budget but the spread does.

.. list-table::
   :header-rows: 1
   :widths: 28 18 30 12 12

   * - Ports
     - Outside
     - Inside, derivation
     - Inside
     - Worst leaf
   * - ``fft_`` in, west
     - 305 ps (45%)
     - (678 - 305 - 20 - 24) / 1.05
     - 313 ps
     - 283 ps
   * - ``err_``, ``slope_`` in, north
     - 373 ps (55%)
     - (678 - 373 - 20 - 24) / 1.05
     - 249 ps
     - 219 ps
   * - ``ifft_`` out, east
     - 271 ps (40%)
     - (678 - 271 - 20) / 1.05 - 77
     - 292 ps
     - 262 ps
   * - ``reg_`` in and out, south
     - 2.5 ns of 5 ns
     - on ``cfg_clk``
     - about 2.4 ns
     -
   * - ``scan_`` in ``func``
     - 50% of ``core_clk``
     - static in functional operation
     -
     -

"Inside" is what is left for the pin-to-register or register-to-pin wiring
and buffers, and "worst leaf" is that less the 30 ps spread. The minimum
delay outside is 0, so a port register clocked late needs that lateness plus
the 8 ps hold uncertainty from its input wiring, and repair adds hold
buffers there where needed. In ``shift`` each port has 40% of the 10 ns
period outside.

Memories
^^^^^^^^

The macros have one timing view only, typical (218 ps read, 50 ps setup and
hold). The constraints derate it by the kit's TT-to-corner ratio of a
flop's clock-to-output: 1.4 late at SS and 0.75 early at FF. Each figure
in this table rests on that view and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Path
     - Derivation
     - Budget
   * - Macro read at SS
     - 218 x 1.4
     - 305 ps
   * - Read to the register beside the macro
     - 609 - 305, for wire and its OCV
     - 304 ps
   * - Register to macro input (50 ps setup)
     - (678 - 20 - 50 - 15 - 10) / 1.05 - 77
     - 478 ps
   * - Macro read at FF
     - 218 x 0.75
     - 164 ps
   * - Hold at macro inputs
     - 50 ps at every corner
     - met by skew or buffers

With the read register placed beside the macro we expect about 200 ps of
the 304 ps to remain. At FF a registered macro input misses the 50 ps hold
by 20 to 30 ps. The transport stages into the macros have setup to spare,
so we clock the macros slightly early on them, or add hold buffers in the
room left at the pin edges.

IR drop
^^^^^^^

The static drop is at most 3% of the supply on each rail, VDD and VSS, at
the power of the sustained workload. Each SRAM is taken at 1.8 mW, 14.4 mW
for the eight, which is an estimate. The macros are fed by M5 straps
crossing their M4 supply pins. The standard-cell power comes from the first
routed power run. The 3% covers the drop inside the block from its supply
pins, and the chip's grid budgets its drop to those pins separately.

Vt
^^

* LVT for flops and the clock tree.
* SLVT only on critical paths, the rotator trees first, and at most 25% of
  cells.
* RVT where slack allows.

The SLVT share is measured on the final netlist.

Power
^^^^^

Idle standard-cell power, with ``core_clk`` running and all valids low,
must stay within 15% of the standard-cell power of the sustained workload.
Both figures are taken at the typical corner, as sign-off's power is, from
the testbench's activity (the ``idle`` and ``workload`` runs) on the routed
database.

* Leaf gating covers nearly every datapath flop.
* SRAM clocks stop with their enables.
* Counters stop when idle.

What remains in idle is the tree from the root to the leaf gates, the gates
themselves, the few ungated control flops and leakage. The tree above the
gates is the term we trade against keeping gates away from the root, so we
keep it shallow.

Latency
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Cycles
     - Bound
   * - Bins in to bins out
     - 8
     - 10
   * - Error bins in to tap written
     - 8
     - 10

Both are counted as the interface, section Latency, defines, and asserted
cycle-exact by the testbench on RTL and on the routed netlist.

Verification
------------

The reference model implements the Arithmetic section and writes the
vectors for the ``vectors`` run. The self-checking testbench is written
from this specification and the interface by an engineer other than the
RTL author, and computes its expected results itself.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Checks
   * - ``+test=workload``
     - Sustained back-to-back traffic with adaptation. Prints the
       throughput and bin latency figures and gives the power activity.
   * - ``+test=idle``
     - Clock running, valids low. Nothing comes out and registers keep
       their values.
   * - ``+test=update_latency``
     - The exact cycle at which an update becomes visible. Prints the
       update latency figure.
   * - ``+test=registers``
     - Each register bit, preset load and readback, tap reads during
       traffic and with a misframed stream.
   * - ``+test=host_update``
     - Host tap writes inside the update window, host and update writes in
       one cycle, host write on the edge of a forward read.
   * - ``+test=framing``
     - Cut blocks, gaps, unmatched error blocks, dropped error bins and
       their counts.
   * - ``+test=resets``
     - Each reset alone and both together at the minimum lengths, in each
       cycle of a register transfer, and the first access after each.
   * - ``+test=modes``
     - mu, adapt_en, rotate_en, SLICE and slope changes around block
       starts.
   * - ``+test=extremes``
     - Arithmetic extremes, tap saturation, slope steps of one LSB.
   * - ``+test=vectors``
     - Each output bin and the final taps against the reference model.
   * - ``+test=holds``
     - Release 1.1. Each row held while the other adapts, holds set and
       cleared in mid-block with updates in flight, holds set and cleared
       at the edge before a block start and at the start, block n's last
       updates straddling block n + 1's start, one CONTROL write changing
       adapt_en and a hold together, both rows held with drops, and holds
       across each reset.
   * - ``+test=hold_host``
     - Release 1.1. Host tap writes to a held row with an update of the bin
       in flight and at the edge of the masked write, host tap writes to
       the other, adapting row's tap memory displacing that row's update
       and counted, and host tap reads of a held row served by an update
       read and at the edge of a masked write.

Release 1.1's bench is the 1.0 bench with the two hold runs, and with two
1.0 expectations changed: ID, and the CONTROL read-back of the registers
run, which writes random ones into CONTROL[3:2] and now reads them back.

Release 1.4's bench adds STATUS.saturated to the same twelve runs, with a
model of the flag that is checked on every STATUS read:

* ``extremes``: a clip in each tap unit, in each tap, in I and in Q, high
  and low, each read before and after and cleared, sums that reach the
  limits without a clip, a clip in a held row and with adapt_en off, the
  write-1-to-clear and a write of 0, and clears aimed one cycle before, at
  and after the write edge;
* ``host_update``: a host write to each tap in each cycle of a clipping
  update (U2 to U7 among them), once with the clip in the host's tap and
  once in the other tap, and a write to another bin of the unit at the
  write edge;
* ``resets``: a register port reset with the flag set (kept) and a core
  reset (cleared), also against a clipping update in flight;
* ``workload`` and ``vectors``: the flag stays 0 through traffic without a
  clip, and is set at the end of the vectors, which clip eight tap writes.

The 1.4 workload draws mu from 7 to 9 instead of 5 to 9, so that its
traffic makes no clip and its final STATUS read stays exact. Its power
stimulus differs from the earlier releases' for that reason.

Release 1.6 runs release 1.1's bench unchanged as its main bench. Its second
bench (top ``feq_sram_tb``) drives the traffic that breaks the phase of the
two delay-buffer halves, with rotation off so that the port model knows the
data written. The checks of section Memories ("Delay buffer on one port")
and the reset checks are bound into every run of it, and into the 1.1
bench's ``resets``, ``framing`` and ``workload`` runs, where only the reset
rules and the order of writes are judged.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Traffic
   * - ``+test=gaps``
     - Odd and even gaps between complete blocks, with their matched error
       blocks.
   * - ``+test=cuts``
     - One-bin blocks in every cycle and runs of odd cuts without a gap,
       during the matched reads of three earlier complete blocks.
   * - ``+test=errors``
     - Unmatched and early-closed error blocks, and error starts inside
       open error blocks.
   * - ``+test=resets``
     - Core and register-port resets with a write waiting in the queue.
   * - ``+test=mixed``
     - All of the above drawn at random.

Each run prints the deepest queue occupancy reached (``FIGURE
sram_queue_depth``). A broken copy of the RTL for each check
(``tests/cases/sram_*.patch``) must fail with the check's own message.

Release 1.8 runs the same two benches with ``FEQ_EDGE_ENABLES`` defined.
The define adds a check on each memory macro's write enable and on the
enable of its write clock gate, 16 in all: either may change only in the time
step of a ``core_clk`` rising edge. It also lets a macro be written at the
edge at which the core enters reset, and at no later edge of the reset. The
``+test=phases`` run loads the taps, runs blocks back to back with every
error block matched and host tap writes among the updates, and drops the core
reset 36 times at random points of the cycle, each at least 5 ps from an
edge, rising again the same way after 9 to 12 edges. It fails unless at least
30 of the resets fall while a tap macro and a delay-buffer macro are being
written (``FIGURE sram_write_resets``). On the 1.6 and 1.7 sources it fails
on all 16 enables (``make sram3-bench-before``). Broken copies of the 1.8
sources (``tests/cases/sram3_*.patch``) put the reset term back in each write
enable or let a write through at the second edge of a reset, and each must
fail. The run keeps its blocks aligned with their error blocks, so no write
waits in the queue when its reset falls: the waiting-write cases are caught
by ``+test=resets``, whose resets fall at the falling edge of the clock.

Releases 1.9 to 1.11 have a bench of their own for the two-port memories,
``feq_write_tb`` with the checkers of ``tb/feq_write_checks.sv``, run with
``FEQ_EDGE_ENABLES``. The checks are 1.8's on the eight two-port macros and
their write clock gates, 16 enables in all, with the reset rules: a macro may
be written at the edge at which the core enters reset and at no later edge,
and not before a bin can reach it after the release. The ``+test=phases``
run is 1.8's on the two-port memories. ``+test=host`` sends no error block
and drops the core reset 24 times inside the cycle of a host tap write. Both
fail on the 1.1 and 1.4 sources on the edge checks (``make
write2-bench-before``), and broken copies of the 1.9 sources
(``tests/cases/write2_*.patch``) must each fail. The same checkers run under
the locked bench's ``resets``, ``framing`` and ``workload`` runs.

Release 1.1 ECO
---------------

Release 1.1 is made as a functional ECO on the routed 1.0 database, with
the least disturbance of a layout that is already signed off. The 1.0 RTL,
bench, model and scripts stay as they are, so that the build still makes
the 1.0 database. The RTL, model and bench changes are patches that the
build applies to a copy, and the ECO stage is a script on the 1.0 database
that applies the same logic change. Its sign-off configuration,
``feq_eco1``, takes the same locked limits.

The change needs ten flops. CONTROL.hold_x and hold_y are two, and each
tap unit takes its hold from a copy of its row's bit (four), clocked and
placed beside that unit's adapt_en copy. The error unit adds the held mark
of each row (two, on the north port gate's clock) and its U1 copy (two, on
the U1 gate's clock). Their load logic, the masking of the U2 tap valids,
the gating of the four adapt_en copies and the read-back of CONTROL and ID
take 36 gates, and a buffer beside the ``err_start`` input buffer keeps the
new load off that pin's critical net. That is 47 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ECO target
     - Bound
     - Reason
   * - Cells added
     - at most 60
     - 47 for the logic, and room for hold repair
   * - Cells removed, moved or resized
     - 0
     - Every 1.0 cell keeps its master and place. Fill around the new
       cells is taken out and placed again.
   * - Start database
     - release-1's
     - Its fingerprint must equal the committed one before the ECO runs.
   * - Ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - The ten new flops are the only added sinks of the clock tree.

New flops are scan flops on the leaf of their gated clock that is nearest to
the flop they sit beside, and each joins that flop's scan chain just ahead
of it. After the edit and again after routing, all four scenes (``func``
and ``shift`` at SS and FF) are timed with extracted parasitics, and every
end under the flow's 10 ps hold margin is repaired, as in the 1.0 ECO
stage.

Spare cells and revision field
------------------------------

Release 1.3 lays out the 1.525 GHz grade again as a base for metal-only
changes. Function, constraints, pins, pin order and outline are the grade's.
Two things are added: spare cells, so that a later logic change needs new
metal and via masks only, and a revision field that such a change can set.

The function revision is ID[15:8]. Each of its eight bits is a tie cell of
the kit behind the wrapper ``feq_revision``, and synthesis keeps them, so
the read-back logic of those bits is real logic in the netlist. Beside each
tie the layout places a tie of the other polarity with its output open.
Moving one bit's net from one tie to the other is a metal change. Release
1.3 reads 2 there, as 1.1 and 1.2 do.

A spare cluster holds one each of INVx1, NAND2x1, NOR2x1, AO21x1, AOI22x1,
OAI22x1, XOR2x2, XNOR2x2, BUFx2 and HB1xp67 (for hold), two scan flops
SDFHx1, a TIELOx1 and a TIEHIx1, all LVT. Every gate input and each flop's
data input is tied to the cluster's TIELO. The flops are clocked by the
ungated ``core_clk`` and stitched into the scan chains by place like every
other flop, with ``scan_en`` on their scan enable, so that a change rewires
only the data input and the five new flops of release 1.4 stay in full
scan. Gates and ties are ``dont_touch``, and every spare is fixed once
placed. The flops are left free for the clock tree builder, which takes them
as sinks.

The clusters are made after the first global placement and before the
chains are stitched, at legal sites:

* one on a 15 um grid over the standard-cell area, none under a macro or
  within its halo;
* one for every 20 flops of each of these register groups, and at least
  three, each at the centre of an equal part of the group's flops along its
  longer side: the U6 registers of each tap unit (``tap_u6``, ``mask_u6``,
  ``index_u6``, ``valid_u6``), the output registers (``ifft_*``), the status
  registers and the read-data registers of the register unit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Spare plan
     - Value
     - Reason
   * - Clusters on the grid
     - 34
     - 15 um pitch, the macros and halos left out
   * - Clusters beside register groups
     - 27
     - four a U6 group, five at the outputs, three each at the status and
       read-data registers, where status, control and update fixes land
   * - Spare area
     - 114.2 um2
     - under 2% of the function's cell area (1.6%)

Every size figure of the base and of later releases gives the spares apart
from the function's cells. The plan was checked against the first change
planned on it, release 1.4, by a trial before the base was frozen (run
record "Spare base and trial ECO").

The base also keeps a few nets by name that a later change would read: the
overflow of each U6 add (``overflow_u5``), the update's own write
(``update_taken``), the next U6 valid and mask (``valid_u6_next``,
``mask_u6_next``) in each tap unit, and the STATUS decode
(``status_selected``, ``status_write``) and read data (``register_data``)
in the register unit. They change no function.

Release 1.4 metal ECO
---------------------

Release 1.4 adds STATUS[5] ``saturated`` (see the interface, section
Registers) by metal and via edits on the routed 1.3 database alone. Its RTL
is a patch of the base's, written so that its registers are what spares can
build: in each tap unit one flop on the ungated core clock holds the OR over
its two taps of (tap written at U6 and its add saturated), and the register
unit ORs the four into the sticky bit and reads it through the STATUS read
value. The function revision becomes 3.

The patch is synthesized against the spare gate types alone. That netlist is
both the reference for equivalence and the list of gates that the ECO binds,
each to the nearest free spare of its type. Hold can be repaired only with
spare cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ECO target
     - Bound
     - Reason
   * - Cells added, removed, moved or resized
     - 0
     - Every base cell, fill included, keeps its master and place.
   * - Layers changed
     - M1 to M7 and their vias only
     - V7, M8, V8 and M9 carry the grid and stay as they are.
   * - Start database
     - release 1.3's
     - Ports, pins, pin order, outline and clock tree unchanged.
   * - New and changed ends
     - 0 ps setup, 10 ps hold
     - In all four scenes, as the flow's margin.

Reset ECO, releases 1.9 to 1.11
-------------------------------

Releases 1.9 to 1.11 carry release 1.8's change to the memory write enables
(section Memory writes at a core reset, release 1.8) into the lines with
two-port delay memories, each as an ECO on that line's latest routed
database: 1.9 (``feq_eco2``) on 1.1's, 1.10 (``feq_compact2``) on 1.5's and
1.11 (``feq_metal2``) on 1.4's. Their RTL is the line's with the reset term
taken out of ``feq_tap_unit``'s and ``feq_delay_buf``'s write enables
(``eco2/`` on 1.1's sources, which 1.5 shares, and ``metal2/`` on 1.4's).
Function, registers, ID, constraints and scan chains are their base's.

The stage finds, in the logic behind each macro's ``wen_in`` and behind the
enable of the clock gate on its ``wclk``, back to flops, clock gates, macros
and ports, the gate inputs that the core reset reaches through buffers and
inverters. There must be exactly one in each of the 16 cones. Each such
input is tied to the value that it has outside a reset.

* A gate whose output reaches only the targets, through buffers, is tied in
  place: the delay buffer's four AND3 gates.
* A gate whose output also reaches other logic keeps its reset input, and a
  copy of it with the input tied takes the loads on the way to the targets:
  each tap unit's enable gate, whose output also reaches the bypass
  register, whose reset synthesis took from the same term.
* In 1.9 and 1.10 each tie is a tie cell of its own beside the gate, and
  each copy the same cell beside the original, all legalized with every
  other cell locked. In 1.11 no cell is added: a copy is a free spare that
  makes the gate's function with the input tied (AO21 for an OA21 or an
  AND3, NAND2 for an AOI21), and each tie the nearest spare cluster's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ECO target
     - Bound
     - Reason
   * - Cells added, 1.9 and 1.10
     - 16 at most
     - A tie for each of the eight gates, and a copy where one is split.
   * - Cells added, removed, moved or resized, 1.11
     - 0
     - Every base cell, fill included, keeps its master and place.
   * - Cells removed, moved or resized, 1.9 and 1.10
     - 0
     - Placement and clock tree are held to the base.
   * - Layers changed
     - M1 to M7 and their vias only
     - M8 and M9 carry the grid and stay as they are.
   * - Cones with an input on the core reset, after the edit
     - 0
     - Checked by the stage before it writes the database.


Estimates
---------

These figures are estimates.

* Cell area, instance count and core size, until the first synthesis.
* Each macro timing figure, which rests on the typical-only view and its
  derates. It stays an estimate through sign-off.
* The 1.8 mW a macro used for IR and power.
* The standard-cell power and the idle ratio, until the first routed power
  run.
