Scan and reset checks
=====================

We ran the three own checks of scan and reset on the netlist of the clock tree stage (build/flow/4_cts.v, 70,139
cells, 12,397 scan flops) and on the RTL, and each check once on its bad input from tests/cases/. Every result
below was read from the check's own output.

Chains
------

``make check-chains`` walks every chain back from scan_out[i] to scan_in[i] through buffers and inverters, and
traces each flop's clock back to its OCC or test mux. On the clock tree netlist it prints::

    chain  0  core   1399 flops  1405 inversions  from u_correlate/entry_sid[34][3]$_DFFE_PP_ to ...
    chain  8  mac     541 flops  545 inversions  from u_mac_fifo/write_binary[7]$_DFFE_PP_ to ...
    chain 10  hclk     87 flops  87 inversions  from u_h_rst_sync/first_stage$_DFF_P_ to u_ahb/wdata_q[11]$_DFFE_PP_
    domain core  chains 8  lengths 1399 to 1399  spread 0.0%
    domain mac   chains 2  lengths 541 to 542  spread 0.2%
    domain hclk  chains 1  lengths 87 to 87  spread 0.0%
    domain ts    chains 1  lengths 35 to 35  spread 0.0%
    chains: 12397 scan flops, 12397 on chains
    chains: 18 OCC control flops, none on a chain
    CHAINS PASS

The spread is the difference between the longest and the shortest chain of a domain over the shortest, and the
check fails above 10%. The repair after the clock tree has put inverter pairs on some links (30 extra
inversions on chain 3, none in the placed netlist), so the inversions are counted per chain and handed to the
shift simulation. Every synchroniser first
stage on a chain is followed by its own second stage, and no chain ends on one.

``make check-chains-bad`` moves the first flop of chain 9 to the head of chain 10 and closes the gap in chain 9
(tests/cases/chains_mac_flop_in_hclk_chain.tcl). The check then prints::

    CHAINS FAIL: chain 10 should hold hclk flops only and holds hclk 87 mac 1

Scan shift
----------

``make check-scan`` simulates the netlist in four states with the kit's cell models, renamed at build time from
the RVT models to the LVT and SLVT names of the netlist. test_mode and scan_en are held high, every functional
clock runs so that the OCCs select scan_clk, and scan_clk runs at 10 ns. Each chain receives its own
pseudo-random sequence for its length plus 96 edges. The check requires the chain's output to be unknown one
edge before its length and to match the input, with the chain's inversions, on every edge after it::

    chain  0: length 1399, 97 bits checked, 0 wrong
    chain 11: length 35, 1461 bits checked, 0 wrong
    SCAN PASS: 12 chains, 96 bits past each length

``make check-scan-bad`` swaps the scan inputs of the first flops of chains 0 and 1
(tests/cases/scan_chains_0_1_crossed.tcl). Both chains then deliver the other's sequence::

    SCAN FAIL: chain 0 edge 1398: wrong bit, scan_out 1, expected 0
    SCAN FAIL: chain 1 edge 1398: wrong bit, scan_out 0, expected 1
    SCAN FAIL: 92 errors

Reset X-propagation
-------------------

``make check-xprop`` runs the RTL in four states from an unknown start, with every clock running and idle inputs
(rsm_ready and ahb_ready high, ts_value counting). All resets start low. mac_rst_n and core_rst_n rise together
after 32 mac_clk cycles, because the crossing clears its pointers only when both sides share 32 cycles of the
slower clock, hresetn rises after 8 hclk cycles and ts_rst_n after 4 ts_clk cycles. Each reset is then applied
alone at its minimum length, followed by 400 idle core cycles. map_ready, rsm_valid and rsm_desc (while rsm_valid
is high) are sampled on every falling core_clk edge, and ahb_readyout and ahb_resp on every falling hclk edge,
from the release of their own domain's reset to the end::

    XPROP PASS: control outputs known on 2755 core_clk and 691 hclk samples after reset

``make check-xprop-bad`` removes the reset of the release queue's entry count
(tests/cases/xprop_release_count_without_reset.patch). rsm_valid is unknown from the first cycle after the core
reset ends::

    XPROP FAIL: rsm_valid unknown at 44000 ps (power-up)
    XPROP FAIL: unknown in 2720 samples

A second trial, not kept as a case, removed the reset of the MAP builder's skid flag. That flag clears itself one
cycle after reset, and the check still caught the single unknown sample of map_ready at 43000 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
     - Time (s)
   * - check-chains
     - 4_cts.v
     - CHAINS PASS
     - 10.6
   * - check-chains-bad
     - 4_cts.v, mac_clk flop in chain 10
     - CHAINS FAIL, as required
     - 12.6
   * - check-scan
     - 4_cts.v
     - SCAN PASS
     - 17.9
   * - check-scan-bad
     - 4_cts.v, chains 0 and 1 crossed
     - SCAN FAIL, as required
     - 18.1
   * - check-xprop
     - RTL
     - XPROP PASS
     - 0.3
   * - check-xprop-bad
     - RTL, release count without reset
     - XPROP FAIL, as required
     - 0.5

The chain and shift checks also passed on the placed netlist (3_place.v, 12,416 scan flops, core chains of 1,401
and 1,402) and on the routed netlist of the flow's last run (6_final.v, 12,390 scan flops, core chains of 1,398
and 1,399).

Not checked
-----------

- The shift simulation is zero-delay, so hold on the scan links is left to the timing of shift mode.
- Capture is not simulated on the netlist. The capture pulses are checked on the RTL by the OCC check.
- The X-propagation check uses idle inputs and an unknown start state only. Traffic, random start states and
  accesses in the first cycle after a reset are not part of it.
