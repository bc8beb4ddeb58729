Whole sign-off from a clean checkout (runs full05, full05b and full06)
======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 59a244c, with the RTL of 787d20e at 48
channels: synthesis, the flow to GDS at eight threads, the sign-off command with eight cores, the flow's final
report and the project's own checks. It took 114 minutes, most of it the timing audits. The routed DEF was the
same file, byte for byte, as that of flow run final04. The sign-off ended::

    figures: bench_cycles_per_packet=4 bench_bits_per_cycle=128 synth_cells=64785 ... cell_area_um2=11649
      power_mw=104.19 period_ns=1 setup_slack_ns=0.043278 hold_slack_ns=0.001145 timed_endpoints=92573
    SIGNOFF PASS belel_urx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which has no locked copy beside it. The figures went to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - full04, 64 channels
     - full05, 48 channels
   * - setup slack, worst mode and corner (ps)
     - +69.9
     - +43.3 (u_regs/event_q to u_regs/counter, func and capture at SS)
   * - hold slack, worst (ps)
     - +7.0 (capture FF)
     - +1.1 (capture FF, ts_value[31] to u_timestamp/ts_gray[31])
   * - hold slack, func and shift at FF (ps)
     - +11.1, +12.7
     - +8.6, +9.0
   * - port register skew, worst (ps)
     - 6.1
     - 6.5 (scan_clk_core in shift), 3.5 core_clk and 3.4 mac_clk in func at SS
   * - static IR drop VDD / VSS
     - 1.92% / 1.98%
     - 1.93% / 1.99%
   * - power on the workload run, SS
     - 113.6 mW
     - 104.2 mW
   * - synthesized cells, as the size check counts them
     - 67,279
     - 64,785 (64,544 without buffers and ties)
   * - coverage, lines / branches
     - 98.5% / 98.4%
     - 98.7% / 98.5%
   * - mutants caught, all / control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - equivalence of the final netlist
     - passed
     - 14,618 registers, 196 outputs and 1,598 macro inputs proved

Both estimates of power and IR drop rest on the SRAM figures of the specification, because the SRAM views are
typical only. The hold figure in capture mode passes with almost nothing to spare. The flow repairs hold with the
functional constraints, where the timestamp register clocks on ts_clk, while in capture it clocks on scan_clk
through its test mux, so the path is never repaired for that mode.

Own checks
----------

The own checks of ``make signoff`` all passed except two bad-input checks, which failed before judging anything.
The repair had put inverter pairs on scan_in[0], scan_in[1] and scan_in[10], and the generators of the bad
netlists for check-chains-bad and check-scan-bad followed buffers only::

    no scan flop takes scan_in[10] from the port or through buffers
    expected one flop behind each of scan_in[0] and scan_in[1], found 0

The checks themselves follow inverters, and passed. Commit 1eba5b5 lets both generators follow inverters too.
We then ran the whole list of own checks again on the same database in the clone, with check-occ-gate added
(run full05b, 4 minutes, exit 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - utilization 56.0%, aspect 1.177, 16 macros, band 57.5 um, 12 chains, all pass
   * - check-clocks, check-clocks-bad
     - pass in every mode at both corners; fails with a sink on the raw core_clk net
   * - check-vt, check-vt-bad
     - 2.3% SLVT; fails at 38.3%
   * - bench-sim-gate
     - 8 of 8 runs pass four-state on the final netlist
   * - check-chains, check-chains-bad
     - pass; fails with "chain 10 should hold hclk flops only and holds hclk 87 mac 1"
   * - check-scan, check-scan-bad
     - 12 chains, 96 bits past each length; fails on the crossed inputs of chains 0 and 1
   * - check-xprop, check-xprop-bad
     - control outputs known on 2,755 core_clk and 691 hclk samples; fails on the release count without reset
   * - check-occ, check-occ-bad
     - 16 capture windows for each OCC; fails with 131 errors
   * - check-occ-gate, check-occ-gate-bad
     - 20 pins (13 core, 7 mac), 12 of 12 windows each; fails with functional-rate pulses during shift

Run full06
----------

``make signoff SIGNOFF_ARGS=--record`` then ran on a clean clone of commit 1eba5b5, which holds both fixes
(113 minutes, exit 0). It rebuilt the same routed DEF as final04 and full05, and ended with the same figures::

    SIGNOFF PASS belel_urx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed in the same run, among them the four-state bench on the final netlist (8 of 8), the
chain and scan checks with their bad inputs, and check-occ-gate (20 pins, 12 capture windows) with its bad
input.
