Run eco01: the functional ECO of the 64-channel level
=====================================================

The level belel_urx_c64_eco is belel_urx_c64 (release 1.1) with the stray-entry fix of review row E3, made as an
ECO on the routed database of release 1.1. eco/late_pass.patch changes rtl/urx_correlate.v and the bench in a
copy (build/c64_eco/src), the patched RTL is synthesized again with the same script, and flow/eco.mk applies the
patch to the routed database in two stages of its own before the stock finish. This record covers the work on
the tree of commits 0e428ad to 719c5fa, in build/c64_eco of the working checkout at eight threads, and the tries
that failed on the way. The sign-off runs of the level are in runs/signoff06.rst.

Base database
-------------

``make LEVEL=belel_urx_c64_eco gds`` rebuilt belel_urx_c64 from the released files with its own make (synthesis
to GDS) and checked its routed DEF against eco/base_def.md5 before the patch: ``6_final.def: OK``, MD5
72fafac90fffe12d8ceccdf6e0b5ee72, the DEF of run c64full01. The whole command, base included, took 7.1 minutes;
from the base, the patch, route, finish and GDS took 76 s. With the make files of this work, ``make netlist gds
BUILD=build/r48`` gave the 48-channel DEF MD5 a689b32815e25666aeb8925305bc63d7 of run full07 again (6.7 minutes),
so both released levels still build unchanged.

Patch and route
---------------

The patch stage found its taps by query and printed::

    eco: do_resolve is net _057992_
    eco: s_search is net _051391_
    eco: push_wish_n is net _048968_
    eco: 194 cells added
    eco: 33 flops stitched ahead of u_correlate/pass_busy
    eco: 0 cells other than the patch were added or moved
    eco: 37 nets lost a pin

The legalizer moved the new cells at most 3.5 um from their registers. The route stage joined 787 patch pins
again in the router's edit session, took the wires of the 37 nets that lost a pin, and routed::

    eco: after the route overflow 0.0 edges 0 violations 0 setup 67.1435546875 hold 8.434425354003906 tns 0.0
    eco: 0 wiring faults
    eco: 0 nets break the antenna rules

The 33 flops went into core chain 1, which grew from 1,744 to 1,777 flops (spread 1.9% in the core domain,
check-chains). check-scan shifted all 12 chains, check-clocks passed in every mode at both corners (core_clk
14,003 sinks, insertion 302.1 ps, skew 44.1 ps at SS), check-vt counted 3,590 SLVT cells of 85,712 (4.2%), and
check-floorplan passed on the base's placement.

A first judgement (``signoff run signoff/belel_urx_c64_eco.toml --only frozen,goals,equiv,structure``) passed
equivalence of the final netlist with the resynthesized patched netlist (6 of 6 items) and structure, and
measured cells_added 194, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 351. Its frozen
check failed only on an exception that matched nothing (FILLER_*, taken out of the configuration): the check saw
no change of filler cells.

Timing before and after
-----------------------

``make LEVEL=belel_urx_c64_eco eco-report`` times the base and the ECO in the same way (final SPEF, 5% OCV, one
mode a session). Figures in ps, setup at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup before / after
     - Hold before / after
     - Worst setup / hold through the patch
   * - func
     - +59.7 / +55.2
     - +11.7 / +8.1
     - +130.1 / +8.1
   * - shift
     - +581.4 / +581.4
     - +11.3 / +8.1
     - +8,860.1 / +8.1
   * - capture
     - +59.5 / +55.2
     - +9.2 / +8.1
     - +130.1 / +8.1

The worst setup path through the patch runs from u_correlate/held[3] through do_resolve to eco_pass_swap and
eco_take_0 into pass_minislot[4]. With the first sizes (AND3x1 for pass_swap, OR2x2 for the take copies) it
had +54.0 ps and a slew of 303 ps on pass_swap's 14 pins. Both gates were made stronger in the patch script
(AND3x4, OR2x4), which gave +130.1 ps. No other repair was needed, so no cell outside the patch was resized. The
worst hold of the layout, +8.1 ps at FF, is now on a path through the patch. The design's setup fell by 4.5 ps
on a path outside the patch.

Tries that failed
-----------------

- Route without timing. The first route stage read the database and the wire values only. The edit session's
  detailed route left 3,970 violations (shorts on M2 and M3 between old nets within 5 um of the new cells), and
  the count did not fall in further calls: a second call restarted and ended with the same 3,994. Destroying
  the wires of the 135 nets that the unrouted patch touched, or of every net with a pin within 3 um of it
  (3,734 nets), or a global route of every net first, each ended with 3,000 to 5,700 violations. Taking the
  3,734 nets' wires after a global route gave 92,225 violations, still 69,914 after two iterations, and was
  stopped. With the Liberty files and the functional constraints read,
  the same session routed the patch in three iterations (6, 0, 0 violations). The route stage reads them since.
- Full reroute. Taking every signal wire away and routing the whole block again from a fresh session without
  timing ended with 361,905 violations after 16 minutes, and the router gave up.
- OpenROAD's own incremental route, from a DEF of the patched database: its detailed route stopped with
  DRT-0626 (no guides loaded), since the global route session had none to begin from.

Tests on the patched RTL
------------------------

The first version of the patch let any correlator start hand the pass to a waiting request, and put the
correlator's request in its place. The bench run contention failed on every seed from 1 to 100 with it: after
the scan's first request, the channel in work kept restarting, each restart swapped the two requests, the
pending register never emptied, and the scan waited at its search for 1,431 to 1,935 cycles, so three of four
missing beats came 1,686 to 2,060 cycles after their limits against a bound of 840. The fix (a bit pend_scan
that marks the scan's request, so that only that one is handed the pass, and a waiting correlator request gives
way to the correlator's next start) is the patch as it stands. Seeds 1 to 100 of strays, contention, workload
and ordering then passed, and one run each of throughput, r1, review, expiry, errors and resets.

The sign-off's bench then failed strays on its own build (random initial values): with the restated visit bound
of 132 cycles a retired grant, a wave's watch outlasted the 8,192 cycles between waves. The bench's waves are now
64 timestamp units apart, and seeds 1 to 100 of strays and contention pass again with random initial values.

A sign-off run of lock, design, bench, mutants and coverage on the patched copy passed: 17 of 17 bench items,
coverage 3 of 3, mutants 2 of 2, with three survivors, all outside the new logic (urx_burst_buffer.v:70,
urx_grant_store.v:101, urx_extract.v:300).

On the released RTL (rtl/ with the patched bench, Verilator, default seed), strays and contention both fail, as
they must: none of the 63 strays of wave 1 is freed, and in contention no stray is freed either::

    BENCH FAIL strays wave 1: STATUS 00018001 in a read from 9038 cycles after the limit passed at cycle 29390, want 1 entries and 63 free slots, bound 9023
    BENCH FAIL strays wave 1: still 64 entries 2000 cycles after the bound
    BENCH FAIL strays wave 1: LATE rose from 0 to 0, want 63 more
    BENCH FAIL 45 errors
    BENCH FAIL contention 0: STATUS 000104f5 in a read from 861 cycles after the limit passed at cycle 6338, want 1 entries and 62 free slots, bound 839
    BENCH FAIL contention 0: LATE rose from 0 to 0, want 1 more
    BENCH FAIL 41 errors
