Belel-URX integration notes
===========================

Belel-URX is one slice of the upstream receive path and is placed eight times on the chip, once per 100GbE port.
It is a flat hard block in the ASAP7 PDK with five clocks, four resets and three test modes, and it serves 48
upstream channels. These notes give what the chip must provide around it and what it gets back. The rules and
sizes behind them are in Belel-URX specification, and the port list, formats, registers and reset behaviour in
Belel-URX interface.

Channel count
-------------

Each slice serves 48 channels (CHANNELS = 48), so the eight slices serve 384. The chip plan has 64 channels a
slice, 512 in all. The accepted range is 48 to 80 channels a slice, and we took its low end because synthesis
there comes nearest the first size estimate of 48,000 cells, although no count in the range reaches it. The
block is planned at about 65,000 cells at 48 channels. The channel count
is an open point for the chip. A larger count means a new synthesis and floorplan of the block, with one grant
bank for every eight channels.

The MAP source and software number the channels from 0 to 47. A MAP header word with a channel of 48 or more, and
a frame whose session context names such a channel, are dropped and counted, as Belel-URX interface states.

Pins and edges
--------------

The block is 196.02 x 230.04 um, a core of 191.7 x 225.72 um inside a pin ring of 2.16 um. Pins on the west and
east edges alternate between M4 and M6, and pins on the north and south edges are on M5. Signals inside the block
use M1 to M7. M8 and M9 carry the block's supply straps, which are its VDD and VSS pins, so no chip signal can
cross the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Faces
   * - west
     - mac_rx_*, mac_clk, mac_rst_n
     - 138
     - the MAC
   * - east
     - rsm_*
     - 162
     - reassembly
   * - south
     - map_*, ahb_*, hclk, hresetn
     - 154
     - the MAP source and the AHB fabric
   * - north
     - ts_value, ts_clk, ts_rst_n, scan_*, test_mode, scan_clk, core_clk, core_rst_n
     - 63
     - the timestamp, the test controller and the PLL

The MAC bus and reassembly pins lie within the middle band of their edges (57.5 um), so the MAC and reassembly
should sit level with it, west and east of the block. On the south edge the AHB pins are west of the grant banks
and the MAP pins next to them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
     - The chip provides
   * - core_clk
     - 1.0 GHz
     - 
     - the PLL output, running whenever core_rst_n or ts_rst_n is low and throughout test
   * - mac_clk
     - 781.25 MHz
     - asynchronous to core_clk
     - the MAC's receive clock, running whenever mac_rst_n is low and throughout test
   * - hclk
     - 250 MHz
     - asynchronous
     - the fabric clock, running whenever hresetn is low
   * - ts_clk
     - 10.24 MHz
     - asynchronous
     - the DOCSIS master clock, running whenever ts_rst_n is low
   * - scan_clk
     - 100 MHz
     - test only
     - the tester's clock, parked low in functional mode

The block's Liberty views carry its own clock insertion delay (350 ps at most on core_clk and mac_clk, OCC
included), and the chip balances its registers on the same clocks against it. Port budgets count from the mean
clock arrival at the block's edge registers. Clock jitter must fit in the setup uncertainty of 3% of each period.

Resets
------

The resets are active low and asynchronous to their clocks at the pins. Each is synchronised inside the block and
applied synchronously, so its clock must run while it is low. The chip holds each reset low for at least the
minimum length in Belel-URX interface, section Resets. Where core_rst_n and mac_rst_n are both asserted, they
must overlap for at least 32 cycles of the slower clock, because the MAC FIFO pointers are cleared only while both
sides are in reset. Resets can be asserted and released in any order. ts_rst_n is also synchronised on core_clk,
and the core marks the timestamp invalid three core cycles after the pin falls.

The AHB master must not start a transfer before the fourth hclk edge after hresetn rises. Software must expect
ERROR on every transfer while the core is in reset, and shortly after it, as Belel-URX interface, section Resets,
states.

After test mode, every domain is reset before functional use. The hclk and ts_clk test muxes are plain muxes and
can pass a short pulse when test_mode changes.

Modes and constraints
---------------------

The hand-off holds one SDC for each mode. Each creates every clock on its port with the port's name, sets the case
analysis of its mode, and gives the port budgets below. The case analysis is set on test_mode and scan_en and on
the select cell of each OCC (u_core_occ/u_clock_select and u_mac_occ/u_clock_select, pins A2 and B2), because a
flop stands between the test ports and that select. There are no clock groups.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
     - Port budgets
   * - func
     - test_mode 0, scan_en 0, scan_in 0
     - core_clk, mac_clk, hclk, ts_clk, scan_clk
     - MAC bus 560 ps input, MAP link 400 ps each way, reassembly 500 ps output and 450 ps input, AHB-Lite 2.0 ns
       each way, ts_value 35% of the ts_clk period
   * - shift
     - test_mode 1, scan_en 1, resets 1
     - scan_clk, with scan_clk_core, scan_clk_mac, scan_clk_h and scan_clk_ts generated at each domain's select,
       and core_clk and mac_clk for the OCC control flops
     - every port 3.0 ns each way, on the generated clock of its domain
   * - capture
     - test_mode 1, scan_en 0, scan_in 0, resets 1
     - core_clk and mac_clk through the OCCs, scan_clk for the hclk and ts_clk domains
     - as func, except AHB-Lite 2.0 ns and ts_value 3.5 ns on scan_clk

The exceptions are these, each with its reason beside it in the SDC:

- Every crossing between unrelated clocks is bounded at 1.0 ns (set_max_delay -ignore_clock_latency) and its
  hold check is cut.
- Each reset port has an input delay of 0 on its own clock and a maximum delay of 1.0 ns, and its hold check is
  cut.
- In func and capture, scan_out is bounded at 7 ns and its hold check is cut.
- In shift, hold is cut between the four generated scan clocks, since no chain leaves its domain.

Port budgets assume a BUFx2_ASAP7_75t_L driver and a 10 fF load at every port. Every target holds at SS, 0.63 V
and 100 C, and hold also at FF.

Test
----

The block has 12 scan chains (scan_in[11:0] to scan_out[11:0]).

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Length (flops)
   * - 0 to 7
     - core_clk
     - 1,674 or 1,675
   * - 8, 9
     - mac_clk
     - 541, 542
   * - 10
     - hclk
     - 87
   * - 11
     - ts_clk
     - 35

The core chain lengths follow from the synthesized register count at 48 channels and are to be confirmed on the
stitched layout. The chains invert at every link, since the PDK's scan flop has only QN, and the pattern generator
must count the inversions along each chain. The 18 control flops of the two OCCs are on no chain. In functional
mode the chip ties test_mode and scan_en to 0. scan_out then follows the last flop of each chain and carries no
meaning, so the chip must not use it outside test.

The tester runs each pattern as follows, with core_clk and mac_clk running throughout, because each OCC issues its
own launch and capture pulses at the functional rate.

#. Enter test mode with scan_clk low, and keep scan_clk low for 20 ns.
#. Raise scan_en, wait 20 ns, and shift on scan_clk.
#. Park scan_clk low, wait 20 ns, and lower scan_en.
#. Wait 20 ns, in which both OCCs give their two pulses.
#. Give one scan_clk pulse, which captures the hclk and ts_clk domains.
#. With scan_clk low, raise scan_en, wait 20 ns, and shift out.

test_mode and scan_en must never change within 20 ns of each other.

Reassembly and the MAP source
-----------------------------

The MAC bus has no ready, so the block must keep up with the MAC, and its FIFO holds 128 beats.

* At line rate, rsm_ready may stay low for fewer than 164 core cycles, counted from an empty FIFO. A full FIFO
  then needs 585 cycles with rsm_ready high to drain. A beat that finds the FIFO full cuts its frame short, and the
  frame is counted in MAC_RESET_DROPS and MAC_ERRORS.
* With 17-byte segments at line rate the block sends one beat every cycle, and rsm_ready must then stay high.
* Beats of different channels can interleave on the reassembly link, so reassembly separates them by the
  channel in rsm_desc, which comes with every beat.
* The MAP source issues each channel's grants in increasing minislot order and holds map_valid and map_data
  until map_ready.
* Software writes a session's context before the session's first frame.

Power
-----

The supplies are VDD and VSS. The block's own static IR drop is held to 3% on each rail at the slow corner
(0.63 V), measured from its M8 and M9 supply pins. The chip's drop down to those pins comes on top and must be
budgeted in the chip grid.

The SRAM figures are those of the requirements and are estimates, since the macros have only typical models. The
standard-cell figure is an estimate until the power analysis of the workload run replaces it.

================== ===== ============== ==========
Macro              Count Each (mW)      Total (mW)
================== ===== ============== ==========
fakeram_256x64     10    1.5 (estimate) 15
fakeram_256x128    4     3.0 (estimate) 12
fakeregfile_128x64 2     1.0 (estimate) 2
standard cells                          15 (estimate)
block                                   44 (estimate)
================== ===== ============== ==========

Hand-off views
--------------

``make handoff`` builds every view from the routed database into build/handoff/.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - belel_urx.gds
     - the block with the SRAM layouts merged in
   * - abstract
     - belel_urx.lef
     - outline, signal pins on M4, M5 and M6, obstructions on M1 to M7, supply pins on M8 and M9
   * - timing
     - belel_urx_ss.lib, belel_urx_ff.lib
     - one view a corner, written from the func constraints without the driving cells
   * - netlist
     - belel_urx.v
     - the routed netlist, scan stitched, with the SRAMs as instances
   * - parasitics
     - belel_urx.spef
     - extracted from the routed layout
   * - constraints
     - belel_urx_func.sdc, belel_urx_shift.sdc, belel_urx_capture.sdc
     - the three-mode constraints

Timing figures from views that rest on the SRAMs' typical-only models are estimates. The README's table gives the
results measured on the last routed layout, and whether the block is signed off.
