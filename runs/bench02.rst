Seed sweep of the testbench at 48 and 64 channels
=================================================

We ran seeds 1 to 100 of all eight runs at both channel counts, 1,600 runs in all, on the bench of commit e091fb5
and the RTL of the same tree. Each count has its own build:

.. code-block:: sh

   make bench BUILD=build/h_tb48
   make bench BUILD=build/h_tb64 LEVEL=belel_urx_c64
   build/h_tb48/tb/obj/belel_urx_tb +test=workload +seed=27 +period_ns=1

The last line is one run, and the sweep repeats it for every run and seed, three runs at a time for each count.
A run passes when its last line of its own is BENCH PASS and no line reads BENCH FAIL, as ``make bench`` judges
it.

Results
-------

Before the fix the same sweep gave 799 passes at each count. The one failure at each was the workload at seed
27, whose watchdog fired at 200 us. After it every run passes.

.. list-table::
   :header-rows: 1

   * - Run
     - 48 channels, before
     - 48 channels, after
     - 64 channels, before
     - 64 channels, after
   * - test=workload
     - 99 of 100 (seed 27)
     - 100 of 100
     - 99 of 100 (seed 27)
     - 100 of 100
   * - test=throughput
     - 100 of 100
     - 100 of 100
     - 100 of 100
     - 100 of 100
   * - test=r1
     - 100 of 100
     - 100 of 100
     - 100 of 100
     - 100 of 100
   * - test=review
     - 100 of 100
     - 100 of 100
     - 100 of 100
     - 100 of 100
   * - test=ordering
     - 100 of 100
     - 100 of 100
     - 100 of 100
     - 100 of 100
   * - test=expiry
     - 100 of 100
     - 100 of 100
     - 100 of 100
     - 100 of 100
   * - test=errors
     - 100 of 100
     - 100 of 100
     - 100 of 100
     - 100 of 100
   * - test=resets
     - 100 of 100
     - 100 of 100
     - 100 of 100
     - 100 of 100

The eight runs of one seed took 4.2 seconds together at 48 channels and 4.9 seconds at 64, on average over the
sweep with six runs in parallel on the machine. The slowest single runs were 1.3 seconds (expiry) at 48 channels
and 1.5 seconds (resets) at 64.

Seed 27
-------

The workload at seed 27 hung at both counts, because the reference model counted the burst buffer's slots wrongly.
A 10-slot early burst of channel 5 found 61 of the 64 slots held, and the design dropped it as the interface
requires. The model counted 53 and waited for the burst. Its grant then waited for its window, far beyond the
run, and the bench's MAP flow control held every channel behind channel 5 until the watchdog fired.

We followed the slots with a copy of the bench that printed the correlator's decisions (not committed, since the
bench looks at nothing inside the design). The 8 slots that the model left out were these:

- 6 slots of a burst of channel 47 that the design took as early, because the never-served grant ahead of it
  was still queued. Its missing beat left 117 cycles after the burst was taken, while the model had retired
  that grant when it was appended.
- 1 slot of the first part of channel 5's oldest burst, which was buffered because channel 5 still had a burst
  queued.
- 1 slot from counting a two-segment burst as a whole instead of one run of slots for each segment.

The first two depend on the missing scan and on release, which the model does not follow, so no count taken when
a frame is queued can be exact. The model now bounds it (doc/verification.rst, Reference model). It counts a
run of slots for every segment, and a part counts as surely buffered once a later segment's cut-through beat has
been seen while the part has shown none. For the dropped burst both bounds reach 61:

.. code-block:: text

   model: segment ch 5 sid 0027 minislot 3437 first 1 last 1 bytes 2407, oldest sid 001f minislot 2362
   model: 10 slots wanted, 61 to 61 held

The drop is predicted and checked. After it channel 5 holds its grants until the flush, the buffer fills with
its early bursts, and later segments find it full. Where the bounds leave a segment open, the bench checks the
burst's outcome and takes the counters from what it saw. The run now ends with these lines:

.. code-block:: text

   workload: 39 segments met a buffer that may have been full, 7 of them were dropped
   workload: counters FRAMES 193 SEGMENTS 325 CUT_THROUGH 186 BUFFERED 132 BURSTS 253 MISSING 15 GRANTS 268
   BENCH PASS

The design counted 10 BUFFER_FULL drops: the predicted one, the 7 that reassembly showed, and 2 early entries
that may have been dropped and were otherwise freed as late, for which BUFFER_FULL plus LATE is checked.

The frames and grants of the workload are those of the failing run up to the drop. After it channel 5's grant
queue fills, and 18 of its grants are dropped (DROP_GRANT) in the model as in the design, so the later traffic
follows the drop.

In the rest of the sweep, the bounds left some segments open in 7 workload seeds at 48 channels (9, 21, 25, 27,
34, 35 and 46) and 5 at 64 (9, 21, 25, 27 and 34), and only at seed 27 was any of them dropped. Seed 27 is the
only one with a predicted drop.

The sign-off's own bench check passes on the same tree at both counts (``signoff run signoff/belel_urx.toml
--only bench`` and ``signoff run signoff/belel_urx_c64.toml --only lock,design,bench``), with 5.1 and 6.2 seconds
of simulation.

Four-state runs on the netlist
------------------------------

In the whole sign-off of the 64-channel level (run c64full01) the bench on the final netlist in the four-state
simulator (``make bench-sim-gate``) failed every run, although each printed BENCH PASS. The model's new loops
were written as ``foreach (expected[c][k])`` with ``c`` a fixed channel, which the simulator warns about as two
loop variables, and its summary line of further warnings came after BENCH PASS, so the run's last line was no
longer its verdict. Some tools also take ``c`` there as a loop variable of its own. The four loops now count ``k``
over the selected queue alone. After the change every run passes at the default seed, and seeds 1 to 100 of
every run pass again at both counts (1,600 runs).

Not checked
-----------

- The seeds ran the two-state RTL bench only, not the four-state simulator or the netlists.
- Whether a segment found the buffer full where the bounds leave it open is checked by the burst's outcome only.
- The mutant and coverage checks run the default seed, which has no full buffer, so the arms of a full-buffer
  drop stay unreached (doc/verification.rst, Coverage).
