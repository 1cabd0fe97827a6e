# Ronaldsay-FEQ

Ronaldsay-FEQ is one slice of the adaptive 2x2 frequency-domain equalizer of a 75 GBd coherent optical DSP. It takes
two bins a cycle from the FFT, rotates both polarizations by the timing phase, applies the 2x2 butterfly with taps
from SRAM and sends the result to the IFFT. Error bins return three blocks later and adapt the taps. The slice is
hardened as one flat ASAP7 macro at 1.475 GHz (678 ps, SS, 0.63 V, 100 C) with eight register-file macros.

![feq, routed](doc/images/feq_overview.png)

The routed block of run release-1, 134.0 x 95.9 um: the eight register files are the dark boxes (delay buffers west
of centre, tap memories east), the standard cells are grey, and the grid's M8 (horizontal) and M9 (vertical) straps
are drawn over them. Signal wiring is left out. `make final-picture` draws it from the final DEF.

## Status

**Release 1.0** is declared at commit **f01e4fb**. From a clean checkout of that commit, `make signoff
SIGNOFF_ARGS=--release` gives `SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults` in both modes (`func`, `shift`) at SS, TT and FF, with nothing open, and the own checks, the hand-off views
and their read-back check pass on the same database. It took 27 min 46 s (run release-1, `runs/release.rst`).
`signoff/pending` is empty. The commits after f01e4fb add only the run's record and these notes.

**RTL freeze** is declared at commit f6cee08, and the outline was fixed from its synthesis at commit 2924c51: core
131.004 x 93.69 um, die 134.028 x 95.85 um, derived in the specification (Floorplan).

Open items and weaknesses, none of which fails a check:

- The checkers that catch control mutants 92 and 106 run as a second bench, because the main bench may not reach
  inside the design. At a release only the main bench counts, and it catches 18 of the 20 control mutants (bar 14)
  in release-1, where both survive.
- The router's timer slows full-adder arcs by about 10 ps under case analysis (`tools/README.rst`), so the flow,
  the ECO and the timing models use constraints with `scan_en` open.
- The shift hold margin at FF is +7.3 ps at sign-off, 2.7 ps below what the ECO's own timing reads.
- The register files' timing, power and drop rest on the kit's typical-only and estimated macro views.
- The sign-off command's RTL equivalence leaves 12 of its 19,360 compare points (bits of the phase unit's
  `base_product`, not a cloned register) to 64 random runs of 20,000 cycles; the project's own equivalence of the
  routed netlist against the RTL (`make equiv-final`) proves them all, with `scan_en` held at 0.

## Targets and results

All figures are from the release run release-1 (commit f01e4fb). They equal those of run closure-1 (commit 98e2391),
which made the same database; the run column names closure-1 where only that run gives the figure.

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock, sign-off, extracted, 5% OCV | 678 ps, slack at least 0 in every mode and corner | setup +13.2 ps (func SS), hold +9.8 ps (func FF), +7.3 ps (shift FF) | release-1 |
| Router DRC, opens, kit DRC | 0 | 0, 0, 0 | release-1 |
| Outline | rectangle 1.4:1, long side east-west, 63% at RTL freeze | 134.028 x 95.85 um, 12,846.6 um2, 1.398:1, 62.9% at the floorplan, 73.0% routed | release-1 |
| Layers | signal M1-M7, M8-M9 power | no signal above M7 | release-1 |
| Size | about 85,000 instances planned | 39,053 synthesized cells; 46,754 placed cells, 6,840.3 um2, without fill, decap and tap | release-1 |
| Bins in, west | input delay 305 ps (45%) | setup +21.6 ps, hold +34.4 ps at the ports (SS) | release-1 (views check) |
| Bins out, east | output delay 271 ps (40%) | setup +164.5 ps, hold +78.4 ps (SS) | release-1 (views check) |
| Error bins and slope, north | input delay 373 ps (55%) | setup +10.1 ps, hold +37.6 ps (SS) | release-1 (views check) |
| Register port, south | 2.5 ns in and out on cfg_clk | setup +2,007 ps in, +2,284 ps out (SS) | release-1 (views check) |
| Port skew | port registers within 30 ps of the mean | 7.8 ps (core_clk), 2.0 ps (cfg_clk) at SS | release-1 |
| Static IR | 3% per rail | 1.34% VDD, 1.50% VSS (estimate: register files) | release-1 |
| SLVT share | at most 25% of cells | 11.71% | release-1 |
| Idle standard-cell power | at most 15% of full load | 3.17% (TT, routed netlist with SPEF) | release-1 |
| Bins in to bins out | at most 10 cycles | 8, cycle-exact on RTL and on the synthesized and routed netlists | release-1 |
| Error bins in to tap written | at most 10 cycles | 8, as above | release-1 |
| Throughput | LANES = 2 bins a cycle | 2.000 | release-1 |
| Power, sustained workload | | 108.4 mW at TT, 61.1 mW of it in the register files (estimate) | release-1 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.65%, 98.52%; 30 of 30; control 18 of 20 by the main bench alone, as a release counts them | release-1 |
| Control mutants with the reset checks | | 20 of 20 | closure-1 |

The port rows give the slack at the ports under the block's own constraints, as `make views-check` times the routed block (`runs/views_check.rst`); the sign-off command checks the same budgets in its slack and clock checks.
LANES stays at 2, the top of its range: synthesis gives about 39,000 cells, so the sizing parameter was not lowered.
The required results (latency, clones, idle ratio) are described with their runs in the integration notes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file, top `feq` |
| `sim/` | simulation models of the two register-file macros with their own pins |
| `tb/` | the self-checking top-level testbench, and the reset checkers of its second bench |
| `model/` | the bit-exact reference model and its self-tests |
| `tests/` | vectors made by the model, the minimal top of the views check, and the benches of the own checks |
| `doc/` | the specification, the interface, the design review, the integration notes |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's constraints |
| `flow/` | the OpenROAD flow settings and the floorplan, pin, macro, grid, scan, clock, route, ECO and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, the run records and the sign-off record (`signoff.csv`, written by `signoff --record`) |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools, with their versions |

## Building, testing and signing off

The tools are installed on the machine: the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, the OpenROAD flow scripts, OpenROAD and OpenSTA, Verilator, and the `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs:

    make test

It runs the model's self-tests, `signoff run signoff/feq.toml --only lock,design,bench,coverage,mutants`, synthesis,
the flow at full size through detailed routing and the ECO stage, the floorplan and scan check, the routed-design
check (router DRC, setup and hold at the flow's final report, unrouted nets, each unless `signoff/pending` lists it),
the sign-off command's placement, macro and grid checks on the routed design, the SLVT share, `signoff run --early`
on the placed design, and the equivalence check of the routed netlist, scan chains stitched, against the RTL. It takes
about 12 minutes.

    make signoff                         # or SIGNOFF_ARGS=--record, SIGNOFF_ARGS=--release

rebuilds the design to GDS, ECO stage included, runs the whole sign-off and then the own checks (`make own-checks`: X
check on RTL and routed netlist, scan shift with every flop checked at its place in the chain file and the same shift
on faulty chain files, idle ratio, SLVT share, routed slack, skew and utilization report), then writes the hand-off
views and reads them back (`make views-check`). Every part runs, and any failure fails it. From a clean checkout it
took 28 to 39 minutes on 15 cores (runs release-1 and closure-1).

`make views` writes the hand-off views into `build/views`: GDS, abstract LEF, Liberty at SS, TT and FF, the netlist
with SPEF at each corner, the SDC of both modes, the insertion delays, the pin order and the scan chain order. The
integration notes describe them. `make clone-report` gives the placed fanout and slack of the cloned registers.
`build/` is a build folder that is never committed.
