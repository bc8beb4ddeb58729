SRAM gate feeds of belel_urx_c64_cg (runs cg3a, cg3, cgfull03, r48d)
=====================================================================

Release 1.4's layout of belel_urx_c64_cg (run cgfull02, runs/signoff08.rst) passed the sign-off, but the project's
clock check read 355.4 ps of core_clk insertion at SS against the specification's 350 ps, at the clock pin of
u_session/g_context[2].u_ctx/u_macro. These runs mend the tree stage and sign the level off again.

Cause
-----

The tree stage hung each SRAM gate on the nearest leaf net that feeds register gates. The four session context
gates all took clknet_leaf_208, a BUFx4 whose loads were two register gates beside it and the four SRAM gates,
two of them 45 um away at their macros' clock pins. On cgfull02's routed layout with its extracted parasitics::

    u_session/g_context[2].u_ctx/u_macro/clk   355.4 ps, gate CLK 310.3 ps, leaf buffer input 229.4 ps
    u_session/g_context[0].u_ctx/u_macro/clk   355.1 ps, gate CLK 310.1 ps, leaf buffer input 229.4 ps
    register gate CLK pins                     median 273.3 ps, latest 310.3 ps (an SRAM gate)
    core registers                             285.2 to 330.2 ps, median 298.1 ps

That leaf took 81 ps from its input to the SRAM gates, against about 40 ps at a leaf of register gates, and the
gate, wire and SRAM pin another 45 ps. The four burst buffer gates sat 67 to 80 um from their leaf buffers and
came out at 323 to 349 ps. Release 1.3's layout had the same arrangement and read 325.1 ps.

Tries
-----

Each SRAM gate now gets a BUFx12 of its own beside a leaf buffer, fed from that leaf buffer's input net, so the
long wire hangs on a buffer that drives nothing else. Both tries were judged first at the tree stage on estimated
wires (``make LEVEL=belel_urx_c64_cg clocks-4_cts``), where cgfull02's tree read 385.9 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf buffer beside which the SRAM gate's buffer stands
     - core_clk at the tree stage, estimated wires
     - Latest sink
   * - cgfull02 (release 1.4)
     - none, the gate on the nearest leaf net that feeds register gates
     - 385.9 ps, skew 78.9 ps
     - u_session/g_context[0].u_ctx/u_macro/clk
   * - cg3a
     - the nearest leaf buffer of any kind
     - 367.3 ps, skew 60.3 ps
     - u_mac_fifo/u_ram_low/u_macro/rclk
   * - cg3
     - the nearest leaf buffer that feeds register gates
     - 349.9 ps, skew 43.4 ps
     - u_grant_store/bank[7].u_ram/u_macro/clk

In cg3a the nearest leaf was mostly one that feeds registers only. The tree balances the ungated registers
to the gated ones by one more buffer, so such a leaf stands a stage below the leaves of register gates, and the
inputs of 12 of the 20 SRAM gate buffers arrived at 288 to 295 ps on estimated wires, against about 256 ps in cg3. cg3 takes only leaves that feed register gates, and was routed. On its routed layout
the SRAM gate buffers' inputs arrive at 228.6 to 248.3 ps and the SRAM clock pins at 294.0 to 326.3 ps (the
specification, section Clock gating, gives the stage table). The latest is grant bank 5, whose buffer is fed from
a trunk net 15 ps later than the median leaf input.

Sign-off run cgfull03
---------------------

``make LEVEL=belel_urx_c64_cg signoff SIGNOFF_ARGS=--record`` on a clean clone of f2378a9, at eight threads, rebuilt
the level from synthesis in five minutes and gave the routed DEF of cg3 byte for byte (MD5
6875a9813e900b1006295cc9ef0eda5d). The synthesized netlist and the placed database are those of cgfull02 byte for byte. The sign-off
took 84 minutes and ended::

    PASS  frozen       4 of 4 items passed, 165 s
    PASS  slack        54 of 54 items passed, 1648 s
    PASS  bench        17 of 17 items passed, 1568 s
    PASS  mutants      2 of 2 items passed, 3605 s
    PASS  clocks       39 of 39 items passed, 5071 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS belel_urx_c64_cg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's clock check then read, at SS::

    clocks: func    slow core_clk   14006 sinks (9373 gated) on core_clk, insertion 326.3 ps, skew 41.8 ps,
            slew 34.7 ps, skew limit 80.0, insertion limit 350.0: pass
    clocks: func    slow mac_clk     1085 sinks (26 gated) on mac_clk, insertion 263.3 ps, skew 33.9 ps,
            slew 34.5 ps, skew limit 80.0, insertion limit 350.0: pass

and passed in all three modes at both corners. Its bad input failed as before. Of the other own checks only the
floorplan check failed, on the starting utilization (53.9%, in signoff/pending since release 1.3, unchanged
because the placement is unchanged). Shift clocks (0 of about 15,235 unclocked, 9,463 on the bad input), SLVT
share (3.6%), the 16 runs in the four-state simulator on the final netlist, chains, scan shift, X-propagation, OCC
on the RTL and at 60 pins of the netlist, and the hand-off views (24 figures within 6.7 ps of the sign-off)
passed, and each bad input failed.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named, hold at FF)
     - cgfull02 (release 1.4)
     - cgfull03
   * - core_clk insertion, skew (project's clock check)
     - 355.4 ps, 70.2 ps
     - 326.3 ps, 41.8 ps
   * - mac_clk insertion, skew (project's clock check)
     - 268.9 ps, 40.4 ps
     - 263.3 ps, 33.9 ps
   * - SRAM clock pins on core_clk
     - 315.0 to 355.4 ps
     - 294.0 to 326.3 ps
   * - setup, worst mode
     - +49.9 ps
     - +43.9 ps (u_regs counter 11, func and capture)
   * - hold, func / shift / capture
     - +12.2 / +12.5 / +6.4 ps
     - +8.6 / +8.6 / +8.2 ps
   * - port register skew, worst
     - 16.4 ps
     - 9.0 ps
   * - routed cells, standard-cell area
     - 72,128, 11,666.9 um2
     - 71,699, 11,623.8 um2
   * - block power on the workload (estimate)
     - 60.5 mW
     - 60.6 mW
   * - static IR drop, worst rail (estimate)
     - 1.24%
     - 1.27%
   * - grant bank reads, least slack
     - +425.2 ps (bank 4)
     - +449.8 ps (bank 5)

The worst hold at FF in func and shift is now the session's write data into context SRAM 0 (wd_in[40], +8.6 ps):
with its buffer fed from a trunk net, the SRAM is clocked 48 ps earlier than in cgfull02 (306.7 ps against 355.1),
and the flow's hold repair at 15 ps of margin left 8.6 ps after routing. The setup path, a 32-bit counter of u_regs, does not touch
an SRAM. Mutants and coverage are those of cgfull02: 26 of 30 and 19 of 20 caught, with the same five survivors,
and 98.70% of lines and 98.57% of branches.

belel_urx has no SRAM gate, so the changed part of the tree stage does not run there. Run r48d rebuilt belel_urx to
the final DEF at f2378a9 in the working checkout and gave the DEF of full08 byte for byte (MD5
505450cc8d9060971490e1bac0bf8ea0), so full08 stands for it.

Not run: the sign-off with --release (the floorplan row stays open), the protocol models, and a second sign-off
of belel_urx.
