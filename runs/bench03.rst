Runs that show two one-line faults of the RTL
=============================================

Two one-line faults of the RTL passed every run of the bench and every landing check at belel_urx_c64_cg:

- rtl/urx_session.v, line 200: the reset branch no longer clears ``evt_drop_duplicate``
  (tests/cases/bench_session_drop_duplicate_without_reset.patch);
- rtl/urx_ahb.v, line 82: ``state_q == DATA && write_hold_q == WRITE_HOLD`` becomes ``||``, so HWDATA is taken at
  every edge of a write's data phase (tests/cases/bench_ahb_wdata_in_every_data_cycle.patch).

The bench gained the run count_reset, and ahb_reset gained 28 writes whose data phase hresetn meets in cycles 2
to 8 (doc/verification.rst, section Runs). The RTL is unchanged. This record holds the runs made on the tree that
adds them, on one machine, with Verilator 5.046 for the bench.

Fault runs
----------

Each fault was applied to a copy of rtl/ and built with the bench at both levels. count_reset and ahb_reset ran
on the default seed and on seeds 1 to 10 (``+seed=N``), and on the present RTL on the default seed and seeds 1
to 20.

.. list-table::
   :header-rows: 1

   * - RTL
     - count_reset, 11 runs a level
     - ahb_reset, 11 runs a level
   * - duplicate strobe without its reset
     - fails 11 of 11 at both levels. Of the 22 runs, trial 8 fails on 12, trial 9 on 4 and both on 6, each
       with ``counter DROP_DUPLICATE reads 1, model 0``
     - passes 11 of 11
   * - HWDATA at every data-phase edge
     - passes 11 of 11
     - fails 11 of 11 at both levels, 9 trials on each, all with falls in data cycles 3, 4 and 5, each reading
       back the data of HWDATA after the fall
   * - present (21 runs a level)
     - passes 21 of 21
     - passes 21 of 21: on every run 28 of 28 writes met in the first data cycle left their register unchanged,
       and of the 28 met in cycles 2 to 8, 4 left it unchanged, 24 completed in the core with their own data and
       none had completed before the fall

On the RTL of commit 753b67f, before the repair of the AHB write at hresetn's fall, ahb_reset failed on the
default seed and seeds 1 to 10 at both levels, with 32 failing trials each time: the 28 writes met in the first
data cycle and the 4 met in the second. Of the other 24, 16 had completed before the fall and 8 completed in the
core with their own data.

The check
---------

``make bench-faults`` and ``make LEVEL=belel_urx_c64_cg bench-faults`` (tb/bench_faults.sh) printed FAULT SHOWN for
both cases and ended with status 0. ``make LEVEL=belel_urx_c64_cg bench-faults-bad`` ran the same script on the
present RTL and saw it print FAULT NOT SHOWN for both cases, as it must.

Both sign-off configurations list the two patches as faults, whose command is ``make bench`` of the one run. The
sign-off's faults check was run alone at each level:

.. code-block:: sh

   signoff run signoff/belel_urx_c64_cg.toml --only faults -j 4 --out build/c64_cg/signoff/faults01
   signoff run signoff/belel_urx.toml --only faults -j 4 --out build/signoff/faults48

.. code-block:: text

   faults01:  PASS  faults       2 of 2 items passed, 159 s
   faults48:  PASS  faults       2 of 2 items passed, 208 s
   ahb_wdata_in_every_data_cycle: the command exited with 2 and printed 'after the fall, then resp 0 and'
   session_drop_duplicate_without_reset: the command exited with 2 and printed 'counter DROP_DUPLICATE reads 1, model 0'

Both runs noted that the project's build is over 3 GB, so the copies lacked 225 built files of over 1 MB; the
bench is rebuilt in the copy and needs none of them.

Bench and function checks on the present RTL
--------------------------------------------

- ``make bench`` and ``make LEVEL=belel_urx_c64_cg bench``: 17 of 17 runs passed at each level.
- Seeds 1 to 20 of the seven directed runs and seeds 1 to 5 of the other ten, at both levels: 380 of 380 passed.
- Every run from all ones and from random initial values on seeds 1 and 2, at both levels, built with
  ``--x-initial unique --x-assign unique``: 102 of 102 passed.
- ``make bench-sim`` at both levels, every run in the four-state simulator: 17 of 17 passed at each level.

The sign-off's function checks ran on the same tree:

.. code-block:: sh

   signoff run signoff/belel_urx_c64_cg.toml --only bench,gatesim,mutants,coverage -j 8 --out build/c64_cg/signoff/func01
   signoff run signoff/belel_urx.toml --only bench,gatesim,mutants,coverage -j 8 --out build/signoff/func48

.. list-table::
   :header-rows: 1

   * - Check
     - func01, belel_urx_c64_cg
     - func48, belel_urx
   * - bench (the ten runs of the design description, with the clock and reset items)
     - 17 of 17 items, 228 s
     - 17 of 17 items, 154 s
   * - gatesim (the ten runs on the synthesized and the final netlist, from three random starts and all ones)
     - 20 of 20, 870 s
     - 20 of 20, 526 s
   * - mutants (both benches)
     - 26 of 30 (86.7%) and 19 of 20 (95.0%); survivors rtl/urx_icg.v:16, rtl/urx_burst_buffer.v:70,
       rtl/urx_ram_2c128x64.v:38, rtl/urx_grant_store.v:101 and, in control, rtl/urx_extract.v:300
     - 29 of 30 (96.7%) and 19 of 20 (95.0%); survivors rtl/urx_burst_buffer.v:70 and, in control,
       rtl/urx_extract.v:300
   * - coverage (both benches)
     - lines 98.70% (1,295 of 1,312), branches 98.57% (691 of 701)
     - lines 98.86% (1,297 of 1,312), branches 98.72% (692 of 701)

Both ended SIGNOFF PARTIAL with the four checks passed. The survivors are those of the earlier draws at each
level. No whole sign-off was run on this tree, and the checks of layout, timing and hand-off were not run again:
the layout inputs are unchanged since commit f2378a9.
