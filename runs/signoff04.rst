Whole sign-off of the layout with expiry and hold in every mode (runs full07 and release01)
==========================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 7ed4474, placed beside the working checkout
so that the lock check had the locked files to compare: synthesis, the flow to GDS at eight threads, the sign-off
command with eight cores, the flow's final report, the hand-off views and every own check. It took 117 minutes,
most of it the timing audits at SS. The routed DEF was the same file, byte for byte, as that of flow run final05.
The sign-off ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed, 1478 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS belel_urx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went to runs/signoff.csv. Every own check passed, each bad input failed as it must, and the new
hand-off check read the views back within 8.0 ps of the sign-off::

    handoff: pass, 24 figures within 10.0 ps of sign-off, 517 signal pins, VDD and VSS on M8 and M9
    handoff: fail, func slow: no budget on map_ready

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - full06 (final04)
     - full07 (final05)
   * - setup slack, worst mode and corner (ps)
     - +43.3
     - +47.5 (u_timestamp/ts_now[0] to u_timestamp/settle[0], func and capture at SS)
   * - TNS (ps)
     - 0
     - 0
   * - hold slack at FF, func / shift / capture (ps)
     - +8.6 / +9.0 / +1.1
     - +4.5 / +4.5 / +4.5
   * - hold slack at SS, func / shift / capture (ps)
     - +33.3 / +36.0 / +26.3
     - +34.0 / +37.2 / +27.0
   * - setup slack of shift at SS (ps)
     - +582.3
     - +574.3
   * - port register skew, worst (ps)
     - 6.5
     - 8.4
   * - static IR drop VDD / VSS
     - 1.93% / 1.99%
     - 1.93% / 2.00% (12.2 / 12.6 mV)
   * - power on the workload run, SS
     - 104.2 mW
     - 105.6 mW
   * - synthesized cells, as the size check counts them
     - 64,544
     - 65,570
   * - placed cells, cell area
     - 79,579, 11,649 um2
     - 81,027, 11,915 um2
   * - die area, goal 45,100 um2
     - 45,092 (not judged)
     - 45,092 (pass)
   * - global route overflow, router violations, DRC markers judged
     - 1 edge, 0, 0
     - 2 edges with free tracks, 0, 0
   * - mutants, all / control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines / branches
     - 98.7% / 98.5%
     - 98.67% / 98.55%

The worst hold at FF is the same path in every mode: u_map/word[21] into the write data of grant bank 0
(wd_in[23]), +4.5 ps. In capture the path of run full06, ts_value[31] into u_timestamp/ts_gray[31], is now
repaired at the tree and no longer the worst. The functional hold at FF fell from +8.6 to +4.5 ps, because the
bank's write data is repaired to the flow's margin of 15 ps on the estimated wires of global routing and loses
about 10 ps with the extracted parasitics (hold01.rst saw the same path at +4.4 ps). The SRAM's timing view is
typical only, so this figure is an estimate, as the sign-off notes. A hold repair on the routed database with
extracted parasitics in all three modes would raise it and is not part of the flow.

The new mutant survivor 27 (an entry's age not cleared when the entry is free, rtl/urx_correlate.v line 1030)
comes from the expiry change. The testbench of commit ac20717, which fills all 64 entries in ordering case 8,
kills it, with 29 of 30 and 19 of 20 in a sign-off run of bench, mutants and coverage on that testbench. The
other survivors, 12 and 95, are the two argued equivalent in doc/verification.rst.

Release run
-----------

``signoff run signoff/belel_urx.toml --release -j 8`` ran on a clean clone of commit 8305ca4 (run full07's
figures recorded), with the flow folder of full07 copied in. The flow's inputs (rtl/, constraints/, flow/,
tools/) are the same in 7ed4474 and 8305ca4; the commits between them change the testbench, the landing-check
list and documents. Without --record it judges the record check against runs/signoff.csv. It took 97 minutes
and ended::

    PASS  mutants      2 of 2 items passed, 2877 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS belel_urx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures were the same as full07's (setup +47.5 ps, hold +4.5 ps, 105.6 mW, 65,877 cells). With the
testbench of the release, mutant 27 is caught: 29 of 30 and 19 of 20, survivors 12 and 95.

Not checked
-----------

The DRC deck of the sign-off ran on 96 of the die's 480 windows, as it does by default. The SRAMs are black
boxes in the GDS, DRC and LVS, and their timing and power views are typical only, so every figure that touches
them is an estimate. The workload run at seed 27 hangs in the testbench (doc/verification.rst, Misses).
