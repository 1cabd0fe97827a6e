include = "signoff/feq_1525.limits.toml"
name = "feq_metal1"
design = "metal1/design.json"

# Release 1.4: STATUS[5] saturated, made on the routed 1.3 database by metal and via edits alone.
# Its synthesis maps the patched RTL to the spare cells' gate types and is the reference for
# equivalence; the layout is the ECO stage's variant of the base's build.
[vars]
build = "build"
layout = "metal1"

[files]
synth = "$build/metal1/synth/feq.v"
def = "$build/spare/flow/results/asap7/feq/$layout/6_final.def"
gds = "$build/spare/flow/results/asap7/feq/$layout/6_final.gds"

# FROZEN
# A metal-only change: the same cells in the same places (fill too), the same clock tree and
# boundary, and no wire or via changed on the layers listed.
[frozen]
start = "$build/spare/flow/results/asap7/feq/spare_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.4 rewires spare cells of the 1.3 base and reroutes only the nets it touches, on M1 to M7"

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
# Every run clocks core_clk at 654 ps (+period_ns), 0.3% faster than the grade's 656 ps. The bench
# puts cfg_clk edges on even picoseconds and core_clk's rising edges on odd ones, so that the two
# never meet. A 656 ps clock has its rising edges on even picoseconds, and one in 625 of them lands
# on a cfg_clk edge. At that ratio the host_update run lands no host write before the update read,
# which the run requires, and fails on that alone; its data and ordering checks pass
# (make g1525-host-update-656). The workload's power is measured at 654 ps.
[[extra_bench]]
top = "feq_tb"
files = ["build/metal1/src/tb/feq_reset_checks.sv", "build/metal1/src/tb/feq_tb.sv"]
inc = ["build/metal1/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=resets +seed=7 +reset_checks +period_ns=0.654", "+test=framing +seed=6 +reset_checks +period_ns=0.654"]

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
sdc = ["constraints/feq_1525_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_1525_shift.sdc"]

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
