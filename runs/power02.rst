Run power02: power by group of the clock-gated level
====================================================

Run power02 is ``make LEVEL=belel_urx_c64_cg power-report`` on the routed database of the working build in
build/c64_cg, whose DEF (MD5 a1ab30b44da6ecf17f17968f160de95a) is that of the sign-off run cgfull01, at commit
d5b2a42 and four threads. It uses the scripts and the method of run power01 (runs/power01.rst): a simulation of
the final netlist without delays on the testbench's workload run and on the idle bench, and the open timer at
SS with the routed parasitics. 99.7% of the 72,562 nets driven by cells were annotated in both runs. It ended
with exit 0.

.. list-table::
   :header-rows: 1

   * - Group, mW at SS
     - Release 1.2, workload (power01)
     - Release 1.3, workload (power02)
     - Release 1.2, idle (power01)
     - Release 1.3, idle (power02)
   * - clock network (tree, clock gates, OCCs and muxes)
     - 7.82
     - 7.18
     - 7.82
     - 6.96
   * - registers
     - 16.00
     - 7.60
     - 16.15
     - 6.59
   * - combinational logic
     - 4.54
     - 4.23
     - 1.55
     - 1.38
   * - standard cells (the block less both SRAM figures)
     - 28.35
     - 19.01
     - 25.52
     - 14.93
   * - SRAMs, their Liberty power (estimate)
     - 54.96
     - 9.48
     - 54.95
     - 3.63
   * - SRAMs, the requirements' figures (estimate)
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - block (estimate)
     - 115.32
     - 60.49
     - 112.48
     - 50.56

The groups contain their own leakage; the clock network of release 1.3 counts its 522 gates (690 cells before,
1,227 now). On the workload the standard cells fall by 9.3 mW (33%) to 19.01 mW, under the 22.5 mW target, and
the sign-off's estimate of the same layout gives 18.96 mW and a block of 60.99 mW (runs/signoff07.rst). The
registers take less than half of their former power, since 62% of them are clocked only in cycles that load
them. The clock network saves little: the trunk still runs, and each gate's clock pin (5.94 fF) loads the net
above it like five leaf buffers. The SRAMs' Liberty power falls from 55.0 to 9.5 mW, because a gated macro
draws its clock energy only in cycles with an access: on the workload the 256x64 macros draw 2.9 mW together
(33.8 before), the 256x128 macros 1.2 mW (11.3) and the FIFO register files 5.4 mW (9.8), whose write port runs
with the MAC bus. That saving is the abstract model's, which charges every clock edge, and a compiler SRAM with
CE low draws less than it charges.

At idle the block draws 50.6 mW, 32 mW of it the requirements' SRAM figures. What remains runs on every edge:
the clock trunk and the gates' clock pins (6.96 mW), the ungated registers (the counters of u_regs, the FIFO's
sideband, the grant heads and counts, the timestamp), and the SRAMs' leakage (2.32 mW).

Not checked: glitch power, other corners and modes, and a second workload seed. The SRAM figures and the block
totals are estimates.
