# Ronaldsay-FEQ

Ronaldsay-FEQ is one slice of the adaptive 2x2 frequency-domain equalizer of a 75 GBd coherent optical DSP. It takes
two bins a cycle from the FFT, rotates both polarizations by the timing phase, applies the 2x2 butterfly with taps
from SRAM and sends the result to the IFFT. Error bins return three blocks later and adapt the taps. The slice is
hardened as one flat ASAP7 macro at 1.475 GHz (678 ps, SS, 0.63 V, 100 C) with eight register-file macros.

![feq, routed](doc/images/feq_overview.png)

The routed block of release 1.1 (run eco1-rec), 134.0 x 95.9 um. The colours are the placement density (scale at the
right), the eight register files are the outlined boxes (delay buffers west of centre, tap memories east), and the
port sides are labelled: bins in (`fft_`) on the west, bins out (`ifft_`) on the east, error bins and slopes (`err_`,
`slope_`) on the north, the register port (`reg_`) and scan (`scan_`) on the south. The grid and the signal wiring
are left out. `make eco1-picture` draws it from the ECO's final DEF, and `make final-picture` the 1.0 block, which
looks the same at this scale.

![feq_1525, routed](doc/images/feq_1525_overview.png)

The 1.525 GHz grade in the same style (`make g1525-picture`, run g1525-rec2): the same outline, macros and port sides,
with its own placement.

## Status

**Release 1.2** is declared at commit **d2db381**. It adds the 1.525 GHz speed grade `feq_1525` (656 ps) of the 1.1
block, with the same function cycle for cycle and the same pins, pin order and outline, built again from synthesis
against its own constraints (`runs/grade_1525.rst`); its ECO round repairs from sign-off's own parasitics of the
routed database. From a clean checkout of that commit, `make signoff SIGNOFF_ARGS=--release` rebuilt and signed off
all three releases with nothing open: `SIGNOFF PASS feq: 29 passed`, the 1.0 fingerprint equal to release-1's,
`SIGNOFF PASS feq_eco1: 30 passed` and `SIGNOFF PASS feq_1525: 30 passed; not applicable: antenna, rebuilt, levels,
faults`, with setup +10.51 ps (func SS) and hold +9.99 ps (func and shift FF) for the grade. The own checks (X check,
scan shift of 6,093 elements with the three faulty chain files failing, idle ratio 4.24%, SLVT 15.53%, route report)
and the hand-off views with their read-back in both modes passed on each release's database. It took 128 min 42 s
(run release-1.2, `runs/release_1_2.rst`). `signoff/pending` is empty, and the bench is release 1.1's locked bench.
The commits after d2db381 add the run's record, these notes and CI's running of its two lists side by side.

**Release 1.1** is declared at commit **b9935de**. It adds a hold of each output row's tap updates (CONTROL.hold_x
and hold_y, interface section Row holds) and reads release 2 in ID. It is made as a functional ECO on the routed 1.0
database: 47 cells added, none removed, moved or resized, and only the touched nets routed again. From a clean
checkout of that commit, `make signoff SIGNOFF_ARGS=--release` rebuilt 1.0 and signed it off (`SIGNOFF PASS feq: 29
passed`), found its database's fingerprint equal to release-1's, applied the ECO and signed it off (`SIGNOFF PASS
feq_eco1: 30 passed`, frozen table passing with every exception named), then passed the own checks, the hand-off
views and their read-back in both modes on the ECO database. It took 62 min 20 s (run release-1.1,
`runs/release_1_1.rst`). `signoff/pending` is empty. The commits after b9935de add only the run's record, these
notes, the tools' notes and a package in CI's install list.

**Release 1.0** is declared at commit **f01e4fb** (run release-1, `runs/release.rst`). The 1.0 RTL, bench, model
and scripts are unchanged since, so `make eco` still builds its database, and `make signoff-1.0
SIGNOFF_ARGS=--release` signs it off alone with its own checks and views.

**RTL freeze** is declared at commit f6cee08, and the outline was fixed from its synthesis at commit 2924c51: core
131.004 x 93.69 um, die 134.028 x 95.85 um, derived in the specification (Floorplan).

Open items and weaknesses, none of which fails a check:

- Release 1.1's patched synthesis is a reference for the ECO and for equivalence and is never placed. Its own SLVT
  share is 26.8%, over the 25% limit; the ECO database's share is 11.70%.
- The router's timer slows full-adder arcs by about 10 ps under case analysis (`tools/README.rst`), so the flow,
  the ECOs and the functional timing models use constraints with `scan_en` open.
- The shift hold margin at FF is +7.26 ps at sign-off (`u_reg_port.core_data[31]` to
  `u_regs.host_write_data[31]`, a 1.0 path), about 2.7 ps below what the ECO stages' own timing reads.
- The register files' timing, power and drop rest on the kit's typical-only and estimated macro views. In the
  grade's power report the instance rows give them 48.4 mW against sign-off's macro figure of 62.8 mW; the 14.4 mW
  between them is not traced (`runs/grade_1525.rst`, power).
- The sign-off command's RTL equivalence leaves 12 compare points (bits 7 to 18 of the phase unit's
  `base_product`, not a cloned register) to 64 random runs of 20,000 cycles, in both releases; the project's own
  equivalence of the routed netlists (`make equiv-final`, `make eco1-equiv`) proves them, with `scan_en` held at 0.
- At a release only the main bench counts for mutants. There control mutants 92 and 107 (reset terms of a clock
  gate's and a delay-buffer write enable) survive in release 1.1, and the reset checks of the second bench catch
  them; 18 of 20 are counted as caught (bar 14), as in release 1.0.
- Scan chain 5 grew to 386 flops in the ECO, so a shift takes 5 cycles more than with 1.0's 381.
- The grade's bench runs clock `core_clk` at 654 ps, not 656 ps. At exactly 656 ps one core edge in 625 meets a
  `cfg_clk` edge, which the locked bench rules out, and its host_update run misses one class of host writes (`make
  g1525-host-update-656`, a listed miss). The grade's power is measured at 654 ps.
- The grade's ECO round repairs from sign-off's own parasitics (the router's extraction read the 1.1 shift hold at FF
  3.3 ps above sign-off, `runs/shift_hold_trace.rst`). Sign-off's worst hold of the grade, `err_start` to
  `u_err_in.index_u0[5]` at FF in both modes, is +9.989 ps, 0.011 ps under the flow's 10 ps margin; the round reads
  that input's end 2.5 ps higher on the same parasitics, and the cause (the port's reference register, which each
  session finds for itself) is not traced.
- With the register files' setup checks scaled as the grade's constraints scale them, the 1.1 database reads +3.7 ps
  of setup at SS on `u_tap_b1_x`'s write data from `u_regs.host_unit[0]` (`make sram-check-report-1.1`,
  `runs/sram_checks_1_1.rst`); release 1.1 is signed off with unscaled checks.
- The grade's configuration draws 17 of 20 control mutants by the main bench (92, 99 and 107 are caught only by the
  reset checks of the second bench). At a release 99 is set aside by the command's rule, so release-1.2 counts 18 of
  20 (bar 14), as in release 1.1.

## Targets and results

The figures are from the sign-off of the ECO database, run eco1-rec (runs/eco1.rst), which release-1.1 repeated
(runs/release_1_1.rst). Release 1.0's are in runs/release.rst.

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock, sign-off, extracted, 5% OCV | 678 ps, slack at least 0 in every mode and corner | setup +13.2 ps (func SS), hold +9.8 ps (func FF), +7.3 ps (shift FF) | eco1-rec |
| Router DRC, opens, kit DRC | 0 | 0, 0, 0 | eco1-rec |
| Outline | rectangle 1.4:1, long side east-west, 63% at RTL freeze | 134.028 x 95.85 um, 12,846.6 um2, 1.398:1, unchanged from 1.0, 73.1% routed | eco1-rec |
| Layers | signal M1-M7, M8-M9 power | no signal above M7 | eco1-rec |
| Size | about 85,000 instances planned | 46,801 placed cells, 6,847.2 um2, without fill, decap and tap (1.0: 46,754); the patched RTL synthesizes to 38,976 cells | eco1-rec |
| ECO (project's targets) | at most 60 cells added; none removed, moved or resized | 47 added, 0 removed, 0 moved, 0 resized, 98 nets rerouted | eco1-rec |
| Bins in, west | input delay 305 ps (45%) | setup +24.0 ps, hold +36.8 ps at the ports (SS) | eco1-views |
| Bins out, east | output delay 271 ps (40%) | setup +166.9 ps, hold +80.7 ps (SS) | eco1-views |
| Error bins and slope, north | input delay 373 ps (55%) | setup +12.5 ps, hold +37.8 ps (SS) | eco1-views |
| Register port, south | 2.5 ns in and out on cfg_clk | setup +2,007 ps in, +2,284 ps out (SS) | eco1-views |
| Port skew | port registers within 30 ps of the mean | 7.9 ps (core_clk) at SS | eco1-rec |
| Static IR | 3% per rail | 1.34% VDD, 1.50% VSS (estimate: register files) | eco1-rec |
| SLVT share | at most 25% of cells | 11.70% | eco1-own |
| Idle standard-cell power | at most 15% of full load | 3.17% (TT, routed netlist with SPEF) | eco1-own |
| Bins in to bins out | at most 10 cycles | 8, cycle-exact on RTL and on the synthesized and routed netlists | eco1-rec |
| Error bins in to tap written | at most 10 cycles | 8, as above | eco1-rec |
| Throughput | LANES = 2 bins a cycle | 2.000 | eco1-rec |
| Power, sustained workload | | 108.4 mW at TT, 61.1 mW of it in the register files (estimate) | eco1-rec |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.66%, 98.52%; 30 of 30; control 18 of 20 by the main bench alone, as a release counts them | release-1.1 |
| Control mutants with the reset checks | | 20 of 20 | eco1-rec |

The 1.525 GHz grade, from run g1525-rec2 (sign-off) and its own checks and views check on the same database:

| Item | Target | Measured |
|---|---|---|
| Clock, sign-off, extracted, 5% OCV | 656 ps, slack at least 0 in every mode and corner | setup +10.5 ps (func SS), hold +9.99 ps (func and shift FF) |
| Outline, pins, layers | as the 1.475 GHz block | frozen check: 0 changes to ports, pins, pin order and outline |
| Size | | 46,533 placed cells, 6,818.8 um2; synthesis 38,862 cells |
| Bins in, west | 295.2 ps (45%) | setup +23.9 ps, hold +38.4 ps (SS) |
| Bins out, east | 262.4 ps (40%) | setup +151.6 ps, hold +84.4 ps (SS) |
| Error bins and slope, north | 373 ps | setup +8.7 ps, hold +16.2 ps (SS) |
| Register port, south | 2.5 ns on cfg_clk | setup +2,108 ps in, +2,280 ps out (SS) |
| Port skew | within 30 ps of the mean | 7.0 ps |
| Static IR | 3% per rail | 1.48% VDD, 1.51% VSS |
| SLVT share, idle ratio | at most 25%, at most 15% | 15.53%, 4.24% |
| Latency, throughput | 8 and 8 cycles, 2 bins a cycle | 8, 8, 2.000 |
| Power, sustained workload | | 111.9 mW at TT with the bench at 654 ps, 62.8 mW of it in the register files (estimate) |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.3%, 98.0%; 30 of 30; control 18 of 20 by the main bench alone, as a release counts them (release-1.2) |

The port rows give the slack at the ports under the block's own constraints, as `make eco1-views-check` times the
routed ECO block (runs/eco1.rst); the sign-off command checks the same budgets in its slack and clock checks.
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
| `eco/` | release 1.1: the patches of the RTL, model and bench, the ECO's design description and the fingerprint of release-1's database |
| `grade_1525/` | release 1.2: the design description of the 1.525 GHz grade and its patches (none so far) |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools, with their versions |

## Building, testing and signing off

The tools are installed on the machine: the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, the OpenROAD flow scripts, OpenROAD and OpenSTA, Verilator, and the `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs:

    make test

It runs the model's self-tests, `signoff run signoff/feq.toml --only lock,design,bench,coverage,mutants`, synthesis,
the flow at full size through detailed routing and the 1.0 ECO stage, the floorplan and scan check, the
routed-design check (router DRC, setup and hold at the flow's final report, unrouted nets, each unless
`signoff/pending` lists it), the sign-off command's placement, macro and grid checks on the routed design, the SLVT
share, `signoff run --early` on the placed design, and the equivalence check of the routed netlist, scan chains
stitched, against the RTL. For release 1.1 it then runs the patched model's self-tests, `signoff run
signoff/feq_eco1.toml --only lock,design,bench,coverage,mutants` (the patched bench on the patched RTL), the
synthesis of the patched RTL, the fingerprint check and the ECO stage, the routed-design check of the ECO database
and its equivalence against the patched RTL. For the 1.525 GHz grade it runs `signoff run signoff/feq_1525.toml
--only lock,design,bench,coverage,mutants`, the grade's synthesis and flow (with the parasitics check before its ECO
round), `--early` on its placed design, its
routed-design check and its equivalence. The functional checks (the model self-tests and the three `--only` runs) run
beside the layout steps, each list in its order (`CI_FUNCTION` and `CI_LAYOUT` in the Makefile). In a clean clone of
commit e0a433c with an empty HOME it took 28 minutes alone on the machine (35 minutes at commit 5243231, with the two
lists one after the other and no parasitics check).

    make signoff                         # or SIGNOFF_ARGS=--release
    make signoff-1.2                     # one release alone; SIGNOFF_1_2_ARGS=--record records it

rebuilds the 1.0 design to GDS and runs its whole sign-off, then checks the 1.0 database's fingerprint, applies the
release 1.1 ECO and runs the whole sign-off of `feq_eco1`, then the own checks on the ECO database (`make
eco1-own-checks`: X check on RTL and routed netlist, scan shift with every flop checked at its place in the chain
file and the same shift on faulty chain files, idle ratio, SLVT share, routed slack, skew and utilization report),
then writes its hand-off views and reads them back in both modes (`make eco1-views-check`). Every part runs, and
any failure fails it. `make signoff` runs `signoff-1.0`, `signoff-1.1` and `signoff-1.2` in turn, and a failing
release does not stop the next. `SIGNOFF_ARGS` goes to every release, and `SIGNOFF_1_0_ARGS`, `SIGNOFF_1_1_ARGS` and
`SIGNOFF_1_2_ARGS` to one alone, so that recording one leaves the others' figures as they are. `make signoff-1.2`
builds the 1.525 GHz grade from synthesis (`make g1525`, constraints `constraints/feq_1525_*.sdc`, layout settings
`flow/grade_1525.mk`; before its ECO round, `flow/eco_1525.tcl`, the sign-off command's parasitics check alone
writes the routed database's SPEFs that the round repairs from), runs the whole sign-off of `signoff/feq_1525.toml`, the own checks (`make g1525-own-checks`)
and the views and their read-back (`make g1525-views-check`). The grade's frozen check starts from the 1.1 database,
so 1.1 is built first. CI also runs the grade's bench, coverage and mutants, synthesis, flow, early check,
routed-design check and equivalence.

Release 1.1 is kept as an ECO: `rtl/`, `tb/`, `model/`, `flow/` and the 1.0 configuration are as release 1.0
left them, and the build applies `eco/*.patch` to a copy in `build/eco1/src`. The ECO stage (`flow/eco1.tcl`, layout
variant `eco1`) runs only when the rebuilt 1.0 database's fingerprint equals the committed one
(`eco/feq_1_0.fingerprint`, written by `flow/fingerprint.tcl` through `make fingerprint`).

`make views` writes the 1.0 hand-off views into `build/views`, and `make eco1-views` release 1.1's into
`build/eco1/views`: GDS, abstract LEF, Liberty at SS, TT and FF for each mode, the netlist with SPEF at each corner,
the SDC of both modes, the insertion delays, the pin order and the scan chain order. The integration notes describe
them. `make clone-report` gives the placed fanout and slack of the cloned registers.
`build/` is a build folder that is never committed.
