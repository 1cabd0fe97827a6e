include = "signoff/feq.limits.toml"
name = "feq_eco2"
design = "eco2/design.json"

# Release 1.9: release 1.1 with the core reset kept off the memory write enables, made as an ECO on
# the routed 1.1 database. The reset input of each gate that forms a tap or delay-buffer macro's
# write enable is tied to its value outside a reset, by a tie cell beside the gate. RTL, bench and
# model are release 1.1's with the patches of eco2/ on top, in the build folder.
[vars]
build = "build"

[files]
synth = "$build/eco2/synth/feq.v"
def = "$build/flow/results/asap7/feq/eco2/6_final.def"
gds = "$build/flow/results/asap7/feq/eco2/6_final.gds"

# FROZEN
# The start is the final 1.1 database. Only the ties are new, and only the nets that they and the
# core reset's buffers drive are routed again.
[frozen]
start = "$build/flow/results/asap7/feq/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "release 1.9 adds eight tie cells to the 1.1 database and routes again only the nets that they and the core reset drive"

# ECO TARGETS
# The change ties eight gate inputs, each to a tie cell of its own, or a copy of a gate whose output
# also reaches other logic, so up to sixteen cells; no start cell may move or go.
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# POWER
# The workload run's steady traffic, between the FIGUREs that it prints.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# WRITE-ENABLE CHECKS
# Checkers bound into the macros and the clock gates hold the reset rules of the two-port memories
# as the mend has them: every memory write enable, and the enable of every memory write clock
# gate, changes only in the time step of a core_clk rising edge (FEQ_EDGE_ENABLES); a macro may be
# written at the edge at which the core enters reset, at no later edge of it, and not before a bin
# can reach it after the release; and a reset reaches every gated flop. The line's own bench drops
# the core reset at random points of the cycle while all eight macros are written (phases), and
# inside the cycle of a host tap write (host); the locked bench's runs that drive resets, framing
# and steady traffic run with the same checkers bound.
[[extra_bench]]
top = "feq_write_tb"
files = ["tb/feq_write_checks.sv", "tb/feq_write_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
defines = ["FEQ_EDGE_ENABLES"]
plusargs = ["+test=phases +seed=6", "+test=host +seed=2"]

[[extra_bench]]
top = "feq_tb"
files = ["tb/feq_write_checks.sv", "build/eco2/src/tb/feq_tb.sv"]
inc = ["build/eco2/src/tb"]
timescale = "1ns/1ps"
defines = ["FEQ_EDGE_ENABLES"]
plusargs = ["+test=resets +seed=7 +write_checks", "+test=framing +seed=6 +write_checks",
            "+test=workload +seed=1 +write_checks"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/feq_func.sdc", "constraints/feq_memory_checks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_shift.sdc", "constraints/feq_memory_checks.sdc"]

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
