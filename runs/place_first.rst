Placement of the trial netlist (place-1)
========================================

The first full-size netlist (39,328 standard cells and eight macros, after scan swap) was placed in the outline
derived from the first synthesis: a core of 131.814 x 94.23 um at 63% of 5,760.7 um2 of cells and 2,059.9 um2 of
macros. Timing is at SS with ideal clocks, 20 ps of setup uncertainty and 5% derates, scan flops and clock gates in.

Cause and fix
-------------

With the tap group at 62% of the core width, the mean WNS over three placement seeds was -50.5 ps. The worst path
ended in an AO331x1 driving 64 um of unbuffered wire (about 120 ps) from a lane's rotator to its far tap unit. We
moved the tap group to 78% of the width, so that both tap units sit nearer the rotators, which took the mean to
-34.9 ps. A slew margin of 50% then buffers the long rotator-to-tap nets during placement, which took the mean to
-30.0 ps. Moving the delay-buffer group west of 25% of the width was worse (-66 to -75 ps).

============================  ==========  ==========
Figure                        before      after
============================  ==========  ==========
Tap group x position          62%         78%
WNS at SS, mean of 3 seeds    -50.5 ps    -30.0 ps
WNS at SS, default seed       ..          -29.9 ps
TNS at SS, default seed       ..          -699 ps
Placed utilization            ..          68.4%
Global route overflow         ..          8 edges over by 8 tracks, all with free tracks left
============================  ==========  ==========

Worst paths (default seed)
--------------------------

=========  ===========================================  =================================================  =====
Slack ps   Start                                         End                                                Stage
=========  ===========================================  =================================================  =====
-29.9      ``u_sincos_l0.sin_value[7]``                  ``u_rotator_l0.partial_sum[0][16]``                F2
-29.3      ``u_delay_l0.qx_i[5]``                        ``u_tap_b0_x.u_gradient.partial_sum[0][5]``        U3
-28.1      ``u_rotator_l1.partial_sum[0][11]``           ``u_rotator_l1.xr_i[5]``, 72 um away               F3
-21.1      ``u_rotator_l0.yr_q[0]``                      ``u_tap_b0_y.u_butterfly.reduced[0][58]``, 103 um  F4
=========  ===========================================  =================================================  =====

Open
----

- The result moves by about 6 ps between placement seeds. One of three seeds gave -35.4 ps, just outside the target.
- Causes left in the RTL: F2 is 15 cells deep with the cosine and sine registers fanning out to many Booth rows, the
  delay-buffer read registers fan out to both gradients of a lane (about 50 loads a bit), and the rotated bins of a
  lane cross about 100 um to the far tap unit inside F4.
- The stock post-placement repair step, outside the placement target, gave +15.0 ps with 481 buffers.
