Run final05: the layout with early-entry expiry and hold repair in every mode
=============================================================================

Two changes went into this layout. The correlator frees early entries of channels whose grant queue is empty by
an expiry timer and a two-bit age an entry (Belel-URX design review, rows E1 and E2). The tree stage repairs hold
once more with the shift and capture constraints loaded beside the functional ones (hold01.rst), because the
capture path from ts_value into the timestamp register had kept only +1.1 ps at sign-off.

The flow (``make netlist``, ``make gds`` at eight threads, the final report, ``make check-floorplan``,
``make check-clocks`` and ``make check-vt``) ran on the working tree that became the landed commit of this
change. The floorplan is that of final04.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - final04
     - final05
   * - synthesized cells, registers
     - 64,801, 14,616
     - 65,893, 14,823
   * - utilization at global placement
     - 56.0%
     - 56.4%
   * - hold at the tree stage, func / shift / capture (ps, placement parasitics)
     - not measured per mode
     - 14.0 / 4.8 / 6.6 before the test-mode repair, 15.0 / 15.0 / 15.0 after
   * - setup at the tree stage, func / shift / capture (ps)
     - not measured per mode
     - 11.2 / 571.0 / 11.2, unchanged by the test-mode repair
   * - global route overflow
     - 1 gcell edge
     - 2 gcell edges, 0 short of tracks
   * - core_clk WNS, extracted, flow report (ps)
     - +37.7
     - +39.4
   * - hold WNS at FF, flow report, func (ps)
     - +9.2 mac_clk
     - +6.2 core_clk
   * - routed cells, SLVT share
     - 79,579, 2.3%
     - 81,027, 1.7%
   * - cell area (um2)
     - 11,649.0
     - 11,914.9
   * - insertion core_clk / mac_clk at SS (ps)
     - 276.9 / 221.0
     - 300.4 / 223.0
   * - skew core_clk / mac_clk at SS (ps)
     - 28.8 / 4.8
     - 40.9 / 3.5
   * - grant bank 5 to look-ahead wire (um), its read path slack at SS (ps)
     - 110.1, not queried
     - 126.8, +409.3
   * - router markers after repair
     - 0
     - 0

The whole flow took 6 minutes. The test-mode hold repair took 56 s and inserted buffers until every mode read
the functional margin of 15 ps at the tree stage, with setup of every mode as before. The worst routed core path
runs from the timestamp's output register into its settle counter (+39.4 ps), and the correlator's worst, the
late pass's group select into the pending bits, keeps +61.8 ps.

Grant bank 5 is 16.8 um further from the look-ahead registers than in final04, with the macros where they were,
so the registers moved. A timing query of each bank's read path on the routed layout, at
the slow corner with the layout's parasitics and the functional constraints, gave +444.4, +435.7, +404.5,
+401.8, +408.7 and +409.3 ps for banks 0 to 5, so review row R16 is closed on that slack.

Not checked in this run: the flow report times the functional mode only, so the routed hold of shift and capture
comes from the sign-off (signoff04.rst).
