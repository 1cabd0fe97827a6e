Runs
====

One row a run that decided something. Timing is at SS unless stated. Records are in this folder.

=======  ==================  ==========  ==========  ========  ===========  =====  ========  =====================
Run      Stage reached       WNS ps      TNS ps      Hold ps   Overflow     DRC    Area um2  Record
=======  ==================  ==========  ==========  ========  ===========  =====  ========  =====================
synth-1  synthesis           +3 (est.)   0 (est.)    ..        ..           ..     7,705.6   synth_first.rst
place-1  detailed placement  -29.9       -699        -14.2     8 edges      ..     ..        place_first.rst
route-0  routed, stock tree  -80.4       -1683       -1.2      6 edges      0      9,145     signoff_first.rst
route-f  routed and ECO      -74.8       -83.5       +10.1     0            0      8,960     route_first.rst
=======  ==================  ==========  ==========  ========  ===========  =====  ========  =====================

The flow's own table of every run, deciding or not, is runs.csv.
