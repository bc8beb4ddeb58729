Whole sign-off of release 1.4 (runs full08 and cgfull02)
========================================================

Both levels were signed off on clean clones of commit 870a22b placed beside the working checkout, so that the lock
check had the locked files to compare, at eight threads, one sign-off at a time.

- full08: ``make signoff SIGNOFF_ARGS=--record`` in clone r48b. It rebuilt belel_urx from synthesis to GDS, ran the
  sign-off command, the final report, the hand-off views and the own checks, in 80 minutes.
- cgfull02: ``make LEVEL=belel_urx_c64_cg gds`` in clone cg2, side by side with the layout of full08, then, once
  full08's sign-off command had ended and after a ``git pull`` that brought only documents (commit 983910d),
  ``make LEVEL=belel_urx_c64_cg signoff-checks SIGNOFF_ARGS=--record``: the same steps as ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized netlist, MD5
     - Routed DEF, MD5
   * - belel_urx
     - 538c7e1e18621d65d9fce3e1d914f171
     - 505450cc8d9060971490e1bac0bf8ea0
   * - belel_urx_c64_cg
     - 084e5e205656478c636feef9dd4d46c5
     - 7546d1e1a7a726dbb67ba860416ea249

The routed DEFs are those of the layout runs cg1 and r48a at commit f27a6c2 (runs/repair01.rst); the constraint
change between the two commits left both layouts unchanged byte for byte.

Run full08
----------

The sign-off ended::

    PASS  frozen       4 of 4 items passed, 221 s
    PASS  bench        17 of 17 items passed, 1596 s
    PASS  mutants      2 of 2 items passed, 2844 s
            note: survivor 12 (all): rtl/urx_burst_buffer.v:70: bit 0 of a constant inverted in 'write_valid <= 1'b0;'
            note: survivor 94 (control): rtl/urx_extract.v:300: 'slot_index + drop < 4' inverted ...
    PASS  clocks       39 of 39 items passed, 3433 s
    PASS  constrained  26 of 26 items passed, 3433 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS belel_urx: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table held ports, pins, pin order and outline to release 1.0's routed DEF (signoff/belel_urx.frozen.def).
The goals are those of the locked limits: die 45,092 um2, four cycles a packet and 128 bits a cycle. Every own
check passed and every bad input failed: floorplan (utilization 56.6%, aspect 1.177), clocks, shift clocks (0 of
about 14,881 clock pins unclocked), SLVT share, the 16 runs in the four-state simulator on the final netlist,
chains, scan shift, X-propagation, OCC on the RTL and on the netlist, and the hand-off views (24 figures within
7.9 ps of the sign-off). The figures went to runs/signoff.csv under belel_urx.

Run cgfull02
------------

The layout of cg2 took six minutes at commit 870a22b. The sign-off began at 23:52, after full08's sign-off command,
and took 76 minutes, of which the clock check took most. It ended::

    PASS  frozen       4 of 4 items passed, 280 s
    PASS  slack        54 of 54 items passed, 1375 s
    PASS  bench        17 of 17 items passed, 2344 s
    PASS  mutants      2 of 2 items passed, 3841 s
            note: survivor 10 (all): rtl/urx_icg.v:16: ... clk inverted at pin CLK of ...u_clock_gate.g_cell.u_gate
            note: survivor 13 (all): rtl/urx_burst_buffer.v:70: bit 0 of a constant inverted in 'write_valid <= 1'b0;'
            note: survivor 19 (all): rtl/urx_ram_2c128x64.v:38: u_mac_fifo.u_ram_high.u_read_gate.en stuck at 1 ...
            note: survivor 25 (all): rtl/urx_grant_store.v:101: u_grant_store.fetch_want stuck at 1 ...
            note: survivor 94 (control): rtl/urx_extract.v:300: 'slot_index + drop < 4' inverted ...
    PASS  clocks       39 of 39 items passed, 4535 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS belel_urx_c64_cg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the three of the locked limits of belel_urx_c64 and the level's block power: power_mw 60.518 (at most
100), die 48,695 um2 (at most 48,700), four cycles a packet and 128 bits a cycle. The frozen table held ports,
pins, pin order and outline to release 1.2's routed DEF (signoff/belel_urx_c64_cg.frozen.def). The figures went to
runs/signoff.csv under belel_urx_c64_cg. Of the own checks two failed, both in signoff/pending: the
floorplan check on the starting utilization (53.9%), and the clock check, which read 355.4 ps of core_clk insertion
at SS in func against 350 ps, at the clock pin of u_session/g_context[2].u_ctx/u_macro behind its gate (skew 70.2
ps). The sign-off's own clock check, which counts registers only, gave 304.4 ps of latency and 38.0 ps of skew.
Release 1.3's layout read 325.1 ps with the same check; the SRAM gates are hung on the nearest leaf net that feeds
register gates, so an SRAM sink sits one gate below a leaf and is the latest, and this layout's leaf nets came out
later. Every other own check passed and every bad input failed: shift clocks (0 unclocked, 9,463 on the bad input),
SLVT share (3.4%), the 16 runs in the four-state simulator on the final netlist, chains, scan shift with 522 gates
open, X-propagation with 22 gates watched, OCC on the RTL and at 60 pins of the netlist (39 behind gates), and the
hand-off views (24 figures within 8.3 ps).

In shift every register and SRAM clock pin of this level was clocked: the shift constraints hold the scan flops'
SE pins, and the shift clock check counts 0 unclocked pins on the final DEF. The sign-off timed 98,704 endpoints
against 98,126 in release 1.3's run cgfull01 on the same kind of layout. Its worst shift figures are +177.4 ps of
setup at SS and +12.5 ps of hold at FF, and no repair was needed.

Results against the releases before
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner SS unless named, hold at FF)
     - belel_urx, full07 (release 1.0)
     - belel_urx, full08
     - belel_urx_c64_cg, cgfull01 (release 1.3)
     - belel_urx_c64_cg, cgfull02
   * - setup, worst mode
     - +47.5 ps
     - +39.6 ps
     - +60.8 ps
     - +49.9 ps
   * - hold, func / shift / capture
     - +4.5 / +4.5 / +4.5 ps
     - +10.6 / +11.4 / +10.6 ps
     - +7.3 / +10.6 / +1.7 ps, shift without the gated registers
     - +12.2 / +12.5 / +6.4 ps
   * - timed endpoints
     - 93,815
     - 94,069
     - 98,126
     - 98,704
   * - synthesized cells, routed cells
     - 65,877, 81,027
     - 66,510, 81,766
     - 52,606, 70,653
     - 53,175, 72,128
   * - standard-cell area
     - 11,914.9 um2
     - 11,979.2 um2
     - 11,568.1 um2
     - 11,666.9 um2
   * - block power on the workload (estimate)
     - 105.6 mW
     - 105.2 mW
     - 61.0 mW
     - 60.5 mW
   * - static IR drop, worst rail (estimate)
     - 2.00%
     - 1.98%
     - 1.31%
     - 1.24%
   * - port register skew, worst
     - 8.4 ps
     - 5.7 ps
     - 20.0 ps
     - 16.4 ps

Mutants and coverage
--------------------

At 48 channels the draw caught 29 of 30 mutants and 19 of 20 in control logic, and the runs reached 98.86% of the
lines and 98.72% of the branches. At the gated level it caught 26 of 30 and 19 of 20, exactly at the bar of the
first, with 98.70% and 98.57%. The survivors:

- rtl/urx_burst_buffer.v:70, the write stage's valid bit set during reset (both levels). The write then lands in a
  slot that the same reset frees, and by our reading that slot is written again before any read, so no port shows
  it. This was not proven.
- rtl/urx_extract.v:300, the slot shift condition inverted (both levels), a survivor since release 1.0.
- rtl/urx_icg.v:16, a gate's clock inverted, and rtl/urx_ram_2c128x64.v:38, a FIFO read gate's enable stuck at 1
  (gated level), as in release 1.3: the first shows only with delays, the second is made redundant by the gate.
- rtl/urx_grant_store.v:101, fetch_want stuck at 1 (gated level), a survivor since release 1.2.

No better test was written for them in this release.

Not run: the sign-off with --release, for lack of time. At a release the second bench does not count, and the
runs' notes give what binds there, the design description's own ten runs: at 48 channels 96.7% of mutants (29 of 30), 95.0% in control logic and 98.9% / 98.7% coverage; at the gated level 86.7% (26 of 30), 95.0% and the coverage above. Also not run: the protocol
models (``make model``).
