Run power04: power by group of the clock-gated level after the SRAM gate feeds
==============================================================================

Run power04 is ``make LEVEL=belel_urx_c64_cg power-report`` on the routed database of the clean clone cg3 at
commit f2378a9, whose DEF (MD5 6875a9813e900b1006295cc9ef0eda5d) is that of sign-off run cgfull03
(runs/signoff09.rst). The scripts and the method are those of run power01 (runs/power01.rst): a simulation of
the final netlist without delays on the testbench's workload run and on the idle bench, and the open timer at SS
with the routed parasitics. 73,418 of 73,610 nets driven by cells (99.7%) were annotated in both runs. It ended
with exit 0 after 20 minutes, beside the sign-off run.

.. list-table::
   :header-rows: 1

   * - Group, mW at SS
     - Workload, power03
     - Workload, power04
     - Idle, power03
     - Idle, power04
   * - clock network (tree, clock gates, OCCs and muxes)
     - 7.45
     - 7.61
     - 7.22
     - 7.38
   * - registers
     - 7.55
     - 7.55
     - 6.54
     - 6.54
   * - combinational logic
     - 4.23
     - 4.15
     - 1.32
     - 1.33
   * - standard cells (the block less both SRAM figures)
     - 19.24
     - 19.32
     - 15.09
     - 15.26
   * - SRAMs, their Liberty power (estimate)
     - 9.55
     - 9.55
     - 3.63
     - 3.63
   * - SRAMs, the requirements' figures (estimate)
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - block (estimate)
     - 60.79
     - 60.87
     - 50.72
     - 50.89

The standard cells draw 19.32 mW on the workload, under the 22.5 mW target. The clock network has 1,475 cells
against 1,455 in power03, the difference being the 20 BUFx12 that now feed the SRAM gates. They toggle at every
edge whatever the gates' enables, and the clock network draws 0.16 mW more. The clock network still counts 522 register and
SRAM gates.

Not checked: glitch power, other corners and modes, and a second workload seed. The SRAM figures and the block
totals are estimates.
