Ronaldsay-FEQ interface
=======================

Ronaldsay-FEQ (top module ``feq``) is one slice of the adaptive 2x2
frequency-domain equalizer. It takes two bins a cycle (LANES = 2) from the
FFT on its west side, rotates them by the timing phase, applies the 2x2
butterfly and sends the result east to the IFFT. Error bins and the
per-block phase slope come in from the north. A register port on the south
side, clocked by ``cfg_clk``, carries the taps and the control registers.

This note describes release 1.4. Release 1.1 added a hold of each output
row's tap updates (CONTROL.hold_x and CONTROL.hold_y), and release 1.4 adds
the sticky flag STATUS.saturated. Releases 1.2, 1.3 and 1.5 to 1.10 behave
as 1.1 at the ports and registers, ID included, and release 1.11 as 1.4.
Release 1.6 holds its delay buffer in single-port SRAM, which is not seen at
the ports: its bins, error blocks, latencies and registers are 1.1's. Each release also sets the
function revision in ID. Release 1.0 differs only there, as sections
Registers and Row holds mark.

This note says what is seen at the ports and registers. The arithmetic that
turns input bins into output bins and updates the taps is given bit-exact in
the Ronaldsay-FEQ specification, section Arithmetic. Port timing budgets are
in the same document, section Budgets.

Conventions
-----------

The ``core_clk`` ports are sampled or driven at the rising edge of
``core_clk``, and the ``reg_`` ports at the rising edge of ``cfg_clk``.

We number ``core_clk`` cycles. A value is on a port in cycle c when the
rising edge that ends cycle c samples it (inputs) or when it is driven
after the edge that starts cycle c (outputs). Cycle 0 of a bin is the cycle
in which it is on the ``fft_`` ports, and cycle 0 of an error bin the cycle
in which it is on the ``err_`` ports.

Buses are lane-major. Lane l of a 10-bit field is bits [10l+9:10l], and of
an 8-bit field bits [8l+7:8l]. In cycle t of a block (t = 0..63), lane l
carries bin j = 2t + l of the slice's 128-bin share. All data are two's
complement.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 6 8 48

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Meaning
   * - ``fft_valid``
     - in
     - 1
     - W
     - core
     - Bins valid in this cycle
   * - ``fft_start``
     - in
     - 1
     - W
     - core
     - First cycle of a block (bins 0 and 1)
   * - ``fft_x_i``, ``fft_x_q``, ``fft_y_i``, ``fft_y_q``
     - in
     - 20
     - W
     - core
     - X and Y polarization bins, 10 bits a lane
   * - ``ifft_valid``
     - out
     - 1
     - E
     - core
     - Equalized bins valid in this cycle
   * - ``ifft_x_i``, ``ifft_x_q``, ``ifft_y_i``, ``ifft_y_q``
     - out
     - 20
     - E
     - core
     - Equalized bins Xo and Yo, 10 bits a lane
   * - ``err_valid``
     - in
     - 1
     - N
     - core
     - Error bins valid in this cycle
   * - ``err_start``
     - in
     - 1
     - N
     - core
     - First cycle of an error block
   * - ``err_x_i``, ``err_x_q``, ``err_y_i``, ``err_y_q``
     - in
     - 16
     - N
     - core
     - Error bins E_x and E_y, 8 bits a lane
   * - ``slope_valid``
     - in
     - 1
     - N
     - core
     - New phase slope in this cycle
   * - ``slope_value``
     - in
     - 16
     - N
     - core
     - Phase slope, LSB 2^-29 turn per bin
   * - ``reg_req``
     - in
     - 1
     - S
     - cfg
     - Register request
   * - ``reg_we``
     - in
     - 1
     - S
     - cfg
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 12
     - S
     - cfg
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - S
     - cfg
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - S
     - cfg
     - Register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - S
     - cfg
     - Read data
   * - ``scan_en``
     - in
     - 1
     - S
     - both
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - S
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - S
     - both
     - Scan chain outputs
   * - ``core_clk``
     - in
     - 1
     - S
     -
     - Core clock, 678 ps, at the centre of the south edge
   * - ``core_rst_n``
     - in
     - 1
     - S
     -
     - Core reset, active low, asynchronous
   * - ``cfg_clk``
     - in
     - 1
     - S
     -
     - Register port clock, 5 ns, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - S
     -
     - Register port reset, active low, asynchronous

Bin input and output
--------------------

A block is 64 consecutive cycles with ``fft_valid`` high, the first of them
with ``fft_start`` high. It carries bins 0 to 127 of the share. There is no
backpressure, and blocks may follow each other with no gap.

Each bin that is taken on the ``fft_`` ports in cycle c leaves on the
``ifft_`` ports in cycle c + 8 with ``ifft_valid`` high, in the same lane.
This holds for each bin taken, including the bins of a block that is cut
short. ``ifft_valid`` is low in all other cycles, and the ``ifft_`` data
then hold the last bin sent. After power-up and after a core reset they are
undefined until the first bin is sent.

The framing rules decide which bins are taken.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - At the ``fft_`` ports
     - Outcome
   * - ``fft_valid`` and ``fft_start``, no block open
     - A block opens. These are bins 0 and 1.
   * - ``fft_valid``, block open with fewer than 64 cycles
     - The next two bins of the block are taken.
   * - The 64th cycle of a block
     - The block is complete and the slot counter advances (section
       Shared resources).
   * - ``fft_valid`` without ``fft_start``, no block open
     - Bins dropped. Nothing goes out, and no flag or count is set.
   * - ``fft_start`` with ``fft_valid`` low
     - Ignored.
   * - ``fft_valid`` low while a block is open
     - The block is cut at this cycle. STATUS.framing is set and FRAMES
       counts one. The bins taken so far still go out. The slot counter
       does not advance.
   * - ``fft_valid`` and ``fft_start`` while a block is open
     - The open block is cut as above, and a new block opens with these
       bins as bins 0 and 1.

Error input and updates
-----------------------

The error block of an input block must start on the ``err_`` ports exactly
3 x 64 = 192 cycles after the input block started, so error bin j of input block n is on the
ports in the same cycle as bin j of block n + 3 when blocks run back to
back. An error block is ``err_start`` with ``err_valid``, followed by up to
63 more cycles of ``err_valid``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - At the ``err_`` ports
     - Outcome
   * - ``err_valid`` and ``err_start`` in cycle e, an input block had its
       ``fft_start`` in cycle e - 192 and completed
     - A matched error block opens. CONTROL.adapt_en and MU are sampled
       for this error block.
   * - ``err_valid`` and ``err_start``, any other case
     - Unmatched. STATUS.unmatched is set, and the error bins are ignored
       until the next ``err_start``.
   * - ``err_valid`` inside a matched error block
     - The next two error bins are taken (at most 64 cycles).
   * - ``err_valid`` low inside a matched error block
     - The error block closes. Its remaining bins are lost, with no flag
       and no count.
   * - ``err_valid`` and ``err_start`` inside an error block
     - The open error block closes and a new one opens, matched or not.
   * - ``err_valid`` without ``err_start``, no error block open
     - Ignored.
   * - ``err_start`` with ``err_valid`` low
     - Ignored.

Each error bin of a matched error block whose sampled adapt_en is 1 updates
the four taps of its bin (Hxx and Hxy from E_x, Hyx and Hyy from E_y) with
the rotated input bin of the matched block. The update shares the tap read
of the forward path. What happens to error bin j of lane l, on the ports in
cycle e, depends on lane l of the ``fft_`` ports in the same cycle e.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Lane l of ``fft_`` in cycle e
     - Error bin j
   * - A bin taken with the same index j
     - One tap read serves both.
   * - No bin taken
     - The update reads the taps itself.
   * - A bin taken with another index (the input stream has lost its
       64-cycle frame)
     - Dropped. STATUS.dropped is set and DROPS[15:0] counts one.

An error block sampled with adapt_en = 0 writes nothing and drops nothing.
If adapt_en is cleared while an error block is open, the rest of that block
writes nothing and drops nothing, even if adapt_en is set again before it
ends. Error bins on the ports in the two cycles before the core cycle after
the register changes are not counted as dropped either.

Row holds
^^^^^^^^^

Blind 2x2 adaptation can let both output rows converge onto the same
polarization. Firmware avoids that by converging one row before it lets the
other adapt, so release 1.1 can hold each row's updates on its own.
CONTROL.hold_x masks the update writes of the X output row (Hxx and Hxy,
TAP t = 0 and 1) and CONTROL.hold_y those of the Y row (Hyx and Hyy, t = 2
and 3). The other row adapts as before. Release 1.0 has no holds and
ignores CONTROL[3:2].

Whether an update writes is decided over a window of cycles. For error bin
j on the ``err_`` ports in cycle e, of an error block whose ``err_start``
was in cycle s, the window runs from cycle s to cycle e + 7, whose closing
edge writes the tap. The update writes a row's taps only if that row's
hold is 0 in every cycle of the window, and otherwise its write to that row
is masked. A hold is 1 in a cycle when the core register holds 1, which is
from the cycle after the core takes the CONTROL write. This means that:

- No update writes a held row's taps from the core cycle after the
  register changes, updates in flight included. ``reg_ack`` rises after
  that, so no update of the row follows an acknowledged hold.
- A row held at any time during an error block has every later update of
  that block masked, including the block's last updates, which are written
  after the next error block has started.
- Clearing a hold lets the row adapt from the first error block that starts
  after ``reg_ack`` rises.

A hold masks writes only. Tap reads, error-bin drops, host tap readback and
the read-port rules follow adapt_en alone, as in release 1.0. A masked
write is no write. It takes no part in the same-edge read rule, is never
displaced by a host tap write and counts nothing. An update in flight that
a host tap write meets is counted as displaced (STATUS.displaced,
DROPS[31:16]) only if its row's hold has been 0 in every cycle from s up to
the cycle of the host write. With both rows held the updates still read the
taps, and drops are still counted.

With both holds at 0, every port and register except ID and
STATUS.saturated behaves as in release 1.0, cycle for cycle, and both
latencies stay at 8 cycles. A host
written for release 1.0 that writes ones into CONTROL[3:2] holds rows in
release 1.1.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Path
     - Counted
     - Cycles
     - Bound
   * - Bins in to bins out
     - from cycle 0 on ``fft_`` to the cycle on ``ifft_``
     - 8
     - 10
   * - Error bin to tap written
     - from cycle 0 on ``err_`` to cycle 7, whose closing edge writes the
       tap, both included
     - 8
     - 10

The tap written by an error bin in cycle 0 is in the tap memory at the edge
that ends cycle 7. Each input bin reads its taps at the edge that ends its
cycle 2, and a read at the same edge as the write returns the new tap. An
input bin of the same index on the ``fft_`` ports in cycle 5 or later is
therefore equalized with the updated taps, and one in cycle 4 or earlier
with the old taps. Measured at the ports, the update latency is the first
such offset plus 3, which is 8.

In steady back-to-back operation this means that the error block of block n
does not affect block n + 3, whose bins share its tap reads, and is seen by
block n + 4 and later.

Phase slope and SLICE
---------------------

A slope with ``slope_valid`` high in cycle s applies to each block whose
``fft_start`` is on the ports in cycle s + 4 or later, until the next
slope. A block that starts in cycle s + 3 or earlier uses the previous
slope. When slopes come close together, a block starting in cycle c uses
the last slope given in cycle c - 4 or earlier.

A write to SLICE follows the same rule, counted from the cycle in which the
core register takes the write. That cycle cannot be seen at the ports, but
``reg_ack`` rises more than 4 core cycles after it, so a block that starts
after ``reg_ack`` has risen uses the new SLICE. A block that starts before
``reg_req`` rises uses the old one.

At ``fft_start`` a block takes its slope, SLICE and CONTROL.rotate_en as one
set, and keeps them to its end. A block does not mix one slope or SLICE with
another. With rotate_en = 0 each bin of the block is rotated by phase 0,
which returns it unchanged.

After a core reset the slope is 0 and SLICE is 0 until they are written.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` valid, and holds all four until ``reg_ack`` rises.
2. The slice carries out the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The slice drops ``reg_ack``. The host may raise the next request in any
   cycle after it has seen ``reg_ack`` low.

``reg_ack`` rises within 16 ``cfg_clk`` cycles of ``reg_req`` rising, and
falls within 16 ``cfg_clk`` cycles of ``reg_req`` falling. A tap read may
take up to 130 ``core_clk`` cycles longer, and a core reset delays the
acknowledge until the core is out of reset (section Resets). Once raised,
``reg_ack`` stays high until ``reg_req`` falls. ``reg_rdata`` is specified
only while ``reg_ack`` is high after a read.

The access has taken effect in the core before ``reg_ack`` rises. Changing
``reg_we``, ``reg_addr`` or ``reg_wdata`` while ``reg_req`` is high,
dropping ``reg_req`` before ``reg_ack`` rises, or raising ``reg_req`` before
``reg_ack`` has fallen are host faults, and their outcome is not specified.

Registers
---------

Addresses are word addresses on ``reg_addr``. Unmapped addresses read 0,
ignore writes and are acknowledged. Unused bits read 0. Writes to RO
registers are ignored and acknowledged. All registers except TAP are reset
by the core reset. The register port reset leaves them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 11 8 20 10 37

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 0x4645_0302
     - Constant. Bits [15:8] give the function revision (3 in releases
       1.4 and 1.11, 2 in releases 1.1 to 1.3 and 1.5 to 1.10, 1 in release
       1.0), bits [7:0] LANES.
   * - 0x001
     - CONTROL
     - RW
     - [0] adapt_en
     - 0
     - Tap adaptation enable
   * -
     -
     -
     - [1] rotate_en
     - 0
     - Timing-phase rotation enable
   * -
     -
     -
     - [2] hold_x
     - 0
     - Hold the X row's tap updates (release 1.1; ignored in 1.0)
   * -
     -
     -
     - [3] hold_y
     - 0
     - Hold the Y row's tap updates (release 1.1; ignored in 1.0)
   * - 0x002
     - MU
     - RW
     - [3:0] mu
     - 0
     - Update step shift, 2^-mu
   * - 0x003
     - SLICE
     - RW
     - [5:0] slice
     - 0
     - Slice number, upper bits of the signed bin index
   * - 0x004
     - STATUS
     - RW1C
     - [0] framing
     - 0
     - An input block was cut
   * -
     -
     -
     - [1] unmatched
     - 0
     - An error block had no matching input block
   * -
     -
     -
     - [2] dropped
     - 0
     - An error bin was dropped
   * -
     -
     -
     - [3] displaced
     - 0
     - An update write was dropped or masked by a host tap write
   * -
     -
     -
     - [4] tap_timeout
     - 0
     - A host tap read timed out and returned 0
   * -
     -
     -
     - [5] saturated
     - 0
     - An update wrote a tap whose I or Q sum before sat16 lay outside
       -32768 to 32767 (release 1.4; reads 0 before)
   * - 0x005
     - DROPS
     - RO
     - [15:0]
     - 0
     - Dropped error bins, saturating at 0xFFFF
   * -
     -
     -
     - [31:16]
     - 0
     - Displaced update writes, saturating at 0xFFFF
   * - 0x006
     - FRAMES
     - RO
     - [15:0]
     - 0
     - Cut input blocks, saturating at 0xFFFF
   * - 0x200 + 4 bin + t
     - TAP
     - RW
     - [31:16] I, [15:0] Q
     - none
     - Tap t of bin 0..127 (t = 0 Hxx, 1 Hxy, 2 Hyx, 3 Hyy), unity 0x4000

The taps are undefined after power-up and are kept through both resets. The
host must load a preset before it sets adapt_en or relies on any output.

The control registers take effect as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Write
     - Takes effect
   * - CONTROL.rotate_en
     - From the first input block that starts after ``reg_ack`` rises. A
       block that started before ``reg_req`` rose keeps the old value.
   * - CONTROL.adapt_en set, MU
     - From the first error block that starts after ``reg_ack`` rises.
       Error blocks that started before ``reg_req`` rose keep the values
       they sampled.
   * - CONTROL.adapt_en clear
     - No update writes a tap from the core cycle after the register
       changes, updates in flight included. ``reg_ack`` rises after that,
       so no update follows an acknowledged clear.
   * - CONTROL.hold_x or hold_y set
     - No update writes that row's taps from the core cycle after the
       register changes, updates in flight included. ``reg_ack`` rises
       after that.
   * - CONTROL.hold_x or hold_y clear
     - From the first error block that starts after ``reg_ack`` rises.
       Updates of an error block during which the row was held stay
       masked (section Row holds).
   * - CONTROL bits changed together
     - Each bit as its own row says, from the same core register edge.
   * - SLICE
     - As section Phase slope and SLICE.
   * - TAP
     - The host write takes the tap memory's write port in the core cycle
       after the core takes the request (section Shared resources).

A tap read is served by the first read of that bin's word on its tap memory
after the core takes the request. That is the forward path's read, an
update's read, or a read of its own in a cycle where the read port is free.
When the input stream runs in frame each bin is read once in 64 cycles, and
when it is idle the read port is free. If
no such read comes within 128 core cycles (a misframed stream, for example
one that starts a block every 32 cycles and never reaches bins 64 to 127),
the read is acknowledged with data 0 and STATUS.tap_timeout is set.

Shared resources
----------------

These are the places where two requests can meet on one address or
resource, and the outcome of each.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Forward read and update read of one tap memory in one cycle
     - As section Error input and updates: shared for the same bin, the
       update reads alone when the forward path is idle, and the error bin
       is dropped when the forward path reads another bin. The forward path
       always has the read port.
   * - Host tap read and the forward or update read
     - The host read takes whichever read of its word comes first. Its own
       read is made in the first cycle after the take with no forward or
       update read on that tap memory.
   * - Host tap read and an update of the same bin in flight
     - The read returns the tap as it is in the memory at its read edge,
       with a write at that same edge included. The order is free.
   * - Host tap write and an update write to the same tap memory at the
       same edge
     - The update write is dropped whole, both taps of its word, whatever
       its bin. STATUS.displaced is set and DROPS[31:16] counts one.
   * - Host tap write and an update of the same bin that read the taps
       before the host write and writes back after it
     - The host-written tap is masked off the update's write-back, and the
       other tap of the word is still written. STATUS.displaced is set and
       DROPS[31:16] counts one.
   * - Host tap write and an update whose tap read is at or after the host
       write
     - The update adds to the host value.
   * - Host tap write and an update of the same tap memory whose row is
       held (release 1.1)
     - The update's write is masked, so nothing is dropped or masked off
       and nothing is counted. The host write takes the port. A host write
       to the other row's tap memory displaces that row's updates as the
       rows above say.
   * - Any tap read at the same edge as a write to the same word
     - The read returns the new value for the bits that the write changes
       (a whole word for an update, one tap for a host write) and the old
       value for the rest. A masked update write changes nothing, so a
       read at its edge returns the stored word.
   * - Forward reads around a host tap write
     - A bin whose tap read is at or after the host write edge uses the new
       tap. The write edge lies after ``reg_req`` rises and before
       ``reg_ack`` rises, so all bins on the ``fft_`` ports after
       ``reg_ack`` rises use it.
   * - Two updates of the same bin
     - Cannot overlap. Matched error blocks start at least 64 cycles apart,
       so the next update of a bin reads its taps long after the previous
       one has written them.
   * - Delay-buffer write of a block and the read of an older block
     - Never on one address. Completed blocks fill four slots in turn and
       an error block reads the slot of its matched block. A slot is written
       again only by the fourth completed block after it, which starts at
       least 256 cycles after that block and writes each word more than 60
       cycles after the error block has read it. A cut block's slot is
       reused by the next block, and a cut block is never matched.
   * - Two host requests
     - Cannot overlap. The four-phase handshake admits one at a time, so a
       CONTROL write and a host tap write never take effect in one core
       cycle.
   * - Host tap write and an update of the same bin whose sum clipped
       (release 1.4)
     - STATUS.saturated follows the taps that the update writes. A clip
       in the tap masked off by the host write does not set it, and a clip
       in the other tap of the word does. An update whose tap read is at
       or after the host write adds to the host value, and its own sum
       decides.
   * - Host tap write and an update write whose sum clipped, to the same
       tap memory at the same edge (release 1.4)
     - The update write is dropped whole and does not set
       STATUS.saturated.
   * - A row hold, a clear of adapt_en or a core reset, and an update
       whose sum clipped (release 1.4)
     - A write that is masked, or never made, does not set
       STATUS.saturated. A core reset clears the bit whether or not the
       update that it meets writes its taps.
   * - Hardware setting a STATUS bit and a write-1-to-clear of it in the
       same core cycle
     - The bit is set. Writing 0 leaves a bit unchanged. STATUS.saturated
       is set in the cycle whose closing edge writes the tap, cycle 7 of
       the error bin (section Latency). A clear that the core takes in
       that cycle leaves it set, and one taken in cycle 8 clears it.
   * - A counter step or a STATUS bit and a read of DROPS, FRAMES or STATUS
     - The read returns the count in the core cycle in which the core takes
       the request. A STATUS bit is set, and a counter steps, up to three
       core cycles after its event (the cut, the error start, the error bin
       on the ports, or the host tap write), so a read or clear that the
       core takes in those cycles may or may not see it.

As a result, once ``reg_ack`` has risen for a tap write, the tap holds the
written value plus the updates whose tap read came at or after the write,
and no update that read the taps before the write changes it.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pin.
Each is synchronized in its domain by two flops, asserted at once and
released on the second rising edge of the domain's clock after the pin
rises. Both clocks must run while a reset is applied. The minimum lengths
are given in cycles of the running clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - All core registers: CONTROL, MU, SLICE, STATUS, DROPS, FRAMES, the
       slope, the slot counter, the framing state and the pipelines. Taps,
       delay buffer and the core's read-data holding register are kept.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - The register port's ``cfg_clk`` side. The core is not affected.

Core reset alone
^^^^^^^^^^^^^^^^

* The core enters reset at the first ``core_clk`` edge after
  ``core_rst_n`` falls, or at the second when the fall comes too close to
  the first. From then on bins, error bins and slopes are ignored,
  ``ifft_valid`` is low, and bins still in the pipeline are not sent.
* The first input taken is the one sampled at the third ``core_clk`` edge
  after ``core_rst_n`` rises, or at the fourth when the rise comes too
  close to the first. Its bins come out 8 cycles later.
* Error blocks of input blocks from before the reset are unmatched.
* An update in flight when the reset falls may or may not write its taps.
  A tap word that it writes is written whole. No other tap changes.
  Releases 1.0 to 1.7 can leave that word partly written when the fall
  comes just before the edge of its write; releases 1.8 to 1.11 write it
  whole (integration notes, Memory writes at a core reset).
* The register port sees the core reset through a separate view of
  ``core_rst_n``. A transfer whose ``reg_ack`` has not risen waits with no
  ``reg_ack`` and is carried out after the reset. A transfer whose
  ``reg_ack`` has risen completes normally.
* Inside, the port withdraws its request to the core when it sees the core
  reset, and raises it again once its view of the reset has released and the
  core's acknowledge is low. After a reset the core takes a request only
  once it has seen the request low, so no request is run twice after the
  reset, and the core's read-data holding register does not change while
  the port may still be sampling a read acknowledged just before the reset.
* A write whose request was up when the reset fell can take effect twice,
  once before and once after the reset. This is harmless because it writes
  the same value, but a repeated STATUS write clears again the bits it
  names.

Register port reset alone
^^^^^^^^^^^^^^^^^^^^^^^^^

* ``reg_ack`` is low from the second ``cfg_clk`` edge after ``cfg_rst_n``
  falls. Requests are not taken while the port is in reset.
* A request in flight takes effect whole or not at all. The core side
  abandons a pending request (a tap read waiting for its read, for example)
  as soon as its synchronized request falls, and raises its acknowledge
  only while the request is up.
* The streams and the core registers are not affected.
* The host should drop ``reg_req`` while ``cfg_rst_n`` is low. A request
  that is high when the port leaves reset is taken as a new request.

Both resets together
^^^^^^^^^^^^^^^^^^^^

Each side behaves as when reset alone, and the two releases may come in
either order. A request raised after ``cfg_rst_n`` has risen is taken once
the port is out of reset and completes after the core is out of reset.

First access after a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^

A register request may be raised in the first ``cfg_clk`` cycle after
either reset pin rises. It is held by the handshake and completes, possibly
after the port's internal view of the reset has released. On the streaming
ports the first input taken is the one given above.

Ports during reset
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - During core reset
     - During register port reset
   * - ``fft_``, ``err_``, ``slope_``
     - Ignored
     - Not affected
   * - ``ifft_valid``
     - Low
     - Not affected
   * - ``ifft_`` data
     - Undefined
     - Not affected
   * - ``reg_req`` and request signals
     - Held by the handshake, served after the reset
     - Ignored
   * - ``reg_ack``
     - Does not rise for a new transfer
     - Low
   * - ``reg_rdata``
     - As in normal operation
     - Not specified

No port accepts a transfer while the logic behind it is in reset. The
streaming ports take nothing while the core is in reset, and the register
port raises no ``reg_ack`` while either side is in reset.

Minimum core reset length
^^^^^^^^^^^^^^^^^^^^^^^^^

The core itself needs few cycles. Its flops have synchronous resets and
are reset at the first ``core_clk`` edge after the fall, or at the second
when the fall comes too close to the first. The length is set
by the register port, which must keep its view of the core reset up until
any acknowledge that the core raised just before the reset has passed its
synchronizer.

The port's view is a synchronizer with asynchronous assertion, followed by
two plain ``cfg_clk`` flops. The acknowledge from the core passes a two-flop
synchronizer and then two plain flops of the same kind, so it is delayed as
much as the view. Let e1 be the first ``cfg_clk`` edge after ``core_rst_n``
falls.

1. The core clears its acknowledge within two ``core_clk`` cycles
   (1.4 ns), so the acknowledge can be caught at e1 at the latest.
2. Through its four flops that acknowledge is seen by the handshake logic
   at e5 at the latest.
3. The view is seen by the handshake logic from e3 (from e4 if the first
   plain flop resolves late).
4. After ``core_rst_n`` rises, the view is still seen up to the third edge
   after the first edge that samples the pin high.
5. For the view to cover e5, the first edge that samples the pin high must
   be e2 or later, so the pin must still be low at e1.

6. A read acknowledged early enough to be accepted at e1 or e2 samples the
   holding register then. The core loads that register only when it takes
   a request, never in reset, and after the reset only once the request has
   been seen low, which the port's withdrawal or acceptance brings about.
   The value sampled is therefore the one loaded before the reset, however
   short the reset.

e1 can come up to one ``cfg_clk`` period (5,000 ps) after the fall, so the
core reset must last longer than that. Eight ``core_clk`` cycles are
5,424 ps and meet it, while seven (4,746 ps) would not.

Minimum register port reset length
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Let c1 to c4 be the four ``cfg_clk`` edges inside a reset of four cycles,
and c5 and c6 the two edges at which the port's reset synchronizer
releases.

1. The port's request to the core is cleared at c1, or at c2 if the
   synchronizer output meets c1 too closely.
2. The core sees the request fall after its two synchronizer flops and
   drops its acknowledge within four ``core_clk`` cycles (2.7 ns), before
   c3.
3. The low acknowledge passes the port's four acknowledge flops at c3, c4,
   c5 and c6.
4. The port leaves reset after c6, so at its first edge out of reset the
   acknowledge it sees is low and the core has abandoned the old request.

A request raised in the first cycle after ``cfg_rst_n`` rises is therefore
forwarded without waiting. With a shorter reset the port would still be
correct, because after a reset it forwards a request only once the
acknowledge is low, but it would start with stale values in its
synchronizers.

Scan
----

``scan_en`` must be low in functional operation, and ``scan_in`` is then
ignored. With ``scan_en`` high the slice is in scan shift, with both clocks
at 10 ns from one source, and nothing in this note holds. ``core_rst_n`` and
``cfg_rst_n`` must be held high while the chains shift. ``scan_out``
carries the end of each chain. The chains and their order are part of the
hand-off.
