Register port reset race in the locked bench
============================================

The ``resets`` run of the locked bench (seed 7, 0.678 ns core clock) fails under the project's
simulator and passes under sign-off's. It fails in the same way on the 1.1 and 1.6 RTL, and the
1.0 bench fails so on the 1.0 RTL:

::

    BENCH FAIL at 31013.700 ns, cycle 45743: reg_rdata changed between transfers: 0x0000000c to 0x00000000
    BENCH FAIL at 31163.700 ns, cycle 45964: reg_rdata changed between transfers: 0xff592325 to 0x00000000
    59165 core cycles, 651 register transfers, at most 10 model candidates
    BENCH FAIL 2 errors

Sign-off's log of the same run in the 1.1 sign-off record shows the same stimulus (651
transfers, 59165 cycles) and ends in ``BENCH PASS``. We find the cause in the bench, not in the
design.

Cause
-----

The register port monitor runs at every falling edge of ``cfg_clk``. Once a read has completed,
it arms a check that ``reg_rdata`` holds still until the next transfer, and it disarms that check
when it sees ``cfg_pin_low`` set or ``cfg_low_edges`` above 0. The host's port resets are driven
at the same falling edge: ``cfg_rst_n`` goes low by a nonblocking assignment and ``cfg_pin_low``
is set by a blocking one. The language leaves the order of the two processes open.

- If the reset process runs first, the monitor sees ``cfg_pin_low`` and disarms at once.
- If the monitor runs first, it sees ``cfg_pin_low`` low and ``cfg_low_edges`` at 0, so the check
  stays armed. The port's reset clears ``reg_rdata`` at the next rising edge (the data register's
  gate is enabled by the reset). At the next falling edge the check is judged before the disarm
  line, and it fires.

The acknowledge check above it already carries the guard ``cfg_low_edges == 0 && !cfg_pin_low``.
The ``reg_rdata`` check does not. The interface document (Resets, Ports during reset) leaves
``reg_rdata`` not specified during a register port reset, so the change the check flags is legal.

Both failures come from the loop that cuts a transfer with a port reset k cycles after the
request. Only the cuts at k = 11 and 12 land after the transfer has finished, with non-zero data
held from the read before (0x0000000c is the SLICE value read back at k = 10, 0xff592325 a tap
word read at k = 11). At the other cuts the check has nothing to flag:

- at k = 0 to 5, and at the cut in both resets together, ``reg_req`` is still high at the cut edge.
- at k = 6 to 10 ``reg_ack`` is still high.
- at k = 13 ``reg_rdata`` already holds 0.

Probe
-----

We ran the run on three copies of the bench:

- the locked bench unchanged, twice, to show the failure repeats at the same cycles.
- a guarded copy, with ``cfg_low_edges == 0 && !cfg_pin_low`` added to the condition of the
  ``reg_rdata changed between transfers`` check and nothing else changed.
- an order copy, with the checks unchanged, in which the monitor notes the time of each edge it
  runs at, and each of the three places that set ``cfg_pin_low`` prints whether the monitor has
  already run at that edge.

The order copy was also built by hand under sign-off's simulator in the probe folder, outside
sign-off, with a behavioral model of the kit's clock gate of our own.

========================  ========================  ======================================================
Bench copy                RTL                       Result
========================  ========================  ======================================================
unchanged                 1.1                       fail at 31,013.7 ns (cycle 45,743) and 31,163.7 ns (cycle 45,964)
unchanged, again          1.1                       the same two failures
1.0 bench                 1.0                       the same two failures
unchanged                 1.6 with its SRAM models  the same two failures
guarded                   1.1                       ``BENCH PASS``
guarded                   1.6 with its SRAM models  ``BENCH PASS``
order                     1.1                       the same two failures, monitor first at all 15 cuts
order, sign-off's sim.    1.1                       ``BENCH PASS``, reset first at all 17 resets
========================  ========================  ======================================================

The order copy's lines at the failing cuts, under the project's simulator:

::

    ORDER 31008.700 ns, cycle 45735: site 0 sets cfg_pin_low, monitor already ran at this edge 1, rdata_armed 1
    BENCH FAIL at 31013.700 ns, cycle 45743: reg_rdata changed between transfers: 0x0000000c to 0x00000000
    ORDER 31158.700 ns, cycle 45957: site 0 sets cfg_pin_low, monitor already ran at this edge 1, rdata_armed 1
    BENCH FAIL at 31163.700 ns, cycle 45964: reg_rdata changed between transfers: 0xff592325 to 0x00000000

The run sets ``cfg_pin_low`` 17 times: 15 cuts by the host process, the power-up pulse and the
inline reset with a request held through it. Under the project's simulator the monitor runs
first at all 15 cuts, and the other two run before the monitor. Under sign-off's simulator all
17 run before the monitor. Each failure comes one ``cfg_clk`` period (5 ns) after a cut at
which the monitor ran first.

To check that the guard does not blind the check, both copies were run on a probe RTL whose port
clears ``reg_rdata`` while idle. The unchanged bench reports 290 errors and the guarded copy
288, and every one of the 30 reports that each prints is this check's message. The guard takes
away two errors, as many as the race adds.

Repeating the probe
-------------------

From the repository, after ``make eco1-src sram-src``:

::

    make bench-run BUILD=build/v1_probe CHECKS_DIR=build/v1_probe/checks \
      BENCH_DIR=build/eco1/src/tb SIM_RTL="$(ls build/eco1/src/rtl/*.sv | tr '\n' ' ')" \
      BENCH_ARGS="+test=resets +seed=7"

    mkdir -p build/v1_probe/tb_guard && cp build/eco1/src/tb/feq_tb.sv build/v1_probe/tb_guard/
    sed -i 's/rdata_armed && reg_rdata != mon_rdata)/rdata_armed \&\& cfg_low_edges == 0 \&\& !cfg_pin_low \&\& reg_rdata != mon_rdata)/' \
      build/v1_probe/tb_guard/feq_tb.sv
    make bench-run BUILD=build/v1_probe CHECKS_DIR=build/v1_probe/checks \
      BENCH_DIR=build/v1_probe/tb_guard SIM_RTL="$(ls build/eco1/src/rtl/*.sv | tr '\n' ' ')" \
      BENCH_ARGS="+test=resets +seed=7"

For 1.6, each command takes ``SIM_RTL="$(ls build/sram/src/rtl/*.sv | tr '\n' ' ')"`` and
``SIM_MACROS="sim/fakeregfile_64x64.sv sim/fakeram7_128x64.sv"``. The sed line is the whole
edit of the guarded copy. The probe copies stay in the build folder and are not part of the
project.

Not changed or not checked
--------------------------

- The locked bench is unchanged, in the tree and in the patched 1.1 copy (same checksums before
  and after). The run keeps failing under the project's simulator until a bench release takes
  the guard.
- Why each simulator picks its order was not traced. We have only the order each one shows on
  this run.
- The run under sign-off's simulator was a hand build with our own clock-gate model and without
  sign-off's options. It is not a sign-off result. Sign-off's own record of the run passes.
- The second bench of the same run (``+reset_checks``) and the other seeds were not run.
