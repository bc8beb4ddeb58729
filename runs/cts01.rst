Clock tree and SRAM clocks
==========================

The tree was first built with the SRAM clock pins taken off and then hung straight on the nearest leaf net of
their clock. The clock check on that database (placement estimate, slow corner, functional mode) failed::

    clocks: func    slow core_clk               11210 sinks on core_clk, insertion 374.5 ps, skew 97.9 ps, slew 233.7 ps, skew limit 80.0, insertion limit 350.0: fail
    clocks:   latest u_burst_buffer/line[3].u_ram/u_macro/clk, earliest u_timestamp/ts_now[17]$_DFF_P_/CLK

The latest sink was an SRAM. An SRAM clock pin loads 25 fF, as much as 50 registers, and the leaf buffer already
drove a cluster of about 35 registers. The slew at the SRAM reached 234 ps, and its clock came 80 ps after the
registers around it.

Each SRAM clock pin now gets a buffer of its own, of the same size as the nearest leaf buffer, placed beside it
and fed from the same net. The SRAM is then clocked one stage down the tree like the registers of that leaf.

With its own buffer the SRAM is no longer clocked late, and the worst hold miss before repair, at an SRAM data
input, went from -56 ps to -30 ps. Hold repair after the tree still adds about 7,800 buffers (7,869 before,
7,790 after), and its last repairs end at scan inputs (SI pins) of neighbouring registers.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - SRAM on the leaf net
     - SRAM with its own buffer
   * - core_clk insertion
     - 374.5 ps
     - 288.7 ps (routed, extracted)
   * - core_clk skew
     - 97.9 ps
     - 38.7 ps
   * - worst clock slew at a sink
     - 233.7 ps
     - 66.8 ps

The first trees were also built with the platform's clock wire values, because the stock flow reads the
platform's wire file in every stage and ignores the name given for another one. The clock wire setting (M5) and
the M8 and M9 resistances are now sourced by the tree step and the final report, which had stopped on the grid
analysis with M8 and M9 at zero resistance.

Not checked here: clock slew at the typical corner, which only the sign-off reads.
