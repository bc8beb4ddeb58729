Routing the 64-entry release queue
==================================

The release queue went from 32 to 64 entries with a busy flag per channel (commit 7e5bd78). Synthesis grew from
60,940 to 67,297 cells, and the CI flow's floorplan check then failed on the old core::

    fail: utilization 60.5%, outside 54 to 58%

We grew the core from 197.316 x 217.35 um to 205.2 x 225.72 um (3,800 sites by 836 rows, aspect 1.10), which the
floorplan script follows because it places every macro from the core's edges::

    pass: utilization 56.1%
    pass: middle band 57.50 um high
    pass: floorplan and scan targets met

Global placement had one new path over the clock, the push decision of the release queue::

    report: unit u_release           -67.4 ps  u_grant_store/ahead[0][61] -> u_release/channel_busy[1]

and repair took it back at detailed placement (core_clk +27.5 ps). The same build then went through the clock
tree, routing and GDS:

.. list-table::
   :header-rows: 1

   * - Figure
     - place03
     - final03
   * - core_clk setup, SS
     - +27.5 ps
     - +50.6 ps (extracted)
   * - core_clk hold, FF
     - -15.8 ps (no tree)
     - +13.1 ps
   * - mac_clk setup, SS and hold, FF
     - +526.3 ps, -7.2 ps
     - +493.6 ps, +9.6 ps
   * - core_clk insertion and skew, SS
     - not built
     - 292.0 ps, 39.8 ps
   * - mac_clk insertion and skew, SS
     - not built
     - 230.5 ps, 6.3 ps
   * - cells, SLVT, utilization
     - 72,407, 8.5%, 55.6%
     - 82,824, 3.6%, 57.5%
   * - router markers
     - not routed
     - 0

The clock check passed in all three modes at both corners. No whole sign-off ran on final03.
