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

Release 1.0 is commit 8305ca4. Its figures come from run full07, `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of commit 7ed4474 beside the working checkout (synthesis, the flow to GDS, the whole sign-off, the
hand-off views and every own check, runs/signoff04.rst), whose routed DEF is the same file as that of flow run
final05 (runs/final05.rst), and from the release run release01 of the sign-off on that build. Commits after
7ed4474 change the testbench, the landing-check list, documents and records, not the inputs of the flow. Slow
corner SS 0.63 V 100 C, fast corner FF, 5% OCV, the locked uncertainty. Every figure below is run full07's
unless another run is named.

| Target | Specification | Measured | State |
|---|---|---|---|
| core_clk setup | 1.0 GHz at SS | +47.5 ps sign-off, +39.4 ps flow report (final05) | met |
| mac_clk, hclk, ts_clk setup | 781.25 MHz, 250 MHz, 10.24 MHz | +516.5, +1,549.5, +60,350.2 ps flow report (final05) | met |
| Hold at FF, every mode | 10 ps uncertainty | +4.5 ps in func, shift and capture (u_map/word[21] into grant bank 0's write data, an SRAM pin with a typical-only view) | met |
| Insertion delay | 350 ps on core_clk and mac_clk, OCC included | 300.4 ps and 223.0 ps at SS (check-clocks, final05) | met |
| Skew | 80 ps per domain | 40.9 ps core_clk, 3.5 ps mac_clk at SS (check-clocks, final05) | met |
| Port budgets, exceptions | MAC 560 ps, MAP 400 ps, reassembly 500/450 ps, AHB 2.0 ns, timestamp 35% | slack 54 of 54 items, clocks, sdc, constrained and exceptions passed; port register skew at most 8.4 ps | met |
| Starting utilization, aspect | 56%, 1.0 to 1.2 | 56.4% at global placement, core 191.7 x 225.72 um (1.18) (check-floorplan, final05) | met |
| Die | at most 45,100 um2 (outline goal) | 45,092 um2 (196.02 x 230.04 um) | met |
| SLVT share | at most 28% of cells | 1.7% of 81,027 routed cells (check-vt) | met |
| Size | about 65,000 cells at 48 channels (first estimate 48,000) | 65,877 synthesized (14,823 registers) | met, see runs/sizing.rst |
| SRAMs | 18 at 64 channels, six to ten grant banks | 16 (4 context, 6 grant, 4 buffer, 2 FIFO) | met at 48 channels |
| Static IR drop | 3% per rail | 1.93% VDD, 2.00% VSS, estimate (SRAM power from their views and the specification's figures) | met |
| Power | no target | 105.6 mW on the workload run at SS, estimate (SRAMs) | measured |
| Routing, DRC, LVS | clean, M1 to M7 for signals | 0 router markers, 0 DRC markers judged, LVS passed | met |
| Throughput | 4 cycles a packet, 128 bits a cycle | 4.000 and 128.00 (bench run throughput) | met |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 8 of 8 runs on RTL and on both netlists; 98.67% lines, 98.55% branches; 28 of 30 and 19 of 20 mutants (29 of 30 with the testbench of the release) | met |
| OCC pulses (requirement 8) | two functional pulses a capture window | 16 of 16 windows for each OCC (check-occ, RTL); 12 of 12 windows at both OCC outputs and 18 flops of the final netlist (check-occ-gate) | met |
| Scan chains (requirement 9) | one domain a chain, lengths within 10% | 12 chains: core 1,700, mac 541/542, hclk 87, ts 35; every chain shifts clean on the final netlist | met |
| Hand-off views | GDS, abstract, three-mode SDC, Liberty, SPEF, SRAM power estimates | built by make handoff; read back within 8.0 ps of the sign-off in every mode and corner (check-handoff) | met |

## State

Run full07 of `make signoff` from a clean checkout ended in SIGNOFF PASS with 28 checks passed, the lock and the
goals among them, and every own check passed, so the block is signed off by the project's rule at commit
7ed4474. signoff/pending is empty. Power and IR drop are estimates, because the SRAM views are typical only.
The release run release01, `signoff run signoff/belel_urx.toml --release` without --record on that build at
commit 8305ca4 (97 minutes), ended in SIGNOFF PASS with 29 checks passed, the record check among them (17 of 17
figures within 2% of runs/signoff.csv), and the release bars met; with the release testbench it caught 29 of 30
and 19 of 20 mutants. This is release 1.0, and doc/release.rst is its note.

CHANNELS is 48, the channel count whose synthesis comes nearest the first size estimate of 48,000 cells
(runs/sizing.rst). The plan is now about 65,000 cells at 48 channels. The chip plan has 64 channels a slice, so
eight slices of this block serve 384, and the integration notes say so.

The RTL changed after its freeze for three reasons, each named in its commit: the channel count, the timestamp
reset (review row R17), and early-burst entries of channels without grants, which were never freed (review rows
E1 and E2). A later change to rtl/ needs a reason from a report, a review row or a failing test.

Closed: the specification and interface (doc/), the review table, both protocol models (`make model`, the loops
model now following the pipeline as built), the full-size RTL, the testbench with its reference model, mutants
and coverage in the landing checks, the three-mode constraints, the flow to GDS with hold repaired in every mode,
the hand-off views with their own check, the four-state bench on the final netlist, and the own checks (OCC on
the RTL and on the netlist, chains, scan shift, X-propagation, clocks, SLVT share, hand-off views), each seen to
fail on its bad input. Review row R16 (grant bank 5 at 126.8 um from the look-ahead) is closed on its read
path's slack of +409.3 ps.

Open:
- A stray segment on a channel that keeps getting grants but is never taken into work again holds its entry
  (review row E3). A grant appended after its burst's first segment has no guarantee (row E4).
- The worst hold at FF is +4.5 ps in every mode, on an SRAM write-data pin, because the flow's last hold repair
  works on the estimated wires of global routing. A hold repair on the routed database would raise it.
- The workload run hangs at seed 27 because of the reference model's slot count (doc/verification.rst, Misses).
  The top-level bench does not step a MAP append across the expiry cycle by cycle, nor aim at the look-ahead
  return in a retirement's cycle; the models and the unit bench cover both (review rows P9 and P11).
- In capture mode the netlist is simulated for its clock pulses only, not for captured data. Ten branch arms are
  unreached (doc/verification.rst). The hand-off SPEF is one extraction under both corner names, since the kit
  has one rule set.
- The block has no functional clock gating, which leaves at most about a fifth of the power (Belel-URX
  specification, Open points).

The landing checks took 19 minutes on a clean clone of commit 8305ca4 (10 passed, 0 failed).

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
in `$FLOW_HOME`, OpenROAD, OpenSTA (`sta`, for the hand-off check), Verilator and the team's synthesis, place-and-route, simulation and equivalence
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
