First placement
===============

The 64-channel netlist was taken through the designed floorplan, the power grid, the scan swap, global placement
with the scan stitch, repair and detailed placement (8 threads, about 2 minutes 40 seconds).

.. list-table::
   :header-rows: 1

   * - Figure
     - place01
   * - core
     - 197.316 x 217.35 um, aspect 1.10
   * - utilization
     - 55.8% at the floorplan with taps, 56.2% placed without taps
   * - cells
     - 61,539 placed, 12,434 registers, 10.5% SLVT
   * - core_clk setup
     - WNS +22.5 ps, TNS 0
   * - mac_clk, hclk, ts_clk setup
     - +535.7, +1,494.5, +60,420 ps
   * - hold, fast corner
     - -7.2 ps, before the clock tree and with no repair

The worst core_clk paths by unit, from the placed report::

    report: unit u_timestamp          22.5 ps  u_timestamp/u_sync_value/second_stage[31] -> u_timestamp/evt_ts_jump
    report: unit u_correlate          30.2 ps  u_correlate/in_word[4] -> u_correlate/after_q
    report: unit u_map                46.6 ps  u_map/first_grant -> u_map/grant_minislot[23]
    report: unit u_extract            53.5 ps  u_extract/slot_valid[0] -> u_extract/slot_data[3][113]

The correlator's compare path from the held grant to the match register is about 25 cells deep. At a placement
density of 0.62 it failed by 7.1 ps, and at 0.55 and 0.70 it met with +22 ps, so the flow places at 0.55.

The grant-bank wire of the plan (at most 110 um from a bank's pins to the compare register) is not met: the
distance from each bank's pins to the bank-data register u_grant_store/ahead is 41, 72, 51, 82, 88, 119, 98 and
129 um for banks 0 to 7. The read pins sit at the bottom of each macro, so a register in the middle band is at
least 114 um from bit 0 of the two outer lower banks. The RTL registers the bank data before the compare, which
leaves that path at least 465 ps of slack, so the floorplan stays as it is for now and the item stays open.

In place02, the CI flow on the RTL of commit bd64ed5 (the correlator had changed since place01), global placement
gave core_clk WNS -16.2 ps and TNS -168.1 ps, with the worst path from u_grant_store/count to u_correlate/match.
That is inside the -50 ps allowed at placement, and the correlator fix that follows must not deepen it.

Not run: clock tree, routing, DRC and IR drop.
