Whole sign-off of the ECO level (runs ecofull01 and ecorelease01)
==================================================================

``make signoff LEVEL=belel_urx_c64_eco SIGNOFF_ARGS=--record`` ran on a clean clone of commit b9720e0, placed beside
the working checkout so that the lock check had the locked files to compare. It removed the flow folders of both
levels, rebuilt belel_urx_c64 from the released RTL and scripts (synthesis to GDS at eight threads), checked its
routed DEF against eco/base_def.md5 (``6_final.def: OK``, MD5 72fafac90fffe12d8ceccdf6e0b5ee72), synthesized the
patched RTL, applied the ECO stages and the stock finish, ran the sign-off command with eight cores, the final
report, the hand-off views and every own check. It took 134 minutes and ended with exit 0. The ECO's routed DEF
(MD5 85e1772c6e8ac13cc2f42539ad20b587) is the same file as that of the working build of run eco01. The sign-off
ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 536 s
            note: clock_tree: frozen.except allows 33 changes
    PASS  equiv        6 of 6 items passed, 635 s
    PASS  clocks       39 of 39 items passed, 6385 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS belel_urx_c64_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the three of the locked limits of belel_urx_c64 (four cycles a packet, 128 bits a cycle, the die
at most 48,700 um2) and the ECO's own three bounds: cells_added 194 (at most 220), cells_removed 0 (at most 0)
and nets_rerouted 351 (at most 450). cells_resized and cells_moved were 0. Equivalence compared the final netlist
with the resynthesized patched netlist, and the rtl check compared it with the patched RTL (6 of 6 items). The
figures went to runs/signoff.csv under belel_urx_c64_eco.

Own checks
----------

Every own check passed and each bad input failed as it must: the floorplan and scan targets on the base's
placement, the clock trees in every mode at both corners, the SLVT share (3,590 of 85,712 cells, 4.2%), the
four-state bench on the final netlist (all ten runs, strays and contention among them), the chains (core 1,744
to 1,777 flops, spread 1.9%), the scan shift through all 12 chains, X-propagation after reset, the OCC pulses on
the RTL (16 windows for each OCC) and at 21 pins of the final netlist, and the hand-off views, read back in a
fresh session for each mode and corner::

    handoff: pass, 24 figures within 10.0 ps of sign-off, 517 signal pins, VDD and VSS on M8 and M9

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - belel_urx_c64 (c64full01)
     - belel_urx_c64_eco (ecofull01)
   * - setup slack at SS, func / shift / capture (ps)
     - +65.5 / +582.1 / +65.5
     - +65.5 / +582.1 / +65.5
   * - hold slack at FF, func / shift / capture (ps)
     - +10.9 / +10.9 / +7.0
     - +7.4 / +7.4 / +7.0
   * - hold slack at SS, func / shift / capture (ps)
     - +32.9 / +32.9 / +24.9
     - +32.2 / +32.2 / +24.9
   * - setup and hold at TT, func (ps)
     - +191.4, +21.6
     - +191.2, +17.4
   * - placed cells, cell area (um2), utilization
     - 85,518, 12,408.2, 58.2%
     - 85,712, 12,437.6, 58.2%
   * - wire length (um), vias
     - 615,465, 880,108
     - 618,183, 882,958
   * - registers, synthesized cells
     - 15,175, 68,457
     - 15,208, 69,031 (the resynthesized patched RTL)
   * - power on the workload run at SS (mW, estimate)
     - 115.1
     - 115.2
   * - static IR drop, worst rail (estimate)
     - 1.98%
     - 1.98%
   * - coverage, lines / branches
     - 98.67% / 98.55%
     - 98.69% / 98.56%
   * - mutants, all / control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - hand-off views against the sign-off
     - within 5.7 ps
     - within 5.7 ps

The worst setup path is the same as in release 1.1 (u_timestamp/u_sync_value/second_stage[28] to
u_timestamp/settle[1]). The worst hold at FF in func and shift moved from +10.9 to +7.4 ps, onto the scan link
between two of the new flops (u_correlate/pend_minislot[8] QN to pend_minislot[9] SI, on clock leaves 128 and 91).
It is above zero, so the patch was not repaired further. The patch's own worst setup path at SS, through do_resolve and the pass swap, has +130.1 ps
(runs/eco01.rst). The mutant draw had three survivors, all outside the patch (urx_burst_buffer.v:70,
urx_grant_store.v:101, urx_extract.v:300). The second, fetch_want stuck at 1 in the scan's acknowledge, was killed
in the draws of c64full01 and c64release01, so the patched bench is weaker there. It is listed in the README and
has no better test yet.

Release run
-----------

``signoff run signoff/belel_urx_c64_eco.toml --release -j 8`` judged a copy of ecofull01's build in a clean clone
of commit 5496b3c, whose runs/signoff.csv holds ecofull01's figures. It took 97 minutes and ended::

    PASS  frozen       7 of 7 items passed, 559 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS belel_urx_c64_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults


Its mutant draw had the same three survivors as ecofull01's. The landing checks passed on clean clones of 719c5fa
(13 passed, 14.3 minutes) and 5496b3c (13 passed, 14.6 minutes), each beside one of these runs.
