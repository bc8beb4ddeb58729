Belel-URX release 1.0
=====================

Release 1.0 is the 48-channel Belel-URX at commit 8305ca4. Its layout is that of flow run final05, and it was
signed off by run full07, a whole ``make signoff`` on a clean checkout of commit 7ed4474, whose flow inputs are
the same as those of 8305ca4. The release run of the sign-off (run release01) judged the same build at 8305ca4
with the release bars and ended in SIGNOFF PASS with 29 checks passed. The runs are recorded in
runs/signoff04.rst.

Hand-off views
--------------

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
---------

- Every timing figure that touches an SRAM, because the SRAM views are characterized at one typical corner and
  the sign-off uses them at SS and FF as they are. The worst hold at FF (+4.5 ps) is such a path.
- Power (105.6 mW on the workload run at SS) and static IR drop (1.93% on VDD, 2.00% on VSS). The SRAM share
  comes from their Liberty views and from the requirements' figures of 1.5 mW a 256x64, 3 mW a 256x128 and 1 mW
  a two-clock macro, which the sign-off adds on top, so the SRAMs are counted twice. The activity comes from a
  simulation without cell delays, so glitch power is left out.
- The rcmin SPEF, which is the same extraction as the rcmax one.

Open points
-----------

- Eight slices of 48 channels serve 384 channels against the chip plan's 512.
- A stray segment on a channel that keeps getting grants but is never taken into work again holds its early
  entry (Belel-URX design review, row E3).
- The worst hold at FF, +4.5 ps in every mode, is left by a hold repair that works on estimated wires.
- The testbench's workload run hangs at seed 27 because of its reference model (Belel-URX verification, Misses).
- The block has no functional clock gating.
