Belel-URX timing constraints
============================

Belel-URX is timed in three modes, each from one SDC file under constraints/: func.sdc, shift.sdc and
capture.sdc. Sign-off reads every file at the slow, typical and fast corners, with clocks propagated. Synthesis and
placement read func.sdc as it stands. The files are in ps and fF, the units of the ASAP7 libraries, while
design.json and the sign-off figures are in ns.

Each file is laid out in the same order: clocks, the mode's case analysis, drivers and loads, derates, port
budgets by interface, and the bounds on crossings. The port budgets come after the case analysis and the loads
because they are written against the mean clock arrival, which the procedure that sign-off installs
(/opt/signoff/sdc.tcl) measures on the layout.

Clocks
------

Every clock is created on its port under the port's name. The only generated clocks are the four scan clocks of
shift mode, which are named after their master.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup uncertainty (ps)
     - Modes
   * - core_clk
     - 1.0
     - 30
     - func, capture, and shift for the OCC control flops
   * - mac_clk
     - 1.28
     - 38.4
     - func, capture, and shift for the OCC control flops
   * - hclk
     - 4.0
     - 120
     - func
   * - ts_clk
     - 97.65625
     - 2,929.7
     - func
   * - scan_clk
     - 10.0
     - 300
     - func (no register), shift, capture
   * - scan_clk_core, scan_clk_mac, scan_clk_h, scan_clk_ts
     - 10.0
     - 300
     - shift, on the Y pin of each domain's clock select

Setup uncertainty is 3% of each period and hold uncertainty is 10 ps for every clock. Every cell and net is
derated by 5% early and late. The three SRAM views are typical only, so their cells take 10% each way.

Modes
-----

Case analysis picks exactly one clock at every clock select, so no clock groups are used. The OCC select is driven
by a flop (scan_select_q), and no port value reaches it. We therefore pin the two select inputs of the OCC's AO22
cell (u_core_occ/u_clock_select and u_mac_occ/u_clock_select, A2 for the functional clock and B2 for scan_clk).
The hclk and ts_clk muxes follow test_mode through their inverter. Case analysis is never set on a clock gate's
ENA pin, because a gate held open passes no edge in the timer.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - OCC A2, B2
     - Other pins held
     - Domains clocked by
   * - func
     - 0
     - 0
     - 1, 0
     - scan_in at 0
     - their own clocks
   * - shift
     - 1
     - 1 at the scan flops' SE pins
     - 0, 1
     - resets at 1
     - scan_clk, one generated clock a domain
   * - capture
     - 1
     - 0
     - 1, 0
     - scan_in at 0, resets at 1
     - core_clk and mac_clk through the OCCs, scan_clk for hclk and ts_clk

Notes on the modes:

- In shift, scan_en is held at the SE pins of the scan flops, not at the port. The timer passes no clock edge
  through a clock gate whose SE is held at 1, so with the port held every gated register and SRAM of the
  clock-gated level would go untimed in shift. The port then takes the test ports' 3.0 ns budget against
  scan_clk_core, and its paths to the gates' SE pins are timed. Its paths into the OCC synchronisers on the free
  core_clk and mac_clk cross clocks and are bounded by the 3.0 ns budget and one core period, with hold cut. Before
  scan insertion the netlist has no scan flops, and the port is held.
- The OCC control flops run on the free core_clk and mac_clk in every mode, so shift mode keeps those two clocks.
  The sign-off configuration gives them their functional figures in shift, since the locked limits name them for
  func and capture only.
- The scan inputs are held at 0 whenever scan_en is low. Their paths to SI are then out of the functional and
  capture timing, while the chain paths from Q to SI stay timed. The timer checks SI against the clock even when
  SE is held at 0, so the chains get hold repair from func.sdc alone.
- The tester holds every reset inactive in both test modes. The resets are free in func, so each is timed in
  some mode.

Port budgets
------------

Every data port is registered at the block edge. Each budget is the specification's figure, taken from the mean
clock arrival at the port registers, with a minimum of 0 in both directions. Drivers are BUFx2_ASAP7_75t_L on
every input, clocks included, and every output carries 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - func
     - capture
     - shift
   * - MAC bus, input
     - 560 ps on mac_clk
     - 560 ps on mac_clk
     - 3.0 ns on scan_clk_mac
   * - MAP link, each way
     - 400 ps on core_clk
     - 400 ps on core_clk
     - 3.0 ns on scan_clk_core
   * - reassembly link
     - 450 ps in, 500 ps out, on core_clk
     - as func
     - 3.0 ns on scan_clk_core
   * - AHB-Lite, each way
     - 2.0 ns on hclk
     - 2.0 ns on scan_clk
     - 3.0 ns on scan_clk_h
   * - ts_value, input
     - 34.18 ns on ts_clk
     - 3.5 ns on scan_clk
     - 3.0 ns on scan_clk_ts
   * - scan_in, scan_out
     - held, bounded
     - held, bounded
     - 3.0 ns on the chain's domain clock

The ts_value budget is 35% of the period of the clock that captures it, so it is 35% of 97.65625 ns in func and
35% of 10 ns in capture. Chains 0 to 7 are timed on scan_clk_core, 8 and 9 on scan_clk_mac, 10 on scan_clk_h and
11 on scan_clk_ts.

Crossings
---------

Every path between unrelated clocks has a maximum delay of 1.0 ns with -ignore_clock_latency, and its hold check
is cut. 1.0 ns is the shortest period on either side of every crossing. The bits of a Gray pointer, the toggles
and the held data then reach their capture flops within one sample of each other. In capture mode scan_clk stands
for the hclk and ts_clk domains, so the same bounds are written between scan_clk and core_clk.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Launch
     - Capture
     - Scheme
   * - MAC FIFO write pointer, dropped-frame count, stop request
     - mac_clk
     - core_clk
     - Gray code or level, urx_sync
   * - MAC FIFO read pointer, flush acknowledge
     - core_clk
     - mac_clk
     - Gray code or level, urx_sync
   * - MAC FIFO sideband flops
     - mac_clk
     - core_clk
     - held, read below the synchronised write pointer
   * - register request, with address, direction and write data
     - hclk
     - core_clk
     - level through urx_sync, data held until the acknowledge
   * - register acknowledge, with read data
     - core_clk
     - hclk
     - level through urx_sync, data held until the request falls
   * - timestamp
     - ts_clk
     - core_clk
     - Gray code, urx_sync
   * - reset status (core to MAC and AHB, MAC to core)
     - synchronised reset
     - other domain
     - level, urx_sync
   * - reset ports
     - outside
     - own domain, and the core domain for ts_rst_n
     - urx_reset_sync

The reset ports have an input delay of 0 on their own clock only, so that the timer gives them a clock. A maximum
delay of one core period from each port replaces the setup check, and hold is cut. The same bound covers the path
from ts_rst_n to its synchroniser on the core clock. test_mode is held in every mode, and scan_en in func and capture, so
their synchronisers in the OCCs see no timed path there.

Exceptions
----------

Every exception has its reason in a comment above it in the SDC. Beside the case analysis and the crossing
bounds above, there are two of them:

- In func and capture, scan_out is bounded by 7 ns to each port, the room that shift leaves the same path (10 ns
  less the 3.0 ns budget), with hold cut. The chains end on flops of every domain, and the tester reads scan_out
  only while it shifts, where the port is timed against its domain's scan clock. The bound is applied only once
  the netlist holds scan flops, because scan_out is tied low before the chains are stitched.
- In shift, hold is cut between the four generated scan clocks. Every scan flop takes SI while scan_en is high
  and no chain leaves its domain, so the functional paths between domains are never captured in shift. Their
  setup stays timed.

Sign-off configuration
----------------------

signoff/belel_urx.toml includes the locked limits and adds what follows the implementation:

- a mode for each SDC file, with func first
- the SRAM models in tb/models for the three macros
- scan_en held at 0 for the equivalence checks, with the scan ports as added by the layout
- a crossing entry for each scheme in the table above, with the reset ports under the reset scheme in func only,
  where the resets are free
- the clock figures of core_clk and mac_clk in shift
- the inputs that the logic never reads, map_data[7:0] (reserved in both MAP word types) and ahb_trans[0]

The IR drop is taken with the default feed over the block's own supply pins on their top layer, which is how the
chip connects to them.

Checks run
----------

We ran the early sign-off check (its sdc, constrained and exceptions checks in every mode and corner, with ideal
clocks) on the first synthesized netlist and on the placed, stitched DEF. Both passed, with 46 and 50 exceptions
respectively, since the scan output bounds apply only once the chains exist. The crossings and structure checks
passed on the placed DEF, with the unread reserved inputs listed. In func at placement, with ideal clocks and
estimated wires, the longest bounded crossing is the register read from the held AHB address into
u_regs/read_data_q, at 778 ps of its 1.0 ns. On the routed layout of run final05, sign-off run full07 passed the
sdc, constrained, exceptions, slack, clock and electrical checks in every mode at the slow, typical and fast
corners, with 50 exceptions, each with its reason.

Open points
-----------

- The tree stage repairs hold with shift.sdc and capture.sdc loaded beside func.sdc, but global routing repairs
  with func.sdc only, so the test modes can lose a few picoseconds of hold there (runs/hold01.rst). Sign-off
  times every mode.
- The size check plans 96,000 synthesized cells, twice the first estimate of 48,000, because synthesis
  settings alone move the count by about half, and fails above one and a half times that (144,000). The plan is about 65,000 cells (Belel-URX specification, Sizing
  by CHANNELS).
