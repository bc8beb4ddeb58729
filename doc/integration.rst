Belel-URX integration notes
===========================

Belel-URX is one slice of the upstream receive path and is placed eight times on the chip, once per 100GbE port.
It is a flat hard block in the ASAP7 PDK with five clocks, four resets and three test modes. These notes give what
the chip must provide around it and what it gets back. The rules and sizes behind them are in Belel-URX
specification, and the port list, formats and registers in Belel-URX interface.

Pins and edges
--------------

Pins are on M4 on the west and east edges and on M5 on the north and south edges. Signals inside the block use M1
to M7. M8 and M9 carry the block's supply straps, which are its VDD and VSS pins, so no chip signal can cross the
block.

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

The MAC bus and reassembly pins lie in the middle 120 um of their edges, so the MAC and reassembly should sit
west and east of the block.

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
     - the PLL output, running whenever core_rst_n is low and during capture
   * - mac_clk
     - 781.25 MHz
     - asynchronous to core_clk
     - the MAC's receive clock, running whenever mac_rst_n is low and during capture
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
minimum length in Belel-URX interface, section Resets. Where both core_rst_n and mac_rst_n are asserted together,
they must overlap for at least 32 cycles of the slower clock, because the MAC FIFO pointers are cleared only while
both sides are in reset. Resets can be released in any order.

After test mode, every domain is reset before functional use. The hclk and ts_clk test muxes are plain muxes and
can pass a short pulse when test_mode changes.

Modes and constraints
---------------------

The hand-off holds one SDC for each mode. Each creates every clock on its port with the port's name, sets the case
analysis of its mode, and gives the port budgets below. The only exceptions are the bounded clock-domain crossings
(set_max_delay -ignore_clock_latency with set_false_path -hold) and the case analysis itself, each with its
reason beside it. There are no clock groups.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
     - Port budgets
   * - func
     - test_mode 0, scan_en 0
     - core_clk, mac_clk, hclk, ts_clk
     - MAC bus 560 ps input, MAP link 400 ps each way, reassembly 500 ps output and 450 ps input, AHB-Lite 2.0 ns
       each way, ts_value 35% of the ts_clk period, test ports 3.0 ns each way
   * - shift
     - test_mode 1, scan_en 1
     - scan_clk only
     - every port 3.0 ns each way
   * - capture
     - test_mode 1, scan_en 0
     - core_clk and mac_clk through the OCCs, scan_clk for the hclk and ts_clk domains
     - as func

Port budgets assume a BUFx2_ASAP7_75t_L driver and a 10 fF load at every port. Every target holds at SS, 0.63 V
and 100 C, and hold also at FF.

Test
----

The block has 12 scan chains (scan_in[11:0] to scan_out[11:0]). Chains 0 to 7 are on core_clk, 8 and 9 on
mac_clk, 10 on hclk and 11 on ts_clk. The chains invert, since the PDK's scan flop has only QN. In functional mode
the chip ties test_mode and scan_en to 0.

The chip's test controller follows Belel-URX specification, section Tester sequence. The
points that fall on the chip are these.

* core_clk and mac_clk must run during capture, because each OCC issues its own launch and capture pulses at the
  functional rate.
* scan_clk must be parked low around every change of scan_en and test_mode.
* The tester waits at least 20 ns after scan_en falls before the scan_clk capture pulse.

Reassembly and the MAP source
-----------------------------

The MAC bus has no ready, so the block must keep up with the MAC, and its FIFO holds 128 beats.

* At line rate, rsm_ready may stay low for fewer than 164 core cycles, counted from an empty FIFO. A full FIFO
  then needs 585 cycles with rsm_ready high to drain.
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
fakeram_256x64     12    1.5 (estimate) 18
fakeram_256x128    4     3.0 (estimate) 12
fakeregfile_128x64 2     1.0 (estimate) 2
standard cells                          15 (estimate)
block                                   47 (estimate)
================== ===== ============== ==========

Hand-off views
--------------

``make handoff`` builds every view into build/handoff/ from the routed database. Each view also has its own target.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
     - Content
   * - layout
     - belel_urx.gds
     - make gds
     - the block with the SRAM abstracts merged in
   * - abstract
     - belel_urx.lef
     - make lef
     - outline, pins on M4 and M5, obstructions on M1 to M7, supply pins on M8 and M9
   * - timing
     - belel_urx_ss.lib, belel_urx_ff.lib
     - make lib
     - one view a corner, written one corner at a time from the func constraints without the driving cells
   * - netlist
     - belel_urx.v
     - make netlist
     - the routed netlist, scan stitched, with the SRAMs as instances
   * - parasitics
     - belel_urx.spef
     - make spef
     - extracted from the routed layout
   * - constraints
     - belel_urx_func.sdc, belel_urx_shift.sdc, belel_urx_capture.sdc
     - make sdc
     - the three-mode constraints

Timing figures from views that rest on the SRAMs' typical-only models are estimates. The README's table gives the
results measured on the last routed layout, and whether the block is signed off.
