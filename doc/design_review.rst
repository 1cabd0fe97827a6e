Ronaldsay-FEQ design review
===========================

The plan was reviewed by reviewers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it step by
step, recomputed its budgets, and reported only faults that they could show
with a failing case. Rows R1 to R12 come from the review of the plan. Rows
S1 to S3 come from the same kind of review of the refined design, which
added the collision and reset rules. S4 came from the bench and S5 from the
routed timing reports. Rows E1 to E5 come from the same kind of review of
the release 1.1 change, the row holds made as an ECO on the routed 1.0
layout. The plan and the specification carry
the fixes, and the table keeps the result with the run or check that covers
each row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - F4 summed four 12 x 10 products an output in one stage (42 partial
       product rows, 8 adder levels), about 690 ps at SS in LVT against
       about 505 ps of logic. U4 (add, shift by mu, round) was about 575 ps.
       The 540 ps stage budget had used a TT clock-to-output of 45 ps where
       SS gives 77 ps.
     - High
     - The butterfly spans F4 to F6 and the gradient U3 to U5, with Booth
       partial products in F2 and U3 and SLVT on the rotator trees first.
       Both latencies become 8 cycles against 10.
     - Sign-off slack, setup in ``func`` at SS. ``+test=workload`` and
       ``+test=update_latency`` figures on RTL and routed netlist.
   * - R2
     - A core reset 0.3 ns after the core raised its acknowledge cleared
       it within one core cycle, but a ``cfg_clk`` edge could still catch
       the pulse. ``reg_ack`` then rose during the core reset with cleared
       read data, and the core ran the request again after the reset.
     - High
     - The register port has its own view of ``core_rst_n``, asserted at
       once. The port withdraws a request that meets the view and raises it
       again after the reset (S4). The read-data holding register is not
       reset.
     - ``+test=resets``, core reset in each cycle of a register transfer.
   * - R3
     - With valid-enabled leaf gates, a synchronous reset never clocked the
       gated flops, because the enable register itself resets to 0.
       Counters, status and port groups stayed unknown after power-up, and
       the bin counter resumed mid-block after a reset in traffic.
     - High
     - Each clock gate is enabled by its stage enable or by the domain's
       synchronized reset.
     - Four-state reset simulation. ``+test=resets`` from a random start.
   * - R4
     - Taking the phase as ((slope x k) mod 2^16) >> 7 made one slope LSB
       worth 1/8 sample and left 16 of 512 phases reachable at the band
       edge, so each slope step moved the band-edge bins by 22.5 degrees.
     - Medium
     - p is bits [28:20] of the 29-bit product, with a slope LSB of 2^-29
       turn per bin and a full scale of half a sample. The accumulators are
       29 bits.
     - ``+test=vectors``. ``+test=extremes``, slope extremes and steps of
       one LSB.
   * - R5
     - The port registers (F0, U0) cannot be gated by a valid from the
       cycle before. After an idle cycle, bins 0 and 1 of the next block
       and the first error bins were lost, and stale values went down the
       pipeline marked valid.
     - Medium
     - The port-stage gates take the pin's valid directly.
     - ``+test=framing``, gaps between blocks and between error blocks.
   * - R6
     - A CONTROL write that cleared adapt_en applied from the next error
       block, so updates in flight for up to 70 cycles overwrote a preset
       loaded right after the write was acknowledged.
     - Medium
     - Clearing adapt_en stops update writes from the next cycle, updates
       in flight included, and the write is acknowledged after that.
     - ``+test=modes``, preset load right after the clear, then readback.
   * - R7
     - A host tap read waited for a read of its bin. With a misframed
       stream (a start every 32 cycles) bins 64 to 127 were never read, so
       ``reg_ack`` never rose and the host could not reach STATUS. After a
       ``cfg_clk`` reset the stale read acknowledged the next request,
       which was lost.
     - Medium
     - The core side abandons a pending request when its synchronized
       request falls, and acknowledges only while the request is up. A tap
       read not served within 128 cycles is acknowledged with 0 and sets
       STATUS.tap_timeout.
     - ``+test=registers``, misframed stream. ``+test=resets``, register
       port reset in a transfer and an access in the first cycle after.
   * - R8
     - A block cut after 10 bins kept its slot and its error block was
       still matched, so 118 bins were updated with that block's errors
       against the bins of the block four earlier. A fifth short block
       reused slot 0 early and overwrote data whose errors were still due.
     - Medium
     - The slot advances only when a block completes. An error block is
       matched only to a completed block that started 192 cycles earlier.
     - ``+test=framing``, error blocks for cut blocks.
   * - R9
     - At LANES = 1 the per-lane banking left one tap macro a polarization
       with 64 words for 128 bins and half the delay buffer, and four of
       the eight macros unused.
     - Medium
     - The memories are banked by bin[0] whatever LANES is, and at
       LANES = 1 the lane alternates between the banks. The match distance
       is 3 x 128 / LANES.
     - The bin[0] banking by ``+test=vectors`` and the full tap readback
       in ``+test=registers``. LANES = 1 is not built, and elaboration
       stops on it.
   * - R10
     - A SLICE write landing 2 cycles before ``fft_start`` had to apply to
       that block, but the start phase needs a longer multiply, so the
       block was rotated with the old base, half a turn off for a change of
       one slice. Two slopes close together mixed one slope's start phase
       with the other's step.
     - Medium
     - SLICE follows the slope's rule (from the first ``fft_start`` at
       least 4 cycles after it lands). Start phases are recomputed on
       either change and taken with the step and SLICE as one set at
       ``fft_start``.
     - ``+test=modes``, SLICE and slope changes at each offset around a
       block start.
   * - R11
     - The east budget was derived from the ideal clock edge and a TT
       clock-to-output, ignoring where the port registers' clocks arrive.
     - Medium
     - Budgets count from the mean clock arrival, the port registers sit
       within 30 ps of it on ordinary leaves, and the margins use the SS
       clock-to-output.
     - Sign-off sdc and clocks checks. Port paths in sign-off slack at SS.
   * - R12
     - The SRAMs have a typical view only. A 10% derate at SS (240 ps read)
       is far below the kit's TT-to-SS ratio of about 1.4 (305 ps). At FF
       each registered macro input missed the view's 50 ps hold by 20 to
       30 ps, about 540 pins over the four tap macros.
     - Medium
     - The macro views are derated by the kit's ratios, 1.4 late at SS and
       0.75 early at FF, and the figures are marked as estimates. Macro
       hold is met by clocking the macros slightly early on the transport
       stages, or by hold buffers at the pin edges.
     - Sign-off slack, setup at SS and hold at FF. Run records name the
       derate.
   * - S1
     - An update in flight overwrote an acknowledged host tap write. A host
       write landing between the update's tap read (end of cycle 2) and
       its write-back (end of cycle 7) was lost without a flag. That is 5
       edges in 64, about 40 of 512 preset writes made during adaptation.
     - High
     - The tap unit compares each host write with the updates in flight,
       masks the written tap off their write-back and counts a
       displacement.
     - ``+test=host_update``
   * - S2
     - The asynchronous assertion of the port's core-reset view fed the
       ``cfg_clk`` handshake as ordinary data, so ``reg_ack`` and the
       request flop could decide differently or go metastable.
     - High
     - The asynchronous clear only catches the pulse. Two plain
       ``cfg_clk`` flops follow and only their output is used. The
       synchronized acknowledge is delayed by the same two flops.
     - ``+test=resets``. Sign-off crossings check.
   * - S3
     - A tap read at the same edge as a host write to the same address
       relied on the macro to resolve a race between its separately gated
       read and write clocks.
     - Medium
     - ``feq_sram_tap`` detects equal addresses on one edge and returns the
       written bits from a register. A read at the same edge as a write
       returns the new word.
     - ``+test=host_update``
   * - S4
     - A register read acknowledged just before a core reset returned 0.
       The core took the still-raised request in reset and after it,
       reloading its read-data holding register while the port sampled it
       (found by ``+test=resets``).
     - High
     - The core takes no request in reset, and after a reset only once it
       has seen the request low. The port withdraws a request that meets
       the core reset and raises it again after the reset.
     - ``+test=resets``, 41 seeds
   * - S5
     - The north and west port registers shared one clock gate a port,
       enabled straight from ``err_valid`` or ``fft_valid``. The tree put
       that gate about 170 ps ahead of the registers, and its gating check
       failed by 5 to 17 ps in the routed runs.
     - Medium
     - One gate for each group of 16 to 20 port registers, so that each
       gate sits one tree level above its registers. Latency is unchanged.
     - Routed timing (run table)
   * - E1
     - A hold cleared in the middle of an error block had two outcomes for
       the block's last updates, which are written after the next error
       block has started: masked if the hold was looked up at the write,
       written if it was looked up when the next block opened.
     - Medium
     - A held mark travels with each update from its error bin to its
       write. Every update of an error block during which its row was
       held at any time is masked (interface, section Row holds).
     - ``+test=holds``: a hold set and cleared in mid-block with updates
       in flight, and block n's bins 114 to 127 kept while block n + 1's
       bins 0 to 13 are written
   * - E2
     - "Every 1.0 run passes unchanged" was false. ``+test=registers``
       expects the 1.0 ID and writes random ones into CONTROL[3:2], which
       now hold rows.
     - Low
     - The bench patch changes only those two expectations, each with its
       reason in a comment. The 1.0 configuration still runs the 1.0
       bench on the 1.0 RTL.
     - The ten 1.0 runs on the 1.1 RTL, and both configurations' bench
       checks
   * - E3
     - A hold and a host tap write cannot meet in one cycle, because the
       handshake admits one request at a time, but the cases that can
       meet were untested: a host write or read of a held row with an
       update of that bin in flight or at its masked write.
     - Medium
     - Tests of each case, with a host write to the other, adapting row's
       tap memory displacing that row's update, counted as in 1.0.
     - ``+test=hold_host``
   * - E4
     - Repairing only the changed cones misses shift-mode hold on the new
       paths from ``core_data`` to the hold registers (the 1.0 block's
       worst hold family), and ends moved by new clock-leaf load or by
       rerouting.
     - Medium
     - The ECO stage times all four scenes with extracted parasitics after
       the edit and again after routing, repairs every end under the
       10 ps margin, and reports each new data and scan end.
     - ECO stage log (run eco1-1), sign-off slack of ``feq_eco1``
   * - E5
     - Nothing proved that the rebuilt start database was release-1's.
       The record check allows 2%, and recording the ECO under the name
       ``feq`` would overwrite the 1.0 figures.
     - Medium
     - A committed fingerprint of release-1's final database is compared
       with the rebuilt one before the ECO runs, and the ECO is signed
       off and recorded under its own name, ``feq_eco1``.
     - The fingerprint comparison (seen to fail on a database with one
       cell moved), ``feq_eco1`` rows of the sign-off record

The review also moved the idle-power ratio to the typical corner, where
sign-off measures power. The reviewers found the arithmetic formats, the
table quadrants, the memory capacities, the slot reuse distance, the shared
tap read alignment, the register map, the pin counts, the die arithmetic and
the static IR budget sound.

Release 1.2
-----------

The first plan for release 1.2 was a power recovery of the 1.1 block, and a
review of it against a per-instance power report replaced it with a speed
grade. A second review read the speed grade with its limits. Rows G1 to G10
come from these two reviews.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Power recovery from 47.3 to 43.5 mW of standard-cell power at the
       same pins and function: fractional drives and ICGs are barred, most
       flops are RVT already, leakage is small, and the hold buffers are
       needed. About 2 mW is left to recover.
     - High
     - Power recovery dropped, and release 1.2 is a speed grade.
     - The power breakdown of the grade and of release 1.1 in the grade's
       run record
   * - G2
     - A locked ``tb/pending`` next to ``signoff/pending`` stops every
       sign-off run, so all three configurations and CI would fail.
     - High
     - The project keeps one list, ``signoff/pending``, which the locked
       ``tb/pending`` (one row ``*``) governs. It is not copied in.
     - Lock check of all three configurations (release-1.2)
   * - G3
     - A 1.2 row left pending under ``--release`` fails the command that
       reproduces 1.0 and 1.1, and ``--record`` cannot go with
       ``--release``.
     - High
     - A make target and an argument variable for each release.
       ``make signoff`` runs all three, and 1.0 and 1.1 pass whatever 1.2
       does.
     - Release run of 1.2
   * - G4
     - Slew and hold margins, barred cells and tree settings are exported
       by ``flow/config.mk`` for every build, so changing them there moves
       the 1.0 database off its fingerprint and stops the 1.1 ECO.
     - Medium
     - The grade's settings go in an include of its own
       (``flow/grade_1525.mk``). ``flow/config.mk``, ``flow/eco.tcl`` and
       ``flow/eco1.tcl`` stay unchanged.
     - Fingerprint check in the release run
   * - G5
     - A hold repair margin under 10 ps: sign-off reads the shift hold at
       FF 2.7 ps below the flow, so 5 ps would leave about +2.3 ps, and
       less once the chip adds its own skew.
     - Medium
     - 10 ps kept in all four scenes, the 2.7 ps traced (3.3 ps on one
       path, all of it extraction), and the grade's ECO round repairing
       from sign-off's own parasitics.
     - Run g1525-rec2: ECO stage log, and sign-off hold of ``feq_1525`` at
       FF +9.99 ps in both modes (+9.36 ps at shift FF before); the trace
       in the grade's run record and in the shift hold trace
   * - G6
     - 645 ps at the latency fixed by the locked bench: the rotator and
       update stages lose more than their slack, and SLVT is worth about
       8 ps.
     - High
     - Period 656 ps (1.525 GHz).
     - Sign-off setup slack of ``feq_1525``
   * - G7
     - A north budget of 55% of a shorter period cuts the chip's
       cross-die route by 18 ps.
     - Medium
     - The grade's limits give ``err_`` and ``slope_`` an absolute 373 ps,
       and the north pin logic is timed against it.
     - Sign-off port slack of ``feq_1525``
   * - G8
     - The register files' typical view has a flat 50 ps setup and hold,
       and the constraints scale only the read delay. Scaled by 1.43 at SS
       the setup check is about 72 ps.
     - Medium
     - The grade's constraints scale the setup checks by the late ratio
       of the read delay (``set_timing_derate -late -cell_check``). Hold
       checks keep the typical 50 ps, because an early ratio under 1
       would shrink them and credit the path, which the sign-off command's
       constraint check refuses. Release 1.1's figure with scaled checks
       is reported.
     - Sign-off slack of ``feq_1525``; ``make sram-check-report-1.1``
   * - G9
     - CI had no bench or early check of the grade, so a balancing patch
       that moves a result by a cycle would pass, and a grade patch in
       ``eco/`` would change 1.1.
     - Medium
     - The grade's patches go in ``grade_1525/``, and CI runs its bench,
       coverage, mutants and early check.
     - CI log
   * - G10
     - The grade's locked limits make the release commits of 1.0 and 1.1
       fail the lock check beside the new lock.
     - Medium
     - 1.0 and 1.1 are reproduced at the 1.2 commit, and the README says
       so.
     - Release run of 1.2

Releases 1.3 and 1.4
--------------------

The plan for a spare-cell base of the grade and a metal-only change on it
was read against the requirements, the released design and the sign-off
command's notes, and each fault was shown with a failing case. Its rows are
numbered S1 to S5 within this section; the S rows above belong to the
refined design. The timing and CI figures of S3 and S5 were estimates from
the kit's Liberty tables and earlier runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - DFFHQNx1 has no scan pins, and the scan swap runs before spares are
       made, so spare flops of that type would stay outside every chain
       and the change's five new flops would break full scan. The
       floorplan check counted only scan flops, and the scan shift reads
       only the chain file.
     - High
     - Spare flops are SDFHx1 with scan enable on ``scan_en``, stitched by
       place with the function's flops, data input tied. The change's
       flops are on the ungated core clock.
     - ``make spare-check-floorplan`` counts every flop but the reset
       synchronizers and fails on a flop outside every chain
       (``check-floorplan-unchained``); the 1.4 scan shift through the
       five bound flops
   * - S2
     - Synthesized with the full library, 1.1's change used 37 cells of 12
       types, 25 of them with no spare of their type. The 18 um strip east
       of the tap macros holds one grid column, and a fourth NOR2 for a
       unit would come from 35 um away.
     - High
     - The change is synthesized against the spare gate types only, and
       dense clusters sit beside each unit's U6 word and the register
       unit, by rule. A trial of the change on the base candidate comes
       before the base is frozen.
     - Trials metal1-trial-1 and metal1-trial-2 (runs, section Spare base
       and trial ECO)
   * - S3
     - ``tap_u6`` of a tap unit had 28 ps of setup slack. Tapping the
       saturation select adds pin and wire, and two gates on spares 15 um
       apart add about 60 ps: about -27 ps at 656 ps, with no resize or
       new cell allowed afterwards.
     - High
     - The base keeps each add's overflow as a net and places clusters
       beside each U6 group. The trial must meet 0 ps setup and 10 ps
       hold on the new and U6 ends in all four scenes before the base is
       frozen.
     - ECO stage report of the trial and of the 1.4 run
   * - S4
     - A host write to one tap of a bin whose update is at U4, with the
       clip in the other, written tap: a flag for "any of the four adds"
       counts a value never written, and "a displaced update does not
       count" misses one that was.
     - Medium
     - The flag is defined per tap: set when an update writes a tap whose
       add clipped. A tap that is not written (held, masked by a host
       write, dropped) does not count.
     - 1.4 bench, run ``host_update``: a host write to each tap in each
       cycle of a clipping update, with the clip in the masked tap and in
       the written one
   * - S5
     - The base adds a second synthesis and flow to CI, and 1.4 its
       synthesis, ECO stage, route check and equivalence: CI would grow
       from 28 to about 50 minutes, and ``make signoff`` from 129 to
       about 215, all in series.
     - Medium
     - CI runs the base in place of the grade's layout, with 1.4's ECO,
       route check and equivalence, and ``make signoff`` runs the
       independent release chains side by side.
     - CI time on a clean clone (README); the release run's time

Release 1.5
-----------

The plan for a compact outline of the 1.475 GHz block was read against the
requirements, the released layouts and their run records. Its rows are
numbered C1 to C4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At 70% the rows outside the macros and halos fall from 9,478 to
       8,242 um2 for 6,907 um2 of 1.1 cells and taps, so row density
       rises from 72.9% to 83.8%. 1.0's global route overflowed at the
       bank 1 tap macros' pin faces and cleared only with M6 not derated,
       and its east rows keep 0.71 um over the 14 um floor. A locked 70%
       outline that cannot route leaves nothing to adjust.
     - High
     - The outline is a range, 70% to 67%. 70% is tried first through
       placement, global route and placed timing against pass marks, the
       next row only if row density is the cause, and the outline is
       fixed in the specification before detailed routing.
     - Trial record "Compact outline trial", with the congestion and
       density maps and placed timing of each try; the 94% tile mark is
       recorded against 1.0's own 119%
   * - C2
     - The 1.0 floorplan script hard-codes 1.0's core and 63%, the layout
       settings use it for every build, and the macro and pin scripts
       place by shares of the core. A 1.5 edit there passes CI if CI drops
       the 1.0 and 1.1 chains, and the next ``make signoff`` stops at the
       1.0 fingerprint, with the 1.2 and 1.3 DEFs off their recorded
       hashes.
     - Medium
     - 1.5 has its own layout settings, floorplan, macro and clock-tree
       scripts; the 1.0 to 1.4 settings and scripts are unchanged. CI
       keeps the 1.0, 1.1, 1.3 and 1.4 chains with the fingerprint check
       and adds 1.5.
     - CI log; release run (fingerprint equal, DEFs of 1.1 to 1.4
       byte-equal)
   * - C3
     - ``err_valid`` to the north port gate's enable is the recurring
       worst end (-9.4 ps at 678 ps before freeze, -13.8 ps on the first
       1.3 base). The base fixed it with LVT gates in its RTL, but 1.5
       keeps the 1.1 RTL and the layout settings bar clock gates from
       repair.
     - Medium
     - A 1.5-only step after the clock tree swaps an RVT clock gate for
       the LVT gate of the same footprint where its enable reads under
       20 ps at SS; the RTL is unchanged.
     - Sign-off setup at SS on the gate enables (run record "Release 1.5
       closure")
   * - C4
     - "1.5 is not declared" after three missed attempts contradicts the
       requirements, which ship views from the best routed database and
       say in the README that it is not signed off.
     - Medium
     - A miss stays in ``signoff/pending`` with its figure and cause, the
       views ship from the best database, and the README says that 1.5
       is not signed off; 1.0 to 1.4 still pass under ``--release``.
     - Release run

Release 1.6
-----------

The plan for a derivative with the delay buffer in single-port SRAM was read
against the specification's framing and matching rules, the 1.1 reset checks
and the kit's SRAM abstract. Its rows are numbered D1 to D3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Three complete blocks start at cycles 0, 64 and 128 and their
       matched error blocks at 192, 256 and 320. From cycle 192 to 383
       ``fft_valid`` and ``fft_start`` are high in every cycle, so each
       cycle is a one-bin block cut by the next start. Every write is
       lane index 0, so all go to half 0 at one address, while the reads
       alternate halves at every edge. Half 0 is free every second edge
       and the queue grows by one entry every two edges, to 94 a lane,
       more flops than the whole design has.
     - High
     - The writes of a cut block are squashed in F1 to F3 and in the queue
       when the cut is seen, since a cut block is never matched and its
       slot is rewritten. The writes that remain alternate halves as the
       reads do, and the specification derives a one-entry queue from
       that (section Memories, "Delay buffer on one port").
     - Second bench runs gaps, cuts, errors and mixed with the overflow,
       stall, write-order, stale-read and shadow checks (run sram-rec,
       one waiting write at most), and the broken copies without the
       squash (``make sram-bench-faults``)
   * - D2
     - The 1.1 reset checks bind their write check to
       ``fakeregfile_128x64`` by module name and exempt gates named
       ``u_read_gate`` or ``u_write_gate``. On the derivative they check
       only the four tap macros, so a waiting write that leaves in the
       first cycle of a core reset passes every bench, and a gate of
       another name fails the reset runs for the wrong reason.
     - Medium
     - The derivative's second bench binds the write check to
       ``fakeram7_128x64`` (clock, ``ce_in`` with ``we_in``), handles the
       wrapper's gate by its own name and reports eight macros.
     - Second bench's reset checks, 8 macros and 13 memory gates (run
       sram-rec), and the broken copy whose waiting write leaves in the
       first reset cycle (``make sram-bench-faults``)
   * - D3
     - The SRAM is 16.72 x 21.6 um with its M4 pins on the west face and
       M4 supply bars running east-west, so R90 or R270 would put the bars
       beside the M5 straps that must cross them. The 2 x 2 group is
       33.44 x 43.2 um plus halos, 16.72 um wider than 1.0's in a core
       about 3 um wider, and with 1.5's strip widths the channel between
       the groups falls from 43.76 to about 36.8 um, 1.5's fullest rows.
       The grid and flow macro lists name only the register files.
     - Medium
     - R0 and MY only, strip widths derived for the derivative's core
       before the trial, and the SRAM added to the macro grid and flow
       macro lists in the derivative's own settings.
     - Trial record "Single-port SRAM outline trial" on the floorplan that
       is routed, and sign-off's grid, IR and LVS checks of sram-rec

Release 1.7
-----------

The plan to build 1.6's clock tree again was read against 1.6's run records,
integration notes and tree scripts. Its rows are numbered T1 to T4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The step after the tree swaps clock gates whose enables read under
       20 ps, and which gates those are depends on the tree (five in 1.5,
       ten in 1.6). A gate chosen on one tree and swapped after another is
       balanced puts its registers about 8 ps early, past the 7.9 ps port
       skew target (the ``slope_`` group of 1.6).
     - High
     - The gates are chosen on trees built with the final settings, in up
       to three rounds in which the set only grows, and swapped to LVT as
       the first step of the tree stage. On the final tree the step after
       it fails on any RVT gate under the margin and swaps nothing.
     - ``make sram2-gate-rounds`` (three rounds, 10, 1 and 1 gates, the
       final tree adds none), the tree stage's log, the port skew report
       and setup at SS of sram2-rec
   * - T2
     - 1.6's CI list already ends last at 36 min 18 s, and 1.7 repeats the
       steps after placement, so a 40 minute cap leaves under 4 minutes
       for them.
     - High
     - The cap stays at 45 minutes. CI routes 1.7 in place of 1.6 and keeps
       1.6 through placement, its early check and floorplan check. 1.6's
       route stays in ``make signoff``.
     - CI time on a quiet clean clone in the release record
   * - T3
     - The locked die range admits about 17 outlines on the site and row
       grid, and a frozen check of ports and pin order alone would pass
       any of them with every pin moved.
     - Medium
     - The frozen check against the 1.6 database keeps ports, pins, pin
       order and outline, and the M8 and M9 layers.
     - Sign-off's frozen check of sram2-rec (six items, 0 changes)
   * - T4
     - The placed database compared with 1.6's would hold ten LVT gates
       that 1.6's placement does not, if the swap were made before it was
       written.
     - Medium
     - The compared file is the placement output before any swap, and the
       swap is the first step of the tree stage.
     - ``make sram2-place-check`` (equal hashes of ``3_place.odb``) in the
       release record

Release 1.8
-----------

The RTL and constraints of releases 1.0 to 1.7 were read against the interface's core reset rules
and design review row G8. Its rows are numbered M1 and M2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Taps loaded, adaptation on, every error block matched, and
       ``core_rst_n`` falling a few tens of picoseconds before the edge
       that ends cycle 7 of an error bin. The core's reset rises at once
       and, through ``write_enable = (host_write_here | update_write) &
       ~rst``, moves the tap macro's write enable and its write gate's
       enable inside their set-up windows: a late or runt write clock and
       a tap word with some bits of the update, unflagged. The delay
       buffer's new and waiting writes have the same term.
     - High
     - Release 1.8 drops the term. The write sources are flops that the
       reset clears at its first edge, so the enables change only just
       after ``core_clk`` edges and a write whose enable is up at that
       edge is made whole. The entry edge does not move.
     - ``+test=phases`` with the edge checks (``make sram3-bench``), which
       fails on the 1.7 sources (``make sram3-bench-before``), and the
       broken copies of ``make sram3-bench-faults``
   * - M2
     - The 678 ps releases scale the memories' read delay by corner but
       time their flat 50 ps setup check as typical, the fault of row G8.
       With it scaled, 1.1's worst memory-input end falls from +25.2 to
       +3.7 ps, and 1.7's misses by 1.6 ps.
     - Medium
     - The sign-off modes of 1.0, 1.1, 1.5, 1.6, 1.7 and 1.8 read
       ``constraints/feq_memory_checks.sdc``, which scales the setup check
       by the late read-delay ratio. 1.8 is laid out to it, and the earlier
       layouts are timed with it as they stand.
     - Sign-off slack of each release (run record "Memory setup checks
       scaled, releases 1.0 to 1.7") and of sram3-rec

Releases 1.9 to 1.11
--------------------

The RTL, layouts, benches and sign-off lists of the lines with two-port delay memories were read
against row M1 and the pending list. Their rows are numbered M3 to M6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M3
     - The case of row M1 on the 1.475 GHz block with two-port delay
       memories (1.1, and 1.5 in the compact outline) and on the 1.525 GHz
       grade (1.2 to 1.4): their tap units' and delay buffer's write
       enables take ``& ~rst`` as 1.7's did.
     - High
     - Releases 1.9, 1.10 and 1.11 drop the term, each by an ECO on its
       line's latest routed database (specification, section Reset ECO,
       releases 1.9 to 1.11); 1.11 by metal and via edits on the spare base.
     - ``+test=phases`` and ``+test=host`` with the edge checks (``make
       write2-bench``), which fail on the 1.1 and 1.4 sources (``make
       write2-bench-before``), and ``make write2-bench-faults``
   * - M4
     - Tying the reset input of each tap unit's enable gate in place also
       takes the reset off the tap bypass register (``bypass_half``), which
       synthesis had fed from the same gate.
     - High
     - A gate whose output reaches other logic keeps its reset input, and
       a copy with the input tied drives the loads on the way to the
       targets.
     - Sign-off's equiv and rtl checks, which failed on the eight
       ``bypass_half`` registers without the copy, and ``make eco2-equiv``,
       ``compact2-equiv`` and ``metal2-equiv-own``
   * - M5
     - 1.7's setup miss with the memories' setup checks scaled stood in the
       README only, so ``make signoff`` reported 1.7 as failed, not open.
     - Low
     - A pending row with the figure and cause.
     - Sign-off's verdict for ``feq_sram2`` (open on slack alone)
   * - M6
     - The locked reset checks bind the clock gate rule to the RVT gate cell
       only, and the spare base's clock gates are LVT, so on 1.3 and 1.4
       that rule is held on no gate. Nothing reports the count.
     - Low
     - The two-port checkers bind the RVT, LVT and SLVT gates and, with
       ``+write_checks``, fail unless they find the eight macros, their 16
       enables and at least 16 memory gates.
     - ``+write_checks`` under the locked bench on 1.11; 1.3 and 1.4 are
       not run again with it
