Belel-URX floorplan, power grid and scan
========================================

Belel-URX is laid out flat in ASAP7, with 16 SRAMs at 48 channels (belel_urx) and 18 at 64 (belel_urx_c64). The
128-bit datapath runs from the MAC crossing on the west edge to release on the east edge, so the floorplan is
built around a middle band that carries it, with one row of macros along the north edge and one along the south
edge. This note derives the sizes and explains the placement of macros, pins, power straps and scan chains. The
scripts that implement it are ``flow/floorplan.tcl``, ``flow/pins.tcl``, ``flow/pdn.tcl``, ``flow/scan_swap.tcl``
and ``flow/scan_stitch.tcl``, run as hooks of OpenROAD-flow-scripts from ``flow/config.mk``.

Levels
------

The same RTL and scripts build every level. The make variable LEVEL picks one, and every target (``netlist``,
``place``, ``gds``, ``handoff``, ``signoff`` and the own checks) then works on that level in its own build folder.

.. list-table::
   :header-rows: 1

   * - LEVEL
     - Channels
     - Design description
     - Build folder
     - Sign-off configuration
   * - belel_urx (the default)
     - 48
     - design.json
     - build/
     - signoff/belel_urx.toml
   * - belel_urx_c64
     - 64
     - designs/belel_urx_c64.json
     - build/c64/
     - signoff/belel_urx_c64.toml
   * - belel_urx_c64_eco
     - 64
     - designs/belel_urx_c64_eco.json
     - build/c64_eco/
     - signoff/belel_urx_c64_eco.toml
   * - belel_urx_c64_cg
     - 64
     - designs/belel_urx_c64_cg.json
     - build/c64_cg/
     - signoff/belel_urx_c64_cg.toml

So ``make gds`` builds belel_urx and ``make LEVEL=belel_urx_c64 gds`` builds belel_urx_c64. belel_urx_c64_eco is
not built from its RTL but from the routed database of belel_urx_c64 (see Functional ECO). Inside a build folder
the flow works in flow/, the sign-off writes to signoff/ and the hand-off views go to handoff/. The channel count
comes from the define URX_CHANNELS of the design description, and without it the RTL takes 48. The Makefile hands
the count to synthesis, to the equivalence check and to ``flow/config.mk`` (FLOW_CHANNELS), whose FLOORPLAN
section picks the core and die of the level. The hook scripts find the macros, banks and registers by query, so
none of them has a setting per level.

The landing checks place belel_urx only. For belel_urx_c64 they run the lock, design and bench checks of the
sign-off and the early check on its synthesized netlist, which judges its three-mode constraints but no taps. For
belel_urx_c64_eco they run the lock, design and bench checks of its sign-off on the patched copy of the RTL and the
bench. Mutants and coverage are judged at 48 channels only, because the RTL and the testbench are the same. The
whole sign-off judges them at 64 channels as well, and in run c64full01 they gave the same figures as the present
bench at 48 (Belel-URX verification, sections Mutants and Coverage).

Core size
---------

We size the core so that the cells after the scan swap, the tap cells and the macros fill 56% of it at global
placement. Both levels keep the same height, so only the width changes with the channel count.

.. list-table::
   :header-rows: 1

   * - Level
     - Sites x rows
     - Core (um)
     - Aspect
     - Die (um)
     - Utilization at global placement
   * - belel_urx
     - 3,550 x 836
     - 191.7 x 225.72
     - 1.18
     - 196.02 x 230.04
     - 56.4% (run final05)
   * - belel_urx_c64
     - 3,840 x 836
     - 207.36 x 225.72
     - 1.09
     - 211.68 x 230.04
     - 55.9% (run c64final01)

The height is set by the two macro rows and the band between them. The south row is a stack of two grant banks
(84 um), the north row a burst buffer macro (84 um), and the band must be at least 40 um, so the core is at least
208 um high. We keep 836 rows (225.72 um), which leaves a middle band of 57.5 um at both levels. A ring of
2.16 um (40 sites, 8 rows) around the core holds the pins.

48 channels
~~~~~~~~~~~

The 48-channel core is sized from its synthesized netlist. Synthesis at 48 channels gave 64,801 cells, 14,616 of
them registers, and 22,254.9 um2 with the macros (run syn03). The correlator alone is about 38% of the logic.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - standard cells after synthesis
     - 
     - 9,052.8
   * - scan swap (SDFH for DFFHQN)
     - 14,598
     - 1,065.7
   * - tap cells and floorplan buffers, as at 64 channels
     - 
     - about 925
   * - fakeram_256x64 (16.72 x 42.0 um)
     - 10
     - 7,022.4
   * - fakeram_256x128 (16.72 x 84.0 um)
     - 4
     - 5,617.9
   * - fakeregfile_128x64 (8.36 x 33.6 um)
     - 2
     - 561.8
   * - total
     -
     - about 24,246

The share of the taps and floorplan buffers comes from the 64-channel layouts up to run final03, which had a core
of 3,800 sites (205.2 x 225.72 um, 46,318 um2) and gave 56.1% at global placement. At 56% the core needs about
43,300 um2, so we take 3,550 sites (43,270 um2). The floorplan check reads 56.4% at global placement in run
final05, whose RTL with the expiry timer gives 65,893 cells and 14,823 registers after synthesis.

Note that the scan swap alone adds 0.073 um2 for each register, about 2.5 points of utilization. The swap runs
before the taps and the grid, so the figure above already contains it.

64 channels
~~~~~~~~~~~

The 64-channel core is sized from the placed 48-channel layout, because the two levels differ only in two grant
banks and in the logic that the channel count adds. Synthesis gives 68,475 cells at 64 channels against 65,893 at
48, 3.9% more, and we scale the placed cell area by that ratio.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - area at global placement, 48 channels (56.4% of 43,270)
     - about 24,405
   * - less the 16 macros of 48 channels
     - 13,202.1
   * - cells, taps and buffers at 48 channels
     - about 11,202
   * - the same at 64 channels (x 68,475 / 65,893)
     - about 11,641
   * - 18 macros of 64 channels
     - 14,606.6
   * - total at 64 channels
     - about 26,248

At 56% the core needs about 46,870 um2, 207.6 um wide at 225.72 um. We take 3,840 sites, 207.36 um (46,805 um2),
where the estimate gives 56.1%. The floorplan check reads 55.9% at global placement in run c64final01. The die of
211.68 x 230.04 um (48,694.9 um2) stays under the outline goal of 48,700 um2 in the level's locked limits.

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
     - 6 or 8 fakeram_256x64
     - south-east corner, columns of stacked pairs with a 10 um channel between each pair of columns, and at 48
       channels a third column facing a channel along the east core edge
     - MY, R0, MY at 48 channels, MY, R0, MY, R0 at 64
     - the correlator sits in the band above them

The burst buffer and the grant banks are flush with the east core edge, and the macro rows are flush with the
north and south edges, which keeps all the spare height in the band. The grant columns follow the bank count, half
of it rounded up, and an odd last column faces east onto a channel of its own along the core edge. At 48 channels
the grant block is 74.2 um wide and the buffer 90.9 um, so their channels do not line up across the band. At 64
channels both have four columns, 90.9 um wide, and line up.

The refill from a grant bank ends in the look-ahead registers (``u_grant_store/ahead``). The stage report
(``flow/report.tcl``) follows every bank's read data pins through logic to the registers that they reach. A wire
line gives the longest wire from the pins to one register group. The read line, added with the 64-channel level,
gives the worst setup path through the read data at the slow corner with its endpoint. For bank 7 in the final
report of run c64final01::

   report: grant wire u_grant_store/bank[7].u_ram       134.8 um to u_grant_store/ahead
   report: grant read u_grant_store/bank[7].u_ram       404.0 ps to u_grant_store/ahead[0][16]$_DFFE_PP_/D

From the tree on, make prints the read lines of each stage report and leaves the wire lines in its log. A bank
whose read data reaches no timed path gets a line that says so.

In the first 64-channel placement (run place01) the lower banks of the two east columns (banks 5 and 7) were 119
and 129 um from those registers, over the 110 um allowance of the plan. The read data pins sit at the bottom of
each macro, so any register in the band was at least 114 um from bit 0 of the two outer lower banks, and only a
register inside the grant block's channels could have met the allowance. The path still had at least 465 ps of
slack at the slow corner (482 ps arrival, SRAM clock to output included), because the RTL registers the bank data
before the compare, so we leave the registers where the placer puts them. In the routed 48-channel layout (run
final05) the six banks are 49.5, 79.4, 59.4, 89.4, 96.9 and 126.8 um from those registers. Bank 5, the lower
macro of the east column, is 16.8 um over the allowance, and its read into the look-ahead keeps +409.3 ps at the
slow corner. The routed 64-channel figures of every bank are in Belel-URX specification, section Placement.

Every macro stands on the M4 track grid, whose pitch (0.048 um) divides all three SRAM heights, so its y is
rounded down to a whole number of pitches. Stacked macros are 0.096 um apart, because the router cannot reach
the lowest pin of the upper macro within the spacing to the obstruction of the lower one when they abut.

The register files need one more rule. Their M4 obstruction ends 0.1 um short of the pin edge, and their
supply rails start 48 nm in, so the router tends to drop its vias into that open strip and run into the rails.
Each register file is therefore moved east to the first site at which the nearest M5 track past its pins lies
6 nm beyond them. A via on that track still overlaps the pin, and its M4 stays clear of the rails.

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
warning for about 110 places. The other straps over the same macros join them, and the grid check
finds every supply pin connected.

The via arrays above M6 are given a cut pitch by hand (0.078 um between M6 and M7, 0.114 um above), because the
stock arrays break the cut spacing rules of the kit there. The grid passed the grid and DRC checks of sign-off
run full07, whose DRC deck ran on 96 of the die's 480 windows, and of run c64full01 at 64 channels, on 106 of
528 windows. M8 and M9 carry no signals. The M8 and M9 straps stand 1.0 um apart, the least that straps of the
full core length need.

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
     - Registers, 48 / 64 channels
     - Length, 48 / 64 channels
   * - 0 to 7
     - core_clk
     - 13,600 / 13,952
     - 1,700 / 1,744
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

The core figures follow from the 14,823 registers of the 48-channel synthesis of run final05 and the 15,175 of the
64-channel synthesis of run c64final01, since only the core domain depends on CHANNELS. The chain check read the
same lengths from the final netlists of both runs. The hclk and ts_clk chains are far shorter than the core
chains. We keep them apart because every chain must hold one capture domain only.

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
uncertainty. The table is that of the 48-channel placement of run final04, before any timing repair.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
   * - core_clk
     - -32.6
     - -67.9
   * - mac_clk
     - +538.7
     - 0
   * - hclk
     - +1,458.6
     - 0
   * - ts_clk
     - +60,424
     - 0

The placed block has 69,391 cells (7.2% SLVT) in 10,811 um2 of cell area, 55.5% of the core, and the floorplan
check reads 56.0% at global placement. Seven core endpoints miss, within the 50 ps that the repair after the
tree is trusted to recover. The worst path runs from the correlator's state (``u_correlate/d_state``) to the
address of grant bank 5, the lower macro of the east column, and the next from ``u_correlate/in_valid`` to
``u_correlate/held_truncated`` (-8.4 ps). Hold is not repaired before the tree, and the fast corner shows
-6.5 ps on core_clk and -6.3 ps on mac_clk.

The first 64-channel placement (run place01) met core_clk by +22.5 ps with 61,539 cells, and the 64-channel
core of 205.2 x 225.72 um with the 64-entry release queue (run place03) by +27.5 ps with 72,407 cells.

We placed at three densities. At 0.62 the held-channel compare in the correlator
(``u_correlate/held`` to ``u_correlate/match``, 25 cells deep) ended at -7.1 ps, while 0.55 and 0.70 both gave
+22 ps, so the flow places at 0.55. Placements at 7 and 8 threads came out the same, and two runs from one
floorplan gave the same database.

Clock tree
----------

The tree is built at the slow corner with the functional constraints. Each domain has one tree, rooted at the
output of its clock select (``u_core_occ``, ``u_mac_occ``, ``u_hclk_mux``, ``u_ts_mux``), so that the clock
controller and its gate sit at the head of the tree and count into the insertion delay.

* The tree uses SLVT buffers (BUFx12, BUFx8, BUFx4), which keeps the core tree of 13,616 sinks near 300 ps
  (300.4 ps at the slow corner in run final05). Its wires are estimated on M5, where they will be routed,
  rather than on the platform's mean of all layers.
* Skew is bounded at 60 ps, below the 80 ps of the specification, since the tree builder would otherwise trade
  skew for setup slack.
* The SRAM clock pins are taken off their nets before the tree is built. A tree of their own would clock them
  well ahead of the registers, which costs hold buffers at every SRAM input. Afterwards each SRAM clock pin gets
  a buffer of its own beside the nearest leaf buffer of its clock, fed from the same net. An SRAM clock pin loads
  as much as 50 registers, and hung straight on a leaf it gave 234 ps of slew and 374 ps of insertion.
* A clock port whose net reaches its loads without a buffer gets one (on ts_clk, in practice).
* The constraints are read again once the tree exists, so that the port budgets count from the mean arrival at
  the registers. Setup and hold are then repaired at both corners with a hold margin of 15 ps, and the cells are
  legalized.
* The functional constraints hold the scan inputs at 0, so the path from each scan input to the head of its
  chain is timed only in shift mode, which the stages after the tree do not load. The flow's own copy of the
  constraints frees the scan inputs and gives them a minimum input delay of 0 from the mean arrival of their
  chain's tree, as shift mode does, so that hold repair covers them. The committed constraints are not changed.
* Hold is then repaired once more with the shift and capture constraints loaded beside the functional ones,
  each mode at both corners, with the same margin of 15 ps. Some paths are clocked differently in the test
  modes. In capture the timestamp register takes ts_value on scan_clk through its test mux, and with the
  functional repair alone that path kept only +1.1 ps at FF in sign-off (run full06). With this repair the worst
  hold at FF is +4.5 ps in every mode (run full07), on an SRAM write-data path that global routing's repair
  leaves near its margin on estimated wires. Hold repair can spend
  the setup slack of paths that meet, so the stage compares the worst setup slack of every mode before and
  after this repair and fails if any mode has lost some. The stages after the tree read the functional
  constraints alone.

The raw core_clk and mac_clk nets drive only the clock controllers' own registers and gate. Those nine
registers a domain arrive within 20 ps of the tree's mean, although they only talk among themselves and to the
gate, because the tree builder balances them with the rest.

Routing
-------

Global routing runs on M2 to M7 and repairs setup and hold again on its own wire estimate, with the functional
constraints only. Up to 14 gcell edges end above the adjusted capacity, all with free tracks, and detailed
routing leaves no marker. At FF the test modes keep 12.4 ps (shift) and 13.0 ps (capture) of the 15 ps hold
margin there (run hold01).

Setup repair rebuilds some cones of logic right up to the input ports and takes the port buffers away, and the
last register of a chain can drive its scan output itself. After the last repair, every input port that drives
anything but a buffer or an inverter, and every output port driven by anything else, gets a buffer again. After
detailed routing the router's own mending step runs on whatever markers are left. Filler cells then fill every
row.

Finish and hand-off
-------------------

``make final`` writes the final database, DEF, netlist and SPEF, and runs the static IR analysis of the flow.
``make gds`` merges the cell layouts into the GDS. The SRAMs have no layout in the kit and stay empty cells.
``make handoff`` writes the hand-off views into the level's build folder, ``build/handoff`` for belel_urx and
``build/c64/handoff`` for belel_urx_c64. The module is belel_urx at both levels, so the file names are the same:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``belel_urx.gds``, ``belel_urx.lef``
     - layout and abstract
   * - ``belel_urx.v``
     - final netlist without physical cells
   * - ``belel_urx_rcmax.spef``, ``belel_urx_rcmin.spef``
     - one extraction of the final layout with the platform's rules, under the names of both corners
   * - ``belel_urx_func.sdc``, ``belel_urx_shift.sdc``, ``belel_urx_capture.sdc``
     - the three mode constraints, written from a timing session of the final layout
   * - ``belel_urx_MODE_slow.lib``, ``belel_urx_MODE_fast.lib``
     - a timing model for each mode and corner, each written in a session of its own with one corner loaded
   * - ``belel_urx_power.csv``
     - the SRAM power estimates beside the power that the sign-off measured

The constraints are written by ``write_sdc`` once the committed ones have been read on the final layout, so every
port budget stands with its clock, reference pin and number and needs no procedure of the sign-off command. The
timing models are written from those constraints without ``set_driving_cell``, because the driver would otherwise
be counted into every arc from an input. ``make check-handoff`` reads the views back and compares their worst
slacks with the sign-off report. Belel-URX integration notes, section Hand-off views, describes the views and the
check.

Clock check
-----------

``scripts/check_clocks.tcl`` reads the final database and SPEF with one corner loaded, reads a mode's
constraints as the sign-off does, and sorts every register and SRAM clock pin by the clock select it is behind.
For each domain it reports the latest arrival from the clock port (the insertion delay, the controller
included) and the spread of arrivals (the skew). Arrivals are the late ones, with the constraints' derates.
``make check-clocks`` runs it in every mode at both corners and fails on a figure over its limit:

* insertion delay of core_clk and mac_clk at most 350 ps, in the modes where the functional clock drives them
* skew of every domain at most 80 ps

The controllers' own registers on the raw port nets are reported apart and not judged. The constraints set no
slew limit on clock paths, so clock slew is only reported. ``make check-clocks-bad`` moves one sink of the core
tree onto the raw core_clk net and must see the check fail.

Routed results
--------------

The figures below are those of the 48-channel layout of run final05, with extracted parasitics, 5% on-chip
variation and the locked uncertainty, in functional mode. The RTL has 14,823 registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS slow (ps)
     - Setup WNS fast (ps)
     - Hold WNS slow (ps)
     - Hold WNS fast (ps)
   * - core_clk
     - +39.4
     - +267.8
     - +37.7
     - +6.2
   * - mac_clk
     - +516.5
     - +592.0
     - +38.3
     - +12.9
   * - hclk
     - +1,549.5
     - +1,695.0
     - +36.5
     - +10.4
   * - ts_clk
     - +60,350
     - +60,441
     - +42.2
     - +14.8

No endpoint fails, so the total negative slack is 0 at both corners. The worst core path after routing runs
from the timestamp's output register into its settle counter (``u_timestamp/ts_now`` to
``u_timestamp/settle``, +39.4 ps). The correlator's worst, from the late pass's group select into the pending
bits, has +61.8 ps, and the grant store's worst, from the correlator's match register into the fetch flags,
has +65.8 ps.

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion slow (ps)
     - Insertion fast (ps)
     - Skew slow (ps)
     - Skew fast (ps)
   * - core_clk
     - 300.4
     - 194.5
     - 40.9
     - 29.2
   * - mac_clk
     - 223.0
     - 145.6
     - 3.5
     - 4.6
   * - hclk
     - 172.4
     - 115.9
     - 1.5
     - 1.1
   * - ts_clk
     - 107.0
     - 65.6
     - 0.7
     - 0.9

The worst clock slew at a register or SRAM clock pin is 65.7 ps at the slow corner and 46.8 ps at the fast
corner, on the core tree in every mode.

The layout has 81,027 cells (1.7% SLVT) in 11,914.9 um2, 58.0% of the core with the macros. The flow's own
static IR analysis gives 0.83% of drop on VDD and 0.85% on VSS at the slow corner. It counts no SRAM power
beyond the views, which exist at one corner only, so these are estimates. The sign-off figures of both levels
(runs full07 and c64full01), with the requirements' SRAM power added, are in Belel-URX specification, section IR
drop. The 64-channel layout of run final03 met core_clk by +50.6 ps with 82,824 cells, and the layout of
belel_urx_c64 (run c64final01) meets it by +59.7 ps with 85,518 cells.

Functional ECO
--------------

belel_urx_c64_eco is release 1.1 of belel_urx_c64 with one functional change, the late pass that a grant retired
by the missing scan starts (Belel-URX specification, section Stray early entries). The released RTL, testbench
and scripts stay as they are, so that make rebuilds the release database. The change is the patch
``eco/late_pass.patch``, which make applies to a copy of rtl/ and tb/ in ``build/c64_eco/src/``. That copy is
synthesized with the same script, and the patched netlist is files.synth of the level's sign-off configuration,
so the equivalence check proves the final netlist against the patched RTL.

Stages
~~~~~~

The layout is made in four stages, each a make target of ``flow/eco.mk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Script
     - Does
   * - base
     - ``eco-base``
     - the flow of belel_urx_c64
     - builds the release database in build/c64/ and checks the MD5 of its routed DEF against
       ``eco/base_def.md5`` (72fafac90fffe12d8ceccdf6e0b5ee72)
   * - patch
     - ``eco-patch``
     - ``flow/eco_patch.tcl``
     - finds the taps, adds the patch's cells, moves the changed D pins, stitches the new flops and places them
   * - route
     - ``eco-route``
     - ``flow/eco_route.tcl``
     - routes the nets of the patch again, checks antennas and puts the fillers back
   * - finish
     - ``gds``
     - the stock finish
     - final report and GDS of the routed result

The hand-off views and the own checks then follow as for every level. For the run record,
``make LEVEL=belel_urx_c64_eco eco-report`` prints the worst setup and hold paths through the patch's cells in
each mode at both corners, beside the worst figures of the release database timed in the same way.

The base stage checks the checksum because the ECO is only valid on the database that was signed off. A rebuild
that drifted, for example after an update of the installed tools, stops there.

The patch stage works on the routed database and finds every tap by query, never by a cell name of the netlist.

.. list-table::
   :header-rows: 1

   * - Tap
     - Found as
   * - do_resolve
     - the one logic net that selects the load of all 31 pass_channel and pass_minislot bits
   * - s_search
     - the logic net common to the next-state gates of scan_state[0] and scan_expired
   * - the scan's request, low active
     - the gate that reads scan_expired and the OR of the inverted outputs of search_by_scan, scan_state[1] and
       scan_state[0] (the act state)
   * - the load values
     - the net on which each pass register's next-state gate reads its own load (u_grant_store/ahead[0] for the
       minislot, u_correlate/held for the channel), an odd number of inversions from the register's QN
   * - reset and pass_busy
     - QN of u_core_rst_sync/rst_out and of u_correlate/pass_busy

It then adds 194 cells, 33 scan flops and 161 gates. The D pins of pass_busy, pass_left, pass_channel and
pass_minislot move from their old next-state nets to the patch, whose gates read the old nets, and s_search is
gated by pend_valid where it is driven. The 33 flops are stitched into the core chain of pass_busy just ahead of
it, in bit order, so no chain changes its domain or its ends. The control cells are placed at pass_busy and each
bit's cells at its pass register. The filler cells are taken out for room, every other cell is locked, and the
legalizer moves only the new cells. The script then reports every other cell that moved or appeared, and writes
the names of the 37 nets that lost a pin.

The route stage reruns only the nets of the patch. The patch's pins are joined again in an edit session, which
tells the router which nets changed, and the 37 nets that lost a pin lose their wires. Every other wire stays.
The router's own commands that open the session and route it are a hook in tools/.
Routing is incremental, and the DRC and antenna checks and the fillers follow. Timing is read in this stage,
because the router orders and spaces nets by their slack. Without it the router left 3,000 to 5,700 violations
in the patch's region over several tries, and with it the route closed in three iterations (run eco01).

The finish is the stock one, run on the routed result with the constraints of the base's route stage. The
frozen table of the sign-off checks ports, pins, pin order, outline, placement and clock tree against the
release database, with the new flops (u_correlate/pend_*) as its only exception, since they are new sinks of
the core tree.

Goals
~~~~~

The ECO's own goals bound the cells added, the cells removed and the nets rerouted against the release database.
We derive them from the patch.

.. list-table::
   :header-rows: 1

   * - Cells of the patch
     - Count
   * - scan flops (pend_valid, pend_scan, 7 of pend_channel, 24 of pend_minislot)
     - 33
   * - per-bit gates, an AOI22 and an AO22 for the pending bit and a NAND2 and an OA21 for the pass bit, 31 x 4
     - 124
   * - select copies for each group of eight bits (an OR2, two buffers and two inverters), so that no select
       drives more than 16 pins, 4 x 5
     - 20
   * - control (pend_valid, pend_scan, the start and swap terms, the s_search gate, pass_busy and the three
       pass_left bits)
     - 17
   * - total
     - 194

Every added cell drives a net of its own, so the patch has 194 nets. It taps 67 logic nets (do_resolve, the request,
reset, pass_busy, the scan enable, 31 outputs of scan_minislot and scan_pointer and 31 load values) and the leaf
clock nets of the pass registers, and 37 nets lost a pin (35 old next-state nets, s_search and the scan link into
pass_busy). That gives about 310 nets to reroute, and the first judgement of run eco01 measured 351. The patch
removes no cell. The bounds stand in ``signoff/belel_urx_c64_eco.toml`` (220 cells added, none removed and 450 nets
rerouted), with room for some repair buffers on the new logic and for neighbours that the router moves to make way,
and they are checked by the goals of the level's sign-off, whose figures are in runs/.

Clock gating
------------

belel_urx_c64_cg is built from synthesis to GDS like belel_urx_c64, from the patched copy of the RTL in
build/c64_cg/src/ with the define URX_CLOCK_GATING (Belel-URX specification, section Clock gating). Its settings
stand in flow/config_cg.mk, which reads flow/config.mk and adds the gating hooks, so the other levels run as
before. Only this level's synthesis may use the gate cells. The rest of the flow keeps ICG* on its list of cells
not to use, so repair never changes a gate's cell or adds one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Value
     - Where
   * - synthesis
     - gate cell
     - ICGx8DC_ASAP7_75t_SL (FLOW_CLOCK_GATE)
     - flow/flow.mk, the synthesis script in tools/
   * - synthesis
     - bits behind one gate
     - 8 to 24
     - the synthesis script
   * - synthesis
     - never gated
     - the OCC control registers and every synchroniser
     - the synthesis script
   * - floorplan, scan swap
     - SE of every gate outside the OCCs
     - scan_en, and the tie cells that drove only test enables removed
     - flow/gates_floorplan.tcl
   * - floorplan to the tree
     - latency of every gate's clock pin
     - -50 ps (FLOW_GATE_MARGIN)
     - flow/gates_floorplan.tcl, taken off by flow/cts_pre.tcl
   * - clock tree
     - SRAM gates
     - at the SRAM clock pin, off the tree while it is built, then behind a BUFx12 of its own beside the
       nearest leaf buffer that feeds register gates
     - flow/cts_pre.tcl, flow/cts_post.tcl
   * - hold repair after the tree
     - setup that hold repair in the test modes may spend
     - 20 ps (FLOW_HOLD_SETUP_LOSS), 0 at the other levels
     - flow/config_cg.mk

Synthesis
~~~~~~~~~

A gate drives at most 24 bits, one leaf cluster of the released tree: the 64-channel tree has 592 leaf buffers
with 25.6 sinks on average, 433 of them with 24 to 27. Below eight bits a gate (0.70 um2 and a 5.94 fF clock pin,
seven times the input of a BUFx8) costs more than the hold multiplexers that it saves. The DC gates of 2.67 to 8
have the same area and clock pin, so the x8 is taken. Synthesis gives 502 gates for 9,443 of 15,208 registers,
with 2,046 bits left in small sets and 451 behind a late or untimed enable, and 52,624 cells against 69,049 for the
synthesis of release 1.2, because a gated bank needs no hold multiplexers. The SRAM gates come from the RTL.
``make LEVEL=belel_urx_c64_cg gating-report`` gives the gated share by unit.

Enable margin
~~~~~~~~~~~~~

Until the tree the clocks are ideal, so an enable would be timed against the edge of the gate's registers. After
the tree the gate is clocked one stage ahead of them. The floorplan hook gives every gate's clock pin a latency
of -50 ps, the planned gate-to-register latency (a leaf stage of the released tree takes 34 to 43 ps at SS, and the
gate's own setup comes on top), and placement and its repair see it up to the tree. The tree stage takes the
latency off first: left on, it made the tree builder time the 9,443 gated registers as ideal and balance them
wrongly (core_clk insertion 399.4 ps on placement wires, run cg01). The stage reports list the five worst enable
paths at SS.

Clock tree
~~~~~~~~~~

The tree builder takes a register gate's clock pin as a sink and balances the branch behind it. It hangs the
gates below leaf-level buffers and gives most ungated registers a second buffer to match, so the tree has one
stage more than release 1.2's, with a faster trunk. An SRAM gate moves to its macro's clock pin and comes off the
tree while it is built. Afterwards it gets a BUFx12 of its own, placed beside the nearest leaf buffer that feeds
register gates and fed from that buffer's input net, and the gate drives its pin alone. The SRAM gate is then
clocked at the time of a register gate however far its macro stands from the leaf, and the SRAMs come out within
13 ps of the latest register (Belel-URX specification, section Clock gating). A clock without register gates
would take its nearest leaf buffer. The tries that led here are in runs/cg01.rst and runs/signoff09.rst.

``make LEVEL=belel_urx_c64_cg clocks-4_cts`` gives insertion and skew per domain on estimated wires after the
tree, with the gated sinks counted. The clock check counts every SRAM clock pin by name, because the timer lists
only the read clock of a two-clock macro among the register clock pins.

Shift analysis
~~~~~~~~~~~~~~

After the tree, hold is repaired with the shift and capture constraints loaded beside the functional ones. The
shift constraints hold scan_en at the scan flops' SE pins rather than at the port (doc/constraints.rst, Modes),
so the gates' SE pins are free and pass scan_clk, and every gated register and SRAM is timed in shift by the
flow and by the sign-off alike. The tree stage stops if any register or SRAM clock pin gets no clock edge in
shift. ``make check-shift-clocks`` makes the same count in the open timer on the final DEF, and its bad input, the
scan_en port held at 1 as well, leaves the gated registers and SRAMs unclocked.

Hold repair in the test modes adds buffers on scan and capture paths whose first register also launches a
functional path. At this level that cost the functional mode 5 to 17 ps of setup in the tree stages of the first
layouts, so the stage allows 20 ps and the sign-off judges the setup that remains.


Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off shift constraints are written from the same shift constraints, so every domain's mean arrival, and
with it every output budget, stands on clocked registers.
