Belel-URX floorplan, power grid and scan
========================================

Belel-URX is laid out flat in ASAP7 with 18 SRAMs. The 128-bit datapath runs from the MAC crossing on the west
edge to release on the east edge, so the floorplan is built around a middle band that carries it, with one row
of macros along the north edge and one along the south edge. This note derives the sizes and explains the
placement of macros, pins, power straps and scan chains. The scripts that implement it are
``flow/floorplan.tcl``, ``flow/pins.tcl``, ``flow/pdn.tcl``, ``flow/scan_swap.tcl`` and
``flow/scan_stitch.tcl``, run as hooks of OpenROAD-flow-scripts from ``flow/config.mk``.

Core size
---------

We size the core from the synthesized netlist so that the cells after the scan swap, the tap cells and the
macros fill 56% of it. Synthesis of the full RTL at 64 channels gives 57,012 cells, 12,434 of them registers,
against the 48,000 of the plan. The correlator alone is about 38% of the logic. The figures below are those of
the floorplan database, after the scan swap.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - logic cells after synthesis
     - 44,813
     - 4,583
   * - registers after the scan swap (SDFH)
     - 12,416
     - 4,526
   * - OCC control registers (plain)
     - 18
     - 5
   * - tap cells
     - 6,853
     - 200
   * - fakeram_256x64 (16.72 x 42.0 um)
     - 12
     - 8,427
   * - fakeram_256x128 (16.72 x 84.0 um)
     - 4
     - 5,618
   * - fakeregfile_128x64 (8.36 x 33.6 um)
     - 2
     - 562
   * - total
     -
     - 23,921

At 56% the core needs 42,716 um2. The height is set by the two macro rows and the band between them. The south
row is a stack of two grant banks (84 um), the north row a burst buffer macro (84 um), and the band must be at
least 40 um, so the core is at least 208 um high. We take 3,654 sites by 805 rows, 197.316 x 217.35 um
(42,887 um2, aspect 1.10), which leaves a band of 49.35 um and gives 55.8% at the floorplan. A ring of
2.16 um (40 sites, 8 rows) around the core holds the pins.

Note that the scan swap alone adds about 905 um2 (0.073 um2 for each of 12,416 registers), which is 2.1 points
of utilization. The swap runs before the taps and the grid, so the figure above already contains it.

Macro placement
---------------

Every macro stands upright, R0 when its pins face west and MY when they face east, so that the pins, which the
kit puts on one long edge, face the logic that uses them. Each pin side faces a channel with placement rows,
for pin access and for the hold buffers that the SRAM inputs need. Halos are 2 um. The scripts find the macros
by master name and instance path (``u_mac_fifo/*``, ``u_session/*``, ``u_grant_store/*``,
``u_burst_buffer/*``) and place them in index order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Macros
     - Place
     - Orientation
     - Reason
   * - MAC FIFO
     - 2 fakeregfile_128x64
     - west end of the band, side by side, 10 um channels
     - R0
     - write pins face the MAC input registers at the west edge
   * - session contexts
     - 4 fakeram_256x64
     - north-west corner, two stacked pairs across a 12 um channel
     - MY, R0
     - the tracker sits below them at the head of the band
   * - burst buffer
     - 4 fakeram_256x128
     - north-east corner, two pairs, each across a 10 um channel
     - MY, R0, MY, R0
     - the extractor writes and release reads from the band below
   * - grant banks
     - 8 fakeram_256x64
     - south-east corner, four columns of stacked pairs, two 10 um channels
     - MY, R0, MY, R0
     - the correlator sits in the band above them

The burst buffer and the grant banks share the same four columns, so their channels line up with each other
across the band. The columns are flush with the east core edge and the macro rows are flush with the north and
south edges, which keeps all the spare height in the band. The grant columns follow the bank count: at 48 or 80
channels (six or ten banks) the script makes three or five columns, and an odd last column gets a channel of
its own toward the core edge.

The refill from a grant bank ends in the look-ahead registers (``u_grant_store/ahead``). Their distance from the
read data pins is reported by ``flow/report.tcl`` for every bank. At placement the lower banks of the two east
columns (banks 5 and 7) are 119 and 129 um from those registers, over the 110 um allowance of the plan. The
read data pins sit at the bottom of each macro, so any register in the band is at least 114 um from bit 0 of
the two outer lower banks, and only a register inside the grant block's channels could meet the allowance. The
path still has at least 465 ps of slack at the slow corner (482 ps arrival, SRAM clock to output included),
because the RTL registers the bank data before the compare, so we leave the registers where the placer puts
them.

Pins
----

The pins are placed one by one on the die edge, spread evenly over the span that faces their logic.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span
     - Layers
   * - west
     - mac_rx_* (136), mac_clk, mac_rst_n
     - the middle band
     - M4, M6
   * - east
     - rsm_* (162)
     - the middle band
     - M4, M6
   * - south
     - hclk, hresetn, ahb_* (88)
     - west of the grant banks, under the register block
     - M5
   * - south
     - map_* (66)
     - next to the grant banks
     - M5
   * - north
     - core_clk, core_rst_n, ts_*, scan_*, test_mode (63)
     - between the session contexts and the burst buffer
     - M5

The 162 reassembly pins in the 45 um span of the band stand 0.28 um apart, alternating between M4 and M6, so
each layer has a pin every 0.56 um. Signals route on M2 to M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails under every row
     - 0.018
     - 0.54
   * - M5
     - straps, also across the SRAMs
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8, M9
     - block supply pins
     - 1.6
     - 21.6

The SRAMs bring VDD and VSS as M4 rails across the whole macro. The M5 straps of the core grid run over them,
and a macro grid for the three SRAM masters drops vias from M5 onto every rail that a strap crosses. A strap that
ends within a fraction of a micron of a macro edge cannot take a via there, which the grid builder reports as a
warning (PDN-0110) for about 110 places. The other straps over the same macros join them, and the grid check
finds every supply pin connected.

The via arrays above M6 are given a cut pitch by hand (0.078 um between M6 and M7, 0.114 um above), because the
stock arrays break the cut spacing rules of the kit there. The grid has not been through DRC yet. M8 and M9
carry no signals. The M8 and M9 straps stand 1.0 um apart, the least that straps of the full core length need.

Scan
----

After the floorplan, every register outside the OCCs is swapped from DFFHQNxN to SDFHxN of the same threshold
voltage. Both store the inverse of D and drive it on QN, so the function does not change. The pins differ, so
each register is made anew under its own name, and its SE pin goes to scan_en at once. The 18 OCC control
registers stay plain and are on no chain.

Each register's capture domain is found from its clock pin, traced through buffers, inverters and clock gates
back to the output of ``u_core_occ``, ``u_mac_occ``, ``u_hclk_mux`` or ``u_ts_mux``. After the first global
placement the registers of each domain are ordered in a serpentine over 10 um stripes and cut into equal
chains, so that each chain covers one region.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Registers
     - Length
   * - 0 to 7
     - core_clk
     - 11,211
     - 1,401 or 1,402
   * - 8, 9
     - mac_clk
     - 1,083
     - 541, 542
   * - 10
     - hclk
     - 87
     - 87
   * - 11
     - ts_clk
     - 35
     - 35

A synchroniser's first stage (a register fed straight from another domain or from a reset port) is always
followed on its chain by its own second stage. A chain therefore never ends on a first stage, and the first
stage still drives a single register. ASAP7's scan flop has only QN, so every link of a chain inverts, and the
scan test must count the inversions along each chain.

The hclk and ts_clk chains are far shorter than the core chains. We keep them apart because every chain must hold
one capture domain only.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed design and fails on a miss of the
targets below. It fails on the floorplan database, whose registers are not stitched yet.

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - utilization
     - 54 to 58% of the core, cells, taps and macros
   * - aspect ratio
     - 1.0 to 1.2
   * - macros
     - R0 or MY, locked, inside the core, no overlap, pins on the side that the orientation turns to the logic
   * - pin channels
     - at least 8 um in front of every pin side, with rows
   * - keep-outs
     - no row within 2 um of a macro
   * - middle band
     - at least 40 um
   * - ports
     - on the planned edge, no signal pin above M7, supply pins on M8 and M9 only
   * - routing layers
     - the flow's top signal layer is M7
   * - chains
     - 12 chains from scan_in to scan_out, one capture domain each, lengths within 10% in a domain, every scan
       register on a chain, no chain ending on a synchroniser's first stage

Placed results
--------------

Timing at placement is taken at the slow corner with ideal clocks, 5% on-chip variation and the locked
uncertainty.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
   * - core_clk
     - +22.5
     - 0
   * - mac_clk
     - +535.7
     - 0
   * - hclk
     - +1,494.5
     - 0
   * - ts_clk
     - +60,420
     - 0

The placed block has 61,539 cells (10.5% SLVT) in 9,511 um2 of cell area, 56.2% of the core without the taps
and 56.7% with them. The worst core paths end in the timestamp crossing (the Gray-to-binary conversion into
``u_timestamp/evt_ts_jump``, +22.5 ps) and in the correlator (``u_correlate/in_word`` to
``u_correlate/after_q``, +30.2 ps). The flow repairs setup only after the clock tree, so these figures are
before any timing repair. Hold is not repaired before the clock tree either, and the fast corner still shows
-7.2 ps.

We placed at three densities. At 0.62 the held-channel compare in the correlator
(``u_correlate/held`` to ``u_correlate/match``, 25 cells deep) ended at -7.1 ps, while 0.55 and 0.70 both gave
+22 ps, so the flow places at 0.55. Placements at 7 and 8 threads came out the same, and two runs from one
floorplan gave the same database.
