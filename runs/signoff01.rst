First whole sign-off
====================

The RTL changed several times while the flow ran, so each whole sign-off was run on a copy of the work tree
taken at the start of its flow run. The flow was rebuilt from synthesis in that copy, and the sign-off command
then ran on the result.

final01 (work tree of 19:36)
----------------------------

The run took 39 minutes and ended with::

    SIGNOFF FAIL belel_urx (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim, power, ir,
    slack, electrical, goals, record

Placement, macros, grid, routing (no router marker), drc (no marker outside the stock rules), lvs, parasitics,
corners, clocks, sdc, constrained and exceptions passed. Two failures came from the layout:

::

    fail hold/shift/SS: -0.022926 ns (at least 0), scan_in[9] to u_mac_fifo/sideband[91][1]$_DFFE_PP_/SI;
         4 of 26361 endpoints miss, by 0.0444 ns in all
    fail port_buffers: 20 ports meet logic with no buffer or pad between: ahb_addr[4], ahb_addr[6],
         ahb_addr[7], ahb_addr[8], ahb_addr[9] and 15 more

* The functional constraints hold the scan inputs at 0, and the flow times only the functional mode. The path
  from each scan input to the head of its chain therefore never got hold repair. The flow's own copy of the
  constraints now frees the scan inputs after the tree is built and gives them the shift mode's minimum input
  delay against their chain's tree.
* Setup repair after the tree rebuilds cones of logic up to the input ports and takes their buffers away. A hook
  after global routing now puts a buffer back on every input port that drives logic directly, and on every output
  port driven by anything but a buffer or an inverter (scan_out[11] hangs straight on its chain's last register).

Bench, coverage, mutants and gatesim failed on the bench's workload test, on the RTL and on both netlists alike
(50 expected items still outstanding after 60,000 cycles). Power and IR drop need that test and did not run.
Goals failed because the goal names (bench_cycles_per_packet, bench_bits_per_cycle) differ from the figures that
the run gives (bench_bench_cycles_per_packet, bench_bench_bits_per_cycle). Record failed because
runs/signoff.csv has no row yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - final01
   * - setup slack, func SS
     - +62.0 ps
   * - hold slack, func FF
     - +9.6 ps
   * - hold slack, capture FF
     - +3.2 ps
   * - hold slack, shift SS
     - -22.9 ps
   * - clock latency (mean), core_clk func SS
     - 241.6 ps
   * - router violations, DRC markers judged
     - 0, 0
   * - placed cells, utilization
     - 70,996, 58.6%

final02 (work tree of 20:12)
----------------------------

The flow with both fixes, on the RTL of 20:12 (13,318 registers), buffered five ports again after global routing.
Before the sign-off, the flow's own reports gave core_clk setup +45.9 ps at the slow corner, hold +13.2 ps at the
fast corner, and shift-mode hold from the scan inputs +4.8 ps at the fast corner and +22.4 ps at the slow one.

In the sign-off of final02, slack passed all 54 items, in every mode at every corner, and electrical passed all
19. Placement, macros, grid, routing, drc, lvs, parasitics, corners, power and IR drop passed as well (IR drop
and power are estimates, because the SRAM views give no power beyond their Liberty). Bench, coverage, mutants
and gatesim failed on the bench's ordering test, on the RTL and on both netlists alike.

.. list-table::
   :header-rows: 1

   * - Check
     - final01
     - final02
   * - slack
     - fail, shift hold -22.9 ps
     - pass, 54 of 54
   * - electrical
     - fail, 20 ports without a buffer
     - pass, 19 of 19
   * - routing, drc, lvs
     - pass
     - pass
   * - power, ir
     - not run (workload test failed)
     - pass (estimates)

The run took 55 minutes and ended with::

    SIGNOFF FAIL belel_urx (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, goals, record

.. list-table::
   :header-rows: 1

   * - Figure
     - final02
   * - setup slack, func SS
     - +56.1 ps
   * - hold slack, func FF, shift FF, capture FF
     - +9.2, +12.8, +3.3 ps
   * - clock latency, clock skew, clock slew (sign-off's figures)
     - 271.0 ps, 24.7 ps, 29.3 ps
   * - port skew
     - 7.5 ps
   * - power, static IR drop (estimates)
     - 111.3 mW, 1.96%
   * - router violations, DRC markers judged
     - 0, 0
   * - placed cells, utilization
     - 75,378, 59.9%

Goals and record failed for the same reasons as in final01. No check that the layout decides failed.

