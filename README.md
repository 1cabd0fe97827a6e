# Ronaldsay-FEQ

Ronaldsay-FEQ is one slice of the adaptive 2x2 frequency-domain equalizer of a 75 GBd coherent optical DSP. It takes
two bins a cycle from the FFT, rotates both polarizations by the timing phase, applies the 2x2 butterfly with taps
from SRAM and sends the result to the IFFT. Error bins return three blocks later and adapt the taps. The slice is
hardened as one flat ASAP7 macro of 134.028 x 95.85 um with eight register-file macros, in two speed grades with the
same pins and outline. The 1.525 GHz grade also comes as a base with spare cells (release 1.3), on which release 1.4
adds a status flag by metal and via edits alone. Release 1.5 lays the 1.475 GHz block out in a compact outline of
127.278 x 90.99 um, 9.85% smaller, with the same pins in the same order.

![feq_eco1 and feq_compact, routed, at one scale](doc/images/feq_compact_beside_1_1.png)

Release 1.1 (run eco1-rec) and release 1.5 (run compact-rec) at the same scale, placement density.

## Targets

Sign-off is at SS, 0.63 V, 100 C, with extracted parasitics and 5% OCV. The 1.475 GHz figures are release 1.1's
(runs eco1-rec and eco1-own), the 1.525 GHz figures release 1.2's (run g1525-rec2 and its own checks), the base's
release 1.3's (run spare-rec and its own checks), and the compact outline's release 1.5's (run compact-rec and its own
checks).

| Item | Target | 1.475 GHz | 1.525 GHz | 1.525 GHz base | 1.475 GHz compact |
|---|---|---|---|---|---|
| Clock `core_clk` | | 678 ps | 656 ps | 656 ps | 678 ps |
| Die | | 134.028 x 95.85 um | 134.028 x 95.85 um | 134.028 x 95.85 um | 127.278 x 90.99 um |
| Setup slack, func SS | at least 0 | +13.2 ps | +10.5 ps | +12.6 ps | +18.1 ps |
| Hold slack, func FF and shift FF | at least 0 | +9.8 and +7.3 ps | +9.99 and +9.99 ps | +9.51 and +9.51 ps | +9.84 and +9.84 ps |
| Placed cells, cell area | | 46,801, 6,847.2 um2 | 46,533, 6,818.8 um2 | 47,336, 6,942.2 um2, and 862 spares, 114.2 um2 | 46,870, 6,882.9 um2 |
| Power at TT, sustained workload | | 108.4 mW | 111.9 mW (bench at 654 ps) | 112.2 mW (bench at 654 ps) | 108.3 mW |
| Register files in it (estimate) | | 61.1 mW | 62.8 mW | 62.8 mW | 61.1 mW |
| Static IR drop, VDD and VSS | at most 3% per rail | 1.34% and 1.50% | 1.48% and 1.51% | 1.64% and 1.66% | 1.24% and 1.28% |
| SLVT share | at most 25% of cells | 11.70% | 15.53% | 12.41% | 12.26% |
| Idle ratio | at most 15% | 3.17% | 4.24% | 3.97% | 3.76% |
| Bin and update latency | at most 10 cycles | 8 and 8 | 8 and 8 | 8 and 8 | 8 and 8 |

Cell area leaves out fill, decap and tap. Each register file is counted at the kit's figure plus 1.8 mW, the
specification's SRAM estimate (section IR drop), so the power holds 14.4 mW that the macro views do not give. Release
1.4's figures are in the integration notes (section The spare-cell base and its metal changes). Ports, clocks and views
are in the integration notes, and the run records are in `runs/`.

## Releases

| Release | Commit | Adds | Run | Verdict |
|---|---|---|---|---|
| 1.0 | f01e4fb | the block at 1.475 GHz (`feq`) | release-1 | SIGNOFF PASS, nothing open |
| 1.1 | b9935de | row holds (CONTROL.hold_x, hold_y) as an ECO of 47 cells on the 1.0 layout (`feq_eco1`) | release-1.1 | SIGNOFF PASS for 1.0 and 1.1, nothing open |
| 1.2 | d2db381 | the 1.525 GHz grade (`feq_1525`), built again from synthesis | release-1.2 | SIGNOFF PASS for 1.0, 1.1 and 1.2, nothing open |
| 1.3 | a089baf | the spare-cell base of the 1.525 GHz grade with a metal-programmable revision field (`feq_spare`) | release-1.4 | SIGNOFF PASS for 1.0 to 1.4, nothing open |
| 1.4 | a089baf | STATUS[5] saturated and revision 3, by metal and via edits alone on the 1.3 database (`feq_metal1`) | release-1.4 | SIGNOFF PASS for 1.0 to 1.4, nothing open |
| 1.5 | 2173095 | the 1.475 GHz block laid out again in a compact outline of 127.278 x 90.99 um, 9.85% smaller, with 1.1's pins in the same order (`feq_compact`) | release-1.5 | SIGNOFF PASS for 1.0 to 1.5, nothing open |

Each release run is `make signoff SIGNOFF_ARGS=--release` in a clean clone of its commit, with the own checks and the
hand-off views read back in both modes on every release database.

## Building and signing off

The machine needs the design tools listed in `tools/` (synthesis, the router, the simulator and the equivalence
checker, with their versions and the steps each runs), the OpenROAD flow scripts, OpenROAD and OpenSTA, Verilator,
ImageMagick for the side-by-side picture, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs |
| `make signoff` | rebuilds and signs off 1.0 to 1.5, in four chains side by side (1.0 then 1.1, 1.2, 1.3 then 1.4, and 1.5), each with its own checks and views; `SIGNOFF_ARGS=--release` for a release |
| `make signoff-1.3` | one release alone (also `signoff-1.0` to `signoff-1.5`); `SIGNOFF_1_3_ARGS=--record` records it |
| `make eco`, `make eco1`, `make g1525`, `make spare`, `make metal1`, `make compact` | the databases of 1.0 to 1.5 |
| `make views`, `make eco1-views`, `make g1525-views`, `make spare-views`, `make metal1-views`, `make compact-views` | the hand-off views of each release |
| `make spare-report`, `make metal1-spare-report` | the spare clusters and the spares in use |
| `make clone-report` | placed fanout and slack of the broadcast registers |

A failing release does not stop the next one from being signed off. `build/` is the build folder and is never
committed.

## CI

CI runs `bash .ci/run`, which installs the packages the checks use, checks that the tools are present and calls
`make test`. The bench, coverage and mutants of 1.0, 1.1, 1.3, 1.4 and 1.5 run beside two lists of layout steps. One
builds 1.0, 1.1 and the 1.5 compact layout, from synthesis to the routed-design checks and equivalence, with the
early check of 1.0 and 1.5 and the floorplan checks' failing cases. The other builds the 1.3 base (with its early
check) and the 1.4 ECO with both equivalence checks and the ECO checks' failing cases. The 1.2 layout, which the base
repeats with the spare step added, is built only by `make signoff`. In a clean clone of commit 5707c0d, which declares
1.5, with an empty HOME and nothing else running on the machine, CI took 28 min 15 s.

## Open items

- The register files' timing, power and IR drop rest on the kit's typical-only views and the 1.8 mW estimate.
- The sign-off command's RTL equivalence leaves 12 compare points of `u_phase.base_product` (11 in the grade, 10 in
  the compact layout) to random runs. `make equiv-final`, `make eco1-equiv`, `make g1525-equiv`, `make spare-equiv`,
  `make metal1-equiv-own` and `make compact-equiv` prove them with `scan_en` held at 0. The 1.4 check names the spare flops that hold the
  ECO's new registers from the ECO stage's bindings.
- Sign-off's frozen check of 1.4 counts one cell added and one removed, because it leaves cells with no connected
  pin out of its count. The revision change of bit 0 leaves the TIELO `u_regs.u_revision.g_bit[0].g_low.u_tie` open
  and connects the spare TIEHI `spare_revision0_tie` beside it, so no cell is added, removed or moved (run record
  "Release 1.4 metal ECO", section Sign-off's cell count).
- The 1.1 shift hold at FF is +7.26 ps, on a 1.0 path, about 2.7 ps below the ECO stages' own timing.
- Worst hold at FF under the flow's 10 ps margin, all positive: the grade +9.989 ps (`err_start` to
  `u_err_in.index_u0[5]`, 2.5 ps between sign-off and the ECO round not traced), the base and 1.4 +9.51 ps
  (`reg_wdata[0]` to `u_reg_port.core_data[0]`), 1.5 +9.84 ps (`reg_wdata[7]` to `u_reg_port.core_data[7]`).
- The outline trial's mark of no global-route tile above 94% of what detailed routing can fill was not met: 1.5's
  tightest tile reads 119% over a tap macro's pin face, as 1.0's own database does (119%). The 94% was 1.0's first
  routed run (run record "Compact outline trial"). No overflow, and detailed routing closed clean. The trial's
  placed WNS was -36.9 ps, 6 ps past 1.0's -30.9 ps against a mark of about -30 ps, and the released floorplan,
  moved afterwards to route clean, reads -78.5 ps at placement; the routed block has +18.1 ps.
- 1.5's IR drop (1.24% and 1.28%) is below 1.1's although its current density is higher; not traced.
- Nine of the 45 spares that 1.4 wires sit more than 10 um from a load: they carry the tap units' flags 20 to 45 um
  into the register unit.
- The 1.4 workload adapts at mu 7 to 9 (5 to 9 before), so that its traffic clips no tap. Its power stimulus differs
  from the earlier releases'.
- Control mutants 92 and 107 (and 99 in the grade) are caught only by the reset checks of the second bench, so a
  release counts 18 of 20.
- The router's timer slows full-adder arcs by about 10 ps under case analysis, so the flow leaves `scan_en` open.
- With the grade's scaled register-file setup checks, the 1.1 database reads +3.7 ps at SS. Release 1.1 is signed
  off with unscaled checks.
- Scan chain 5 has 386 flops since 1.1, so a shift takes 5 cycles more than with 1.0.
- The grade's bench runs at 654 ps. The bench keeps `cfg_clk` edges on even and `core_clk` rising edges on odd
  picoseconds, and at 656 ps one rising edge in 625 meets a `cfg_clk` edge. The host_update run there fails only on
  its own need for a host write before the update read, and its data and ordering checks pass
  (`make g1525-host-update-656`, a listed miss of the bench).
