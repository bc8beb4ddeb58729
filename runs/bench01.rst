First testbench runs on the full RTL
====================================

The first runs of the eight bench runs on the full RTL failed at their first register reads: ID read 0 and CTRL
read 0 instead of 1, and the FRAMES counter stepped back to 0. With the AHB address held into the data phase,
five runs passed, which pointed at the AHB slave. The cause was in the bench. Every clock reaches the design's
registers through a cell (the OCCs and the test muxes), so the registers see their edge a delta after the bench's
``@(posedge hclk)``, and inputs that the bench changed right after that edge were taken in the same edge. The
bench now drives every input and samples every output at a strobe a tenth of a period after each edge, which
holds on RTL and on netlists with a clock tree alike.

The same round cut the bench build from 3 minutes 16 seconds to about 70 seconds at four jobs, because each run
now has its own process instead of one inlined coroutine of 49,000 lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - workload
     - BENCH FAIL 12 errors
     - BENCH FAIL, correlator fault (first segment lost after a chain of table retirements)
   * - throughput
     - BENCH FAIL 6 errors
     - BENCH PASS, 4.000 cycles a packet, 128.00 bits a cycle
   * - r1
     - BENCH FAIL 13 errors
     - BENCH PASS, 3,820 bursts out in grant order
   * - review
     - BENCH FAIL 15 errors
     - BENCH PASS
   * - ordering
     - BENCH FAIL 13 errors
     - BENCH PASS
   * - expiry
     - BENCH FAIL 593 errors
     - BENCH PASS, R13 worst missing beat 81 cycles after expiry (bound 680)
   * - errors
     - BENCH FAIL 33 errors
     - BENCH FAIL 3 errors, correlator fault (late early-burst entry never freed)
   * - resets
     - BENCH FAIL 3 errors
     - BENCH PASS, MAC_RESET_DROPS 12 of 12

The two remaining failures stand in signoff/pending as misses.
