include = "signoff/feq.limits.toml"
name = "feq_eco1"
design = "eco/design.json"

# Release 1.1: the per-row adaptation hold, made as an ECO on the routed 1.0 database. The RTL,
# bench and model are the 1.0 ones with the patches of eco/ applied in the build folder.
[vars]
build = "build"

[files]
synth = "$build/eco1/synth/feq.v"
def = "$build/flow/results/asap7/feq/eco1/6_final.def"
gds = "$build/flow/results/asap7/feq/eco1/6_final.gds"

# FROZEN
# The start is the final 1.0 database, rebuilt by the unchanged flow and checked against release-1's
# fingerprint before the ECO runs.
[frozen]
start = "$build/flow/results/asap7/feq/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The ten registers of the change are new sinks of the tree. Each hangs on the existing leaf of its
# clock gate nearest to the flop that it sits beside: the config gate's leaf for the CONTROL bits and
# their tap-unit copies, the north port gate's leaf for the held marks and the U1 gate's leaf for
# their U1 copies. No tree cell is added, moved or resized.
except = [
  "u_regs.hold_x$_DFFE_PP_",
  "u_regs.hold_y$_DFFE_PP_",
  "u_regs.hold_copy[0]$_DFF_P_",
  "u_regs.hold_copy[1]$_DFF_P_",
  "u_regs.hold_copy[2]$_DFF_P_",
  "u_regs.hold_copy[3]$_DFF_P_",
  "u_err_in.held_x$_DFF_P_",
  "u_err_in.held_y$_DFF_P_",
  "u_err_in.held_x_u1$_DFF_P_",
  "u_err_in.held_y_u1$_DFF_P_",
]
reason = "clock_tree: the ten flops of release 1.1 (CONTROL.hold_x and hold_y, their four tap-unit copies, and the error unit's held marks at U0 and U1) are added sinks on existing leaves of their gated clocks; nothing else in the tree changes"

# ECO TARGETS
# The change needs ten flops and their logic, and no start cell may move or go.
[[goal]]
figure = "cells_added"
max = 60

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

# RESET CHECKS
# Checkers bound into the clock gates and the register-file models hold two rules of the
# specification (Resets): a reset reaches every gated flop, and no macro is written during a core
# reset or before a bin can reach it. The bench itself may not reach inside the design, so the
# checkers run as a second bench of the same top, on the runs that drive resets in mid-traffic.
[[extra_bench]]
top = "feq_tb"
files = ["build/eco1/src/tb/feq_reset_checks.sv", "build/eco1/src/tb/feq_tb.sv"]
inc = ["build/eco1/src/tb"]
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
