Routed runs
===========

The block was taken from the clock tree through global routing, repair at SS and FF with global
route parasitics, detailed routing, antenna repair, fill and the final report, then through one
ECO round on the finished database. Timing below is from parasitics extracted after routing and
read for both corners, with the flow constraints (``scan_en`` open, 5% derates).

::

   make route-report
   make final eco views route-picture

Global route overflow
---------------------

The first routed run used the platform's layer adjustment of a quarter on every layer. Global
routing ended with two tracks of overflow on M6 and detailed routing still closed with no
violation. Detailed routing now starts only from a global route without overflow.

::

   M6              203259         76581           37.68%             1 /  0 /  3
   [INFO GRT-9011] Tightest area (95.8, 21.7) (98.0, 23.9) um: 94% of what detailed routing can fill

The overflow stood at the pin faces of the bank 1 tap macros. M2 and M4 are blocked over the
macros, so all east-west nets that cross the tap macro group run on M6, while M6 as a whole was
a third full. A lower derate on M6 and M7 (0.15) and on M6 alone (0.05) each left one track. With
M6 not derated the global route closed with no overflow, and the router again reported no
violation. The other layers keep the quarter.

Paths left at the routed stage
------------------------------

Once the cut on ``scan_in`` setup was taken out of the flow constraints, two ends miss at SS.
Hold is met at both corners.

::

   u_reg_port.core_data[0]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)  657.81  732.56  -74.75 (VIOLATED)
   u_err_in.u_port_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  782.00  791.40   -9.40 (VIOLATED)

- ``scan_in[15]`` to ``u_reg_port.core_data[0]`` (SI). The functional constraints give all scan
  inputs a core_clk input delay of half the period, but chain 15 starts on cfg_clk flops. The
  path falls under the core_clk to cfg_clk bound of 678 ps, which ignores clock latency, while
  the input delay still counts from the mean register arrival (about 340 ps). One buffer
  between pin and flop cannot meet that. The constraints need a change (time ``scan_in[15]`` on
  cfg_clk, as the shift constraints do), not the layout.
- ``err_valid`` to the enable of ``u_err_in.u_port_gate`` (U0). The gate of the north port
  registers takes the pin's valid directly, and the tree reaches the gate at 186 ps against a
  mean register arrival of 355 ps, so the gating check loses about 170 ps. Pin, buffer and OR
  gate take 63 ps. The U0 port registers need to be ungated, or their gate enabled from a
  registered valid, in the RTL.

Results
-------

==========================  ==============  ==============  ==============
Item                        First route     M6 not derated  Final, after
                            (scan_in cut)   (scan_in cut)   ECO
==========================  ==============  ==============  ==============
Setup WNS at SS (ps)        -1.3            -1.3            -74.8
Setup TNS at SS (ps)        -1.3            -1.3            -83.5
Setup WNS at FF (ps)        137.3           137.3           120.9
Hold WNS at SS / FF (ps)    26.5 / 9.7      23.7 / 9.5      22.1 / 10.1
Global route overflow       2               0               0
Router DRC violations       0               0               0
Design area (um2)           8,911           8,904           8,960
Utilization                 71.3%           71.2%           71.7%
==========================  ==============  ==============  ==============

In the final run the core_clk tree reaches the registers at 319 to 386 ps at SS (mean 327) and
167 to 202 ps at FF (mean 174). The 350 port registers lie within 8 ps of the mean at both
corners. The ECO round found the two setup ends above and no hold end, resized one cell on the
``err_valid`` path and routed two nets again, with no router violation.

Not checked
-----------

- Sign-off itself was not run on these layouts.
- The Liberty views are written from sessions of one corner each, with the functional
  constraints less their driving cells. Those sessions read -14.1 ps of setup at SS (the
  ``scan_in[15]`` path) and -0.7 ps of hold at FF on ``u_reg_port.core_data[30]`` (D), a
  register port input that has no driving cell there. Both differ from the flow's figures above.
- Every macro figure rests on the typical-only register file views with the constraints' derate,
  so the macro paths are estimates.
- The final report warns that four macro VSS pins have metal that no grid wire joins
  (``u_tap_b0_x.u_sram.u_macro/VSS`` the most, 5.3% of its area).
