Synthesis and the choice of CHANNELS
====================================

The first synthesis of the full RTL at 64 channels gave 58,820 cells, 12,434 of them registers, for 22,576 um2
with the macros, and the estimate met the 1.0 ns clock with 3 ps to spare. The plan expects about 48,000 cells at
64 channels and lets CHANNELS range from 48 to 80, with the idea that the channel count moves the size most.

We synthesized the same RTL at three channel counts (slow corner, LVT with SLVT, high effort):

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Cells
     - Registers
     - Area with macros (um2)
     - Worst slack, estimate (ps)
   * - 48
     - 55,468
     - 12,191
     - 20,903.6
     - -160.1
   * - 56
     - 55,532
     - 12,303
     - 21,637.2
     - -217.2
   * - 64
     - 57,012
     - 12,434
     - 22,501.2
     - -288.1

The count moves by 1,544 cells (2.7%) over the allowed range, so no channel count brings the block near 48,000
cells. The per-channel state (grant pointers and counts, the channel's mode bits) is small next to the fixed part:
the correlator with its 64-entry early-burst table is about 38% of the logic, and the payload delay, the FIFO
sideband, the release queue and the counters add about 9,000 flops that do not depend on CHANNELS. Forty-eight
channels would drop a quarter of the slice's channels and two grant banks for that 2.7%, so CHANNELS stays at 64,
the figure the chip plan uses for eight slices. The excess over the plan stands as an open point of the
specification, and the locked size limit (96,000 cells, so 144,000 synthesized) is met.

The estimates of syn02 came from the RTL of 17:37, in which the correlator's compare path had grown, so their
slack figures are not comparable with syn01. Placement of the 64-channel netlist is in place01.rst.

Not run: synthesis at 72 and 80 channels.
