Belel-URX integration notes
===========================

Belel-URX is one slice of the upstream receive path and is placed eight times on the chip, once per 100GbE port.
It is a flat hard block in the ASAP7 PDK with five clocks, four resets and three test modes. Two levels are built
from the same RTL and scripts. They differ in the number of upstream channels and grant banks, and the 64-channel
level has clock gates.

.. list-table::
   :header-rows: 1

   * - Level
     - Channels
     - Eight slices serve
     - Grant banks, SRAMs
     - ID register
     - State
   * - belel_urx
     - 48
     - 384 channels
     - 6, 16
     - 0x55523001
     - release 1.4, signed off by run full08
   * - belel_urx_c64_cg
     - 64
     - 512 channels, the chip plan
     - 8, 18
     - 0x55524001
     - release 1.5, signed off by run cgfull03
   * - belel_urx_c64, belel_urx_c64_eco and belel_urx_c64_cg as released in 1.3
     - 64
     - 512 channels, the chip plan
     - 8, 18
     - 0x55524001
     - releases 1.1, 1.2 and 1.3, frozen, built at commit a19f037
   * - belel_urx_c64_cg as released in 1.4
     - 64
     - 512 channels, the chip plan
     - 8, 18
     - 0x55524001
     - release 1.4, frozen, built at commit 870a22b

The chip takes belel_urx_c64_cg of release 1.5 in place of the views of release 1.4. Its ports, pins, pin order
and outline are those of releases 1.2 to 1.4, and the frozen table of its sign-off holds
them to release 1.2's routed DEF. belel_urx keeps the ports, pins, pin order and outline of release 1.0, held by a
frozen table of its own. Releases 1.1 to 1.3 keep the faults that release 1.4 repairs, and these notes at commit
a19f037 describe them.

The ID register (address 0x000) reads 0x5552 in bits [31:16], the channel count in bits [15:8] and 0x01 in bits
[7:0]. Software can tell the channel counts apart by it, but not the releases of one count, so belel_urx_c64_cg
of release 1.5 reads as releases 1.1 to 1.4 do.

These notes give what the chip must provide around the block and what it gets back. The rules and sizes behind them
are in Belel-URX specification, and the port list, formats, registers and reset behaviour in Belel-URX interface.
The measured figures come from the sign-off runs full08 (belel_urx, release 1.4, runs/signoff08.rst) and cgfull03
(belel_urx_c64_cg, release 1.5, runs/signoff09.rst), and from the project's own checks in those runs. Release 1.5
changes only the clock tree of belel_urx_c64_cg below its placement (Belel-URX releases, Release 1.5).

Release 1.4
-----------

Both levels are laid out anew from one RTL, which holds the late pass of stray early entries and six repairs of
function. Against release 1.3 at belel_urx_c64_cg, and against release 1.0 at belel_urx, the chip sees the changes
below. Belel-URX interface gives each behaviour in full.

* The sublayer's S bit is bit 6 (0x40) of its first byte, and V (0x80) is ignored. A sender that marks sequenced
  frames with 0x80 alone must set 0x40.
* A register write whose data phase meets hresetn's fall is abandoned, or completes with the data taken before the
  fall. Register writes take four hclk cycles longer than in releases 1.0 and 1.3, and four longer than reads,
  whose latency is unchanged.
* A context write (CTX_CMD = 1) that meets a core reset ends with OKAY exactly when the context was written.
* Frames from 60 bytes with a whole header are frames of their session.
* A held or stopped timestamp counts in TS_JUMPS and makes the timestamp invalid until four clean steps have
  crossed.
* At belel_urx, a stray early entry of a channel that is not in work is freed once the scan retires the first
  later grant of its channel, and it counts once in LATE, as at belel_urx_c64_cg. A missing status beat that the
  scan queues can then come up to 132 core cycles later for each grant that the scan retires in the same round of
  its visits (Belel-URX interface, section Stray early entries).
* Placement, the clock tree, the routes and the chains are new at both levels, so timing, parasitics, chain lengths
  and orders, and the views are new. At belel_urx the worst slacks are +39.6 ps of setup at SS and +10.6, +11.4 and +10.6 ps of hold at FF in func, shift and capture, and the chains hold
  core 4 x 1,704 and 4 x 1,705, mac 541 and 542, hclk 91 and ts 37 flops. Section Clock gating gives the figures of belel_urx_c64_cg.
* The committed shift constraints hold the scan flops' SE pins at 1 in place of scan_en, and the hand-off shift
  constraints of both levels are written from them unchanged (see Modes and constraints).

Clock gating
------------

belel_urx_c64_cg is built from rtl/ directly, with 64 channels and the define URX_CLOCK_GATING. It has the function
of belel_urx at 64 channels, cycle for cycle at every port in every mode, with clock gates in front of
9,443 of its 15,217 registers and of every SRAM clock. The chip takes its views in place of those of release 1.4.

* Ports, pins, pin order, pin layers, outline, clocks, resets, macros, SRAMs and the ID register are those of
  releases 1.3 and 1.4, and the frozen table of its sign-off holds ports, pins, pin order and outline to release
  1.2's routed DEF, which those releases share. Synthesis, placement and the chains are those of release 1.4. The
  clock tree and the routes are new, so timing, parasitics and the views are new.
* The worst slacks are +43.9 ps of setup at SS and +8.6, +8.6 and +8.2 ps of hold at FF in func, shift and
  capture. Insertion delay and skew at the slow corner are 326.3 ps and 41.8 ps on core_clk and 263.3 ps and
  33.9 ps on mac_clk by the project's clock check, which counts the SRAM clock pins. Each SRAM gate has a clock
  buffer of its own, and the latest core_clk sink is the clock pin of grant bank 5.
* Power on the workload is given in section Power (estimates). Most of what the gates save in the SRAMs is that of
  the abstract SRAM model, which charges its clock energy at every edge. A compiler SRAM with CE low already draws
  less, so the chip should expect less of that part on real macros.
* Test. The chains keep their domains, with lengths of core 4 x 1,748 and 4 x 1,749, mac 541 and 542, hclk 91 and ts 37 and an order of their own, so the pattern
  generator must take the chains from this level's netlist. In shift every functional gate is open (SE on
  scan_en), so shift runs as at belel_urx and every SRAM is clocked at each shift edge. In capture the gates run on
  the enables that the scan has loaded, so the pattern generator must model the gates (ICGx8DC cells) to load
  enables that open them. A gate whose enable the pattern leaves low passes no capture pulse.
* Timing of shift mode. A timer passes no clock edge through a gate whose SE is held at 1 by case analysis. The
  committed shift constraints therefore hold the scan flops' SE pins at 1 in place of scan_en and leave the gates'
  SE free, so the sign-off times every gated register and SRAM in shift, and the hand-off shift constraints are
  written from them unchanged. A chip that writes its own shift constraints around the block must do the same, or
  it loses the gated registers and SRAMs from its shift timing.
* Power planning. The current follows the traffic. By the project's power report on the layout of release 1.5,
  one slice draws 50.9 mW at idle and 60.9 mW on the workload (run power04), so eight slices that go from idle to
  line rate together add eight times the difference, about 80 mW (about 127 mA at 0.63 V), which the chip's supply and decoupling plan must hold. The idle figure includes
  the requirements' 32 mW of SRAM power, which is an estimate.

Ports by edge
-------------

Both levels have the same ports, pin layers and port budgets, since their locked limits hold the same budgets.
Each has a pin ring of 2.16 um around its core.

.. list-table::
   :header-rows: 1

   * - Level
     - Block (um)
     - Block area (um2)
     - Core (um)
   * - belel_urx
     - 196.02 x 230.04
     - 45,092
     - 191.7 x 225.72
   * - belel_urx_c64_cg
     - 211.68 x 230.04
     - 48,694.9
     - 207.36 x 225.72

Pins on the west and east edges alternate between M4 and M6, and pins on the north and south edges are on M5.
Signals inside the block use M1 to M7. M8 and M9 carry the block's supply straps, which are its VDD and VSS
pins, so no chip signal can cross the block.

Every data port is registered at the block edge. An input budget is the latest arrival at the pin after the
reference clock's edge, and an output budget is the time that the chip needs after the pin. Both count from the
mean clock arrival at the block's port registers (see Clocks), with a minimum of 0. The table gives the functional
budgets, and Modes and constraints gives those of the test modes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Reference clock
     - Budget in func
     - Faces
   * - west
     - mac_rx_valid, mac_rx_sop, mac_rx_eop, mac_rx_empty, mac_rx_error, mac_rx_data (in)
     - 136
     - mac_clk
     - 560 ps input
     - the MAC
   * - west
     - mac_clk, mac_rst_n
     - 2
     - 
     - 
     - the MAC
   * - east
     - rsm_valid, rsm_data, rsm_desc (out)
     - 161
     - core_clk
     - 500 ps output
     - reassembly
   * - east
     - rsm_ready (in)
     - 1
     - core_clk
     - 450 ps input
     - reassembly
   * - south
     - map_valid, map_data (in), map_ready (out)
     - 66
     - core_clk
     - 400 ps each way
     - the MAP source
   * - south
     - ahb_sel, ahb_addr, ahb_trans, ahb_write, ahb_size, ahb_wdata, ahb_ready (in), ahb_readyout, ahb_rdata,
       ahb_resp (out)
     - 86
     - hclk
     - 2.0 ns each way
     - the AHB fabric
   * - south
     - hclk, hresetn
     - 2
     - 
     - 
     - the AHB fabric
   * - north
     - ts_value (in)
     - 32
     - ts_clk
     - 34.18 ns input, 35% of the period
     - the timestamp source
   * - north
     - ts_clk, ts_rst_n
     - 2
     - 
     - 
     - the timestamp source
   * - north
     - scan_in, scan_out, scan_en, test_mode
     - 26
     - scan_clk
     - scan_out 7 ns output, the inputs held
     - the test controller
   * - north
     - core_clk, core_rst_n, scan_clk
     - 3
     - 
     - 
     - the PLL and the tester

The edges hold 138 pins on the west, 162 on the east, 154 on the south and 63 on the north. The MAC bus and
reassembly pins lie within the middle band of their edges (57.5 um), which is at the same height in both levels,
so the MAC and reassembly should sit level with it, west and east of the block. On the south edge the AHB pins
are west of the grant banks and the MAP pins next to them. The north and south pins are spread over spans that
grow with the core width, so they keep their order but not their positions, and the chip takes them from the
abstract of the level that it uses. The reset ports are timed as crossings (see Modes and constraints).

Clocks
------

Each functional clock reaches its registers through one clock select, an OCC for core_clk and mac_clk and a plain
test mux for hclk and ts_clk. The clocks are the same at both levels.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Through
   * - core_clk
     - 1.0 GHz
     - the chip PLL
     - u_core_occ
   * - mac_clk
     - 781.25 MHz
     - the MAC's receive clock, asynchronous
     - u_mac_occ
   * - hclk
     - 250 MHz
     - the fabric clock, asynchronous
     - u_hclk_mux
   * - ts_clk
     - 10.24 MHz
     - the DOCSIS master clock, asynchronous
     - u_ts_mux
   * - scan_clk
     - 100 MHz
     - the tester, test only
     - every select

The insertion delay runs from the clock port to the register and SRAM clock pins, the select included, and the
skew is the spread of those arrivals. The figures are late arrivals with the constraints' derates in func mode.
For belel_urx, insertion and skew come from the clock check of run full08. The clock check does not report
the port registers, so the last column, the mean arrival at the port registers from which the port budgets count,
is that of the sign-off report of the same run. Section Clock gating gives the figures of belel_urx_c64_cg.

.. list-table::
   :header-rows: 1

   * - belel_urx
     - Clock pins
     - Insertion, SS / FF (ps)
     - Skew, SS / FF (ps)
     - Port registers, SS / FF (ps)
   * - core_clk
     - 13,652
     - 285.7 / 182.1
     - 35.7 / 26.1
     - 240.7 / 154.2
   * - mac_clk
     - 1,085
     - 239.0 / 158.2
     - 18.3 / 17.6
     - 209.7 / 136.5
   * - hclk
     - 91
     - 160.1 / 100.7
     - 2.9 / 1.9
     - 151.1 / 95.3
   * - ts_clk
     - 37
     - 105.1 / 64.4
     - 0.6 / 0.6
     - 97.5 / 59.8
   * - scan_clk, in shift
     - every domain
     - 257.1 to 266.8 / 162.7 to 173.6
     - as its domain
     - 219.6 to 244.8 / 142.4 to 154.0

The limits are 350 ps of insertion on core_clk and mac_clk and 80 ps of skew in every domain, at both levels. The
nine OCC control flops of each domain hang on the raw port net ahead of the tree, and in belel_urx they arrive at
277.1 ps on core_clk and 230.1 ps on mac_clk at the slow corner. Every port register lies within 5.7 ps of its clock's mean
arrival in every mode and corner at belel_urx, and within 16.4 ps (scan_clk_core in shift at the slow corner) at belel_urx_c64_cg. The block's
Liberty views carry its clock insertion delay, and the chip balances its registers on the same clocks against it.
Clock jitter must fit in the setup uncertainty of 3% of each period.

The chip must keep each clock running as follows.

* core_clk throughout functional use, whenever core_rst_n or ts_rst_n is low, and throughout test
* mac_clk whenever mac_rst_n is low, and throughout test
* hclk whenever hresetn is low
* ts_clk whenever ts_rst_n is low
* scan_clk parked low in functional mode

Resets
------

The resets are the same at both levels. They are active low and asynchronous at the pins. Each is synchronised
inside the block by three flops on its domain's clock and applied synchronously, so that clock must run while the
reset is low. A reset takes effect, and ends, three cycles of its clock after the pin changes. The chip holds
each reset low for at least the minimum below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clocks that must run
     - Minimum length
     - What it does alone
   * - core_rst_n
     - core_clk
     - 32 core_clk cycles (32 ns)
     - Clears the grant queues, the MAP builder, the early-burst table, the buffer free list, the release queue,
       the parser, the tracker pipeline, the counters and the settings. The session contexts keep their contents.
       map_ready and rsm_valid stay low, the MAC side drops frames, and every AHB transfer that the core has not
       finished ends with ERROR until at most three core and three hclk cycles after the pin rises.
   * - mac_rst_n
     - mac_clk
     - 32 mac_clk cycles (41 ns)
     - Clears the MAC-side write logic. The core side flushes the FIFO up to the write pointer and ends a partial
       frame with an error beat. Frames are taken again from the first start of frame after the flush handshake.
   * - hresetn
     - hclk
     - 8 hclk cycles (32 ns)
     - Clears the AHB slave, with HREADYOUT high. A request that had reached the core is carried out once, and
       its read data is discarded.
   * - ts_rst_n
     - ts_clk and core_clk
     - 4 ts_clk cycles (391 ns)
     - Clears the timestamp register. The core marks the timestamp invalid three core cycles after the pin falls,
       and no grant retires as missing until four clean steps of the timestamp have crossed.

Where core_rst_n and mac_rst_n are both asserted, they must overlap for at least 32 cycles of the slower clock
(41 ns), because the MAC FIFO pointers are cleared only while both sides are in reset. Resets can be asserted and
released in any order. The AHB master must not start a transfer before the fourth hclk edge after hresetn rises.
After test mode every domain is reset before functional use, because the hclk and ts_clk test muxes are plain
muxes and can pass a short pulse when test_mode changes.

Modes and constraints
---------------------

The hand-off of each level holds one SDC for each mode, and both levels take the same constraints. Each creates
every clock on its port with the port's name, sets the case analysis of its mode, and gives the port budgets
below. The case analysis is set on test_mode, on scan_en (in shift on the scan flops' SE pins instead of the
port) and on the select cell of each OCC (u_core_occ/u_clock_select and u_mac_occ/u_clock_select, pins A2 and
B2), because a flop stands between the test ports and that select. There are no clock groups.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
     - Port budgets
   * - func
     - test_mode 0, scan_en 0, scan_in 0
     - core_clk, mac_clk, hclk, ts_clk, scan_clk
     - as in Ports by edge
   * - shift
     - test_mode 1, scan_en 1 at the scan flops' SE pins, resets 1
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
- In shift, scan_en is a timed input with the test ports' 3.0 ns budget on scan_clk_core, because only the scan
  flops' SE pins are held. Its paths into the OCC synchronisers on core_clk and mac_clk cross clocks, so they are
  bounded at 4.0 ns (the budget and one core period) and their hold check is cut.

Port budgets assume a BUFx2_ASAP7_75t_L driver and a 10 fF load at every port. Every target holds at SS, 0.63 V
and 100 C, and hold also at FF. The sign-off times both levels with extracted parasitics and 5% OCV. Section
Release 1.4 gives the worst slacks of belel_urx, and section Clock gating those of belel_urx_c64_cg.

Test
----

Both levels have 12 scan chains from scan_in[11:0] to scan_out[11:0], and each holds the flops of one capture
domain. The 18 control flops of the two OCCs are on no chain. The PDK's scan flop drives only QN, so every link
inverts, and hold repair puts inverters on some links as well. A bit leaves a chain inverted when the chain's
inversion count is odd. The chains are stitched in each layout, so lengths, orders and inversions are those of
the layout, and the pattern generator must take them from the hand-off netlist of its level. Section Release 1.4
gives the lengths of belel_urx and section Clock gating those of belel_urx_c64_cg. The scan check of each sign-off
run shifts 96 bits past each length through every chain, and in runs full08 and cgfull03 it found
no error, with the 522 register and SRAM gates open in the gated level.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Captures on
   * - 0 to 7
     - core_clk
     - core_clk, through u_core_occ
   * - 8 and 9
     - mac_clk
     - mac_clk, through u_mac_occ
   * - 10
     - hclk
     - scan_clk
   * - 11
     - ts_clk
     - scan_clk

A shift takes as many scan_clk cycles as the level's longest chain has flops. In functional mode the chip ties
test_mode and scan_en to 0. scan_out then follows the last flop of each chain and carries no meaning, so the chip
must not use it outside test.

The tester runs each pattern as follows, with core_clk and mac_clk running throughout, because each OCC issues its
own launch and capture pulses at the functional rate.

#. Enter test mode with scan_clk low, and keep scan_clk low for 20 ns.
#. Raise scan_en, wait 20 ns, and shift on scan_clk.
#. Park scan_clk low, wait 20 ns, and lower scan_en.
#. Wait 20 ns, in which both OCCs give their two pulses.
#. Give one scan_clk pulse, which captures the hclk and ts_clk domains.
#. With scan_clk low, raise scan_en, wait 20 ns, and shift out.

test_mode and scan_en must never change within 20 ns of each other.

Each OCC synchronises the fall of scan_en into its functional clock and then opens its gate for exactly two
functional cycles, the launch and the capture pulse. Its select moves only while both of its inputs are low,
which is why scan_clk is parked low around every scan_en change. At mac_clk the two pulses end within about 8 ns
of the scan_en fall. The OCC check of each sign-off run counts the pulses in 12 capture windows and during shift
at both OCC outputs and at flops of the final netlist, at belel_urx_c64_cg behind clock gates as well. It counted
two pulses in each of the 12 windows and none during shift, at 39 pins of belel_urx (30 core, 9 mac) and at 60 pins of belel_urx_c64_cg (49 core, 11 mac), 39 of them behind clock gates.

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
* The MAP source and software number the channels from 0 to 47 in belel_urx and from 0 to 63 in belel_urx_c64_cg.
  A MAP header word with a channel at or above the level's count, and a frame whose session context names such a
  channel, are dropped and counted, as Belel-URX interface states.

Power
-----

The supplies are VDD and VSS, 0.63 V at the slow corner, at every level. Their pins are the block's straps on M8
and M9, and sign-off feeds each rail over its pin shapes on M9 (nine in belel_urx, ten in belel_urx_c64_cg), which
is how the chip connects to them. The figures below are those of the sign-off runs full08 and cgfull03, at the
slow corner with the activity of the testbench's workload run. Eight slices draw eight times the power and current
of one. Every figure that includes the SRAMs is an estimate, because the SRAM views are typical only and come from
an abstract model. Sign-off adds the requirements' figure for each SRAM to its own Liberty power, so the block's
total counts the SRAMs twice and errs high. Belel-URX specification, section Power, gives the power by group and by
macro.

.. list-table::
   :header-rows: 1

   * - Figure, one slice
     - belel_urx
     - belel_urx_c64_cg
   * - standard cells
     - 26.9 mW
     - 18.9 mW
   * - SRAMs, their Liberty views (estimate)
     - 49.4 mW
     - 9.7 mW
   * - SRAMs, the requirements' figures (estimate)
     - 29.0 mW
     - 32.0 mW
   * - block (estimate)
     - 105.2 mW
     - 60.6 mW
   * - supply current at 0.63 V (estimate)
     - 167 mA
     - 96 mA
   * - static IR drop inside the block, VDD (estimate)
     - 12.1 mV (1.92%)
     - 7.6 mV (1.20%)
   * - static IR drop inside the block, VSS (estimate)
     - 12.5 mV (1.98%)
     - 8.0 mV (1.27%)

The IR drop limit of the block is 18.9 mV (3% of 0.63 V) on each rail at both levels. The block's drop is taken
from its own pins with an ideal supply at them. The chip's grid drop down to those pins adds to it, so the chip
must share its budget out between the two levels. A chip that holds its cells to 3% of 0.63 V has 18.9 mV less the
block's drop in the table left for its own grid up to the block's pins, and with the block at its limit nothing is
left. The worst drop lies at or beside the MAC FIFO's lower register file (u_mac_fifo/u_ram_low) at both levels.

Open points
-----------

* Power and IR drop stay estimates until SRAM views with power of their own at the slow corner replace the
  abstract model and the requirements' figures.
* Every hold margin into an SRAM pin rests on the SRAMs' typical-only timing views, so it is an estimate until a
  fast-corner SRAM view replaces them.
* ts_value is timed in capture mode with a minimum input delay of 0 from the mean arrival of scan_clk at the port
  registers. The chip must not let ts_value change earlier than that after a scan_clk edge.

Hand-off views
--------------

``make handoff`` writes the views of a level's routed layout into its own folder. Besides the final database it
reads the sign-off report of the same layout (SIGNOFF_REPORT) for the measured power. ``make signoff`` builds the
views once the sign-off command has run, and its own checks then read them back.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Views
     - Sign-off report read by default
   * - belel_urx
     - ``make handoff``
     - build/handoff/
     - build/signoff/full/report.json
   * - belel_urx_c64_cg
     - ``make LEVEL=belel_urx_c64_cg handoff``
     - build/c64_cg/handoff/
     - build/c64_cg/signoff/full/report.json

The module is belel_urx at every level, so the file names below are the same in every folder, and only the
folder tells the levels apart. A chip netlist can hold one of the levels under that name, and the chip must
take every view of a slice from the same folder.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - belel_urx.gds
     - the block with the standard-cell layouts merged in, the SRAMs as empty cells, since the PDK has no layout
       for them
   * - abstract
     - belel_urx.lef
     - outline, 517 signal pins on M4, M5 and M6 (151, 217 and 149 in belel_urx), VDD and VSS pins on M8 and M9,
       obstructions over the whole block on M1 to M9 and on the threshold-voltage layers
   * - netlist
     - belel_urx.v
     - the routed netlist without fill and tap cells, scan stitched, with the SRAMs as instances
   * - parasitics
     - belel_urx_rcmax.spef, belel_urx_rcmin.spef
     - the same extraction under two names, for the slow and the fast corner
   * - constraints
     - belel_urx_func.sdc, belel_urx_shift.sdc, belel_urx_capture.sdc
     - each mode's constraints as read on the routed layout, in plain SDC
   * - timing models
     - belel_urx_MODE_slow.lib and belel_urx_MODE_fast.lib for func, shift and capture
     - one model for each mode and corner
   * - power
     - belel_urx_power.csv
     - the SRAM figures, marked as estimates, beside the block power that the sign-off measured

The ASAP7 platform has one set of extraction rules with a single corner, and the sign-off times its slow and its
fast corner on that one extraction too. We therefore extract once with those rules and write the result under both
names, so belel_urx_rcmax.spef and belel_urx_rcmin.spef are the same file and no maximum or minimum RC corner of
the process. A chip that needs real RC corners must extract them itself. The extraction is the router's, and it
reads the worst setup path of each layout slower than the sign-off's own extraction does, by 7.9 ps at belel_urx and 6.1 ps at belel_urx_c64_cg.

The committed constraints in constraints/ take each port budget's reference from a procedure of the sign-off
command, which chip integration does not have. The hand-off SDCs are written from a timing session of the routed
layout at the slow corner, so every budget is a plain set_input_delay or set_output_delay with its clock, its
number and a reference pin. That pin is the clock pin of the register whose clock arrival in its domain is nearest
the mean at the slow corner. Expressions are resolved to numbers, and every clock is propagated. Times are in ps
and capacitances in fF, the units of the ASAP7 libraries, and the files do not set units. Every mode, shift
included, is written from its committed file as it stands, so the shift SDC holds the scan flops' SE pins at 1, as
section Clock gating describes. Note that the reference pins and the case analysis name cells of this netlist, so
the SDCs hold only with it.

Each timing model is written in a session of its own with one corner loaded, from its mode's SDC without the
set_driving_cell lines, because the driving cell of a clock port would otherwise be counted into every arc. The
func models have their arcs on core_clk, mac_clk, hclk and ts_clk, the capture models on core_clk, mac_clk and
scan_clk, and the shift models on scan_clk, with core_clk and mac_clk for the OCC control flops. The models leave
out exceptions with -through or -to, the scan output bound of func and capture among them, so they can be tighter
than the netlist there.

belel_urx_power.csv lists each SRAM type with its count and the figure of the requirements as an estimate, then the
Liberty power of the SRAM views (an estimate as well), the standard cells as the sign-off measured them, and the
block total of the sign-off run, the figures of section Power. The file of each level reads the SRAM figures from
that level's locked limits.

``make check-handoff`` reads the views back in a fresh OpenSTA session for each mode and corner, with the netlist,
the SPEF of that corner and the mode's SDC. It fails when a port has no budget, apart from the scan outputs
outside shift and the idle hclk and ts_clk ports in the test modes. It also fails when the worst setup or hold
slack, to registers and macros or to outputs, is more than 10 ps from the sign-off figure of the same layout. The
10 ps cover the extraction's difference and the reference pins, which are chosen at the slow corner only. The
check reads the abstract too, which must have VDD and VSS pins on M8 and M9 and a signal pin for every port.
``make check-handoff-bad`` drops the output budget of map_ready from the func SDC and must see the check fail.

In runs full08 and cgfull03 the views were built from the layout of the same run and read back, and their 24
figures agree with the sign-off within 7.9 ps at belel_urx and within 6.7 ps at belel_urx_c64_cg.

Timing figures from views that rest on the SRAMs' typical-only models are estimates. The README's table gives the
results measured on the last routed layout, and whether the block is signed off.
