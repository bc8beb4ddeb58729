# Belel-URX

Belel-URX is one slice of the upstream receive path of a remote-PHY cable core chip. It takes L2TPv3 pseudowires
over IPv4 or IPv6 from one 100GbE MAC on a 128-bit bus, checks each session's sequence numbers, cuts the DOCSIS
burst segments out of the payload, matches every burst with its channel's grant from the MAP link, and hands the
bursts to reassembly in grant order, reporting grants whose bursts never came. It is a flat ASAP7 block at a
1.0 GHz core clock with 64 upstream channels, eighteen SRAM macros and settings and counters behind AHB-Lite,
to be signed off in functional, scan shift and at-speed capture modes.

<img src="doc/layout.png" width="330" alt="placed layout">

The picture is the placed design of the flow run in the table below: the FIFO register files west in the middle band, the
session contexts north-west, the burst buffer north-east and the grant banks south-east.

## Targets and results

Layout figures are from flow run final03 on the RTL and scripts of commit cd36639 (`make gds`, then the flow's
own report and `make check-clocks` on the routed database, slow corner SS 0.63 V 100 C and fast corner FF, 5% OCV,
locked uncertainty). The sign-off figures come from run full04 of the sign-off command on that routed database
at commit 82c70b0, which ended in SIGNOFF PASS (runs/signoff02.rst). The RTL of all these runs is the frozen RTL
below.

| Target | Specification | Measured | State |
|---|---|---|---|
| core_clk setup | 1.0 GHz at SS | +69.9 ps sign-off, +50.6 ps flow report | met |
| mac_clk, hclk, ts_clk setup | 781.25 MHz, 250 MHz, 10.24 MHz | +493.6, +1,530.5, +60,360.8 ps flow report | met |
| Hold at FF | 10 ps uncertainty | sign-off +11.1 ps func, +12.7 ps shift, +7.0 ps capture | met |
| Insertion delay | 350 ps on core_clk and mac_clk, OCC included | 292.0 ps and 230.5 ps at SS (check-clocks) | met |
| Skew | 80 ps per domain | 39.8 ps core_clk, 6.3 ps mac_clk at SS (check-clocks) | met |
| Port budgets, exceptions | MAC 560 ps, MAP 400 ps, reassembly 500/450 ps, AHB 2.0 ns, timestamp 35% | slack 54 of 54 items, clocks, sdc, constrained and exceptions passed; port skew at most 6.1 ps | met |
| Starting utilization, aspect | 56%, 1.0 to 1.2 | 56.1% at global placement, core 205.2 x 225.72 um (1.10) | met |
| SLVT share | at most 28% of cells | 3.6% of 82,824 routed cells (check-vt) | met |
| Size | about 48,000 cells | 67,279 synthesized (14,967 registers) | 40% over the plan, see runs/sizing.rst |
| SRAMs | 18 | 18 (4 context, 8 grant, 4 buffer, 2 FIFO) | met |
| Static IR drop | 3% per rail | 1.92% VDD, 1.98% VSS, estimate (SRAM powers from the specification) | met |
| Routing, DRC, LVS | clean, M1 to M7 for signals | 0 router violations, 0 DRC markers judged, LVS passed | met |
| Throughput | 4 cycles a packet, 128 bits a cycle | 4.000 and 128.00 (bench run throughput) | met |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 8 of 8 runs on RTL and both netlists; 98.5% lines, 98.4% branches; 28 of 30 and 19 of 20 mutants | met |
| OCC pulses (requirement 8) | two functional pulses a capture window | 16 of 16 windows for each OCC (check-occ, RTL) | met on RTL |
| Scan chains (requirement 9) | one domain a chain, lengths within 10% | 12 chains: core 1,718 each, mac 541/542, hclk 87, ts 35; every chain shifts clean on the final netlist | met |

## State

The sign-off command passes: run full04 on the routed database of final03 ended in SIGNOFF PASS with 28 checks
passed and none open. The block is still not signed off by the project's own rule, because `make signoff` has not
run from a clean checkout and one of its own checks, the four-state bench on the final netlist, fails (below).

The RTL is frozen at the RTL of commit 7e5bd78, which the whole sign-off judged. A later change to rtl/ needs a
reason from a report, a review row or a failing test, named in its commit message. The testbench, constraints and
scripts may still change.

Closed: the specification and interface (doc/), the review table, both protocol models (`make model`), the
full-size RTL, the testbench with its reference model, mutants and coverage in the landing checks, the
three-mode constraints, the flow to GDS with the hand-off views, and the own checks (OCC, chains, scan shift,
X-propagation, clocks, SLVT share), each seen to fail on its bad input.

Open:
- The four-state bench on the final netlist (`make bench-sim-gate`) passes 5 of 8 runs. In the other three the
  core leaves reset before the timestamp reset has crossed, and an unknown from that reset's synchronizer reaches
  the correlator's scan pointer (doc/verification.rst, Not checked). The two-state netlist runs pass.
- The cell count is well over the planned 48,000, and CHANNELS stays at 64 (runs/sizing.rst).
- Two lower grant banks exceed the plan's 110 um wire allowance to the bank-data register (review row R16).
- `make signoff` has not yet run from a clean checkout. The whole sign-off judged the database that `make gds`
  built on cd36639. The RTL and the layout scripts have not changed since.

signoff/pending lists the open items of the sign-off with their figures. The landing checks took 17 minutes on
a clean clone of commit 82c70b0 (8 passed, 0 failed).

## Use

The test command is `make ci` (what `.ci/run` calls on every landing): the sign-off's lock, design, bench,
mutants, coverage and goals checks, the flow through global placement with its constraint, macro, supply and floorplan
checks and the equivalence of the placed netlist, the early sign-off check on the placed DEF, and the chain,
X-propagation and OCC checks, each with its bad input.

| Command | What it does |
|---|---|
| `make ci` | landing checks |
| `make bench` | every testbench run in Verilator |
| `make bench-sim`, `make bench-sim-gate` | every run in the four-state simulator, on the RTL and on the final netlist |
| `make model` | both protocol models (needs rumur) |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | clock tree, repair, routing, fill and GDS |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF and the three SDCs in build/handoff/ |
| `make signoff` | rebuild to GDS, then the whole sign-off and the own checks |
| `make check-occ`, `check-chains`, `check-scan`, `check-xprop`, `check-clocks`, `check-vt` | the own checks |

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform
in `$FLOW_HOME`, OpenROAD, Verilator and the team's synthesis, place-and-route, simulation and equivalence
tools, named with their versions in tools/README.rst.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | the Verilog of `belel_urx`, one module a file |
| tb/ | the testbench, its reference model and the macro models for simulation |
| model/ | the protocol models |
| constraints/ | SDC for the func, shift and capture modes |
| flow/ | floorplan, power grid, scan and placement scripts |
| tools/ | everything specific to the team's tools |
| checks/ | own checks that the sign-off does not make |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, review table, unit notes |
| runs/ | the run table and the records of runs that decided something |
| tests/ | unit benches and the project's own test inputs |
