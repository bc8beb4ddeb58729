# Belel-URX

Belel-URX is one slice of the upstream receive path of a remote-PHY cable core chip. It takes L2TPv3 pseudowires
over IPv4 or IPv6 from one 100GbE MAC on a 128-bit bus, checks each session's sequence numbers, cuts the DOCSIS
burst segments out of the payload, matches every burst with its channel's grant from the MAP link, and hands the
bursts to reassembly in grant order, reporting grants whose bursts never came. It is a flat ASAP7 block at a
1.0 GHz core clock with 48 upstream channels, sixteen SRAM macros and settings and counters behind AHB-Lite,
signed off in functional, scan shift and at-speed capture modes.

<img src="doc/layout.png" width="330" alt="routed layout">

The picture is the routed layout of run final05, with its M3 and M4 wires over the cells: the FIFO register files
west in the middle band, the session contexts north-west, the burst buffer north-east and the six grant banks
south-east.

## Targets and results

The figures come from `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit 59a244c (run full05:
synthesis, the flow to GDS, the whole sign-off and the own checks, runs/signoff03.rst) and from the own checks
run again on its database at commit 1eba5b5 (run full05b). Its routed DEF is the same file as that of flow run
final04 (runs/final04.rst), which gives the flow's own figures. Slow corner SS 0.63 V
100 C, fast corner FF, 5% OCV, the locked uncertainty.

| Target | Specification | Measured | State |
|---|---|---|---|
| core_clk setup | 1.0 GHz at SS | +43.3 ps sign-off, +37.7 ps flow report | met |
| mac_clk, hclk, ts_clk setup | 781.25 MHz, 250 MHz, 10.24 MHz | +507.4, +1,512.1, +60,363.8 ps flow report | met |
| Hold at FF | 10 ps uncertainty | sign-off +8.6 ps func, +9.0 ps shift, +1.1 ps capture | met |
| Insertion delay | 350 ps on core_clk and mac_clk, OCC included | 276.9 ps and 221.0 ps at SS (check-clocks) | met |
| Skew | 80 ps per domain | 28.8 ps core_clk, 4.8 ps mac_clk at SS (check-clocks) | met |
| Port budgets, exceptions | MAC 560 ps, MAP 400 ps, reassembly 500/450 ps, AHB 2.0 ns, timestamp 35% | slack 54 of 54 items, clocks, sdc, constrained and exceptions passed; port register skew at most 6.5 ps | met |
| Starting utilization, aspect | 56%, 1.0 to 1.2 | 56.0% at global placement, core 191.7 x 225.72 um (1.18) | met |
| SLVT share | at most 28% of cells | 2.3% of 79,579 routed cells (check-vt) | met |
| Size | about 65,000 cells at 48 channels (first estimate 48,000) | 64,801 synthesized (14,616 registers) at 48 channels | met, see runs/sizing.rst |
| SRAMs | 18 at 64 channels, six to ten grant banks | 16 (4 context, 6 grant, 4 buffer, 2 FIFO) | met at 48 channels |
| Static IR drop | 3% per rail | 1.93% VDD, 1.99% VSS, estimate (SRAM powers from the specification) | met |
| Routing, DRC, LVS | clean, M1 to M7 for signals | 0 router markers, 0 DRC markers judged, LVS passed | met |
| Throughput | 4 cycles a packet, 128 bits a cycle | 4.000 and 128.00 (bench run throughput) | met |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 8 of 8 runs on RTL (Verilator and the four-state simulator) and on both netlists; 98.7% lines, 98.5% branches; 29 of 30 and 19 of 20 mutants | met |
| OCC pulses (requirement 8) | two functional pulses a capture window | 16 of 16 windows for each OCC (check-occ, RTL); 12 of 12 windows at both OCC outputs and 18 flops of the final netlist (check-occ-gate) | met |
| Scan chains (requirement 9) | one domain a chain, lengths within 10% | 12 chains: core 1,674 or 1,675, mac 541/542, hclk 87, ts 35; every chain shifts clean on the final netlist | met |

## State

Run full05 of `make signoff` from a clean checkout ended in SIGNOFF PASS with 27 checks passed at the RTL of
commit 787d20e. Two of its own checks, the bad inputs of the chain and scan checks, failed in their generators
before judging anything, because the repair had put inverters on three scan inputs. With the generators fixed
(commit 1eba5b5), every own check passed on the same database (run full05b, runs/signoff03.rst). A second
whole `make signoff` on a clean checkout of 1eba5b5 (run full06, 113 minutes) rebuilt the same routed DEF, ended
in SIGNOFF PASS with the same figures, and passed every own check, so the block is signed off by the project's
rule at that commit. Power and IR drop are estimates, because the SRAM views are typical only.

CHANNELS is 48, the channel count whose synthesis comes nearest the first size estimate of 48,000 cells
(runs/sizing.rst). The plan is now about 65,000 cells at 48 channels. The
chip plan has 64 channels a slice, so eight slices of this block serve 384, and the integration notes say so.

The RTL is frozen at the RTL of commit 787d20e, which the whole sign-off judged. It changed after the first
freeze (7e5bd78) for two reasons: the channel count, and the timestamp reset, which the four-state bench on the
final netlist showed unknown in the core (review row R17). A later change to rtl/ needs a reason from a report,
a review row or a failing test, named in its commit message.

Closed: the specification and interface (doc/), the review table, both protocol models (`make model`), the
full-size RTL, the testbench with its reference model, mutants and coverage in the landing checks, the
three-mode constraints, the flow to GDS with the hand-off views, the four-state bench on the final netlist, and
the own checks (OCC on the RTL and on the netlist, chains, scan shift, X-propagation, clocks, SLVT share), each
seen to fail on its bad input.

Open:
- Grant bank 5 is 110.1 um of wire from the look-ahead registers, 0.1 um over the plan's allowance (review row
  R16). Its path has slack.
- The worst hold slack, +1.1 ps in capture mode at the fast corner from ts_value[31], leaves almost nothing,
  because the flow repairs hold in functional mode only.
- Early entries of a channel with an empty grant queue are held until its next append. The loops model differs
  from the RTL in the context-access policy and the look-ahead depth. In capture mode the netlist is simulated
  for its clock pulses only, not for captured data. Ten branch arms are unreached (doc/verification.rst).

signoff/pending lists the open items of the sign-off with their figures. The landing checks took 17 minutes on
a clean clone of commit 8f97835 (10 passed, 0 failed).

## Use

The test command is `make ci` (what `.ci/run` calls on every landing): the sign-off's lock, design, bench,
mutants and coverage checks, the flow through global placement with its constraint, macro, supply and floorplan
checks and the equivalence of the placed netlist, the early sign-off check on the placed DEF, and the chain,
X-propagation and OCC checks (the OCC on the RTL and on the placed netlist), each with its bad input.

| Command | What it does |
|---|---|
| `make ci` | landing checks |
| `make bench` | every testbench run in Verilator |
| `make bench-sim`, `make bench-sim-gate` | every run in the four-state simulator, on the RTL and on the final netlist |
| `make model` | both protocol models (needs rumur) |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | clock tree, repair, routing, fill and GDS |
| `make handoff` | GDS, LEF, netlist, SPEF, the three SDCs, Liberty for each mode and corner, and the power table in build/handoff/ |
| `make signoff` | rebuild to GDS, then the whole sign-off and the own checks |
| `make check-occ`, `check-occ-gate`, `check-chains`, `check-scan`, `check-xprop`, `check-clocks`, `check-vt`, `check-handoff` | the own checks |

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
