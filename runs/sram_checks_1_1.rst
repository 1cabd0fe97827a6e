Register-file checks scaled, release 1.1 at 678 ps
===================================================

Note that these sessions added both the late and the early check derate. The grade's
constraints keep only the late one, because the sign-off constraint check refuses an early
derate that shrinks a check. The setup figures below are therefore the grade's. With the early
line left out the hold checks stay at 50 ps, so the hold figures are the unscaled column.

The eight register files (``fakeregfile_64x64`` in the four tap units, ``fakeregfile_128x64`` in
the two delay lines) have a typical view only. Release 1.1's constraints scale their read delay
by corner but leave their flat 50 ps setup and hold checks as they are. The 1.525 GHz grade's
constraints scale the checks too, with the same factors (``-cell_check``). We timed the release
1.1 database at its own 678 ps period with the checks scaled, to see what the new rule costs a
layout that is already signed off.

Method
------

The constraints are ``constraints/feq_func.sdc`` and ``constraints/feq_shift.sdc`` as they stand,
each sourced from a file in ``build/reports_11/`` that adds the grade's two lines::

   set_timing_derate -late $sram_late -cell_check $sram_cells
   set_timing_derate -early $sram_early -cell_check $sram_cells

The figures were made by::

   make sram-check-report-1.1

which runs ``flow/sram_check_report.tcl`` in OpenROAD, one session for each of func SS, func FF
and shift FF (hold only), at 4 threads. The three sessions took 7 min 17 s. Each session times
the way sign-off does.

* The database is the DEF of the 1.1 layout (``eco1/6_final.def``), read with the kit's LEFs.
* The parasitics are sign-off's own extraction from the release 1.1 record
  (``feq_eco1_record/parasitics``), read before the constraints and again after them.
* The Liberty is the corner's, with sign-off's copies of the sequential libraries from the same
  record. Those drop the condition on the clock gates' CLK to GCLK fall arc. With the kit's
  files OpenSTA disables the gates' rising arc under the shift mode's ``scan_en`` constant.
* ``SIGNOFF_ROLE`` is the corner, the clocks are propagated and the analysis is on-chip
  variation.

Each session first times the checks as the constraints scale them, then sets the register
files' check derate back to 1 and times again. Both figures therefore come from the same
parasitics and the same port budgets. With the checks unscaled the sessions repeat the sign-off
record's register-file slacks to the last digit (+25.222 ps setup at SS, +17.202 ps hold at FF).

How the check derate is applied
-------------------------------

OpenSTA derates a timing check with the derate of the data path's side. A setup check is
checked against the late data, so it takes the ``-late`` factor. A hold check takes the
``-early`` factor. The path reports show it on the library check line:

=======  ======  ======================  ==============  ==============
Corner   Check   Factor taken            Unscaled        Scaled
=======  ======  ======================  ==============  ==============
SS       setup   late 1.43               50.000 ps       71.500 ps
SS       hold    early 0.90              50.000 ps       45.000 ps
FF       setup   late 1.10               50.000 ps       55.000 ps
FF       hold    early 0.74              50.000 ps       37.000 ps
=======  ======  ======================  ==============  ==============

::

                       -50.000  943.601   library setup time      (func SS, unscaled)
                       -71.500  922.101   library setup time      (func SS, scaled)

Note that both early factors are under 1, so the scaled hold check is smaller than the
typical one at both corners, and every register-file hold end gains slack.

Results
-------

===================  ==============  ==============  =================================================
Check                Unscaled        Scaled          Worst end (same end in both)
===================  ==============  ==============  =================================================
func SS setup        +25.222 ps      +3.722 ps       ``u_tap_b1_x.u_sram.u_macro/wdata_in[34]``
func SS hold         +71.606 ps      +76.606 ps      ``u_delay_l0.u_half0.u_macro/wdata_in[0]``
func FF setup        +317.957 ps     +312.957 ps     ``u_tap_b1_x.u_sram.u_macro/wdata_in[34]``
func FF hold         +17.202 ps      +30.202 ps      ``u_delay_l0.u_half1.u_macro/wdata_in[36]``
shift FF hold        +17.202 ps      +30.202 ps      ``u_delay_l0.u_half1.u_macro/wdata_in[36]``
===================  ==============  ==============  =================================================

Every end moves by the change of its check alone, so the order of the ends does not change.
The ten worst setup ends at SS are all write data and masks from ``u_regs.host_unit[0]``, and
each loses 21.5 ps:

=============================================  =============  =============
End (from ``u_regs.host_unit[0]``)             Unscaled       Scaled
=============================================  =============  =============
``u_tap_b1_x.u_sram.u_macro/wdata_in[34]``     +25.222 ps     +3.722 ps
``u_tap_b1_x.u_sram.u_macro/wdata_in[33]``     +30.493 ps     +8.993 ps
``u_tap_b1_x.u_sram.u_macro/wdata_in[8]``      +35.725 ps     +14.225 ps
``u_tap_b1_x.u_sram.u_macro/wdata_in[5]``      +40.708 ps     +19.208 ps
``u_tap_b1_x.u_sram.u_macro/wdata_in[35]``     +44.627 ps     +23.127 ps
``u_tap_b1_x.u_sram.u_macro/wdata_in[7]``      +46.519 ps     +25.019 ps
``u_tap_b1_x.u_sram.u_macro/wdata_in[2]``      +48.303 ps     +26.803 ps
``u_tap_b1_x.u_sram.u_macro/wdata_in[3]``      +48.731 ps     +27.231 ps
``u_tap_b1_x.u_sram.u_macro/wdata_in[10]``     +49.099 ps     +27.599 ps
``u_tap_b0_y.u_sram.u_macro/wmask_in[63]``     +49.941 ps     +28.441 ps
=============================================  =============  =============

The ten worst hold ends at FF are the same in both modes. Seven are delay-line write data from
``u_rotator_l0``, one is ``u_tap_b0_x`` write data from its own ``tap_u6[48]``, and two are the
delay line's read address from ``u_err_in.index_u0[0]``. The worst reads +17.202 ps unscaled and
+30.202 ps scaled, and the tenth +23.350 and +36.350 ps.

For ``u_tap_b1_x``'s write data from ``u_regs.host_unit[0]`` the worst setup end is
``wdata_in[34]`` at both corners and the worst hold end is ``wdata_in[45]``:

=========  =====  ==============  ==============
Corner     Check  Unscaled        Scaled
=========  =====  ==============  ==============
SS         setup  +25.222 ps      +3.722 ps
SS         hold   +147.606 ps     +152.606 ps
FF         setup  +317.957 ps     +312.957 ps
FF         hold   +48.990 ps      +61.990 ps
=========  =====  ==============  ==============

Conclusions
-----------

* The release 1.1 layout still meets every register-file check at 678 ps with the checks
  scaled. The margin left is +3.7 ps of setup at SS on ``u_tap_b1_x``'s write data from
  ``u_regs.host_unit[0]``, which becomes the block's worst setup end (the sign-off record's
  worst is +13.24 ps, at ``u_rotator_l1.partial_sum[0][13]``).
* On this layout the same path would miss the grade's 656 ps by about 18 ps with the scaled
  check (22 ps less period against +3.7 ps), so the grade's own layout must give it more room.
* The scaling only loosens hold. A hold check scaled by 0.90 at SS is smaller than a real
  flop's hold at the slow corner would be, so the grade's constraints are not conservative
  there. SS hold binds nowhere near the register files (+76.6 ps), so nothing fails from it.

Failure check
-------------

The target was run once with a SPEF that does not exist, into a scratch folder of its own. The
script stopped before reading any Liberty, and make exited with an error::

   make sram-check-report-1.1 REPORTS_11=$PWD/build/reports_11/missing_spef SRAM_CHECK_RUNS=func_slow \
     SRAM_CHECK_SPEF_slow=$PWD/build/reports_11/missing_spef/SS.spef

   Error: sram_check_report.tcl, 19 sram_check_report: build/reports_11/missing_spef/SS.spef is missing or empty.
   make: *** [tools/reports.mk:35: build/reports_11/missing_spef/sram_checks_func_slow.txt] Error 1

Not checked
-----------

* The typical corner was not timed.
* The shift mode's setup was not reported, because its 10 ns period leaves every end far from
  its check.
* A figure of +25.7 ps of unscaled setup on ``u_tap_b1_x``'s write data is not in the release
  1.1 record, which reads +25.222 ps on ``wdata_in[34]`` as this run does. Its earlier attempt
  (``eco1-try1``) reads +25.376 ps.
