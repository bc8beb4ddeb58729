Belel-URX releases
==================

Release 1.5
-----------

Release 1.5 lays out ``belel_urx_c64_cg`` again with a mended clock tree, so that every register and SRAM clock
pin of core_clk and mac_clk arrives within the specification's 350 ps at SS in every mode. Each SRAM gate now has
a BUFx12 of its own, beside the nearest leaf buffer that feeds register gates and fed from that buffer's input
net, instead of a place on a leaf net (flow/cts_post.tcl). RTL, constraints, synthesis and placement are those of
release 1.4, and so are the function and the ports. The chip takes this level's views in place of those of
release 1.4. ``belel_urx`` has no SRAM gate, its routed DEF is unchanged, and it stays release 1.4. Release 1.4's
layout of ``belel_urx_c64_cg`` builds at commit 870a22b.

.. list-table::
   :header-rows: 1

   * - Level
     - Channels, SRAMs
     - Die
     - Signed off by
     - Views, built by
   * - belel_urx_c64_cg
     - 64, 18
     - 211.68 x 230.04 um, as releases 1.2 to 1.4
     - cgfull03 (runs/signoff09.rst)
     - ``make LEVEL=belel_urx_c64_cg handoff``, in build/c64_cg/handoff/

Changes seen by the chip
~~~~~~~~~~~~~~~~~~~~~~~~

- Ports, clocks, pins, macros, the die and the behaviour at every port are those of release 1.4, judged by the
  frozen table against release 1.2's routed DEF.
- The clock tree, the routes and the parasitics are new below the placement, and the chains keep their lengths
  and order. core_clk insertion is 326.3 ps and skew 41.8 ps, mac_clk 263.3 ps and 33.9 ps, by the project's clock
  check with the SRAM clock pins counted.
- Setup is +43.9 ps at SS and hold at FF +8.6, +8.6 and +8.2 ps in func, shift and capture. The SRAMs are
  clocked up to 50 ps earlier than in release 1.4, and the least hold margin in func and shift is now at a
  context SRAM's write data.
- Power on the workload is 60.6 mW by the sign-off and 60.87 mW by the project's report, standard cells 19.32 mW
  (estimates).

Open points of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The starting utilization is 53.9% in release 1.2's outline, under the floorplan check's 54 to 58%.
- The register gates stand one stage below a leaf-level buffer (review row G2).
- Mutant survivors rtl/urx_burst_buffer.v:70, rtl/urx_extract.v:300, rtl/urx_icg.v:16, rtl/urx_ram_2c128x64.v:38
  and rtl/urx_grant_store.v:101, as in release 1.4.
- The sign-off with --release was not run, since the floorplan row is open.
- Row E4 stays open.

Release 1.4
-----------

Release 1.4 repairs six faults of function in the RTL that every level builds from, and one weakness of the
shift-mode sign-off, and lays out ``belel_urx`` and ``belel_urx_c64_cg`` anew with them. The chip takes
``belel_urx_c64_cg``: its views replace those of release 1.3, with the same ports, pins, pin order and outline.
``belel_urx`` keeps the ports, pins and outline of release 1.0. Releases 1.1 (``belel_urx_c64``), 1.2
(``belel_urx_c64_eco``) and 1.3 are frozen: they build at commit a19f037 with the commands of their sections below,
and they keep the faults listed here. The late pass of stray early entries, the functional ECO of release 1.2, is
part of the RTL of both levels, so eco/late_pass.patch and the ECO stages (flow/eco.mk) stay in the tree outside
the build and run at a19f037.

.. list-table::
   :header-rows: 1

   * - Level
     - Channels, SRAMs
     - Die
     - Signed off by
     - Views, built by
   * - belel_urx
     - 48, 16
     - 196.02 x 230.04 um, as release 1.0
     - full08 (runs/signoff08.rst)
     - ``make handoff``, in build/handoff/
   * - belel_urx_c64_cg
     - 64, 18
     - 211.68 x 230.04 um, as releases 1.2 and 1.3
     - cgfull02 (runs/signoff08.rst)
     - ``make LEVEL=belel_urx_c64_cg handoff``, in build/c64_cg/handoff/

Repairs
~~~~~~~

Each repair has a directed run of the testbench that fails on the RTL before it (Belel-URX verification, section
Results).

.. list-table::
   :header-rows: 1

   * - Fault
     - Behaviour now
     - Run
   * - The sublayer's S bit was read from 0x80, which is the V bit
     - S is 0x40 of the sublayer's first byte, and V is ignored
     - test=sbit
   * - A register write whose data phase met hresetn's fall wrote what HWDATA carried after the fall
     - Such a write is abandoned, or completes with the data taken before the fall
     - test=ahb_reset
   * - At 48 channels, strays of channels whose grants retire by the scan filled the early-burst table for good
       (review row E3)
     - Each stray is freed once the scan retires the first later grant of its channel
     - test=strays48, test=strays
   * - A context write that the core finished just before a core reset could end with ERROR
     - OKAY whenever the context was written, ERROR only when it was not
     - test=ctx_reset
   * - A 60-byte frame was dropped and made the next frame of its session a gap
     - Frames from 60 bytes with a whole header are frames of their session
     - test=short_frames
   * - A timestamp held for one ts_clk cycle, or stopped, was neither counted nor flagged
     - Every step other than +1 is judged on ts_clk, counted in TS_JUMPS and makes the timestamp invalid until
       four clean steps have crossed
     - test=ts_hold

The sign-off's shift constraints held the scan_en port at 1, under which the timer passes no clock edge through
a clock gate, so at ``belel_urx_c64_cg`` no chain link into or out of a gated register or SRAM was timed in shift.
constraints/shift.sdc now holds the scan flops' SE pins instead, and every register and SRAM clock pin is clocked
in shift at both levels (``make check-shift-clocks``).

Changes seen by the chip
~~~~~~~~~~~~~~~~~~~~~~~~

- Ports, clocks, pins, macros and the die are those of release 1.3 at ``belel_urx_c64_cg`` and of release 1.0 at
  ``belel_urx``, judged by the frozen table of each level's sign-off.
- Frames whose sublayer has S clear and V set are no longer sequence-checked, and frames with S at 0x40 are.
  A sender that set 0x80 for sequenced data must set 0x40.
- Register writes take four hclk cycles longer than reads (nine hclk cycles of data phase in simulation, against
  five for a read).
- Frames of 60 to 63 bytes are taken, TS_JUMPS counts a held or stopped timestamp, and a context write at a core
  reset answers as it acted.
- At ``belel_urx``, LATE counts the strays that the scan's retirements free, and a missing status beat that the
  scan queues can come later by up to 132 core cycles for each grant that it retires in a round, as at the
  64-channel levels since release 1.2.
- Timing, parasitics and the views are new: at ``belel_urx`` setup +39.6 ps and hold at FF +10.6, +11.4 and +10.6 ps in
  func, shift and capture, at ``belel_urx_c64_cg`` setup +49.9 ps and hold +12.2, +12.5 and +6.4 ps, with every gated
  register and SRAM timed in shift.
- The committed shift constraints hold the scan flops' SE pins at 1 in place of scan_en, and bound scan_en into
  the OCC synchronisers, so the hand-off shift constraints of both levels come from them unchanged.

Open points of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

- At ``belel_urx_c64_cg`` the project's clock check reads 355.4 ps of core_clk insertion at SS, against 350 ps, at
  the clock pin of a session context SRAM behind its gate. The registers arrive by 304.4 ps. Release 1.5 mends it.
- The starting utilization of ``belel_urx_c64_cg`` is 53.9% in release 1.2's outline, under the floorplan check's
  54 to 58%.
- The register gates stand one stage below a leaf-level buffer, not in place of a leaf buffer as planned (review
  row G2).
- Mutant survivors at 48 channels rtl/urx_burst_buffer.v:70 and rtl/urx_extract.v:300, and at the gated level
  those two, rtl/urx_icg.v:16, rtl/urx_ram_2c128x64.v:38 and rtl/urx_grant_store.v:101 (runs/signoff08.rst).
- The sign-off with --release was not run.
- Row E4 stays open at every level.

Release 1.3
-----------

Release 1.3 adds ``belel_urx_c64_cg``, the 64-channel level with clock gates, laid out anew in the outline and
pins of release 1.2. Its function is that of release 1.2, and the testbench that signed off release 1.2 judges
it unchanged. Synthesis infers 502 register gates for 9,443 of the 15,208 registers, and every SRAM clock and
each clock of the FIFO register files has a gate of its own, enabled by the port's access in that cycle. It is
the level that the chip takes: its views replace those of release 1.2. The three earlier levels keep building
as released, with the same netlists and routed DEFs byte for byte (runs/signoff07.rst).

The gates stand under the define URX_CLOCK_GATING in the SRAM and clock-gate wrappers, which only this level
reads, and the register gates come from a synthesis setting of this level alone. The flow adds its own settings
in flow/config_cg.mk. The sign-off and release runs are recorded in runs/signoff07.rst, the layout tries in
runs/cg01.rst and the power baseline of release 1.2 in runs/power01.rst.

.. list-table::
   :header-rows: 1

   * - Level
     - Channels, SRAMs
     - Die
     - Signed off by
     - Views, built by
   * - belel_urx_c64_cg
     - 64, 18
     - 211.68 x 230.04 um, as release 1.2
     - cgfull01 and cgrelease01
     - ``make LEVEL=belel_urx_c64_cg handoff``, in build/c64_cg/handoff/

Changes seen by the chip
~~~~~~~~~~~~~~~~~~~~~~~~

- Ports, clocks, pins, macros and the die are those of release 1.2. The behaviour at every port is the same.
- Power on the workload 61.0 mW at SS, against 115.2 mW (estimates). Timing and parasitics are new (see Belel-URX
  integration notes, section Clock gating); the capture hold at FF is +1.7 ps, on an AHB input.
- The chains keep their domains and lengths within 10%, with a new order. In capture the pattern generator
  must load gate enables that open the gates of the registers it means to capture.
- The shift constraints hold the scan flops' SE pins at 1 in place of scan_en.

Open points of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The starting utilization is 53.9% in release 1.2's outline, under the floorplan check's 54 to 58%.
- The register gates stand one stage below a leaf-level buffer, not in place of a leaf buffer as planned, so
  core_clk insertion grew by 23 ps (review row G2).
- The open points of release 1.2 stand for this level too.

Release 1.2
-----------

Release 1.2 adds ``belel_urx_c64_eco``, the 64-channel level with the fix of review row E3 made as a functional
ECO on the signed-off database of release 1.1. When the missing scan retires a channel's oldest grant, the
entries of that channel that start before it are now freed and counted in LATE, so strays on channels that have
left work no longer fill the early-burst table. It is the level that the chip takes: its views replace those of
release 1.1. The 48-channel level stays as released in 1.0, with row E3 open there, and ``belel_urx_c64`` stays as
released in 1.1.

Release 1.1's RTL, bench and scripts are unchanged. The change is eco/late_pass.patch (RTL and bench), applied by
make to a copy, and ``make LEVEL=belel_urx_c64_eco`` rebuilds the release 1.1 database first and checks its DEF
against eco/base_def.md5 before the ECO stages (flow/eco.mk). The ECO adds 194 cells (33 scan flops in core chain
1, 161 gates), removes and moves none, and reroutes the nets that it touches; ports, pins, outline, placement and
the clock tree are judged frozen against release 1.1, with the 33 flops as the only new clock sinks.

The ECO's sign-off and release runs are recorded in runs/signoff06.rst, and its development and the tries that
failed in runs/eco01.rst.

.. list-table::
   :header-rows: 1

   * - Level
     - Channels, SRAMs
     - Die
     - Signed off by
     - Views, built by
   * - belel_urx_c64_eco
     - 64, 18
     - 211.68 x 230.04 um, as release 1.1
     - ecofull01 and ecorelease01
     - ``make LEVEL=belel_urx_c64_eco handoff``, in build/c64_eco/handoff/

Changes seen by the chip
~~~~~~~~~~~~~~~~~~~~~~~~

- Ports, clocks, pins, macros and the die are those of release 1.1.
- LATE counts every stray that the scan's pass frees. A missing descriptor can come later by up to 132 cycles
  for each grant that the scan retires in a round, and a search of the channel in work waits while the pass serves
  the scan's request of another channel (at most 65 cycles).
- Core chain 1 holds 1,777 flops instead of 1,744.

Open points of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Row E3 stays open in ``belel_urx`` and in ``belel_urx_c64``, which keep the released behaviour.
- The open points of release 1.1 below stand for the ECO level, row E3 aside.

Release 1.1
-----------

Release 1.1 adds the 64-channel level ``belel_urx_c64`` at commit ab05a22, beside the 48-channel level
``belel_urx``, which stays as released in 1.0. Both levels are built from the same RTL and scripts. The define
URX_CHANNELS, which the level's design description gives, chooses the channel count, and with it the grant banks
(eight) and the SRAMs (18). Eight slices of ``belel_urx_c64`` serve the 512 channels of the chip plan.

The 64-channel layout is that of flow run c64final01, and it went through run c64full01, a whole ``make
signoff LEVEL=belel_urx_c64`` on a clean checkout of commit be8df2a, whose flow inputs are those of ab05a22. It
ended in SIGNOFF PASS with 28 checks passed, the lock and the goals among them, and its hand-off views were built
and read back within 5.7 ps. Its one failed own check, the four-state bench on the final netlist, failed on
warnings of the testbench, which commit ab05a22 mended. The release run c64release01 judged the same build at
ab05a22 with the release bars and ended in SIGNOFF PASS with 29 checks passed, the record check among them, and
every own check passed on that build at ab05a22 (run c64own01).
The runs are recorded in runs/c64final01.rst and runs/signoff05.rst.

The 48-channel level was not signed off again. Its synthesis and flow at commit 97d6cd5 gave the same netlist and
the same routed DEF, byte for byte, as run full07 (runs/c64final01.rst), so release 1.0's sign-off stands for it.
Its testbench changed (the reference model's slot count), and the four-state bench on full07's final netlist
passes with the new testbench.

.. list-table::
   :header-rows: 1

   * - Level
     - Channels, SRAMs
     - Die
     - Signed off by
     - Views, built by
   * - belel_urx
     - 48, 16
     - 196.02 x 230.04 um
     - full07 and release01 (release 1.0)
     - ``make handoff``, in build/handoff/
   * - belel_urx_c64
     - 64, 18
     - 211.68 x 230.04 um
     - c64full01 and c64release01
     - ``make LEVEL=belel_urx_c64 handoff``, in build/c64/handoff/

The views of each level have the same file names as in release 1.0, because the module is ``belel_urx`` in
both, so a chip netlist holds one level under that name. ``make signoff`` with the level builds them in about two
hours from a clean checkout.

Estimates of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Every timing figure that touches an SRAM, as in 1.0.
- Power of ``belel_urx_c64`` (115.1 mW on the workload run at SS) and its static IR drop (1.92% on VDD, 1.98% on
  VSS), with the SRAMs counted twice as in 1.0 (their views' 55.0 mW and the requirements' 32.0 mW).
- The rcmin SPEF, which is the same extraction as the rcmax one.

Open points of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The channel count of the chip plan, open in 1.0, is closed by ``belel_urx_c64``.
- The workload hang at seed 27, open in 1.0, is closed: the reference model counts the buffer's slots as the
  interface states, and seeds 1 to 100 of every run pass at both counts (runs/bench02.rst).
- A stray segment on a channel that keeps getting grants but is never taken into work again holds its early
  entry (Belel-URX design review, row E3).
- The worst hold at FF of ``belel_urx`` is +4.5 ps in every mode; that of ``belel_urx_c64`` is +7.0 ps in
  capture and +10.9 ps in func and shift.
- The block has no functional clock gating.

Release 1.0
-----------
Release 1.0 is the 48-channel Belel-URX at commit 8305ca4. Its layout is that of flow run final05, and it was
signed off by run full07, a whole ``make signoff`` on a clean checkout of commit 7ed4474, whose flow inputs are
the same as those of 8305ca4. The release run of the sign-off (run release01) judged the same build at 8305ca4
with the release bars and ended in SIGNOFF PASS with 29 checks passed. The runs are recorded in
runs/signoff04.rst.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the views into build/handoff/ from the routed database and the sign-off report of the
same layout, and ``make signoff`` builds them and reads them back (``make check-handoff``). Belel-URX integration
notes, section Hand-off views, says how to read each file.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - belel_urx.gds
     - layout, the SRAMs as empty cells
   * - belel_urx.lef
     - abstract with 517 signal pins on M4 to M6, VDD and VSS on M8 and M9
   * - belel_urx.v
     - final netlist, scan stitched
   * - belel_urx_rcmax.spef, belel_urx_rcmin.spef
     - the one extraction of the kit's rules, under the names of both corners
   * - belel_urx_func.sdc, belel_urx_shift.sdc, belel_urx_capture.sdc
     - the three modes in plain SDC, every port budget resolved to its clock, reference pin and number
   * - belel_urx_MODE_slow.lib, belel_urx_MODE_fast.lib
     - a timing model for each mode at each corner
   * - belel_urx_power.csv
     - the SRAM power estimates beside the measured block power

To build them from a clean checkout, run ``make signoff`` (about two hours), or ``make gds``, then the sign-off
command for its report, then ``make handoff``. The views are not kept in the repository.

Estimates
~~~~~~~~~

- Every timing figure that touches an SRAM, because the SRAM views are characterized at one typical corner and
  the sign-off uses them at SS and FF as they are. The worst hold at FF (+4.5 ps) is such a path.
- Power (105.6 mW on the workload run at SS) and static IR drop (1.93% on VDD, 2.00% on VSS). The SRAM share
  comes from their Liberty views and from the requirements' figures of 1.5 mW a 256x64, 3 mW a 256x128 and 1 mW
  a two-clock macro, which the sign-off adds on top, so the SRAMs are counted twice. The activity comes from a
  simulation without cell delays, so glitch power is left out.
- The rcmin SPEF, which is the same extraction as the rcmax one.

Open points
~~~~~~~~~~~

- Eight slices of 48 channels serve 384 channels against the chip plan's 512.
- A stray segment on a channel that keeps getting grants but is never taken into work again holds its early
  entry (Belel-URX design review, row E3).
- The worst hold at FF, +4.5 ps in every mode, is left by a hold repair that works on estimated wires.
- The testbench's workload run hangs at seed 27 because of its reference model (Belel-URX verification, Misses).
- The block has no functional clock gating.
