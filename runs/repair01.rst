Runs repair01: layouts of release 1.4
=====================================

The repairs of release 1.4 change five RTL units, the late pass of stray early entries moves into the RTL of
every level, and the shift constraints hold scan_en at the scan flops' SE pins instead of the port. Both levels
were laid out anew from synthesis to GDS with ``make gds`` (``make LEVEL=belel_urx_c64_cg gds``) in clean clones
of the commits named below, at eight threads. Each level took about six minutes from synthesis to GDS. The flow's
settings are those of release 1.3, and no stage needed a new setting.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - RTL
     - Result
   * - cgpre
     - belel_urx_c64_cg, 26e667b
     - the late pass in rtl/, no other repair
     - the tree stage counts 0 unclocked register clock pins in shift; on the final DEF the shift clock check
       counts 0 and its bad input 9,463; the sign-off's frozen, slack and clock checks pass (4 of 4, 54 of 54,
       39 of 39), worst setup +55.0 ps and hold +1.4 ps
   * - cg1
     - belel_urx_c64_cg, f27a6c2
     - repaired (f997a3c)
     - synthesis 53,193 cells and 15,217 registers; routed DEF 7546d1e1a7a726dbb67ba860416ea249; the sign-off's
       slack and electrical checks pass, worst setup +49.9 ps and hold +6.4 ps
   * - r48a
     - belel_urx, f27a6c2
     - repaired (f997a3c)
     - synthesis 66,526 cells and 14,865 registers; routed DEF 505450cc8d9060971490e1bac0bf8ea0; slack and
       electrical pass, worst setup +39.6 ps and hold +10.6 ps
   * - cg2, r48b
     - both levels, 870a22b
     - repaired
     - the same routed DEFs, byte for byte, as cg1 and r48a; these are the layouts of the sign-off runs
       (runs/signoff08.rst)

Run cgpre tried the new shift constraints before the repairs. With scan_en held at the port, the open timer
passes no clock edge through a gate whose SE is held at 1, and 9,463 register and SRAM clock pins of the gated
level had no clock in shift. With the case analysis on the SE pins of the scan flops the count is 0 in the tree
stage and on the final DEF, and the sign-off's own shift timing covered them: its slack check passed in every
mode with the gated chain links timed.

Two whole sign-off attempts on cg1 and r48a were stopped before their end, because each had shown a fault of
configuration that the next run needed mended:

- The design check failed at the gated level: "bench/runs: 16 runs (at most 12)". A sign-off bench holds twelve
  runs at most, so the design descriptions keep the ten runs of the released bench and the six repair runs form a
  second bench of the same top in each configuration (commit acc63bc). The bench check then passed 17 of 17 at
  48 channels.
- The landing checks' early sign-off failed on the first shift constraints, which cut scan_en's paths into the OCC
  synchronisers. At 48 channels: "crossings/shift: scan_clk_core to core_clk: no bound on the paths to
  u_core_occ/u_scan_en_sync/first_stage..." and "1 inputs are cut in every mode ... scan_en". At the gated level's
  synthesized netlist, where the port is still held: "1 of 47 exceptions match no path in any mode". Commit
  870a22b bounds those paths by the 3.0 ns budget and one core period with hold cut, only once scan flops exist.
  The early checks then passed on the placed 48-channel DEF, on the gated level's synthesized netlist and on
  cg1's final DEF (constrained 26 of 26, exceptions 3 of 3). The layouts did not change.

Own checks on the final layouts before the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - belel_urx (r48b)
     - belel_urx_c64_cg (cg2)
   * - floorplan
     - utilization 56.6%, aspect 1.177, passed
     - utilization 53.9%, aspect 1.089, failed on utilization (signoff/pending)
   * - chains
     - core 4 x 1,704 and 4 x 1,705, mac 541 and 542, hclk 91, ts 37
     - core 4 x 1,748 and 4 x 1,749, mac 541 and 542, hclk 91, ts 37
   * - shift clocks
     - 0 of about 14,881 clock pins unclocked
     - 0 of about 15,235 clock pins unclocked, 9,463 on the bad input
   * - SLVT share
     - 1,265 of 81,766 cells (1.5%)
     - 2,454 of 72,128 cells (3.4%)
   * - global route overflow, router markers
     - 5 tracks on 5 edges, none short; 0
     - 1 track on 1 edge, none short; 0

The hclk chain has four flops more than release 1.3 (the AHB slave's write hold and core reset flops) and the ts
chain two (the jump level and the started flag). Not run here: the sign-off checks other than those named, which
the whole runs of runs/signoff08.rst make.
