Own checks
==========

The project's own checks cover what the sign-off command does not measure. Each was run on
the database of run closure-1 (``make signoff`` from a clean checkout) and passed, and again
with the same results in the release run release-1 (release.rst), and each
was run once on a bad input and failed. The bad inputs were made in the build folder and are
not committed. The bad-input runs of the X check, idle ratio, SLVT share and routed design
were made on frz-6's database.

=============================  ===============================  ==========================================
Check (make target)            closure-1                        Bad input and result
=============================  ===============================  ==========================================
X check, RTL (``xcheck``)      XCHECK PASS, 0 failures in 748   ``ifft_valid`` given no reset and held
                               core and 98 cfg cycles           until the first bin: "ifft_valid is
                                                                unknown 17 core cycles after the core
                                                                reset", exit 1
X check, routed netlist        XCHECK PASS                      the same bench as the RTL run
(``xcheck-netlist``)
Scan shift (``scan-shift``)    SCAN PASS, 16 chains, length,    ``scan-shift-faults``, run in every
                               polarity and every flop and the  ``make signoff``: two neighbouring flops
                               lockup latch read by name at     of chain 7 swapped ("flop ... listed at
                               its place after 18 loads         position 200, sits at position 201"),
                                                                the latch moved, a flop renamed; each
                                                                SCAN FAIL. A chain file with one flop
                                                                left out of chain 0 also fails
Idle ratio (``idle-ratio``)    3.17% (1.525 mW idle against     the same run against a limit of 2%
                               48.039 mW), limit 15%            (``IDLE_LIMIT_PCT=2``): "idle power is
                                                                3.17% of the workload's, above the limit
                                                                of 2%", exit 1
SLVT share (``vt-share``)      11.71%, limit 25%                the routed DEF of run frz-5: "SLVT share
                                                                27.41% is above the limit of 25%", exit 1
Routed design                  pass (CI)                        route metrics with 3 router violations:
(``check-route``)                                               "FAIL router DRC violations: 3", exit 1
Hand-off views read back       VIEWS CHECK PASS, largest        the slow Liberty handed in as the fast
(``views-check``)              difference 0.72 ps, tolerance    model: "FAIL fast ifft_out setup: views
                               2 ps                             47.93 ps, block 278.12 ps", exit 1
=============================  ===============================  ==========================================

The floorplan and scan check (``check-floorplan``) passes on frz-6 and fails (exit 1) on its
placed DEF with the east macro of the north tap pair turned from FN to N: "FAIL
fakeregfile_64x64 pair at y 47.52: ... u_tap_b0_y.u_sram.u_macro N at x 103.670".

Weaknesses
----------

- The scan shift does not check the clock named for each flop in the chain file, because both
  clocks come from one source in shift. A lockup latch that the file leaves out would pass,
  since it adds no cycle and no inversion. The shift runs without delays, so it shows order and
  connection, not shift timing, which the sign-off's shift mode covers.
- The X check runs a short reset and traffic sequence, so it shows only that the control
  outputs are known in the cycles that it samples.
