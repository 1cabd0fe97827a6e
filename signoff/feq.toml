include = "signoff/feq.limits.toml"
design = "design.json"

# The build folder can be named on the command line (-D build=FOLDER) to judge another build.
[vars]
build = "build"

[files]
synth = "$build/synth/feq.v"
def = "$build/flow/results/asap7/feq/eco/6_final.def"
gds = "$build/flow/results/asap7/feq/eco/6_final.gds"

# POWER
# The workload run's steady traffic, between the FIGUREs that it prints.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# RESET CHECKS
# Checkers bound into the clock gates and the register-file models hold two rules of the
# specification (Resets): a reset reaches every gated flop, and no macro is written during a core
# reset or before a bin can reach it. The bench itself may not reach inside the design, so the
# checkers run as a second bench of the same top, on the runs that drive resets in mid-traffic.
[[extra_bench]]
top = "feq_tb"
files = ["tb/feq_reset_checks.sv", "tb/feq_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=resets +seed=7 +reset_checks", "+test=framing +seed=6 +reset_checks"]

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
