Runs
====

One row for each run of the flow that decided something. Slack figures are at the slow corner with 5% OCV and the
locked uncertainty, hold at the fast corner; before the clock tree the clocks are ideal. Area is standard-cell
area without macros (13,202.1 um2 of macros at 48 channels, 14,606.6 um2 at 64).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL state
     - Stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - syn01
     - first full RTL
     - synthesis
     - +3 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 7,970
     - sizing.rst
   * - syn02
     - CHANNELS 48, 56, 64
     - synthesis
     - -160, -217, -288 (estimate)
     - see record
     - not run
     - not run
     - not run
     - see record
     - sizing.rst
   * - place01
     - RTL of 17:37
     - detailed placement
     - +22.5
     - 0
     - -7.2 (no repair yet)
     - not run
     - not run
     - 9,510.7
     - place01.rst
   * - place02
     - RTL of commit bd64ed5
     - global placement (CI flow)
     - -16.2
     - -168.1
     - not run
     - not run
     - not run
     - not recorded
     - place01.rst
   * - cts01
     - work tree of 18:33
     - clock tree (global route stopped at pin access)
     - +15.0 (tree, placement estimate)
     - 0
     - +14.7
     - not run
     - not run
     - 10,206.6
     - route01.rst, cts01.rst
   * - route01a
     - work tree of 18:38
     - detailed route
     - not measured
     - not measured
     - not measured
     - 4 gcell edges, free tracks
     - 399
     - not measured
     - route01.rst
   * - route01b
     - work tree of 18:45
     - detailed route
     - not measured
     - not measured
     - not measured
     - 6 gcell edges, free tracks
     - 3
     - not measured
     - route01.rst
   * - route01c
     - work tree of 18:45
     - detailed route
     - not measured
     - not measured
     - not measured
     - 6 gcell edges, free tracks
     - 1,008
     - not measured
     - route01.rst
   * - route01d
     - work tree of 19:05
     - GDS
     - not measured
     - not measured
     - not measured
     - 4 gcell edges, free tracks
     - 0
     - not measured
     - route01.rst
   * - final01
     - work tree of 19:36 (snapshot)
     - GDS, whole sign-off
     - +53.9 (extracted)
     - 0
     - +9.5
     - 1 gcell edge, free tracks
     - 0
     - 10,340.8
     - signoff01.rst
   * - final02
     - work tree of 20:12 (snapshot)
     - GDS, whole sign-off
     - +45.9 (extracted)
     - 0
     - +10.4
     - 14 gcell edges, free tracks
     - 0
     - 10,880.6
     - signoff01.rst
   * - place03
     - RTL of commit 7e5bd78 (64-entry release queue), core 205.2 x 225.72 um
     - detailed placement
     - +27.5
     - 0
     - -15.8 (before the tree)
     - not run
     - not run
     - 11,161.1
     - route02.rst
   * - final03
     - commit cd36639 (frozen RTL of 7e5bd78)
     - GDS, flow report and clock check
     - +50.6 (extracted)
     - 0
     - +13.1 core_clk, +9.6 mac_clk
     - 13 gcell edges, free tracks
     - 0
     - 12,048.0
     - route02.rst
   * - full03
     - database of final03
     - whole sign-off
     - +69.9 (sign-off)
     - 0
     - +7.0 (capture FF)
     - not measured
     - 0 judged
     - 12,048
     - signoff02.rst
   * - full04
     - database of final03, commit 82c70b0
     - whole sign-off, SIGNOFF PASS
     - +69.9 (sign-off)
     - 0
     - +7.0 (capture FF)
     - not measured
     - 0 judged
     - 12,048
     - signoff02.rst
   * - syn03
     - commit 787d20e, CHANNELS 48 and 64
     - synthesis
     - -220.5 at 48, -286.0 at 64 (estimate)
     - see record
     - not run
     - not run
     - not run
     - 9,052.8 at 48 (22,254.9 with macros)
     - sizing.rst
   * - final04
     - commit 787d20e (CHANNELS 48, timestamp reset from its port), core 191.7 x 225.72 um
     - GDS, flow report, clock, SLVT and floorplan checks
     - -32.6 placed, +32.2 global route, +37.7 extracted
     - 0 after the tree
     - +9.2 mac_clk, +10.6 core_clk (FF)
     - 1 gcell edge, free tracks
     - 0
     - 11,649.0
     - final04.rst
   * - phys04
     - database of final04
     - sign-off, layout, timing, deck and power groups only
     - +43.3 (sign-off)
     - 0
     - +1.1 (capture FF)
     - not measured
     - 0 judged
     - 11,649
     - final04.rst
   * - full05
     - clean checkout of commit 59a244c (RTL of 787d20e), same database as final04
     - make signoff, SIGNOFF PASS; two bad-input generators failed, fixed and run again (full05b)
     - +43.3 (sign-off)
     - 0
     - +1.1 (capture FF)
     - not measured
     - 0 judged
     - 11,649
     - signoff03.rst
   * - full06
     - clean checkout of commit 1eba5b5, same database as final04
     - make signoff, SIGNOFF PASS, every own check passed
     - +43.3 (sign-off)
     - 0
     - +1.1 (capture FF)
     - not measured
     - 0 judged
     - 11,649
     - signoff03.rst
   * - hold01
     - final04's netlist, hold repair in every mode at the tree
     - GDS, sign-off timing only
     - +52.8 (global route), +66.7 (sign-off)
     - 0
     - +4.4 (FF, every mode)
     - 1 gcell edge, tracks free
     - 0
     - 11,670.8
     - hold01.rst
   * - final05
     - early-entry expiry (timer and age), hold repair in every mode
     - GDS
     - +39.4 (extracted, flow report)
     - 0
     - +6.2 (func, flow report)
     - 2 gcell edges, 0 short of tracks
     - 0
     - 11,914.9
     - final05.rst
   * - full07
     - as final05, make signoff on a clean checkout of 7ed4474
     - GDS and the whole sign-off with the own checks; SIGNOFF PASS
     - +47.5 (sign-off)
     - 0
     - +4.5 (FF, every mode)
     - 2 gcell edges, tracks free
     - 0 judged
     - 11,914.9
     - signoff04.rst
   * - release01
     - as full07, testbench of 8305ca4
     - the whole sign-off with --release on full07's build
     - +47.5 (sign-off)
     - 0
     - +4.5 (FF, every mode)
     - as full07
     - 0 judged
     - 11,914.9
     - signoff04.rst
   * - r48
     - 48 channels with the channel-count define, commit 97d6cd5
     - GDS; routed DEF equal to full07's
     - as final05
     - 0
     - as final05
     - as final05
     - 0
     - 11,914.9
     - c64final01.rst
   * - c64final01
     - 64 channels (belel_urx_c64), commit 97d6cd5
     - GDS, own layout checks, sign-off slack and electrical checks
     - +59.7 (flow report), +65.5 (sign-off)
     - 0
     - +7.0 (FF, capture), +10.9 (func, shift)
     - 9 gcell edges, 0 short of tracks
     - 0
     - 12,408.2
     - c64final01.rst
   * - c64full01
     - as c64final01, make signoff on a clean checkout of be8df2a
     - GDS and the whole sign-off with the own checks; SIGNOFF PASS, own check bench-sim-gate failed (testbench)
     - +65.5 (sign-off)
     - 0
     - +7.0 (FF, capture), +10.9 (func, shift)
     - 9 gcell edges, tracks free
     - 0 judged
     - 12,408.2
     - signoff05.rst
   * - c64release01
     - as c64full01, testbench of ab05a22
     - the whole sign-off with --release on c64full01's build; SIGNOFF PASS, record 17 of 17
     - +65.5 (sign-off)
     - 0
     - +7.0 (FF, capture), +10.9 (func, shift)
     - as c64full01
     - 0 judged
     - 12,408.2
     - signoff05.rst
   * - c64own01
     - as c64full01, commit ab05a22
     - every own check of make signoff on c64full01's build; 18 of 18 passed
     - as c64full01
     - 0
     - as c64full01
     - as c64full01
     - 0 judged
     - 12,408.2
     - signoff05.rst
   * - eco01
     - belel_urx_c64_eco, commits 0e428ad to 719c5fa, working checkout
     - ECO patch and route on the release 1.1 database, GDS; first route without timing left 3,970 violations
     - +55.2 (own report, SS), +130.1 through the patch
     - 0
     - +8.1 (FF, through the patch)
     - none (edit session)
     - 0 router violations
     - as ecofull01
     - eco01.rst
   * - ecofull01
     - belel_urx_c64_eco, make signoff on a clean checkout of b9720e0
     - base rebuilt, ECO, GDS and the whole sign-off with the own checks; SIGNOFF PASS, every own check passed
     - +65.5 (sign-off)
     - 0
     - +7.0 (FF, capture), +7.4 (func, shift)
     - none (edit session)
     - 0 judged
     - 12,437.6
     - signoff06.rst
   * - ecorelease01
     - as ecofull01, commit 5496b3c
     - the whole sign-off with --release on ecofull01's build; SIGNOFF PASS, record 17 of 17
     - +65.5 (sign-off)
     - 0
     - as ecofull01
     - as ecofull01
     - 0 judged
     - 12,437.6
     - signoff06.rst
   * - power01
     - belel_urx_c64_eco, commit acb0e76, working checkout
     - own power report on the signed-off database of release 1.2, workload and idle runs
     - not run
     - 
     - not run
     - as ecofull01
     - as ecofull01
     - 12,437.6
     - power01.rst
   * - cg01
     - belel_urx_c64_cg, commits 6642fb9 to f80ad6f, working checkout
     - synthesis to GDS with eight tree tries; the first tree read 399.4 ps of core_clk insertion and 99.4 ps of
       skew
     - +44.5 (own report, SS)
     - 0
     - +8.6 (FF, hclk, own report)
     - 4 tracks on 4 edges at global route, none short
     - 0 router markers
     - 11,568.1
     - cg01.rst
   * - cgfull01
     - belel_urx_c64_cg, make signoff on a clean checkout of 646be7f
     - release 1.2 rebuilt, gated level to GDS, the whole sign-off and the own checks; SIGNOFF PASS, the
       floorplan check (utilization) and the hand-off check failed
     - +60.8 (sign-off)
     - 0
     - +1.7 (FF, capture), +7.3 (func), +10.6 (shift)
     - as cg01
     - 0 judged
     - 11,568.1
     - signoff07.rst
   * - cgrelease01
     - as cgfull01, commit d5b2a42
     - the whole sign-off with --release on cgfull01's build; SIGNOFF PASS, record 17 of 17
     - +60.8 (sign-off)
     - 0
     - as cgfull01
     - as cgfull01
     - 0 judged
     - 11,568.1
     - signoff07.rst
   * - cgpre
     - belel_urx_c64_cg, the late pass in rtl/ and the new shift constraints, clean clone of 26e667b
     - synthesis to GDS, then the sign-off's frozen, slack and clock checks; 0 clock pins unclocked in shift
     - +55.0 (sign-off)
     - 0
     - +1.4 (FF, sign-off)
     - not read
     - 0 router markers
     - not read
     - repair01.rst
   * - cg1, r48a
     - both levels, repaired RTL, clean clones of f27a6c2
     - synthesis to GDS in six minutes each, then the sign-off's slack and electrical checks
     - +49.9 (gated), +39.6 (48 channels), sign-off
     - 0
     - +6.4 (gated), +10.6 (48 channels), FF, sign-off
     - 1 track on 1 edge (gated), 5 on 5 (48 channels), none short
     - 0 router markers
     - not read
     - repair01.rst
   * - full08
     - belel_urx, make signoff on a clean clone of 870a22b
     - the whole sign-off and the own checks; SIGNOFF PASS, every own check passed
     - +39.6 (sign-off)
     - 0
     - +10.6 (FF, func and capture), +11.4 (shift)
     - as r48a
     - 0 judged
     - 11,979.2
     - signoff08.rst
   * - cgfull02
     - belel_urx_c64_cg, layout and make signoff-checks on a clean clone of 870a22b
     - layout, then the whole sign-off and the own checks; SIGNOFF PASS, the floorplan check (utilization) and the clock check (core_clk insertion 355.4 ps) failed
     - +49.9 (sign-off)
     - 0
     - +6.4 (FF, capture), +12.2 (func), +12.5 (shift)
     - as cg1
     - 0 judged
     - 11,666.9
     - signoff08.rst
   * - power03
     - belel_urx_c64_cg, the layout of cgfull02
     - power by group on the workload and at idle: standard cells 19.24 and 15.09 mW, block 60.79 and 50.72 mW
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - power03.rst
   * - cg3a
     - belel_urx_c64_cg, each SRAM gate behind a BUFx12 beside the nearest leaf buffer of any kind (working tree)
     - clock tree; core_clk insertion 367.3 ps on estimated wires, the SRAM gates clocked a stage late
     - +27.4 (tree stage)
     - not read
     - +15.0 (tree stage)
     - not run
     - not run
     - not read
     - signoff09.rst
   * - cg3
     - belel_urx_c64_cg, the buffer beside the nearest leaf buffer that feeds register gates (f2378a9)
     - GDS; core_clk insertion 349.9 ps on estimated wires, 326.3 ps routed
     - +22.5 (tree stage)
     - not read
     - +15.0 (tree stage)
     - 3 tracks on 3 edges, none short
     - 0 router markers
     - not read
     - signoff09.rst
   * - r48d
     - belel_urx at f2378a9 (working tree)
     - final DEF, byte for byte that of full08
     - as full08
     - as full08
     - as full08
     - as full08
     - as full08
     - as full08
     - signoff09.rst
   * - cgfull03
     - belel_urx_c64_cg, make signoff on a clean clone of f2378a9
     - the whole sign-off and the own checks; SIGNOFF PASS, the clock check passed (core_clk 326.3 ps), the floorplan check (utilization) failed
     - +43.9 (sign-off)
     - 0
     - +8.2 (FF, capture), +8.6 (func and shift)
     - as cg3
     - 0 judged
     - 11,623.8
     - signoff09.rst
   * - power04
     - belel_urx_c64_cg, the layout of cgfull03
     - power by group on the workload and at idle: standard cells 19.32 and 15.26 mW, block 60.87 and 50.89 mW
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - power04.rst
