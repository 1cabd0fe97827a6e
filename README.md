# Ronaldsay-FEQ

Ronaldsay-FEQ is one slice of the adaptive 2x2 frequency-domain equalizer of a 75 GBd coherent optical DSP. It takes
two bins a cycle from the FFT, rotates both polarizations by the timing phase, applies the 2x2 butterfly with taps
from SRAM and sends the result to the IFFT. Error bins return three blocks later and adapt the taps. The slice is
hardened as one flat ASAP7 macro with eight memory macros, in two speed grades with the same pins. The 1.525 GHz
grade also comes as a spare-cell base with a metal-only change on it, release 1.5 lays the 1.475 GHz block out in a
smaller outline, release 1.6 holds its delay buffer in single-port SRAM, release 1.7 is 1.6 with its clock tree
built again, and release 1.8 is 1.7 with the core reset kept off the memory write enables, laid out again. Releases
1.9, 1.10 and 1.11 make the same change on 1.1, 1.5 and 1.4, each as an ECO on that release's routed database.

![feq_eco1 and feq_sram, routed, at one scale](doc/images/feq_sram_beside_1_1.png)

Release 1.1 (run eco1-rec) and release 1.6 (run sram-rec) at one scale, placement density. Release 1.8 (run
sram3-rec) is in `doc/images/feq_sram3_overview.png`. Releases 1.9 to 1.11 keep their bases' placement: the
pictures of 1.9 and 1.10 (`make eco2-picture`, `compact2-picture`) differ from 1.1's and 1.5's in 785 and 746 of
their 234,880 pixels (ImageMagick's compare), and 1.11's (`make metal2-picture`) equals the 1.3 base's, `doc/images/feq_spare_overview.png`,
byte for byte.

## Targets

Sign-off is at SS, 0.63 V, 100 C, with extracted parasitics and 5% OCV. Each column comes from a record run and its
own checks: eco1-rec and eco1-own (1.1), g1525-rec2 (1.2), spare-rec (1.3), compact-rec (1.5), sram-rec (1.6),
sram2-rec (1.7) and sram3-rec (1.8). The memories' setup checks are scaled by the corner ratio of their read delay;
the 678 ps releases up to 1.7 were signed off with them typical and are timed with them scaled by runs mslack-1.0 to
mslack-1.7 (run record "Memory setup checks scaled, releases 1.0 to 1.7"), which give the first setup row. 1.0 reads
+4.2 ps, with +4.2 ps at its memory inputs.

| Item | Target | 1.1 | 1.2 | 1.3 base | 1.5 compact | 1.6 SRAM | 1.7 new tree | 1.8 reset fix |
|---|---|---|---|---|---|---|---|---|
| Clock `core_clk` | | 678 ps | 656 ps | 656 ps | 678 ps | 678 ps | 678 ps | 678 ps |
| Die | | 134.028 x 95.85 um | 134.028 x 95.85 um | 134.028 x 95.85 um | 127.278 x 90.99 um | 137.70 x 98.28 um | as 1.6 | as 1.6 |
| Setup slack, func SS, memory checks scaled | at least 0 | +3.7 ps | +10.5 ps | +12.6 ps | +9.7 ps | +13.6 ps | **-1.6 ps, a miss** | +11.2 ps |
| Setup slack at the memory inputs, same | at least 0 | +3.7 ps | .. | .. | +9.7 ps | +16.2 ps | **-1.6 ps, a miss** | +42.1 ps |
| Setup slack, func SS, at its record run | | +13.2 ps | +10.5 ps | +12.6 ps | +18.1 ps | +13.6 ps | +19.0 ps | +11.2 ps |
| Hold slack, func FF and shift FF | at least 0 | +9.8 and +7.3 ps | +9.99 and +9.99 ps | +9.51 and +9.51 ps | +9.84 and +9.84 ps | +10.08 and +10.08 ps | +10.16 and +10.16 ps | +10.04 and +10.04 ps |
| `core_clk` insertion at SS, late (views) | | 284.7 ps | 318.9 ps | .. | 270.4 ps | 338.1 ps | 283.6 ps | 283.9 ps |
| Port skew at SS | | 7.9 ps | 7.0 ps | 6.4 ps | 13.4 ps | 15.4 ps | 5.6 ps | 7.2 ps |
| Placed cells, cell area | | 46,801, 6,847.2 um2 | 46,533, 6,818.8 um2 | 47,336, 6,942.2 um2, and 862 spares, 114.2 um2 | 46,870, 6,882.9 um2 | 47,510, 6,933.3 um2 | 48,090, 6,999.9 um2 | 47,200, 6,964.8 um2 |
| Power at TT, sustained workload | | 108.4 mW | 111.9 mW (bench at 654 ps) | 112.2 mW (bench at 654 ps) | 108.3 mW | 108.8 mW | 108.7 mW | 108.4 mW |
| Memory macros in it (estimate) | | 61.1 mW | 62.8 mW | 62.8 mW | 61.1 mW | 61.3 mW | 61.3 mW | 61.3 mW |
| Static IR drop, VDD and VSS | at most 3% per rail | 1.34% and 1.50% | 1.48% and 1.51% | 1.64% and 1.66% | 1.24% and 1.28% | 1.38% and 1.17% | 1.38% and 1.17% | 1.38% and 1.17% |
| SLVT share | at most 25% of cells | 11.70% | 15.53% | 12.41% | 12.26% | 12.49% | 8.84% | 8.28% |
| Idle ratio | at most 15% | 3.17% | 4.24% | 3.97% | 3.76% | 3.59% | 3.04% | 3.45% |
| Bin and update latency | at most 10 cycles | 8 and 8 | 8 and 8 | 8 and 8 | 8 and 8 | 8 and 8 | 8 and 8 | 8 and 8 |

Cell area leaves out fill, decap and tap. Power counts each memory macro at the kit's figure plus a 1.8 mW estimate.

Releases 1.9, 1.10 and 1.11 are 1.1, 1.5 and 1.4 with the reset fix made as an ECO, each signed off by its record
run: eco2-rec, compact2-rec and metal2-rec. Their tree, placement and boundary are their base's (sign-off's frozen
check); memory setup checks are scaled as in the first table.

| Item | Target | 1.9 (on 1.1) | 1.10 (on 1.5) | 1.11 (on 1.4) |
|---|---|---|---|---|
| Clock `core_clk` | | 678 ps | 678 ps | 656 ps |
| Setup slack, func SS | at least 0 | +3.8 ps | +9.7 ps | +9.3 ps |
| Setup slack at the memory inputs | at least 0 | +3.8 ps | +9.7 ps | +13.6 ps |
| Hold slack, func FF and shift FF | at least 0 | +9.79 and +7.26 ps | +9.84 and +9.84 ps | +9.51 and +9.51 ps |
| `core_clk` insertion at SS, late (views) | | 284.8 ps | 269.7 ps | 266.1 ps |
| Cells added to the base | | 12 | 12 | 0 (4 spare AO21 and 6 spare ties wired) |
| Placed cells, cell area | | 46,813, 6,847.9 um2 | 46,882, 6,883.7 um2 | 48,198, 7,056.4 um2 with the spares |
| Power at TT, sustained workload | | 108.4 mW | 108.3 mW | 112.2 mW (bench at 654 ps) |
| Static IR drop, VDD and VSS | at most 3% per rail | 1.34% and 1.50% | 1.24% and 1.28% | 1.63% and 1.65% |
| SLVT share | at most 25% of cells | 11.70% | 12.26% | 12.41% |
| Idle ratio | at most 15% | 3.18% | 3.76% | 3.97% |
| Bin and update latency | at most 10 cycles | 8 and 8 | 8 and 8 | 8 and 8 |
Release 1.4's figures, the ports, clocks and views are in the integration notes, the run records in `runs/`.

## Releases

| Release | Commit | Adds | Run | Verdict |
|---|---|---|---|---|
| 1.0 | f01e4fb | the block at 1.475 GHz (`feq`) | release-1 | SIGNOFF PASS, nothing open |
| 1.1 | b9935de | row holds (CONTROL.hold_x, hold_y) as an ECO on the 1.0 layout (`feq_eco1`) | release-1.1 | SIGNOFF PASS for 1.0 and 1.1, nothing open |
| 1.2 | d2db381 | the 1.525 GHz grade (`feq_1525`), built again from synthesis | release-1.2 | SIGNOFF PASS for 1.0, 1.1 and 1.2, nothing open |
| 1.3 | a089baf | the spare-cell base of the 1.525 GHz grade (`feq_spare`) | release-1.4 | SIGNOFF PASS for 1.0 to 1.4, nothing open |
| 1.4 | a089baf | STATUS[5] saturated and revision 3, by metal and via edits alone (`feq_metal1`) | release-1.4 | SIGNOFF PASS for 1.0 to 1.4, nothing open |
| 1.5 | 2173095 | the 1.475 GHz block in an outline 9.85% smaller, with 1.1's pins in the same order (`feq_compact`) | release-1.5 | SIGNOFF PASS for 1.0 to 1.5, nothing open |
| 1.6 | 1a9d427 | 1.1's block with its delay buffer in single-port SRAM, 5.3% larger, same pins (`feq_sram`) | release-1.6 | SIGNOFF PASS for 1.0 to 1.6, nothing open |
| 1.7 | de47093 | 1.6 with its clock tree built again: 50 ps less insertion, port skew 5.6 ps (`feq_sram2`) | release-1.7 | SIGNOFF PASS for 1.0 to 1.7, nothing open |
| 1.8 | a05737a | 1.7's block with the memory write enables off the core reset, laid out again to the scaled memory checks (`feq_sram3`) | release-1.8 | SIGNOFF PASS for 1.0 to 1.6 and 1.8, nothing open; 1.7 fails slack by 1.6 ps (a miss) |
| 1.9 | 608b5b3 | 1.1 with the memory write enables off the core reset, by an ECO on 1.1's layout (`feq_eco2`) | release-1.11 | SIGNOFF PASS for 1.0 to 1.6 and 1.8 to 1.11, nothing open; 1.7 fails slack by 1.6 ps (a listed miss) |
| 1.10 | 608b5b3 | 1.5 with the same fix, by an ECO on 1.5's layout (`feq_compact2`) | release-1.11 | as 1.9 |
| 1.11 | 608b5b3 | 1.4 with the same fix, by metal and via edits on the 1.3 base's spare cells (`feq_metal2`) | release-1.11 | as 1.9 |

A release run is `make signoff SIGNOFF_ARGS=--release` in a clean clone of its commit. The verdicts above are those
of each release's run, with the memories' setup checks typical up to 1.7. With them scaled, as the constraints now
read, 1.7 fails sign-off's slack check by 1.6 ps and 1.0 to 1.6 still pass it (runs mslack-1.0 to mslack-1.7,
release-1.8 and release-1.11). 1.7's miss is on the pending list, which sign-off reports as open; at a release nothing
may be open, so 1.7 fails there.

Releases 1.0 to 1.7 take the core reset into the tap and delay-buffer memories' write enables, so a core reset alone
whose fall comes just before a tap write edge can leave a tap word partly written. The release of each line that
carries the fix:

| Line | Releases with the fault | Release with the fix |
|---|---|---|
| 1.475 GHz, two-port delay memories, own outline | 1.0, 1.1 | 1.9 (`feq_eco2`) |
| 1.475 GHz, two-port delay memories, compact outline | 1.5 | 1.10 (`feq_compact2`) |
| 1.525 GHz grade | 1.2, 1.3, 1.4 | 1.11 (`feq_metal2`), a metal change on the 1.3 base |
| 1.475 GHz, single-port delay memory | 1.6, 1.7 | 1.8 (`feq_sram3`) |

The integration notes (Memory writes at a core reset) say how a chip avoids the fault on the earlier ones. The ECO
scripts and patches of 1.1 and 1.4 stay in the tree and in the build: 1.9 and 1.11 are made on their databases.

## Building and signing off

The machine needs the design tools listed in `tools/` (synthesis, the router, the simulator and the equivalence
checker), the OpenROAD flow scripts, OpenROAD, OpenSTA, Verilator, ImageMagick, and the `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off. `build/` is never committed.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs |
| `make signoff` | rebuilds and signs off 1.0 to 1.11 with their own checks and views |
| `make signoff-1.3` | one release alone (`signoff-1.0` to `signoff-1.11`), `SIGNOFF_1_3_ARGS=--record` to record it |
| `make eco1`, `make eco1-views` | a release's database and hand-off views (also `eco`, `g1525`, `spare`, `metal1`, `compact`, `sram`, `sram2`, `sram3`, `eco2`, `compact2`, `metal2`) |
| `make memory-slack-feq_eco1` | sign-off's slack check on a 678 ps release and its worst memory-input ends (`feq`, `feq_eco1`, `feq_compact`, `feq_sram`, `feq_sram2`, `feq_sram3`) |

A failing release does not stop the others from being signed off.

## CI

CI runs `bash .ci/run`, which installs the packages the checks use, checks that the tools are present and calls
`make test`, which runs the benches and builds every layout but the 1.2 grade's and 1.6's route (1.7 is routed from
1.6's placement), in six lists side by side. The 1.8 list runs its bench, the run that must fail on 1.7's sources
and its broken copies, and builds 1.8 from its synthesis. 1.9 and 1.10 are made in the 1.0 list and 1.11 in the
spare list, and a sixth list runs the bench of 1.9 to 1.11, the runs that must fail on the 1.1 and 1.4 sources, its
broken copies and the locked bench with coverage and mutants on the fixed sources. On a clean clone of 608b5b3,
with an empty HOME and nothing else on the machine, it took 27 min 52 s and made the DEFs of 1.8 to 1.11 byte for
byte those of their record runs.

## Open items

- Memory macros have typical-only views, and their power and IR drop rest on the 1.8 mW estimate.
- Sign-off leaves up to 12 points of `u_phase.base_product` to random runs; the project's own check proves them.
- Sign-off's frozen check of 1.4 counts one cell added and one removed (run record "Release 1.4 metal ECO").
- The 1.1 and 1.9 shift hold at FF is +7.26 ps, and worst hold at FF is under the 10 ps margin in 1.2 to 1.5, 1.10
  and 1.11.
- 1.5 and 1.10 miss the 94% tile mark (119%, as 1.0), and 1.6 the -30 ps placed mark (-43.9 ps, logic paths).
- Port skew is 13.4 ps in 1.5 (and 1.10, on its tree) and 15.4 ps in 1.6, from LVT gates swapped in after the tree.
- 1.7's tree builder moves 20 to 40 ps on small input changes; its insertion has 11 ps to the 295 ps target.
- Control mutants caught by the second bench only: 92 and 107 (99 in the grade); 1.6's locked bench alone gets 14 of 20.
- Two 1.6 queue mutants survive every bench; they show only in a two-edge wait, which legal traffic never makes.
- The locked `resets` run fails under the project's simulator: its `reg_rdata` check, unguarded, races the port reset.
- Nine of the 45 spares that 1.4 wires sit more than 10 um from a load, and 1.4's workload adapts at mu 7 to 9.
- The router's timer slows full-adder arcs under case analysis, so the flow leaves `scan_en` open.
- With the memories' setup checks scaled, 1.7 misses setup by 1.6 ps (a delay-line SRAM's write data) and 1.1 keeps
  +3.7 ps; 1.0 to 1.7 were signed off with the checks typical and are not laid out again.
- Releases 1.0 to 1.7 carry the core reset term in the memory write enables; each line's fixed release is in
  Releases. 1.7's setup miss is on the pending list, so sign-off reports 1.7 as open.
- The write-enable checks of 1.8 to 1.11 hold in zero-delay RTL simulation only and are not run on netlists; they
  check the enables, not the address, data and mask pins, and a word written whole is not checked by its value.
- The locked reset checks bind their clock gate rule to the RVT gate cell only, so on 1.3 and 1.4, whose gates
  are LVT, that rule is held on no gate; 1.11's own checkers bind every gate flavor (design review row M6).
- 1.11's ties come from the nearest spare clusters, up to 22.8 um from the delay buffer's gates.
- 1.8's `phases` run never has a write waiting in the delay buffer when a reset falls; `resets` covers that case.
- 1.8's port skew is 7.2 ps at SS (`ifft_` early), against 1.7's 5.6 ps.
- At a release only the locked bench counts for mutants: 1.8 catches 28 of 30 and 15 of 20 there, 29 and 19 with its
  second bench (sram3-rec); 1.9 to 1.11 catch 30 of 30 and 19 of 20 there, 20 of 20 with theirs (release-1.11).
- Scan chain 5 has 386 flops since 1.1, so a shift takes 5 cycles more than in 1.0.
- The grade's bench runs at 654 ps, since at 656 ps a `core_clk` edge meets a `cfg_clk` edge.
