Whole sign-off of the clock-gated level (runs cgfull01 and cgrelease01)
=======================================================================

``make signoff LEVEL=belel_urx_c64_cg SIGNOFF_ARGS=--record`` ran on a clean clone of commit 646be7f, placed beside
the working checkout so that the lock check had the locked files to compare. Before it, ``make netlist gds`` of
the 48-channel level in the same clone rebuilt belel_urx at eight threads. The sign-off first rebuilt release 1.2
for its frozen table: belel_urx_c64 from synthesis to GDS, checked against eco/base_def.md5, and the ECO on it,
checked against signoff/belel_urx_c64_cg.start.md5. It then synthesized the gated level, laid it out to GDS, ran
the sign-off command with eight cores, the final report, the hand-off views and the own checks. It took 101
minutes.

The released levels still build byte for byte with this work's files:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized netlist, MD5
     - Routed DEF, MD5
     - Same as
   * - belel_urx
     - 7da52d320dddde4f6af2c801e85908dd
     - a689b32815e25666aeb8925305bc63d7
     - run full07
   * - belel_urx_c64
     - d0495945ab2cc37662286a832ce8ade4
     - 72fafac90fffe12d8ceccdf6e0b5ee72
     - run c64full01
   * - belel_urx_c64_eco
     - 3c0b244cf69adb3c2dc282a28d1b6c3e
     - 85e1772c6e8ac13cc2f42539ad20b587
     - run ecofull01

The netlists were compared with the released builds in the working checkout after the RTL change, the DEFs in
this clone. The gated level's routed DEF (MD5 a1ab30b44da6ecf17f17968f160de95a) is the same file as that of the
working build of run cg01. The sign-off ended::

    PASS  frozen       4 of 4 items passed, 391 s
    PASS  equiv        6 of 6 items passed, 472 s
            note: compared only with scan_en = 0
    PASS  slack        54 of 54 items passed, 1013 s
    PASS  power        7 of 7 items passed, 1978 s
    PASS  mutants      2 of 2 items passed, 3716 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS belel_urx_c64_cg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the three of the locked limits of belel_urx_c64 and the level's own block power: power_mw 60.991
(at most 100), die 48,695 um2 (at most 48,700), four cycles a packet and 128 bits a cycle. The frozen table held
ports, pins, pin order and outline to release 1.2's DEF. The figures went to runs/signoff.csv under
belel_urx_c64_cg.

Results against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner SS unless named, hold at FF)
     - belel_urx_c64_eco, ecofull01
     - belel_urx_c64_cg, cgfull01
     - Cause of the change
   * - setup, func and capture
     - +65.5 ps
     - +60.8 ps
     - a new placement; the worst path runs from u_correlate/pass_select[0] to late_pending[2], in the late pass
   * - hold, func / shift / capture
     - +7.4 / +7.4 / +7.0 ps
     - +7.3 / +10.6 / +1.7 ps
     - capture: ahb_addr[8] to u_ahb/address_q[6], with hclk on scan_clk; the register's clock arrives 20 ps
       after the domain's mean, to which the port budget counts, because the tree balances the AHB registers to
       its 64 gated ones, and hold repair after the tree saw the port on estimated wires
   * - core_clk insertion and skew, own clock check
     - 302.1, 44.1 ps
     - 325.1, 56.1 ps
     - one more tree stage, and the SRAM gates fed over up to 56 um (runs/cg01.rst)
   * - mac_clk insertion and skew, FIFO write clocks counted
     - 251.5, 22.4 ps
     - 249.7, 32.4 ps
     - gated FIFO pointer registers balanced to their gate
   * - port register skew, worst domain (core_clk)
     - at most 12.2 ps (release 1.1)
     - 20.0 ps, of 50 allowed
     - the port registers of u_release stand behind gates or their second leaf buffer
   * - clock pin slew at TT
     - 
     - 25.1 ps, of 60
     - 
   * - block power, workload
     - 115.2 mW
     - 61.0 mW
     - SRAM Liberty power 10.0 mW against 55.0, standard cells 19.0 mW against 28.2
   * - static IR drop, worst rail
     - 1.98%
     - 1.31%
     - less power
   * - synthesized cells, routed cells
     - 69,031, 85,712
     - 52,606, 70,653
     - no hold multiplexers behind gates
   * - SLVT share
     - 4.2%
     - 5.0%
     - 
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - a new draw; two survivors in the gating logic, below
   * - coverage, lines and branches
     - 98.69%, 98.56%
     - 98.69%, 98.56%
     - 

Mutants
-------

The draw has four survivors among the 30 of all modules and one among the 20 of the control logic.

* 9, ``urx_icg.v:16``: a macro gate's clock inverted, so that session context macro 3 is clocked on the falling
  edge. Its address, enable and data come from registers on the rising edge and its read data is taken at the
  next rising edge, so a simulation without delays sees no change. Timing would (the macro's setup and the read
  path lose half a cycle); no bench can.
* 19, ``urx_ram_2c128x64.v:38``: ren_in of the high FIFO macro stuck at 1. The macro's read clock already passes
  only in cycles with re, so ren_in adds nothing behind the gate. The macro keeps its own enable on purpose, as in
  every level, and no test can tell the two apart.
* 13, ``urx_burst_buffer.v:70``, 24, ``urx_grant_store.v:101`` and 94, ``urx_extract.v:300`` are in released
  logic. Survivor 24 is the one listed since release 1.2; the bench is locked for this level, so no better test
  was written.

Own checks
----------

Every own check ran after the sign-off in the same clone. All passed and every bad input failed as it must, but
for two checks:

* ``check-floorplan``: ``fail: utilization 53.9%, outside 54 to 58%``, in release 1.2's frozen outline (listed
  in signoff/pending). Every other item passed: aspect 1.089, the channels, halos, band, pin edges and layers,
  and 12 chains of one domain each, core 7 x 1,748 and 1 x 1,749, mac 541 and 542, hclk 87, ts 35.
* ``check-handoff``: 22 of 24 figures agreed within 5.9 ps, but in shift the views' worst output setup was
  6530.04 ps at scan_out[8] against the sign-off's 6352.20 ps at map_ready. The hand-off shift constraints took
  their core and hclk reference pins at gated registers, and the open timer that reads the views passes no edge
  through a gate whose SE is held at 1, so no output of those domains had a budget. Commit d367b1c writes the
  shift constraints of a gated level with the flow's own shift analysis, and the views were built again on the
  same layout (see Hand-off views below).

The shift clock check counted 0 of 15,226 clock pins without an edge and 9,463 on its bad input. The OCC check
on the final netlist passed at 60 pins, 39 of them behind clock gates, with 12 of 12 capture windows each. The
scan shift check passed with 522 gates open, the X-propagation check with 22 gates watched, and the four-state
bench on the final netlist passed all ten runs.

Hand-off views
--------------

The views were built again on cgfull01's layout at commit 6097de0 (``make LEVEL=belel_urx_c64_cg handoff`` in the
same clone, with the sign-off report of cgfull01) and read back. It took three tries:

* The shift constraints written with the flow's shift analysis (commit d367b1c) gave the core and hclk outputs
  their budgets again (worst output setup 6348.79 ps at map_ready against the sign-off's 6352.20 ps), but the
  check then found ``no budget on scan_en``, which that analysis leaves free.
* With the test ports' 3.0 ns on scan_en (commit 4905fac), its paths into the OCC synchronisers on the free
  functional clocks read -3,335 ps of setup; a bound of one core period on them (commit f418d88) could not hold
  behind the 3.0 ns budget (-2,582 ps), and the gates' SE pins read -5.8 ps of hold at FF.
* The tester changes scan_en only while scan_clk is parked, and the plain shift constraints hold it constant,
  so the last try (commit 6097de0) keeps its budget and takes its paths out of shift timing. The check passed::

    handoff: pass, shift slow output_setup 6348.79 ps, sign-off 6352.20 ps, -3.41 ps (map_ready)
    handoff: pass, 24 figures within 10.0 ps of sign-off, 517 signal pins, VDD and VSS on M8 and M9

  and its bad input failed with ``no budget on map_ready`` as it must. The largest difference is -5.9 ps, in
  functional setup at SS.

Release run
-----------

``signoff run signoff/belel_urx_c64_cg.toml --release -j 8`` judged cgfull01's build at commit d5b2a42, with the
figures of runs/signoff.csv, in 72 minutes (run cgrelease01)::

    PASS  slack        54 of 54 items passed, 1294 s
    PASS  mutants      2 of 2 items passed, 3908 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS belel_urx_c64_cg: 30 passed; not applicable: antenna, rebuilt, levels, faults

The landing checks ran beside it on a clean clone of commit 6097de0 with an empty HOME: 15 passed, 0 failed, in
16.2 minutes.

Not checked
-----------

Glitch power, since the activity comes from a simulation without delays. The OCC check on the netlist holds the
counted gates' enables inside the cells, so it does not show that scan-loaded enables open them in capture.
Capture is simulated for clock pulses only, not for captured data.
