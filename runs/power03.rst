Run power03: power by group of the clock-gated level of release 1.4
===================================================================

Run power03 is ``make LEVEL=belel_urx_c64_cg power-report`` on the routed database of the clean clone cg2 at
commit 870a22b, whose DEF (MD5 7546d1e1a7a726dbb67ba860416ea249) is that of the sign-off run of release 1.4
(runs/signoff08.rst). It uses the scripts and the method of run power01 (runs/power01.rst): a simulation of the
final netlist without delays on the testbench's workload run and on the idle bench, and the open timer at SS with
the routed parasitics. 73,847 of 74,039 nets driven by cells (99.7%) were annotated in both runs. It ended with
exit 0, after 11 minutes beside a sign-off run.

.. list-table::
   :header-rows: 1

   * - Group, mW at SS
     - Release 1.3, workload (power02)
     - Release 1.4, workload (power03)
     - Release 1.3, idle (power02)
     - Release 1.4, idle (power03)
   * - clock network (tree, clock gates, OCCs and muxes)
     - 7.18
     - 7.45
     - 6.96
     - 7.22
   * - registers
     - 7.60
     - 7.55
     - 6.59
     - 6.54
   * - combinational logic
     - 4.23
     - 4.23
     - 1.38
     - 1.32
   * - standard cells (the block less both SRAM figures)
     - 19.01
     - 19.24
     - 14.93
     - 15.09
   * - SRAMs, their Liberty power (estimate)
     - 9.48
     - 9.55
     - 3.63
     - 3.63
   * - SRAMs, the requirements' figures (estimate)
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - block (estimate)
     - 60.49
     - 60.79
     - 50.56
     - 50.72

The standard cells draw 19.24 mW on the workload, under the 22.5 mW target. The repairs add nine registers and
a few hundred cells, and the new layout's clock network has 1,455 cells against 1,227, most of the 0.23 mW that
the standard cells gained. The clock network counts 522 register and SRAM gates, as in release 1.3.

Not checked: glitch power, other corners and modes, and a second workload seed. The SRAM figures and the block
totals are estimates.
