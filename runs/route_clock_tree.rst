Clock tree and post-tree repair
===============================

Three clock tree runs decided the structure of the tree and the constraints the flow times
against. Each started from the same placement, repaired setup and hold at SS and FF after the
constraints were read again against the built tree, and was timed with placement estimates.

::

   make cts

First run
---------

The flow constraints left ``scan_en`` open, as the later runs do, but still timed its setup at
the 678 ps core_clk period. The wrapper gates of the macro clock pins were taken off the clock
before the tree and joined to the nearest ungated leaf net afterwards.

::

   Clock core_clk
    530.81 source latency u_tap_b0_y.u_sram.u_macro/rclk ^
   -190.35 target latency u_tap_b0_y.u_sram.read_data[19]$_DFF_P_/CLK ^
   [INFO LPN-0116] The worst path runs from scan_en to u_reg_port.u_data_gate.u_icg/SE, with slack -156.328.

- 3,151 of the 4,568 failing ends were scan enable pins. ``scan_en`` carries an input delay of
  half the period and drives the fixed scan enable tree, which repair may not touch. Neither
  sign-off mode times this path (``scan_en`` is constant in both), so the flow constraints now
  cut its setup and keep its hold check.
- The ICGx1 wrapper gates drove the 25 fF macro clock pins with 615 ps of slew and 248 ps of
  delay, so the macros were clocked 340 ps after their registers. Hold repair then chained up to
  nine buffers in front of the write data pins (5,781 hold buffers in all).

Second run
----------

The gates were sized to ICGx8DC and hung one level above the leaves, to make up for their own
delay. Four gates of one delay buffer pair landed on one BUFx2 branch net, up to 43 um away,
and its slew of 230 ps delayed every register below it by 120 ps.

Third run
---------

The macro clock pins alone are taken off before the tree, so that the sized wrapper gates are
balanced as ordinary sinks, and the pins are joined again afterwards. The tree of core_clk then
reached 6,012 sinks at 311 to 319 ps with 7.8 ps of skew (placement estimate), and the macros
are clocked about 90 ps after their registers at SS, the delay of the wrapper gate into the pin.

::

   [INFO CTS-0901]  Latency 310.9 - 318.7 ps, skew 7.8 ps, largest slew at a register 37.6 ps, wire 11028 um
   [INFO LPN-0116] The worst path runs from err_valid to u_err_in.u_port_gate.u_icg/ENA, with slack -5.515.

Results
-------

=============================  ============  ============  ============
Item (after repair, SS and FF)  First         Second        Third
=============================  ============  ============  ============
Setup WNS (ps)                 -156.4        -81.1         -5.5
Setup TNS (ps)                 -211,932      -94.2         -5.5
Hold WNS (ps)                  1.1           10.0          10.0
Hold buffers                   5,781         3,763         2,504
Utilization                    73.1%         72.0%         71.3%
=============================  ============  ============  ============

The worst path of the second run (``scan_in[15]`` to the first flop of chain 15, -81 ps) had its
setup cut in the flow constraints for the third run, on the belief that the functional mode
turns off the scan data checks. A per-corner session with the functional constraints showed
that it does not (-11.5 ps at SS), so the cut was taken out again before the final routed run.

Not checked
-----------

- Clock pin slew at the macros at TT, which sign-off holds to 60 ps. The ICGx8DC gives about
  45 ps into 25 fF by its table.
- In the first run 392 of the padded ends were scan data pins. The split of the 2,504 hold
  buffers of the third run between shift and functional paths was not counted, and shift hold
  at FF was not timed in a session of its own.
