Clocking, test muxes and the register crossing
==============================================

Belel-URX has four functional clocks and a scan clock. The core and MAC clocks reach their
registers through an on-chip clock controller (OCC) each, and hclk and ts_clk through a plain
test mux. Every register of a domain, the SRAM clock pins included, hangs on the net that leaves
its controller or mux.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Functional clock
     - Domain net
     - In shift
     - In capture
   * - u_core_occ
     - urx_occ
     - core_clk
     - clk_core
     - scan_clk
     - two core_clk pulses
   * - u_mac_occ
     - urx_occ
     - mac_clk
     - clk_mac
     - scan_clk
     - two mac_clk pulses
   * - u_hclk_mux
     - urx_clock_mux
     - hclk
     - clk_h
     - scan_clk
     - one scan_clk pulse
   * - u_ts_mux
     - urx_clock_mux
     - ts_clk
     - clk_ts
     - scan_clk
     - one scan_clk pulse

On-chip clock controller
------------------------

The OCC gates its functional clock with a latch-based clock gate and then selects between the
gated clock and scan_clk. Both structures are kit cells instantiated by name, so that static
timing can follow them and the constraints can find them.

- ``u_clock_gate/u_gate`` is ``ICGx1_ASAP7_75t_L`` behind ``urx_icg``. Its enable comes from
  ``gate_enable_q``, a flop on the ungated functional clock.
- ``u_clock_select`` is ``AO22x2_ASAP7_75t_L`` (the kit has no plain 2:1 mux). A1 takes the gated
  clock and B1 scan_clk. B2 is the scan select ``scan_select_q`` and A2 its complement from
  ``u_select_inv``. Case analysis goes on A2 and B2, because a flop stands between the test ports
  and the select.

The controller has five flops and two synchronisers (``u_test_sync``, ``u_scan_en_sync``), all on
the ungated port clock. They have no reset, since the OCC output clocks the reset synchroniser of
its own domain. Every flop is a function of the two synchronised inputs, so the controller settles
within four functional cycles after power-up, and a four-state simulation sees no unknown on the
domain clock once the functional clock has run that long. These flops are kept off the scan chains.

In functional mode the gate is open and the select is on the gated clock. In test mode the gate is
closed, and the select follows the synchronised scan_en, one cycle late. When scan_en falls, the
fall is synchronised and the gate opens for exactly two functional cycles, which gives a launch
and a capture pulse of full width at the functional rate. The select moves in the same cycle as
the capture window starts, one cycle before the first pulse, while both mux inputs are low.

A change of test_mode is handled in the same way:

- On a rise the gate closes first, and the select moves one functional cycle later.
- On a fall the select moves first, and the gate opens one cycle later.

The gate's own test enable (SE) is tied low. With SE on scan_en the gate would pass the free-running
clock during shift, and the change to capture could then cut a runt pulse. The block has no other
clock gates.

Note that the OCC needs its functional clock to run during test. The core and MAC clocks must
therefore be running whenever test_mode or scan_en changes and throughout the capture window.

Test muxes
----------

``urx_clock_mux`` is the same select cell with the select taken straight from test_mode
(``u_select_inv`` and ``u_clock_select``). It has no flops. The hclk and ts_clk domains are on
scan_clk whenever test_mode is high, in shift and in capture alike. test_mode is static during
test, so the mux needs no handshake.

Tester sequence
---------------

The slowest controller latency sets the parking times. A scan_en change takes up to three cycles
to cross the synchroniser and one more to reach the select, and the capture pulses follow two and
three cycles after that. At mac_clk (1.28 ns) the whole capture window ends within about 8 ns of
the scan_en fall. We leave 20 ns, two scan_clk periods, at every step.

1. Enter test mode with scan_clk low, and keep scan_clk low for 20 ns.
2. Raise scan_en, wait 20 ns, and shift on scan_clk.
3. Park scan_clk low, wait 20 ns, and lower scan_en.
4. Wait 20 ns. Both OCCs have then given their two pulses.
5. Give one scan_clk pulse for the hclk and ts_clk domains. It does not reach clk_core or clk_mac,
   whose selects are on the gated clock.
6. With scan_clk low, raise scan_en, wait 20 ns, and shift out.

test_mode and scan_en must not change in the same 20 ns window.

The unit bench ``tests/unit/urx_occ_tb.sv`` runs this sequence 16 times for both controllers, with
random phases between the test ports and the clocks. It counts the pulses at a flop of each domain
and measures every high time. It checks that exactly two pulses, one functional period apart,
arrive in each capture window, that the shift pulses are all scan pulses, that the extra scan_clk
pulse of step 5 is not seen, and that no pulse is narrower than half a functional period while test
mode is entered and left. All 512 checks pass. It was also run with the select moved together with
the gate on a test_mode rise, and it then reported a pulse of zero width, as expected.

Reset synchronisers
-------------------

Each reset port enters its domain through a ``urx_reset_sync`` of three flops on the domain net, so the internal
reset is asserted and released three cycles of that clock after the port changes. ts_rst_n has a second one on
the core clock.

.. list-table::
   :header-rows: 1

   * - Instance
     - Port
     - Domain net
     - Reset
   * - u_core_rst_sync
     - core_rst_n
     - clk_core
     - core_rst
   * - u_mac_rst_sync
     - mac_rst_n
     - clk_mac
     - mac_rst
   * - u_h_rst_sync
     - hresetn
     - clk_h
     - h_rst
   * - u_ts_rst_sync
     - ts_rst_n
     - clk_ts
     - ts_rst
   * - u_ts_rst_core_sync
     - ts_rst_n
     - clk_core
     - ts_rst_core

The timestamp unit takes its core-side reset from the port (ts_rst_core) rather than from ts_rst through a
``urx_sync``. At the real ts_clk period the core can leave its own reset long before ts_rst has reached the core
side, and in a four-state run of the netlist the unknown in that ``urx_sync`` went on into the correlator's scan
pointer (Belel-URX design review, row R17). From the port, the core's view of the timestamp reset is known from
the core's own reset on.

Register crossing
-----------------

The AHB-Lite slave ``urx_ahb`` runs on clk_h and ``urx_regs`` on clk_core. They pass one access
at a time with a four-phase handshake on two levels.

1. The slave takes the address phase and, in the first data-phase cycle, the write data. The
   address, direction and data are held in flops without reset.
2. Once the acknowledge seen in hclk is low, and for a write once the reset synchroniser shows the
   level that hresetn had when the write data was taken, the slave raises ``request``.
3. The core synchronises ``request``, performs the access, registers any read data in
   ``read_data_q`` and raises ``ack``.
4. The slave synchronises ``ack``, captures the read data, drops ``request`` and completes the
   transfer with HREADYOUT high.
5. The core drops ``ack`` once it sees ``request`` low.

The data phase of a register access lasts five hclk cycles for a read and nine for a write in simulation, with
ideal synchronisers. A CTX_CMD write is acknowledged only after the
session tracker's ``ctx_ack``, so it also waits for a cycle in which the tracker has no header
record in flight.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - u_ahb/request_q
     - clk_h
     - clk_core
     - synchroniser u_regs/u_request_sync
   * - u_ahb/address_q, write_q, wdata_q
     - clk_h
     - clk_core
     - held, qualified by u_regs/u_request_sync
   * - u_regs/ack_q
     - clk_core
     - clk_h
     - synchroniser u_ahb/u_ack_sync
   * - u_regs/read_data_q
     - clk_core
     - clk_h
     - held, qualified by u_ahb/u_ack_sync
   * - core_rst
     - clk_core
     - clk_h
     - synchroniser u_ahb/u_core_status_sync

We chose levels over a request toggle and an acknowledge toggle because a toggle cannot be
withdrawn. Two cases failed with toggles. If the slave takes its toggle from the synchronised
acknowledge on leaving an hclk reset while the core still works on a context command, the toggle
goes back and the core sees a second request once it has acknowledged the first. If both sides
load their toggle from the other while both are in reset, the toggles chase each other and stay
unknown in a four-state simulation. With levels, each reset simply drives its own side low.

Resets
------

- Core reset alone. A core reset does not clear ``ack``. An ``ack`` that is high stays until the
  slave has seen it, and a context write that the tracker did in the last cycle before the reset is
  still acknowledged in the reset's first cycle. The tracker issues no access in a reset cycle. The
  slave sees the core reset through its synchroniser, answers every new transfer with ERROR, and
  ends a transfer that is waiting for the core with ERROR. If the core finished that transfer first,
  it ends with OKAY, so a context write ends with OKAY whenever the context was written and with
  ERROR only when it was not. The acknowledge can arrive a core cycle after the reset status, so the
  slave ends a waiting transfer with ERROR only once it has seen the core reset at two edges. A
  context write that was already done stays done, since the contexts survive a core reset. The ERROR
  window ends three hclk cycles after the core's synchronised reset falls.
- hclk reset alone. The master abandons a transfer whose data phase meets the fall of hresetn, and
  the fall reaches the slave's logic only through the reset synchroniser, three edges late, or four
  if its first stage samples the fall late. A write therefore raises its request four edges after
  the slave took HWDATA, so a write whose HWDATA was taken after the fall is always cleared before
  it reaches the core. The slave
  drops ``request``. A request that the core has seen is carried out exactly once, and its read data
  is discarded. If the core was in the middle of a context command
  when the request fell, it marks the access as abandoned and does not acknowledge it. The next
  request is then taken only after that access ends. Without this rule the late acknowledge would
  complete the next transfer with the old data.
- Both resets. Each side drives its own level low, and the two agree once both have been released.

The minimum reset lengths cover the crossing. A core reset of 32 core cycles outlasts the time the
slave needs to see it and drop its request (three core cycles and three hclk cycles, about 15 ns),
so the core never leaves reset with a stale request pending. An hclk reset of 8 hclk cycles keeps
``request`` low for at least 32 ns, which the core always sees.

The slave is in reset until three hclk cycles after hresetn rises, because the reset synchroniser
releases three cycles late. HREADYOUT is high during reset, as AHB-Lite requires, so a master must
not start a transfer before the fourth hclk edge after hresetn rises. The first transfer after
that is taken normally.

The unit bench ``tests/unit/urx_regs_tb.sv`` runs both sides with a model of the tracker's context
port and random event strobes. It checks every register, ERROR for halfword, byte and misaligned
transfers, pipelined transfers, context reads and writes with tracker delays up to 40 cycles, all
20 counters against a model after 3,000 cycles of random events, COUNT_CLEAR, and pipelined
transfers with the core clock slower than hclk. It applies a core reset at 16 offsets of a context
command, starts a context command at 24 points around the end of a core reset, applies an hclk
reset at 14 offsets of a slow context command followed by a transfer in the first cycle after the
slave leaves reset, and applies both resets at random offsets. Every reset has its minimum length,
and the flops start from random values. It passes from ten random starts, from all zeros and from all
ones, with 1,096 to 1,100 checks, since the number of checks depends on where the resets fall.

Decisions
---------

- A word transfer whose address is not word aligned gets ERROR, like a transfer of another size.
- Reads of CTX_CMD and COUNT_CLEAR return 0. ahb_rdata keeps the last read value between reads.
- The counter strobes are registered once in urx_regs before they are counted, because they come
  from units across the die. DROP_SEGMENT counts a bad segment and a dropped segment of the same
  cycle as two.
- The OCC takes no reset and needs its functional clock in every mode.
