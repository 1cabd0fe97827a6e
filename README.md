# Ronaldsay-FEQ

Ronaldsay-FEQ is one slice of the adaptive 2x2 frequency-domain equalizer of a 75 GBd coherent optical DSP. It takes
two bins a cycle from the FFT, rotates both polarizations by the timing phase, applies the 2x2 butterfly with taps
from SRAM and sends the result to the IFFT. Error bins return three blocks later and adapt the taps. The slice is
hardened as one flat ASAP7 macro at 1.475 GHz (678 ps, SS, 0.63 V, 100 C) with eight register-file macros.

![Placed feq](doc/images/feq_placed.png)

The picture is the placed design of run place-1, drawn by `flow/picture.tcl` at a width of 640 pixels (`make place-picture PICTURE_WIDTH=640`). Macros are the eight register files, delay buffers west, taps east.

The design is **not signed off**. The open items are listed in `signoff/pending`, in the table below and in the run
records under `runs/`. RTL freeze has not been declared.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock, routed, SS with SPEF | 678 ps, slack at least 0 | setup WNS -74.8 ps (scan_in[15], since fixed in the constraints), then -9.4 ps (err_valid port gate); hold +10.1 ps | route-f |
| Clock, first whole sign-off | slack at least 0 | setup -326.4 ps, shift hold -79.0 ps (stock tree, before the fixes) | signoff-1 |
| Router DRC, overflow | 0 | 0 and 0 | route-f |
| Placed WNS (trial netlist) | no worse than -34 ps | -29.9 ps | place-1 |
| Synthesized cells | about 40,000-60,000 planned | 39,336 (6,087 flops, 108 clock gates) | synth-1 |
| Outline | 1.4:1, 63% utilization | die 134.84 x 96.39 um (1.399:1), 62.4% at the floorplan, 71.7% routed | place-1, route-f |
| SLVT share | at most 25% | 17.6% synthesized, 10.2% placed | synth-1, place-1 |
| Bins in to bins out | at most 10 cycles | 8 (bench FIGURE on RTL) | bench, commit of this README |
| Error bins in to tap written | at most 10 cycles | 8 (bench FIGURE on RTL) | bench, commit of this README |
| Throughput | 2 bins a cycle | 2.000 (bench FIGURE on RTL) | bench, commit of this README |
| Clock skew, port skew | ports within 30 ps of the mean | 23.4 ps skew, 11.2 ps port skew | signoff-1 |
| Static IR | 3% per rail | not measured: needs a passing workload run on the routed netlist | |
| Idle power | at most 15% of full load | not measured yet | |
| Latencies on the routed netlist | cycle-exact | not measured: gate simulation needs a passing bench | |

LANES stays at 2: the first synthesis gave 39,336 cells, inside the planned range, so the sizing parameter was not
lowered. Figures name the run in `runs/` that made them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file, top `feq` |
| `sim/` | simulation models of the two register-file macros with their own pins |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its self-tests |
| `tests/` | vectors made by the model, and the benches of the project's own checks |
| `doc/` | the specification, the interface, the design review, integration notes |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the OpenROAD flow settings and the floorplan, pin, macro, grid, scan and clock scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and the run records |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools, with their versions |

## Building and testing

The tools are installed on the machine: the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, the OpenROAD flow scripts, Verilator, and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs:

    make test

It runs the model's self-tests, `signoff run signoff/feq.toml --only lock,design,bench`, synthesis, the flow through
placement, the floorplan and scan check, the early sign-off run on the placed design, and the equivalence check of
the netlist against the RTL. `make signoff` builds to GDS and runs the whole sign-off. `build/` is a build folder that
is never committed.
