Whole sign-off of the 64-channel level (runs c64full01 and c64release01)
=========================================================================

``make signoff LEVEL=belel_urx_c64 SIGNOFF_ARGS=--record`` ran on a clean clone of commit be8df2a, placed beside
the working checkout so that the lock check had the locked files to compare: synthesis at 64 channels, the flow
to GDS at eight threads, the sign-off command with eight cores, the flow's final report, the hand-off views and
every own check. It took 107 minutes. The routed DEF was the same file, byte for byte, as that of flow run
c64final01 (MD5 72fafac90fffe12d8ceccdf6e0b5ee72). The sign-off ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  clocks       39 of 39 items passed, 5229 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS belel_urx_c64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are those of the level's locked limits: four cycles a packet, 128 bits a cycle, and the die at most
48,700 um2 (48,694.9 um2). The figures went to runs/signoff.csv under belel_urx_c64.

Own checks
----------

Every own check but one passed, and each bad input failed as it must. The hand-off views were built and read
back within 5.7 ps of the sign-off::

    handoff: pass, 24 figures within 10.0 ps of sign-off, 517 signal pins, VDD and VSS on M8 and M9

The four-state bench on the final netlist (``make bench-sim-gate``) failed all eight runs, although each printed
BENCH PASS. The reference model of commit e091fb5 had four loops over one channel's queue written as foreach
with two indexes, and the simulator's closing summary of its warnings came after BENCH PASS, so the last line of
each run was no longer its verdict (bench02.rst). Commit ab05a22 rewrote the loops. The check then ran again on
the same build at that commit, as recorded under Release run below. The other own checks of this run are
unaffected by the change, since none runs the testbench.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - belel_urx, 48 channels (full07)
     - belel_urx_c64, 64 channels (c64full01)
   * - setup slack, worst mode and corner (ps)
     - +47.5
     - +65.5 (u_timestamp/u_sync_value/second_stage[28] to u_timestamp/settle[1], func and capture at SS)
   * - TNS (ps)
     - 0
     - 0
   * - hold slack at FF, func / shift / capture (ps)
     - +4.5 / +4.5 / +4.5
     - +10.9 / +10.9 / +7.0
   * - hold slack at SS, func / shift / capture (ps)
     - +34.0 / +37.2 / +27.0
     - +32.9 / +32.9 / +24.9
   * - setup slack of shift at SS (ps)
     - +574.3
     - +582.1
   * - port register skew, worst (ps)
     - 8.4
     - 12.2 (scan_clk_mac in shift at FF)
   * - static IR drop VDD / VSS
     - 1.93% / 2.00% (12.2 / 12.6 mV)
     - 1.92% / 1.98% (12.1 / 12.5 mV), at the MAC FIFO's lower register file
   * - power on the workload run, SS
     - 105.6 mW
     - 115.1 mW
   * - power by group: clock, registers, logic, SRAM views, SRAM figures of the requirements (mW)
     - 7.5, 15.6, 4.1, 49.4, 29.0
     - 7.6, 16.0, 4.5, 55.0, 32.0
   * - synthesized cells, as the size check counts them
     - 65,570
     - 68,157 (68,475 in the synthesis report)
   * - registers
     - 14,823
     - 15,175
   * - placed cells, cell area
     - 81,027, 11,915 um2
     - 85,518, 12,408 um2
   * - SRAMs
     - 16
     - 18
   * - die area (outline goal)
     - 45,092 um2 (at most 45,100)
     - 48,694.9 um2 (at most 48,700)
   * - global route overflow, router violations, DRC markers judged
     - 2 edges with free tracks, 0, 0
     - 9 edges with free tracks, 0, 0
   * - mutants, all / control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 12 and 95)
   * - coverage, lines / branches
     - 98.67% / 98.55%
     - 98.67% / 98.55%
   * - insertion delay core_clk / mac_clk at SS (check-clocks)
     - 300.4 / 223.0 ps
     - 302.1 / 242.6 ps
   * - skew core_clk / mac_clk at SS (check-clocks)
     - 40.9 / 3.5 ps
     - 44.2 / 13.5 ps
   * - scan chains
     - core 8 x 1,700, mac 541/542, hclk 87, ts 35
     - core 8 x 1,744, mac 541/542, hclk 87, ts 35

Hold at FF is above the 48-channel figure in every mode, so no path needs an explanation of a loss. The worst
paths differ from the 48-channel ones: the scan connection from the timestamp synchronizer's first stage into its
second stage's scan input in func and shift (+10.9 ps), and ahb_write into the AHB slave's write register in
capture (+7.0 ps). The SRAM write-data path that limited the 48-channel level (u_map/word[21] into grant bank 0)
is not the worst in any mode here. The two extra grant
banks add 3.0 mW in the requirements' figures and 5.6 mW in the SRAM views' own power, which is most of the
9.5 mW more than at 48 channels. The registers of the 16 extra channels add 352 flops, all on the core chains.

Release run
-----------

The release run was made on a clean clone of commit ab05a22 (the figures of c64full01 recorded, the reference
model's loops rewritten), with the build folder of c64full01 copied in: ``signoff run
signoff/belel_urx_c64.toml --release -j 8``. The flow's inputs (rtl/, constraints/, flow/ apart from the picture
target, tools/) are the same in be8df2a and ab05a22. Beside it, ``make LEVEL=belel_urx_c64 bench-sim-gate`` ran
on the same build, and ``make bench-sim-gate`` on the final netlist of the 48-channel run full07, both with the
testbench of ab05a22. The release run took 92 minutes and ended::

    PASS  mutants      2 of 2 items passed, 3207 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS belel_urx_c64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures were the same as c64full01's (setup +65.5 ps, hold +7.0 ps, 115.1 mW, mutants 29 of 30 and 19 of 20,
coverage 98.67% and 98.55%). The two netlist benches
passed all eight runs, in 3.5 minutes each::

    workload PASS
    ...
    resets PASS

Own checks at ab05a22 (run c64own01)
------------------------------------

Every own check of ``make signoff`` (SIGNOFF_OWN) ran again on c64full01's build at commit ab05a22, after the
release run, in 13 minutes. All 18 passed, each bad input failing as it must::

    pass: floorplan and scan targets met
    vt: pass, 3590 of 85518 cells SLVT (4.2%), limit 28%
    SCAN PASS: 12 chains, 96 bits past each length
    OCC-GATE PASS: 21 pins (14 core, 7 mac), 12 capture windows
    handoff: pass, 24 figures within 10.0 ps of sign-off, 517 signal pins, VDD and VSS on M8 and M9

The sign-off command and every own check thus pass at one commit on one build, in the release run and this run.
A whole ``make signoff`` at ab05a22 was not repeated.

Not checked
-----------

The DRC deck of the sign-off ran on 106 of the die's 528 windows, as it does by default. The SRAMs are black
boxes in the GDS, DRC and LVS, and their timing and power views are typical only, so every figure that touches
them is an estimate. The hand-off SPEF is one extraction under both corner names.
