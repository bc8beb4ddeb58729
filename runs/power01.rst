Run power01: power by group on the routed database of release 1.2
=================================================================

Run power01 is the first run of the project's own power measurement, ``make LEVEL=belel_urx_c64_eco
power-report`` (checks/power/). It measures release 1.2, the level belel_urx_c64_eco, on its signed-off routed
database in build/c64_eco, that is 6_final.def (MD5 85e1772c6e8ac13cc2f42539ad20b587), 6_final.v and the
flow's 6_final.spef. The bench is the patched copy in build/c64_eco/src, whose files have the checksums that the
sign-off run ecofull01 recorded (runs/signoff06.rst). We ran it twice on the working checkout at commit acb0e76,
with the files of checks/power/ not yet committed, at four threads. The second run, with the scripts as they
stand, took 32.6 minutes and ended with exit 0. The first, before small changes to the printed lines, took 35.5
minutes and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator build (s)
     - Simulation (s)
     - Power report (s)
     - Simulated time (us)
   * - workload
     - 352
     - 110
     - 509
     - 13.73
   * - idle
     - 288
     - 255
     - 401
     - 40.62

Method
------

Both runs simulate 6_final.v in Verilator without cell delays, so glitch power is not counted. The workload run
is the locked testbench's ``+test=workload +period_ns=1`` under a top of its own that writes the VCD file
(checks/power/workload_top.sv). It ended with BENCH PASS and the counters FRAMES 193, SEGMENTS 328, BURSTS 269,
MISSING 11. The idle run (checks/power/idle_tb.sv) runs every clock at its period in the design description,
holds the four resets low together for 600 ns (more than four ts_clk cycles) and releases them one by one, counts
ts_value up by one each ts_clk cycle, holds rsm_ready high, and sends no MAC frame, MAP word or AHB transfer
for 40 us after the resets. It checks that rsm_valid stays low and that map_ready rises, and ended with IDLE
PASS. Both VCD files start at time 0, so both windows include the resets, as the sign-off's does.

The cell models are written from the functions in the kit's SS Liberty files (checks/power/cell_models.tcl),
and the SRAMs use the bench's models from tb/models. Power comes from OpenROAD 26Q2 with the LVT and SLVT
libraries at SS, the SRAMs' typical-only views, the flow's routed SPEF, constraints/func.sdc read with
clock_tree_built set, and propagated clocks. The database is read from the routed DEF on the kit's LEF files.

The timing tool takes activity by cell pin, not by net, and it finds a flat instance whose name holds the
hierarchy character only when that character is escaped. So power.tcl writes the header of the VCD file again,
with each cell's output pin under the code of the net that it drives, and copies the value changes as they are.
The input pins then take the activity of their nets' drivers. In both runs 87,428 of the 87,620 nets driven by
cells (99.8%) got their activity from the VCD file. The other 192 are the bits of rsm_data, rsm_desc and
ahb_rdata, which the simulator writes as vectors, so their output buffers take propagated activity. The target
fails below 50%.

The groups are these:

- clock network: every cell that a clock port reaches before a register or an SRAM (547 BUFx8, 94 BUFx12 and
  37 BUFx4 tree and SRAM clock buffers, the two OCC gates and the four AO22 clock selects), with the select
  inverters and ties of the OCCs and test muxes, 690 cells
- registers: every flop, 15,208, the OCC control flops and the synchronisers among them
- combinational: every other standard cell, the hold buffers among them
- SRAMs, Liberty: the 18 macro instances' own Liberty power
- SRAM figures: 1.5 mW a fakeram_256x64, 3 mW a fakeram_256x128 and 1 mW a fakeregfile_128x64
- block: all of the above
- standard cells: the block less both SRAM items

A cell carries its internal power, its leakage and the switching power of the nets that it drives, so the clock
nets are in the clock network.

Results by group
----------------

Run power01 on the routed DEF of release 1.2 (MD5 85e1772c6e8ac13cc2f42539ad20b587), slow corner, in mW. The
SRAM rows and the block rest on the kit's abstract, typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1

   * - Group (workload)
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock network
     - 690
     - 3.276
     - 4.437
     - 0.102
     - 7.815
   * - registers
     - 15,208
     - 15.320
     - 0.302
     - 0.372
     - 15.995
   * - combinational
     - 69,814
     - 1.641
     - 2.094
     - 0.809
     - 4.544
   * - standard cells
     - 85,712
     - 20.238
     - 6.833
     - 1.283
     - 28.354
   * - SRAMs, Liberty (estimate)
     - 18
     - 52.642
     - 0
     - 2.320
     - 54.962
   * - SRAM figures (estimate)
     - 18
     - 
     - 
     - 
     - 32.000
   * - block (estimate)
     - 85,730
     - 72.880
     - 6.833
     - 3.603
     - 115.316

.. list-table::
   :header-rows: 1

   * - Group (idle)
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock network
     - 690
     - 3.277
     - 4.438
     - 0.102
     - 7.817
   * - registers
     - 15,208
     - 15.756
     - 0.010
     - 0.388
     - 16.154
   * - combinational
     - 69,814
     - 0.256
     - 0.269
     - 1.027
     - 1.552
   * - standard cells
     - 85,712
     - 19.289
     - 4.717
     - 1.517
     - 25.523
   * - SRAMs, Liberty (estimate)
     - 18
     - 52.632
     - 0
     - 2.320
     - 54.952
   * - SRAM figures (estimate)
     - 18
     - 
     - 
     - 
     - 32.000
   * - block (estimate)
     - 85,730
     - 71.921
     - 4.717
     - 3.837
     - 112.475

The idle block draws 112.5 mW against 115.3 mW on the workload, and its standard cells 25.5 mW against 28.4 mW,
90% of the workload's. The clock network is the same in both runs, because no clock is gated. The registers draw
their power as internal power at the clock pin (15.3 of 16.0 mW). The combinational group follows the traffic
(1.55 against 4.54 mW), and so does the switching of the register outputs (0.01 against 0.30 mW). The registers'
internal power is 0.44 mW higher when idle and the leakage 0.23 mW higher, because the Liberty tables give both
by the state of the cell's pins and the idle block stays near its reset state.

Against the sign-off
--------------------

The sign-off's power check of run ecofull01 ran the same workload on the same DEF at SS. Its macro figure of
87.03 mW is the Liberty power of the 18 SRAMs (55.03 mW) with the 32 mW of the requirements' figures added, so
it is compared here with the sum of both SRAM rows. Its leakage is spread over its groups, as here.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ecofull01
     - power01
     - Difference
   * - clock network
     - 7.652
     - 7.815
     - +2.1%
   * - registers
     - 16.024
     - 15.995
     - -0.2%
   * - combinational
     - 4.479
     - 4.544
     - +1.4%
   * - standard cells
     - 28.155
     - 28.354
     - +0.7%
   * - SRAMs, Liberty and figures (estimate)
     - 87.031
     - 86.962
     - -0.1%
   * - leakage
     - 3.575
     - 3.603
     - +0.8%
   * - internal, switching
     - 72.888, 6.724
     - 72.880, 6.833
     - 0.0%, +1.6%
   * - block (estimate)
     - 115.186
     - 115.316
     - +0.1%

No figure differs by more than 3%. The clock network differs most, and by its switching power (4.437 mW here,
4.257 mW in the sign-off's instance table). The sign-off extracts its own parasitics from the DEF with OpenRCX
and the kit's rules, while this run reads the flow's routed SPEF. We ran power.tcl once more on the same
workload VCD from a results folder without a SPEF, so that it took its own OpenRCX extraction of the DEF, and
got a clock network of 7.651 mW, registers 15.969, combinational 4.482, standard cells 28.102 and a block of
115.065 mW. With the same parasitics the clock network agrees to 0.001 mW, so the difference lies in the clock
nets' capacitance in the two SPEF files and not in the activity.

The rest are small differences of activity. The bench's random traffic came out differently in the two builds,
so the workload took 13.73 us here against 15.43 us, with FRAMES 193 against 189 and BURSTS 269 against 268.
The sign-off also gives the SRAMs' output nets 0.06 mW of switching power, where the kit's SRAM views give them
none here.

Where the power goes
--------------------

Registers and clock network by unit, workload run, in mW. A tree cell belongs to the unit that holds most of
the registers and SRAMs on its output, and the 66 tree cells that drive only other tree cells form the upper
tree. The idle run gives the same clock figures and register figures within 0.25 mW a unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Registers
     - Tree cells
     - Clock network
     - Together
   * - u_correlate
     - 4,630
     - 4.981
     - 171
     - 2.071
     - 7.052
   * - u_release
     - 3,901
     - 4.068
     - 148
     - 1.749
     - 5.817
   * - u_session
     - 1,448
     - 1.473
     - 60
     - 0.728
     - 2.201
   * - u_burst_buffer
     - 1,128
     - 1.248
     - 46
     - 0.558
     - 1.806
   * - u_grant_store
     - 904
     - 0.947
     - 46
     - 0.560
     - 1.507
   * - u_mac_fifo
     - 1,146
     - 1.009
     - 51
     - 0.479
     - 1.488
   * - u_extract
     - 772
     - 0.999
     - 31
     - 0.379
     - 1.378
   * - u_regs
     - 797
     - 0.836
     - 30
     - 0.356
     - 1.192
   * - u_map
     - 176
     - 0.224
     - 7
     - 0.081
     - 0.305
   * - u_timestamp
     - 132
     - 0.104
     - 8
     - 0.043
     - 0.147
   * - u_parser, u_ahb, OCCs, test muxes, reset synchronisers
     - 174
     - 0.107
     - 26
     - 0.061
     - 0.168
   * - upper tree
     - 
     - 
     - 66
     - 0.751
     - 0.751
   * - block
     - 15,208
     - 15.995
     - 690
     - 7.815
     - 23.810

The correlator and release logic take 12.9 mW of the 23.8 mW, more than half, with 8,531 of the 15,208 flops.

The SRAMs draw the same Liberty power in both runs to 0.01 mW, because the abstract model charges every clock
edge whether or not the macro is enabled. Every instance of a type is within 0.002 mW of the others.

.. list-table::
   :header-rows: 1

   * - SRAM (instances)
     - Count
     - Liberty, each (mW)
     - Liberty, all (mW)
     - Requirements' figure, all (mW)
     - Together (mW)
   * - fakeram_256x64 (u_session contexts 0 to 3, u_grant_store banks 0 to 7)
     - 12
     - 2.82 (2.69 internal, 0.13 leakage)
     - 33.83
     - 18.0
     - 51.83
   * - fakeram_256x128 (u_burst_buffer lines 0 to 3)
     - 4
     - 2.82
     - 11.28
     - 12.0
     - 23.28
   * - fakeregfile_128x64 (u_mac_fifo high and low)
     - 2
     - 4.92
     - 9.85
     - 2.0
     - 11.85
   * - all (estimate)
     - 18
     - 
     - 54.96
     - 32.0
     - 86.96

The 2.69 mW of a 256x64 at 1 GHz is 1.345 pJ on each edge of its clock. The register file has two clocks,
core_clk and mac_clk, and draws on both.

Tries that failed
-----------------

- The kit's Verilog models, renamed to the LVT and SLVT names as the four-state bench does, are built on
  primitives with timing checks. With them, and with the cell ports traced, the idle run simulated about 10 ns a
  second, so 40 us would have taken over an hour. The models written from the Liberty functions run at 127 to
  131 ns a second with the nets traced.
- At the compiler's default optimisation the simulator build grouped its 202 MB of C++ into four files, and one
  of them was still compiling after 21 minutes. The build now compiles file by file without optimisation, in
  four to six minutes.
- OpenROAD stopped on 6_final.odb with "incompatible database schema revision 0.139 > 0.129", so the script
  reads the DEF.
- A VCD file of the cell ports, written by the simulator, had scopes for about 33,200 of the 85,730 cells, since
  inlined cells lost theirs. A first VCD file of the nets held 17,970 variables for the 87,424 nets of the
  netlist, because the simulator leaves out names that begin with an underscore unless told otherwise. A rule
  that turned tracing off for the testbench file also turned it off for the netlist below it, and the first
  workload VCD held no net.
- read_vcd on the nets' own names annotated only the ports, and a scope named with an unescaped instance name
  annotated nothing.

What was not checked
--------------------

- Glitch power, since both simulations run without cell delays, as the sign-off's does.
- The fast and typical corners, and the shift and capture modes.
- A second seed of the workload, a longer idle window, and an idle window without the reset (the first 0.62 us
  of the 40.62 us).
- The idle bench does not read STATUS, so that the timestamp turned valid rests on the design's behaviour,
  not on a check.
- Combinational power by unit, because most combinational cells carry no unit in their name.
- Every SRAM figure is an estimate, from the kit's abstract views at one typical corner and from the
  requirements' figures, so the block totals are estimates too.
