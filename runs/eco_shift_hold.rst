Shift hold repair in the ECO stage
==================================

Run frz-6 passed the whole sign-off with a shift hold margin of +0.14 ps at FF,
from ``u_reg_port.core_data[9]`` to ``u_regs.host_write_data[9]``. In the
functional mode these paths cross between ``cfg_clk`` and ``core_clk`` and have
no hold check, and the flow repairs hold under the functional constraints only.
The only guard was the buffers at the ``cfg_clk`` root that match its tree to
``core_clk``'s. A block's hold reads 4 to 6 ps worse in flat timing at a top
than alone, so these ends would fail at the chip.

Fix
---

The ECO stage now reads the shift constraints as a mode of their own beside the
flow's functional constraints, with a scene at each corner for both modes, and
repairs hold to the flow's margin (``HOLD_SLACK_MARGIN``, 10 ps) in all four
scenes at once. Only ends under the margin are repaired (``-hold_missed_only``),
so functional setup keeps its slack. The stage reports the worst setup and hold
of every scene before and after its routing, and counts the ends still under
the margin.

Run eco-s1 repeated frz-6's flow from the same committed files (synthesis and
layout matched frz-6 cell for cell) and then ran the new ECO stage.

::

   [INFO FLW-0970] ECO: 0 setup ends fail and 48 hold ends are under 10 ps with extracted parasitics.
   [INFO FLW-0976] ECO before: scene shift_fast min slack     0.75 ps at u_reg_port.reg_rdata[28]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 47 hold buffers.
   [INFO FLW-0973] ECO: 94 nets routed again.
   [INFO FLW-0976] ECO after: scene shift_fast min slack    10.04 ps at u_rotator_l0.partial_carry[1][12]$_DFF_P_/SI
   [INFO FLW-0977] ECO: after routing, 0 setup and 0 hold ends fail, and 0 hold ends are under 10 ps.

Before and after
----------------

The sign-off figures come from the sign-off command's slack check (``--only
slack``) on each database, every mode at its own corner in a session of its own.

=========================  ==============  ==============
Figure                     frz-6           eco-s1
=========================  ==============  ==============
Hold buffers added by ECO  0               47
ECO timing, shift FF hold  +0.75 ps        +10.04 ps
Sign-off, shift FF hold    +0.14 ps        +7.34 ps
Sign-off, shift TT hold    +6.52 ps        +15.39 ps
Sign-off, func FF hold     +9.24 ps        +9.79 ps
Sign-off, func SS setup    +13.24 ps       +13.24 ps
Flow report, setup (SS)    +8.50 ps        +7.96 ps
=========================  ==============  ==============

The worst shift hold end at FF is now ``u_reg_port.core_data[31]`` to
``u_regs.host_write_data[31]``. Sign-off reads it 2.7 ps below the ECO's own
timing, which loads both corners and both modes in one session. The margin
at sign-off (+7.34 ps) is therefore a little under the functional one
(+9.79 ps), and above the 4 to 6 ps that flat timing at a top takes off.
