Own checks
==========

The project's own checks cover what the sign-off command does not measure. Each was run on
the database of run frz-6 and passed, and each was run once on a bad input and failed. The
bad inputs were made in the build folder and are not committed.

=============================  ===============================  ==========================================
Check (make target)            frz-6                            Bad input and result
=============================  ===============================  ==========================================
X check, RTL (``xcheck``)      XCHECK PASS, 0 failures in 748   ``ifft_valid`` given no reset and held
                               core and 98 cfg cycles           until the first bin: "ifft_valid is
                                                                unknown 17 core cycles after the core
                                                                reset", exit 1
X check, routed netlist        XCHECK PASS                      the same bench as the RTL run
(``xcheck-netlist``)
Scan shift (``scan-shift``)    SCAN PASS, 16 chains             a chain file with one flop left out of
                                                                chain 0: "chain 0: 381 flops inverting,
                                                                the chain file gives 380 not inverting",
                                                                SCAN FAIL
Idle ratio (``idle-ratio``)    3.17% (1.525 mW idle against     the same run against a limit of 2%
                               48.039 mW), limit 15%            (``IDLE_LIMIT_PCT=2``): "idle power is
                                                                3.17% of the workload's, above the limit
                                                                of 2%", exit 1
SLVT share (``vt-share``)      11.72%, limit 25%                the routed DEF of run frz-5: "SLVT share
                                                                27.41% is above the limit of 25%", exit 1
Routed design                  pass                             route metrics with 3 router violations:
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

- The scan shift checks each chain's length and polarity from scan_in to scan_out, not the
  order of the flops inside a chain. A chain file with two neighbouring flops swapped
  passed. The file is written by the stitching step from the same list that it connects.
- The X check runs a short reset and traffic sequence, so it shows only that the control
  outputs are known in the cycles that it samples.
