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
sideband, the release queue and the counters add about 9,000 flops that do not depend on CHANNELS.

The estimates of syn02 came from the RTL of 17:37, in which the correlator's compare path had grown, so their
slack figures are not comparable with syn01. Placement of the 64-channel netlist is in place01.rst.

Not run: synthesis at 72 and 80 channels, which can only add cells.

Choice of CHANNELS (syn03)
--------------------------

The layouts up to final03 were built at 64 channels, the figure of the chip plan, because 48 channels gained so
little. The sizing rule takes the channel count whose synthesis comes nearest 48,000 cells, and the requirements
accept 48 to 80 channels with six to ten grant banks, so we now build at 48. The same synthesis script on the RTL
of this change (which also moves the timestamp reset crossing, three flops) gives:

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Cells
     - Registers
     - Area with macros (um2)
     - Worst slack, estimate (ps)
   * - 48
     - 64,801
     - 14,616
     - 22,254.9
     - -220.5
   * - 64 (RTL of 7e5bd78)
     - 67,297
     - 14,967
     - 23,967.5
     - -286.0

Forty-eight channels save 2,496 cells (3.7%), 351 registers and two grant banks, so the block has 16 SRAMs and
its core shrinks from 205.2 to 191.7 um in width at the same height. The slice then serves 48 upstream channels,
the low end of the accepted range, and the count of 64,801 stays 35% over the planned 48,000, which stands as an
open point in signoff/pending and the README.
