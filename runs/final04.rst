Run final04: the layout at 48 channels
======================================

Two RTL changes went into this layout. CHANNELS is 48, the count whose synthesis comes nearest the planned size
(sizing.rst, syn03), so the grant store has six banks and the block 16 SRAMs. The timestamp reset now reaches
the core through a reset synchroniser of its own on the core clock, because on the 64-channel netlist three
testbench runs in the four-state simulator saw the correlator's scan pointer go unknown (signoff02.rst, review
row R17).

The floorplan keeps the 836 rows of the 64-channel core and takes 3,550 sites in place of 3,800, so the core is
191.7 x 225.72 um (aspect 1.18) with the same middle band of 57.5 um. The grant banks stand in three columns of
stacked pairs. The flow (``make gds`` at eight threads, then the flow report, ``make check-clocks``,
``make check-vt`` and ``make check-floorplan``) ran on the RTL of commit 787d20e.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - final03, 64 channels
     - final04, 48 channels
   * - synthesized cells
     - 67,297
     - 64,801
   * - utilization at global placement
     - 56.1%
     - 56.0%
   * - core_clk WNS, placed, ideal clocks (ps)
     - +27.5 (place03)
     - -32.6
   * - core_clk WNS, extracted, flow report (ps)
     - +50.6
     - +37.7
   * - hold WNS at FF, flow report (ps)
     - +9.6 mac_clk
     - +9.2 mac_clk
   * - routed cells, SLVT share
     - 82,824, 3.6%
     - 79,579, 2.3%
   * - cell area (um2)
     - 12,048.0
     - 11,649.0
   * - insertion core_clk / mac_clk at SS (ps)
     - 292.0 / 230.5
     - 276.9 / 221.0
   * - skew core_clk / mac_clk at SS (ps)
     - 39.8 / 6.3
     - 28.8 / 4.8
   * - worst grant bank to look-ahead wire (um)
     - 129 (bank 7, place01)
     - 110.1 (bank 5)
   * - router markers after repair
     - 0
     - 0

The placed core_clk misses by 32.6 ps on the address of grant bank 5 from the correlator's state, which the
repair after the tree recovers: global routing read +32.2 ps with one gcell edge over its tracks, and detailed
routing ended with no marker. The worst routed core path now runs into a counter of the register block.

The six banks are 48, 63, 58, 73, 96 and 110.1 um of wire from the look-ahead registers. Bank 5, the lower
macro of the east column, misses the plan's 110 um by 0.1 um, so review row R16 stays open. The grant store's
worst path keeps +67.0 ps.

Sign-off of the layout (run phys04)
-----------------------------------

The sign-off's layout, timing, deck and power groups ran on this database (``--only
timing,layout,decks,power -j 8``, 87 minutes, most of it the functional timing audit at the slow corner)::

    figures: ... cell_area_um2=11649 ... power_mw=104.19 period_ns=1 setup_slack_ns=0.043278 hold_slack_ns=0.001145
    SIGNOFF PARTIAL belel_urx (not signed off): 16 passed; not applicable: antenna; ...

All 16 checks passed. Setup is met by 43.3 ps. The worst hold slack is +1.1 ps in capture mode at the fast
corner, from ts_value[31] into the timestamp register, which in capture clocks on scan_clk. The same path had
+7.0 ps on the 64-channel layout. It passes, but it leaves almost nothing, and the flow repairs hold in
functional mode only. Static IR drop is 1.93% on VDD and 1.99% on VSS, power 104.2 mW on the workload run
(113.6 mW at 64 channels), both estimates because the SRAM figures come from the specification.

The four-state testbench on the final netlist (``make bench-sim-gate``, bench of commit 787d20e) passed all
eight runs, where the 64-channel netlist had passed five.

Not run here: the bench, coverage, mutants, equivalence and crossing checks of the sign-off, which the whole run
from a clean checkout makes (signoff03.rst).
