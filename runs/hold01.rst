Run hold01: hold repair in the test modes
=========================================

At sign-off of the final04 layout (run full06) the worst hold at FF was +8.6 ps in func and +9.0 ps in shift,
but only +1.1 ps in capture::

    hold/capture/FF  0.001145 ns (at least 0), ts_value[31] to u_timestamp/ts_gray[31]$_DFF_P_/D

In capture the timestamp register is clocked by scan_clk through the test mux of its domain, and the input
budget of ts_value counts from the mean arrival of scan_clk. In func the same register takes ts_clk. The flow
repaired hold with the functional constraints only, so this path was never repaired for capture. Timed at the
tree stage of final04 with the test constraints, capture already read -1.9 ps at FF (ts_value[30] into
ts_gray[29]) and shift +5.6 ps, both under the margin of 15 ps that the functional repair keeps.

Fix
---

The tree stage (``flow/cts_post.tcl``) now reads the functional constraints into a mode named func, and after
the functional repair it loads shift and capture as modes of their own, each at both corners. Hold is then
repaired once more over all three modes with the same margin of 15 ps, and the cells are legalized again. The
stage prints the worst setup and hold of each mode before and after, and fails if any mode has lost setup slack.
The commands then go back to func, so the constraints written for global routing are those of func as before
(``4_cts.sdc`` is the same as final04's but for its header). The tree stage now also depends on the two test
constraint files in ``flow/flow.mk``. From the tree log::

    cts: func setup 29.7 ps before, 29.7 ps after; hold 14.7 ps before, 15.0 ps after
    cts: shift setup 577.7 ps before, 577.7 ps after; hold 5.6 ps before, 15.0 ps after
    cts: capture setup 29.7 ps before, 29.7 ps after; hold -1.9 ps before, 15.0 ps after
    cts: hold repair in the test modes took 76 s

The repair found 41 endpoints under the margin and put in 123 hold buffers. The functional repair before it was
the same as in final04, down to its counts of buffers (9,533 for hold).

The check was seen to fail once on a bad input. A copy of capture.sdc with a minimum delay of 900 ps to the top
bit of every counter in the register block made the repair spend the setup slack of the worst functional
path, and the stage stopped::

    cts: func setup 29.7 ps before, 3.2 ps after; hold 14.7 ps before, 15.0 ps after
    cts: capture setup 29.7 ps before, 3.2 ps after; hold -863.7 ps before, -858.2 ps after
    cts: hold repair in the test modes cost setup slack in func capture

How it was run
--------------

The flow ran from the tree stage on in a copy of the final04 flow folder, on its synthesized netlist (RTL of
commit 787d20e), with four threads. make would have rebuilt the floorplan and synthesis, because the files of the
checkout are newer than that folder, so each stage was started with the stock flow's own stage targets (do-cts,
do-grt, the three routing steps, do-finish and do-gds) after clearing it as ``flow/flow.mk`` does. The flow reports time func only, so every
mode at the tree and at global routing was timed in a session of its own with the same three modes loaded. The
sign-off ran its timing group alone on the final database (``--only timing -j 4``, 136 minutes, most of it the
timing audits at SS).

Results
-------

Worst slack of each mode, in ps. The tree and global routing columns are on the flow's wire estimates, the
sign-off columns with its own extraction. final04 and full06 are the layout before the change, hold01 the
layout after it.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Tree, final04
     - Tree, hold01
     - Global route, final04
     - Global route, hold01
     - Sign-off, full06
     - Sign-off, hold01
   * - func setup SS
     - +29.7
     - +29.7
     - +32.2
     - +52.8
     - +43.3
     - +66.7
   * - func hold FF
     - +14.7
     - +15.0
     - +15.0
     - +15.0
     - +8.6
     - +4.4
   * - shift setup SS
     - +577.7
     - +577.7
     - +578.5
     - +578.5
     - +582.3
     - +582.3
   * - shift hold FF
     - +5.6
     - +15.0
     - +9.1
     - +12.4
     - +9.0
     - +4.4
   * - capture setup SS
     - +29.7
     - +29.7
     - +32.2
     - +52.8
     - +43.3
     - +66.7
   * - capture hold FF
     - -1.9
     - +15.0
     - -0.7
     - +13.0
     - +1.1
     - +4.4
   * - func hold SS
     -
     -
     -
     -
     - +33.3
     - +32.2
   * - shift hold SS
     -
     -
     -
     -
     - +36.0
     - +36.0
   * - capture hold SS
     -
     -
     -
     -
     - +26.3
     - +25.0
   * - func, capture setup FF
     -
     -
     -
     -
     - +277.8
     - +287.8
   * - shift setup FF
     -
     -
     -
     -
     - +737.7
     - +737.7

Setup is no worse in any mode at either corner, and all eight checks of the timing group passed, with 54 of 54
slack items::

    figures: period_ns=1 setup_slack_ns=0.066695 hold_slack_ns=0.004406 timed_endpoints=92573 exceptions=50

The worst of each mode at FF is now the same path::

    hold/func/FF  0.004406 ns (at least 0), u_map/word[23]$_DFFE_PP_/QN to u_grant_store/bank[4].u_ram/u_macro/wd_in[25]

The path that set capture before has +14.4 ps at FF. It was timed in a session of our own on the sign-off's
database and parasitics, which gives +1.1 ps on those of full06::

    u_timestamp/ts_gray[31]$_DFF_P_/D   168.9   183.4   14.4 (MET)

That write data path into grant bank 4 (through ``rebuffer1599``) is one that the test-mode repair did not
touch, and the same kind of path was at +9.0 ps in full06. Global routing repairs it to 15.0 ps on its own
estimate in both layouts, and extraction takes 6 to 11 ps of that away. This time the setup repair at global
routing kept its last resizing pass (1,139 cells, 593 of them to another threshold voltage), which the final04
run had taken back, and setup at SS came out 20.6 ps better at global routing and 23.4 ps better at sign-off.
We have not traced which change moved the write data. Functional hold at FF is 4.2 ps lower than in full06,
although the functional constraints of the later stages did not change.

The layout has 79,699 cells (79,579 in final04), 2.7% of them SLVT (2.3%), in 11,670.8 um2 of cell area
(11,649.0). Routing left no marker.

Cost
----

The new step took 76 s of the 158 s of the tree stage at four threads. The peak memory of the stage went from
2.6 GB (final04, at eight threads) to 5.9 GB, because three modes are timed at once.

Not checked
-----------

- Only the sign-off's timing group ran. Layout, decks, power, IR drop, equivalence, the bench on the new netlist
  and the project's own checks (clocks, chains, scan, SLVT share, floorplan) were not run on this layout.
- The write data of the grant banks keeps less hold at FF than before. Hold repair on the routed database with
  extracted parasitics, in all three modes, would cover both it and what the test modes lose at global routing.
- The stage was run under the router of the flow only. Plain OpenROAD 26Q2 stopped with an assertion in
  estimate_parasitics once a scene of a second mode had been defined, with or without the wire values set again.
