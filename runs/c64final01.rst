Run c64final01: the first layout of the 64-channel level
=========================================================

The level belel_urx_c64 is the same RTL and scripts at 64 channels, with eight grant banks and 18 SRAMs. Its
design description defines URX_CHANNELS as 64, and ``make LEVEL=belel_urx_c64`` builds it in build/c64. The core
keeps the 836 rows of the 48-channel level and widens to 3,840 sites (207.36 um), which gives 56% at global
placement from the synthesized area. The die is 211.68 x 230.04 um (48,694.9 um2), under the outline goal of
48,700 um2.

We ran ``make LEVEL=belel_urx_c64 netlist``, ``flow-ci`` and ``gds`` at eight threads on the tree of commit
97d6cd5, then the final report, ``check-floorplan``, ``check-clocks``, ``check-vt``, ``check-chains``,
``check-scan``, ``check-occ-gate`` and ``check-xprop`` of the level, and ``signoff run
signoff/belel_urx_c64.toml --only slack,electrical`` on the routed layout (21 minutes). The flow took
4.5 minutes from the netlist to GDS. Every own check passed: the floorplan and scan targets, the clock trees in
every mode at both corners, the SLVT share, the chains, the scan shift through all 12 chains (96 bits past each
length), the OCC pulses at 21 pins of the netlist (12 of 12 capture windows each) and X-propagation after
reset. Both sign-off checks passed (54 of 54 slack items, 19 of 19 electrical items).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 48 channels (final05, full07)
     - 64 channels (c64final01)
   * - synthesized cells, registers
     - 65,893, 14,823
     - 68,475, 15,175
   * - core, die (um)
     - 191.7 x 225.72, 196.02 x 230.04
     - 207.36 x 225.72, 211.68 x 230.04
   * - utilization at global placement, aspect
     - 56.4%, 1.18
     - 55.9%, 1.09
   * - hold at the tree stage, func / shift / capture (ps, before and after the test-mode repair)
     - 14.0 / 4.8 / 6.6, then 15.0 each
     - 15.0 / 6.1 / 8.0, then 15.0 each
   * - global route overflow
     - 2 gcell edges, 0 short of tracks
     - 9 gcell edges, 0 short of tracks
   * - router markers after repair
     - 0
     - 0
   * - core_clk WNS, flow report (ps)
     - +39.4
     - +59.7
   * - hold WNS at FF, flow report, func (ps)
     - +6.2
     - +11.7
   * - sign-off slack, setup at SS (ps)
     - +47.5 (full07)
     - +65.5
   * - sign-off hold at FF, func / shift / capture (ps)
     - +4.5 / +4.5 / +4.5 (full07)
     - +10.9 / +10.9 / +7.0
   * - routed cells, SLVT share
     - 81,027, 1.7%
     - 85,518, 4.2%
   * - cell area (um2)
     - 11,914.9
     - 12,408.2
   * - insertion core_clk / mac_clk at SS (ps)
     - 300.4 / 223.0
     - 302.1 / 242.6
   * - skew core_clk / mac_clk at SS (ps)
     - 40.9 / 3.5
     - 44.2 / 13.5
   * - scan chains
     - core 8 x 1,700, mac 541/542, hclk 87, ts 35
     - core 8 x 1,744, mac 541/542, hclk 87, ts 35

Grant bank read paths
---------------------

The look-ahead gathers the oldest grant from every bank in one cycle, which is the requirements' named risk at
64 channels. The final report gives each bank's longest wire from its read data pins to a register that it
reaches through logic, and the worst setup path through its read data at the slow corner, on the flow's own
extraction and the functional constraints.

.. list-table::
   :header-rows: 1

   * - Bank
     - Longest wire (um), to
     - Read path slack at SS (ps)
   * - 0
     - 50.4, look-ahead
     - +427.9
   * - 1
     - 77.3, look-ahead
     - +409.5
   * - 2
     - 60.4, look-ahead
     - +428.3
   * - 3
     - 87.4, look-ahead
     - +418.3
   * - 4
     - 97.8, look-ahead
     - +418.3
   * - 5
     - 124.8, look-ahead
     - +419.0
   * - 6
     - 107.8, look-ahead
     - +417.4
   * - 7
     - 134.8, look-ahead
     - +404.0

Bank 7, the lower macro of the easternmost column, is the furthest at 134.8 um and keeps +404.0 ps, within
2.2 ps of the least of the six banks at 48 channels (+401.8 ps). The read paths end in the look-ahead registers,
which have the rest of the cycle after the macro's access, so the extra column costs wire and not the cycle.

Hold and setup
--------------

Hold at FF is above the 48-channel figure in every mode. The worst functional and shift paths are the scan
connection from the timestamp synchronizer's first stage into the scan input of its second stage (+10.9 ps), and
the worst capture path runs from the ahb_write port into the AHB slave's request register (+7.0 ps), where the
port budget sets the arrival. The SRAM write-data pin that limited the 48-channel level is not the worst path in
any mode here. The worst setup path is the same as at 48 channels, the timestamp synchronizer's output into its
settle counter.

The hand-off views of the level were built from this layout and read back by ``make LEVEL=belel_urx_c64
check-handoff`` against the slack check's report: 24 figures within 10 ps (the largest difference 5.66 ps, capture
setup at SS). The power table needs the whole sign-off's power figure and was not written here.

Not run here: the whole sign-off of the level and the bench at 64 channels (the whole sign-off run of record,
c64full01, is recorded in signoff05.rst).

The 48-channel level
--------------------

The RTL change that brought in the define leaves the 48-channel level as it was. ``make netlist gds
BUILD=build/r48`` at eight threads on commit 97d6cd5 wrote a netlist equal byte for byte to that of run full07
and a routed DEF with the same MD5 sum (a689b32815e25666aeb8925305bc63d7) as full07's, so the release 1.0
sign-off stands for that level.
