include = "signoff/feq_sram2.limits.toml"
name = "feq_sram3"
design = "sram3/design.json"

# Release 1.8: release 1.7's block with the core reset kept off the memory write enables, synthesized
# and laid out again with 1.7's floorplan, grid and clock tree settings, and with the memories'
# setup checks scaled. The locked bench is release 1.1's, unpatched. layout names the flow variant
# that is judged: the ECO round's, or with -D layout=sram3 the routed database before it.
[vars]
build = "build"
layout = "sram3_eco"

[files]
synth = "$build/sram3/synth/feq.v"
def = "$build/sram3/flow/results/asap7/feq/$layout/6_final.def"
gds = "$build/sram3/flow/results/asap7/feq/$layout/6_final.gds"

# FROZEN
# The 1.7 block's boundary: its ports, pins and their order, outline and the M8 and M9 grid are
# held to the 1.7 database.
[frozen]
start = "$build/sram2/flow/results/asap7/feq/sram2_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 1.8 changes the memory write enables and the memories' setup checks, and keeps 1.7's boundary and top grid layers"

# POWER
# The workload run's steady traffic, between the FIGUREs that it prints.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# DELAY-BUFFER AND WRITE-ENABLE CHECKS
# Checkers bound into the design's top, the macros and the clock gates hold the rules of the
# single-port delay buffer, as in 1.7, and the reset rules on the four delay-buffer macros and the
# four tap macros: a reset reaches every gated flop, and no macro is written after the edge at
# which the core enters reset or before a bin can reach it. With FEQ_EDGE_ENABLES they also hold
# every macro write enable, and the enable of every macro write clock gate, to the time step of a
# core_clk rising edge; the phases run drops the core reset at random points of the cycle while the
# macros are written. The checkers follow the ports and the macro and cell pins alone, so they run
# as benches of their own: the derivative's traffic, and the locked bench's runs that drive resets
# and framing, on which the reset rules alone are held.
[[extra_bench]]
top = "feq_sram_tb"
files = ["tb/feq_sram_checks.sv", "tb/feq_sram_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
defines = ["FEQ_EDGE_ENABLES"]
plusargs = ["+test=gaps +seed=1", "+test=cuts +seed=2", "+test=errors +seed=3", "+test=resets +seed=4",
            "+test=mixed +seed=5", "+test=phases +seed=6"]

[[extra_bench]]
top = "feq_tb"
files = ["tb/feq_sram_checks.sv", "build/eco1/src/tb/feq_tb.sv"]
inc = ["build/eco1/src/tb"]
timescale = "1ns/1ps"
defines = ["FEQ_EDGE_ENABLES"]
plusargs = ["+test=resets +seed=7 +sram_checks", "+test=framing +seed=6 +sram_checks",
            "+test=workload +seed=1 +sram_checks"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/feq_sram_func.sdc", "constraints/feq_memory_checks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_sram_shift.sdc", "constraints/feq_memory_checks.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the 16 chains stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "the lockup latch between the cfg_clk flops and the core_clk flops of scan chain 15"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage", "u_reg_port.u_core_reset_sync.stage"]
modes = ["func"]
reason = "core reset pin, asserted at once and released through a two-flop synchronizer in each domain that sees it"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage"]
modes = ["func"]
reason = "register-port reset pin, asserted at once and released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "four-phase request, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "four-phase acknowledge, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_address", "u_reg_port.core_data", "u_reg_port.core_write"]
reason = "address, data and direction are held stable while the request is up, and the core reads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "read data is held stable while the acknowledge is up, and the port captures it only after its synchronized acknowledge rises"

# RESTRUCTURED REGISTERS
[[retimed]]
registers = ["u_phase.*", "u_rotator_l*", "u_tap_b*.u_butterfly.*", "u_tap_b*.u_gradient.*"]
reason = "synthesis restructures the carry-save rows of the multipliers and drops their constant bits; the equivalence check of the routed netlist against the RTL (make equiv-final) proves every output and register"
