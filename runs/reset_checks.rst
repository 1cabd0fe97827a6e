Reset checks and mutants 92 and 106
===================================

Two control mutants survived every earlier sign-off. Each breaks a rule of the specification
(Resets) that no port shows:

- 92 drops the reset term from the enable of tap unit b1_x's U4 clock gate
  (``valid_u3 | rst``), so a core reset no longer reaches the U4 flops.
- 106 drops ``~rst`` from the delay buffer's write enable (``valid_f3 & ~rst``), so a bin at
  F3 writes the macro in the first cycle of a core reset. The word is written again before
  any read.

Checkers in tb/feq_reset_checks.sv are bound into the kit's clock-gate cells and the two
register-file models, whose names stand in the RTL, the flattened netlist of the mutant check
and the routed netlist. The bench keeps its own copy of both reset synchronizers from the pins.
At every rising clock of a gate, with ``scan_en`` low, the gate must be enabled while its
domain's reset is asserted. At every write of a macro, the core reset must be released, and a
delay buffer must not be written within 4 ``core_clk`` edges of the release (F0 to F3), a tap
memory not within 7 (U0 to U6). The gates of the macros and of the core's read-data holding
register are left out, because a reset must leave what they hold unchanged.

The sign-off command's design check does not let the main bench reach inside the design, so
the checkers run as a second bench of the same top (``[[extra_bench]]`` in signoff/feq.toml)
on the runs that drive resets in mid-traffic (``test=resets``, ``test=framing``). It counts for
coverage and mutants, not for gate simulation or a release.

Results
-------

``signoff run --only mutants,coverage`` with the second bench (6 minutes at 6 jobs):

::

    92,control,caught,"feq_tb.test=framing,seed=6,reset_checks", ...u_tap_b1_x.u_u4_gate.enable
    99,control,caught,"feq_tb.test=framing,seed=6,reset_checks", ...u_phase.u_gate_product.enable
    106,control,caught,"feq_tb.test=resets,seed=7,reset_checks", ...u_delay_l0.write_enable
    PASS  mutants      2 of 2 items passed
        note: all: 100.0% by the design's own bench alone, which is what binds at a release
        note: control: 85.0% by the design's own bench alone, which is what binds at a release

The checker messages on the two mutants' runs:

::

    %Error: feq_tb.sv:66: Assertion failed in feq_tb.dut.u_tap_b1_x.u_u4_gate.u_icg.u_reset_check:
      clock gate feq_tb.dut.u_tap_b1_x.u_u4_gate.u_icg is disabled during the core reset
    %Error: feq_tb.sv:92: Assertion failed in feq_tb.dut.u_delay_l0.u_half0.u_macro.u_reset_check:
      macro feq_tb.dut.u_delay_l0.u_half0.u_macro written during the core reset

The line numbers are those of a first version that held the checkers in the bench's own file.
With no mutant, every run of both benches passes (run closure-1). Run on the routed netlist
in the simulator with the kit's cell models, the checkers see 97 core and 2 register-port
gates, 17 gates left out and 8 macros, and pass.

Weaknesses
----------

- At a release only the main bench counts, and there mutants 92 and 106 survive. The bars (14
  of 20 control mutants) are met with 17 (closure-1), and with 18 in release-1, where mutant 99
  was set aside by the sign-off command's rule instead of being caught by the second bench.
- The sign-off's gate simulation writes the kit's cells out as logic, so no gate is checked
  there. The checkers are not part of that run in any case.
- A gate's domain and the gates left out are told from the instance path (``u_reg_port.``,
  ``u_read_gate.``, ``u_write_gate.``). Only the RVT clock-gate cells are bound.
- Mutant 106 is caught only by ``test=resets`` with seed 7. The 7-edge window after a reset
  for tap writes is never approached by any run.
