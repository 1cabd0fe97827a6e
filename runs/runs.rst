Runs
====

One row     a run that decided something. Timing is at SS unless stated; (so) marks the sign-off figure
over both modes and all corners, the others are the flow's final report. Records are in this folder.

============  ===================  ==========  ========  ===========  ========  ====  ========  ===================
Run           Stage reached        WNS ps      TNS ps    Hold ps      Overflow  DRC   Area um2  Record
============  ===================  ==========  ========  ===========  ========  ====  ========  ===================
synth-1       synthesis            +3 (est.)   0 (est.)  ..           ..        ..    7,705.6   synth_first.rst
place-1       detailed placement   -29.9       -699      -14.2        8 edges   ..    ..        place_first.rst
route-0       routed, stock tree   -80.4       -1683     -1.2         6 edges   0     9,145     signoff_first.rst
route-f       routed and ECO       -74.8       -83.5     +10.1        0         0     8,960     route_first.rst
rtl-f         routed, frozen RTL   +11.1 (so)  0         -107.4 (so)  0         0     ..        route_freeze.rst
frz-1         routed               ..          ..        ..           0         1197  ..        route_freeze.rst
frz-2         routed               +12.8       0         +9.5         0         0     ..        route_freeze.rst
frz-3         routed               +13.8       0         -5.4 (so)    0         0     8,884     route_freeze.rst
frz-4         routed               +16.0 (so)  0         +1.0 (so)    0         0     8,872     route_freeze.rst
frz-5         signed off           +22.7 (so)  0         +0.7 (so)    0         0     8,966     signoff_pass.rst
frz-6         signed off           +13.2 (so)  0         +0.14 (so)   0         0     8,958     signoff_pass.rst
eco-s1        ECO, shift hold      +13.2 (so)  0         +7.3 (so)    0         0     8,960     eco_shift_hold.rst
closure       signed off, clean    +13.2 (so)  0         +7.3 (so)    0         0     8,960     closure.rst
release       1.0, --release       +13.2 (so)  0         +7.3 (so)    0         0     8,960     release.rst
eco1-1        1.1 ECO stage        +8.1        0         +10.0        0         0     8,967     eco1.rst
eco1-rec      1.1, --record        +13.2 (so)  0         +7.3 (so)    0         0     8,967     eco1.rst
release-1.1   1.1, --release       +13.2 (so)  0         +7.3 (so)    0         0     8,967     release_1_1.rst
g1525-1       1.2 grade, 656 ps    +11.4 (so)  0         +9.7 (so)    0         0     8,915     grade_1525.rst
g1525-rec     1.2, --record        +10.1 (so)  0         +9.4 (so)    0         0     8,939     grade_1525.rst
g1525-rec2    1.2, sign-off RC     +10.5 (so)  0         +9.99 (so)   0         0     8,939     grade_1525.rst
release-1.2   1.2, --release       +10.5 (so)  0         +9.99 (so)   0         0     8,939     release_1_2.rst
spare-1       1.3 base RVT gates   -13.8       ..        +10.2        0         0     ..        spare_base.rst
spare-2       1.3 base LVT gates   +13.5 (so)  0         +10.35 (so)  0         0     ..        spare_base.rst
m1-trial-1    1.4 trial, spare-2   +11.3       0         +26.4 (new)  0         0     ..        metal_eco.rst
spare-rec     1.3, --record        +12.6 (so)  0         +9.51 (so)   0         0     9,177     spare_base.rst
m1-trial-2    1.4 trial, spare-3   -10.1       ..        +25.3 (new)  0         0     9,177     metal_eco.rst
metal1-3      1.4 ECO stage        +3.9        0         +17.2 (new)  0         0     9,177     metal_eco.rst
metal1-rec    1.4, --record        +9.3 (so)   0         +9.51 (so)   0         0     9,177     metal_eco.rst
release-1.4   1.3, 1.4 release     +9.3 (so)   0         +9.51 (so)   0         0     9,177     release_1_3_1_4.rst
c70-t1        1.5 trial, GRT       -0.9        ..        ..           0         ..    8,966     compact_outline.rst
c70-t2        1.5 trial, GRT       +8.0        0         ..           0         ..    9,021     compact_outline.rst
c70-t3        1.5 trial, GRT       +5.7        0         ..           1 track   ..    8,898     compact_outline.rst
c70-t1b       1.5 trial, GRT       +8.0        0         ..           0         ..    9,021     compact_outline.rst
compact-r1    1.5 routed           ..          ..        ..           0         1334  ..        compact_outline.rst
compact-r2    1.5 route, stopped   ..          ..        ..           0         20    ..        compact_outline.rst
compact-r3    1.5 route, stopped   ..          ..        ..           0         28    ..        compact_outline.rst
compact-r4    1.5 routed and ECO   +4.6        0         +9.98        0         0     ..        compact_outline.rst
compact-1     1.5 routed and ECO   +11.3       0         +10.2        0         0     8,943     compact.rst
compact-rec   1.5, --record        +18.1 (so)  0         +9.84 (so)   0         0     8,943     compact.rst
release-1.5   1.0 to 1.5 release   +18.1 (so)  0         +9.84 (so)   0         0     8,943     release_1_5.rst
sram-t1       1.6 trial, routed    +6.6        0         ..           0         2     ..        sram_trial.rst
sram-t2       1.6 trial, routed    +4.5        0         ..           0         0     ..        sram_trial.rst
sram-t3       1.6 trial, GRT       -5.3        ..        ..           0         ..    ..        sram_trial.rst
sram-try1     1.6 routed and ECO   +6.78 (so)  0         +8.21 (so)   0         0     9,299     sram.rst
sram-rec      1.6, --record        +13.6 (so)  0         +10.08 (so)  0         0     9,314     sram.rst
release-1.6   1.0 to 1.6 release   +13.6 (so)  0         +10.08 (so)  0         0     9,314     release_1_6.rst
sram2-try1    1.7 routed and ECO   +19.0 (so)  0         +10.16 (so)  0         0     9,381     sram2.rst
sram2-rec     1.7, --record        +19.0 (so)  0         +10.16 (so)  0         0     9,381     sram2.rst
release-1.7   1.0 to 1.7 release   +19.0 (so)  0         +10.16 (so)  0         0     9,381     release_1_7.rst
mslack-1.7    1.7, checks scaled   -1.6 (so)   ..        +10.16 (so)  0         0     9,381     memory_checks.rst
sram3-try1    1.8 routed and ECO   +11.2 (so)  0         +10.04 (so)  0         0     9,346     sram3.rst
sram3-rec     1.8, --record        +11.2 (so)  0         +10.04 (so)  0         0     9,346     sram3.rst
release-1.8   1.0 to 1.8 release   +11.2 (so)  0         +10.04 (so)  0         0     9,346     release_1_8.rst
trial-eco2    1.9, whole sign-off  +3.8 (so)   0         +7.26 (so)   0         0     8,968     reset_eco.rst
eco2-rec      1.9, --record        +3.8 (so)   0         +7.26 (so)   0         0     8,968     reset_eco.rst
compact2-rec  1.10, --record       +9.7 (so)   0         +9.84 (so)   0         0     9,001     reset_eco.rst
metal2-rec    1.11, --record       +9.3 (so)   0         +9.51 (so)   0         0     9,177     reset_eco.rst
release-1.11  1.0 to 1.11 release  +9.3 (so)   0         +9.51 (so)   0         0     9,177     release_1_11.rst
============  ===================  ==========  ========  ===========  ========  ====  ========  ===================

The flow's own table of every run, deciding or not, is runs.csv.
