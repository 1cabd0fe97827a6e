# Ronaldsay-FEQ

Ronaldsay-FEQ is one slice of the adaptive 2x2 frequency-domain equalizer of a 75 GBd coherent optical DSP. It takes
two bins a cycle from the FFT, rotates both polarizations by the timing phase, applies the 2x2 butterfly with taps
from SRAM and sends the result to the IFFT. Error bins return three blocks later and adapt the taps. The slice is
hardened as one flat ASAP7 macro at 1.475 GHz (678 ps, SS, 0.63 V, 100 C) with eight register-file macros.

![Routed feq](doc/images/feq_routed.png)

The picture is the routed design of run frz-6, drawn by `flow/picture.tcl` from the router's DEF at a width of 640
pixels (`make route-picture PICTURE_WIDTH=640`). Delay-buffer macros stand west of centre, tap macros east.

## Status

The sign-off command gives **SIGNOFF PASS** on the routed database of run frz-6 (commit 84e3bf2), in both modes
(`func`, `shift`) at SS, TT and FF: run signoff-2 in `runs/signoff_pass.rst`. The project's own checks pass on the
same database (`runs/own_checks.rst`). `signoff/pending` is empty.

**RTL freeze** is declared at commit f6cee08. The outline was fixed from that RTL's synthesis at commit 2924c51:
core 131.004 x 93.69 um, die 134.028 x 95.85 um (1.398:1), 62.9% at the floorplan, derived in the specification
(Floorplan). From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock, sign-off, extracted | 678 ps, slack at least 0 in every mode and corner | setup +13.2 ps (func SS), hold +0.14 ps (shift FF), +9.2 ps (func FF) | signoff-2 |
| Router DRC, opens, kit DRC | 0 | 0, 0, 0 | signoff-2 |
| Synthesized cells | about 85,000 placed instances planned | 39,061 cells (6,088 flops, 116 clock gates); 82,823 placed instances with fill | frz-6 |
| Outline | 1.4:1, 63% at RTL freeze | 1.398:1, 62.9% at the floorplan, 73.0% routed | frz-6 |
| SLVT share | at most 25% of cells | 11.72% routed | frz-6 |
| Bins in to bins out | at most 10 cycles | 8, cycle-exact on RTL and on the synthesized and routed netlists | signoff-2 |
| Error bins in to tap written | at most 10 cycles | 8, as above | signoff-2 |
| Throughput | 2 bins a cycle | 2.000 | signoff-2 |
| Port skew | ports within 30 ps of the mean | 7.8 ps (core_clk), 2.0 ps (cfg_clk) at SS | signoff-2 |
| Static IR | 3% per rail | 1.34% VDD, 1.50% VSS | signoff-2 |
| Idle power | at most 15% of full load | 3.17% (TT, routed netlist with SPEF) | frz-6 |
| Power, sustained workload | | 108 mW at TT, 61 mW of it in the register files | signoff-2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.65%, 98.52%; 30 of 30, 18 of 20 | signoff-2 |

LANES stays at 2: synthesis gives about 39,000 cells, inside the planned range, so the sizing parameter was not
lowered. Figures name the run in `runs/` that made them.

Open items and weaknesses, none of which fails a check:

- Mutants 92 and 106 survive. Neither changes any port, as `runs/signoff_pass.rst` explains.
- The shift hold margin at FF is 0.14 ps, held only by the balanced cfg_clk tree.
- The register files' power and drop rest on the kit's estimated macro views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file, top `feq` |
| `sim/` | simulation models of the two register-file macros with their own pins |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its self-tests |
| `tests/` | vectors made by the model, and the benches of the project's own checks |
| `doc/` | the specification, the interface, the design review, integration notes |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's constraints |
| `flow/` | the OpenROAD flow settings and the floorplan, pin, macro, grid, scan, clock, route and ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, the run records and the sign-off record (`signoff.csv`, written by `signoff --record`) |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools, with their versions |

## Building and testing

The tools are installed on the machine: the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, the OpenROAD flow scripts, Verilator, and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs:

    make test

It runs the model's self-tests, `signoff run signoff/feq.toml --only lock,design,bench,coverage,mutants`, synthesis,
the flow at full size through detailed routing and the ECO stage, the floorplan and scan check, the routed-design
check (router DRC, setup and hold at the flow's final report, unrouted nets, each unless `signoff/pending` lists it),
the sign-off command's placement, macro and grid checks on the routed design, the SLVT share, `signoff run --early`
on the placed design, and the equivalence check of the routed netlist, scan chains stitched, against the RTL.

`make signoff` rebuilds the design to GDS and runs the whole sign-off and then the own checks (`make own-checks`: X
check, scan shift, idle ratio, SLVT share, routed slack, skew and utilization report). The scan shift checks each
chain's length and polarity and reads every flop and lockup latch by name against its place in the chain file.
`make scan-shift-faults` runs it on copies of the chain file with two flops swapped, the lockup latch moved and a flop
renamed, and passes only when each of them fails. `make views` writes the hand-off views. `build/` is a build folder
that is never committed.
