Run cg01: the first layouts of the clock-gated level
===================================================

The level belel_urx_c64_cg builds the patched RTL of release 1.2 with URX_CLOCK_GATING from synthesis to GDS in
build/c64_cg of the working checkout, at eight threads, on the tree of commits 6642fb9 to f80ad6f. This record
covers the tries at the clock tree, which decided the arrangement of the gates, and the routed layout that the
sign-off runs of the level start from (runs/signoff07.rst). Each try ran synthesis or the tree stage again and
was judged at the tree stage with ``make LEVEL=belel_urx_c64_cg clocks-4_cts``, on placement wires at SS.

Synthesis and placement
-----------------------

Synthesis gave 502 register gates for 9,443 of the 15,208 registers, 2,046 bits left in small sets and 451 behind
a late or untimed enable, and 52,703 cells against 69,049 for release 1.2. The scan swap put all 522 test enables
on scan_en and removed their 522 tie cells, and placement timed the enables with the -50 ps margin on the gates'
clock pins. Placed timing was -5.0 ps on one timestamp path, which repair after the tree mended, with the worst
enable path at +182.9 ps.

The floorplan check failed twice on this placement:

* ``fail: chain 10 ends on the synchroniser stage u_ahb/rdata_q[18]$_DFFE_PP_``. The serpentine order of the
  hclk domain ended on the 32 read-data registers of u_ahb, each fed from core_clk and held by the handshake, with
  no second stage to follow. The stitch now moves such a register back into the chain to the nearest place where
  it splits no pair of stages (flow/scan_stitch.tcl). The released levels' orders do not end on one, so their
  chains are unchanged.
* ``fail: utilization 53.8%, outside 54 to 58%``. The outline is that of release 1.2, and gating removed the hold
  multiplexers of every gated bank, so the cells fill less of it. It stays open (signoff/pending).

Clock tree tries
----------------

The figures are core_clk over all 14,003 sinks, gated ones included, at SS on placement wires.

.. list-table::
   :header-rows: 1

   * - Try
     - Insertion (ps)
     - Skew (ps)
     - Slew (ps)
     - What was seen
   * - register gates ICGx5p33DC, the -50 ps margin left on, SRAM gates beside the nearest leaf buffer
     - 386.9 at a gated sink
     - 
     - 
     - CTS-0940: the tree builder timed the 9,443 gated registers as ideal because of the latency
   * - margin taken off before the tree
     - 399.4
     - 99.4
     - 127.2
     - seven stages where release 1.2 has five; 168 of the 502 gates had buffers behind them, with banks spread
       over 41 um on average against 21 um for the others; the SRAM gates drove up to 65 um of wire
   * - the tree builder's copies of clock gates, SRAM gates at their pins
     - 382.1
     - 86.2
     - 40.8
     - the tree took 942 s and came out the same, latency 310.5 to 329.5 ps by the builder
   * - register gates taken off the tree and fed beside the nearest leaf buffer afterwards
     - 706.9
     - 458.5
     - 171.7
     - the tree built for the 4,630 ungated registers had too few leaf buffers near the gated banks, and up to
       32.6 um of gate wire hung on each; dropped
   * - register gates ICGx8DC, same area and clock pin as the x5
     - 349.3
     - 87.4
     - 41.6
     - no buffer behind most gates, the builder's latency 276.0 to 293.2 ps; registers 289 to 333 ps, the SRAMs
       255 to 349 ps
   * - SRAM gates halfway to the leaf buffer, in SLVT
     - 354.1
     - 98.9
     - 86.7
     - worse at both ends
   * - SRAM gates at their pins behind a buffer beside the nearest leaf buffer
     - 359.3
     - 70.3
     - 54.2
     - registers 289 to 311 ps, the SRAMs 289 to 359 ps, one stage behind the gated registers
   * - SRAM gates at their pins on the nearest leaf net that feeds register gates
     - 347.6
     - 58.0
     - 41.6
     - kept

The tree builder hangs each register gate below a leaf-level buffer and gives most ungated registers a second
buffer to match, so the gate does not take the place of a leaf buffer as the plan meant (review row G2). The
trunk of four levels is faster than release 1.2's, so the registers end 10 ps later at the median.

Hold repair in the test modes took setup slack in the functional mode on paths whose first register also
launches a scan or capture path: ``cts: func setup 33.3 ps before, 16.3 ps after`` in the ICGx8DC try, where the
stage stopped, and 12.3 to 7.0 ps in the kept one. The level now allows 20 ps of that (FLOW_HOLD_SETUP_LOSS).

Routed layout
-------------

Global routing left 4 tracks over on 4 gcell edges, none short of tracks, and setup at +46.7 ps. The route
ended with ``route: 0 router markers left after finish_route`` and no antenna violation. The stage report of the
final layout and the clock check with its extracted parasitics read:

.. code-block:: text

    report: core_clk setup slow WNS 44.5 ps TNS 0.0 ps, 0 failing
    report: hclk hold fast WNS 8.6 ps TNS 0.0 ps, 0 failing
    report: 70653 cells, 15208 registers, 5.0% SLVT, cell area 11568.1 um2, macro area 14606.6 um2
    report: core 46805.3 um2, utilization 55.9%
    clocks: func    slow core_clk               14003 sinks (9373 gated) on core_clk, insertion 325.1 ps, skew 56.1 ps
    clocks: func    slow mac_clk                 1085 sinks (26 gated) on mac_clk, insertion 249.7 ps, skew 32.4 ps

.. list-table::
   :header-rows: 1

   * - Figure at SS (hold at FF)
     - belel_urx_c64_eco, sign-off database
     - belel_urx_c64_cg, run cg01
   * - core_clk setup, own report
     - +55.2 ps (eco01)
     - +44.5 ps
   * - worst hold, own report
     - +8.1 ps
     - +8.6 ps (hclk)
   * - core_clk insertion, skew
     - 302.1, 44.1 ps
     - 325.1, 56.1 ps
   * - mac_clk insertion, skew, FIFO write clocks counted
     - 251.5, 22.4 ps
     - 249.7, 32.4 ps
   * - worst enable path
     - 
     - +56.2 ps, into u_extract/clockgate$_11
   * - routed cells, SLVT share
     - 85,712, 4.2%
     - 70,653, 5.0%
   * - grant bank read paths, least slack
     - +404.0 ps (release 1.1)
     - +442.2 ps (bank 4)

The clock check counted the FIFO write clocks only from this run on. Measured the same way, release 1.2's
mac_clk reads 251.5 ps and 22.4 ps in place of the 242.6 ps and 13.5 ps of its sign-off record.

The shift check on the tree stage's DEF counted 0 of 15,226 clock pins without a clock edge in the open timer,
and 9,463 with the case analysis left on scan_en. The place-and-route tool's own timer passes the clock through
a gate with SE held at 1 and counted 0 both ways.

Not checked in this run: the sign-off itself, power, IR drop and the own simulations, which the sign-off runs
of runs/signoff07.rst make.
