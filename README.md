# Belel-URX

Belel-URX is one slice of the upstream receive path of a remote-PHY cable core chip. It takes L2TPv3 pseudowires
over IPv4 or IPv6 from one 100GbE MAC on a 128-bit bus, checks each session's sequence numbers, cuts the DOCSIS
burst segments out of the payload, matches every burst with its channel's grant from the MAP link, and hands the
bursts to reassembly in grant order, reporting grants whose bursts never came. It is a flat ASAP7 block at a
1.0 GHz core clock with settings and counters behind AHB-Lite, signed off in functional, scan shift and at-speed
capture modes. It comes in levels from the same RTL and scripts: `belel_urx` with 48 upstream channels and 16
SRAM macros (release 1.0), and `belel_urx_c64` with 64 channels and 18 SRAMs, whose eight slices serve the chip
plan's 512 channels (release 1.1). `belel_urx_c64_eco` (release 1.2) is the 64-channel level with a functional
ECO on its signed-off database that frees stray early entries when the missing scan retires their channel's
grants. `belel_urx_c64_cg` (release 1.3) has the function of release 1.2 with clock gates in front of 62% of its
registers and every SRAM clock, laid out anew in release 1.2's outline and pins; it is the level that the chip
takes, at 61.0 mW on the workload where release 1.2 draws 115.2 mW.

<img src="doc/layout_c64_cg.png" width="330" alt="routed layout of belel_urx_c64_cg">

The picture is the routed layout of `belel_urx_c64_cg` (the DEF of its sign-off run cgfull01, the same as that
of run cg01), with its M3 and M4 wires over the cells: the FIFO register files west in the middle band, the
session contexts north-west, the burst buffer north-east and the eight grant banks south-east. `make
LEVEL=belel_urx_c64_cg doc-picture` writes it; doc/layout_c64.png shows release 1.1.

## Targets and results

The 48-channel figures come from run full07, `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit
7ed4474 (runs/signoff04.rst). The define that now chooses the channel count left that level's netlist and routed
DEF unchanged, byte for byte (run r48, runs/c64final01.rst). The 64-channel figures come from run c64full01,
`make signoff LEVEL=belel_urx_c64 SIGNOFF_ARGS=--record` on a clean checkout of commit be8df2a
(runs/signoff05.rst), and from the own checks of run c64final01 on the same layout. The ECO level's figures come
from run ecofull01, `make signoff LEVEL=belel_urx_c64_eco SIGNOFF_ARGS=--record` on a clean checkout of commit
b9720e0, and its release run ecorelease01 (runs/signoff06.rst, runs/eco01.rst). The clock-gated level's figures
come from run cgfull01, `make signoff LEVEL=belel_urx_c64_cg SIGNOFF_ARGS=--record` on a clean checkout of commit
646be7f, its release run cgrelease01 and the project's power report power02 on the same layout (runs/signoff07.rst,
runs/cg01.rst, runs/power02.rst); its insertion and skew count the FIFO write clocks, which the earlier columns
leave out. Slow corner SS 0.63 V 100 C, fast corner FF, 5% OCV, the locked uncertainty.

| Target | Specification | belel_urx, 48 channels | belel_urx_c64, 64 channels | belel_urx_c64_eco | belel_urx_c64_cg | State |
|---|---|---|---|---|---|---|
| core_clk setup | 1.0 GHz at SS | +47.5 ps | +65.5 ps | +65.5 ps | +60.8 ps | met |
| Hold at FF, func / shift / capture | 10 ps uncertainty | +4.5 / +4.5 / +4.5 ps | +10.9 / +10.9 / +7.0 ps | +7.4 / +7.4 / +7.0 ps | +7.3 / +10.6 / +1.7 ps | met |
| Insertion delay, core_clk / mac_clk | 350 ps, OCC included | 300.4 / 223.0 ps | 302.1 / 242.6 ps | 302.1 / 242.6 ps | 325.1 / 249.7 ps (251.5 ps at release 1.2 with the FIFO write clocks counted) | met |
| Skew, core_clk / mac_clk | 80 ps per domain | 40.9 / 3.5 ps | 44.2 / 13.5 ps | 44.1 / 13.5 ps | 56.1 / 32.4 ps (22.4 ps at release 1.2 counted so) | met |
| Port budgets, exceptions | MAC 560 ps, MAP 400 ps, reassembly 500/450 ps, AHB 2.0 ns, timestamp 35% | 54 of 54 slack items, port register skew at most 8.4 ps | 54 of 54, at most 12.2 ps | 54 of 54 | 54 of 54, at most 20.0 ps | met |
| Starting utilization, aspect | 56%, 1.0 to 1.2 | 56.4%, 1.18 | 55.9%, 1.09 | as belel_urx_c64 | 53.9%, 1.09 (release 1.2's outline) | met at 1.0 to 1.2; 53.9% open (signoff/pending) |
| Die (outline goal) | at most 45,100 / 48,700 um2 | 45,092 um2 | 48,694.9 um2 | 48,694.9 um2 | 48,694.9 um2 | met |
| SLVT share | at most 28% of cells | 1.7% of 81,027 routed cells | 4.2% of 85,518 | 4.2% of 85,712 | 5.0% of 70,653 | met |
| Size | about 48,000 cells at 64 channels (requirements' estimate) | 65,893 cells | 68,475 cells, 43% over the estimate | 69,031 cells resynthesized; the layout adds 194 cells | 52,606 cells synthesized, 70,653 routed | measured, see runs/sizing.rst |
| SRAMs | 18 at 64 channels | 16 | 18 | 18 | 18 | met at 64 channels |
| Static IR drop, VDD / VSS | 3% per rail | 1.93 / 2.00%, estimate | 1.92 / 1.98%, estimate | 1.98% worst rail, estimate | 1.31% worst rail, estimate | met |
| Power on the workload run | no target; at belel_urx_c64_cg at most 100 mW, standard cells at most 22.5 mW | 105.6 mW, estimate | 115.1 mW, estimate | 115.2 mW, estimate | 61.0 mW (goal at most 100), standard cells 19.0 mW (goal at most 22.5), estimates | met at belel_urx_c64_cg |
| Routing, DRC, LVS | clean, signals on M1 to M7 | 0 router markers, 0 DRC markers judged, LVS passed | the same | the same | the same | met |
| Throughput | 4 cycles a packet, 128 bits a cycle | 4.000 and 128.00 | 4.000 and 128.00 | 4.000 and 128.00 | 4.000 and 128.00 | met |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 8 of 8 runs on RTL and both netlists; 98.67% / 98.55%; 28 of 30 and 19 of 20 (29 of 30 in the release run) | 8 of 8 runs on RTL and both netlists; 98.67% / 98.55%; 29 of 30 and 19 of 20 | 10 of 10 runs on RTL and both netlists; 98.69% / 98.56%; 28 of 30 and 19 of 20 | 10 of 10 runs on RTL and both netlists; 98.69% / 98.56%; 26 of 30 and 19 of 20 | met |
| OCC pulses (requirement 8) | two functional pulses a capture window | 16 of 16 windows for each OCC on the RTL; 12 of 12 at both OCC outputs and 18 flops of the final netlist | 12 of 12 at both OCC outputs and 19 flops of the final netlist | 12 of 12 at 21 pins of the final netlist | 12 of 12 at 60 pins of the final netlist, 39 behind clock gates | met |
| Scan chains (requirement 9) | one domain a chain, lengths within 10% | core 8 x 1,700, mac 541/542, hclk 87, ts 35 | core 8 x 1,744, the rest the same | core 7 x 1,744 and 1 x 1,777 (1.9%), the rest the same | core 7 x 1,748 and 1 x 1,749, mac 541/542, hclk 87, ts 35 | met |
| Grant bank read paths | the look-ahead gathers from every bank | six banks, least +401.8 ps at SS | eight banks, least +404.0 ps at SS (bank 7, 134.8 um) | not measured again; no cell moved (frozen placement) | least +442.2 ps at SS (bank 4) | met |
| ECO bounds | cells added at most 220, removed 0, nets rerouted at most 450; frozen ports, pins, outline, placement, clock tree | - | - | 194, 0, 351; frozen 7 of 7, equivalence with the patched RTL | - (frozen ports, pins, pin order, outline: 4 of 4) | met |
| Hand-off views | GDS, abstract, three-mode SDC, Liberty, SPEF, SRAM power estimates | read back within 8.0 ps of the sign-off | within 5.7 ps | within 5.7 ps | within 5.9 ps, views rebuilt at commit 6097de0 | met |

## State

`belel_urx_c64_cg` is release 1.3, signed off by run cgfull01: a whole `make signoff LEVEL=belel_urx_c64_cg
SIGNOFF_ARGS=--record` on a clean checkout of commit 646be7f (101 minutes, release 1.2 rebuilt first for the
frozen table) ended in SIGNOFF PASS with 29 checks passed, the lock, the goals (the locked three and the block
power of at most 100 mW) and the frozen table among them. The release run cgrelease01 (`signoff run signoff/belel_urx_c64_cg.toml --release` on cgfull01's build at commit d5b2a42, 72 minutes) ended in SIGNOFF PASS with 30 checks passed, the record check among them (17 of 17 figures within 2% of runs/signoff.csv). It rebuilt release 1.1 and release 1.2
with the DEF checksums of c64full01 and ecofull01, and the same clone rebuilt the 48-channel level with the DEF of
full07, so the released levels build unchanged. Every own check and bad input of that run passed but two. The
floorplan check fails on the starting utilization, 53.9% in release 1.2's frozen outline against 54 to 58%
(signoff/pending). The hand-off check failed in shift, where the views' constraints counted the core and hclk
outputs from gated registers that the open timer leaves unclocked; commits d367b1c to 6097de0 write the gated level's shift constraints with the flow's shift analysis, and the views built again at 6097de0 on the same layout read back within 5.9 ps (24 of 24 figures, its bad input failing). The project's power report
gives 19.01 mW of standard cells on the workload against 28.35 mW for release 1.2, and 14.93 against 25.52 mW
at idle (runs power01 and power02).

`belel_urx_c64_eco` is release 1.2, signed off by runs ecofull01 and ecorelease01. `belel_urx` is release 1.0
and `belel_urx_c64` release 1.1 (doc/release.rst). Power and IR drop are estimates, because the SRAM views are
typical only.

Closed: the specification and interface (doc/), the review table with rows G1 to G4 of the clock gating, both
protocol models (`make model`), the full-size RTL, the testbench with its reference model (locked for release
1.3), mutants and coverage, the three-mode constraints, the flow to GDS with hold repaired in every mode, the
hand-off views with their own check, the four-state bench on the final netlist, the power report by group on the
workload and an idle run (`make power-report`), and the own checks (OCC on the RTL and on the netlist with gated
sinks, chains, scan shift with the gates open, X-propagation with the SRAM gates watched, the shift clocks of the
gated registers, clocks, SLVT share, hand-off views), each seen to fail on its bad input. The chip takes
`belel_urx_c64_cg`.

Open:
- The starting utilization of `belel_urx_c64_cg` is 53.9%, under the floorplan check's 54 to 58%, because
  release 1.2's outline is kept and the gated banks lost their hold multiplexers (signoff/pending).
- The register gates of `belel_urx_c64_cg` stand one stage below a leaf-level buffer and the tree balances the
  ungated registers to them, so the tree has one stage more than release 1.2's, not a gate in place of a leaf
  buffer as the plan meant (review row G2). core_clk insertion is 325.1 ps against 302.1 ps, and the SRAM
  branches take the latest sinks. The tries are in runs/cg01.rst.
- Its worst hold at FF is +1.7 ps in capture, on the AHB input ahb_addr[8] into u_ahb/address_q[6], against
  +7.0 ps at release 1.2 (runs/signoff07.rst).
- Its mutant draw has two survivors in the gating logic that no test can catch (a macro clocked on the falling
  edge, which only timing shows, and a FIFO read enable that the gate makes redundant), and survivor
  urx_grant_store.v:101 stands as before; the bench is locked for this release, so no better test was written.
  A run of long frames of small bursts with an early entry on the channel in work waits for the same reason.
- The netlist OCC check holds the counted gates' enables inside the cells, so it does not show that scan-loaded
  enables open the gates in capture. In capture mode the netlist is simulated for its clock pulses only.
- In `belel_urx` and `belel_urx_c64` row E3 stays open, and row E4 everywhere. The other open points of release
  1.2 stand (doc/release.rst).

The figures of this README are those of the runs named above. The commits after 646be7f add records, documents,
the power report and the hand-off constraints of the gated level's shift mode, not inputs of its layout.
The landing checks took 16.2 minutes on a clean clone of commit 6097de0 with an empty HOME (15 passed, 0
failed), beside the release run cgrelease01. They run in four lanes side by side (scripts/run_steps.sh): the
48-channel sign-off checks with mutants and coverage (670 s) and the RTL checks; the 48-channel flow to global
placement (275 s), its early check (659 s) and the netlist checks; the 64-channel and ECO design and bench checks
(153 and 142 s) and the 64-channel early check (488 s); and the gated level's lock, design and bench (152 s) and
its early check on its synthesized netlist (504 s).

## Use

The test command is `make ci` (what `.ci/run` calls on every landing): the sign-off's lock, design, bench,
mutants and coverage checks at 48 channels, its lock, design and bench checks at 64 (mutants and coverage
read the same RTL and bench, and a second draw would double the landing time) and on the ECO level's patched
copy and on the clock-gated level's, the flow through global placement
of `belel_urx` with its constraint, macro, supply and floorplan checks and the equivalence of the placed netlist,
the early sign-off check on its placed DEF and on the synthesized netlists of `belel_urx_c64` and
`belel_urx_c64_cg`, and the chain, X-propagation and OCC checks (the OCC on the RTL and on the placed netlist),
each with its bad input.

Every target below builds and judges `belel_urx` in build/. With `LEVEL=belel_urx_c64` it builds and judges the
64-channel level in build/c64/ instead, whose design description (designs/belel_urx_c64.json) defines
URX_CHANNELS as 64 for the bench, synthesis, equivalence and the flow. With `LEVEL=belel_urx_c64_eco` it copies
rtl/ and tb/ to build/c64_eco/src/, applies eco/late_pass.patch there, rebuilds the routed `belel_urx_c64` in
build/c64/, checks its DEF against eco/base_def.md5, and applies the ECO stages of flow/eco.mk in build/c64_eco/
(`make LEVEL=belel_urx_c64_eco eco-report` prints the patch's timing). With `LEVEL=belel_urx_c64_cg` it makes the
same patched copy in build/c64_cg/src/, defines URX_CLOCK_GATING, and builds the gated level from synthesis to
GDS in build/c64_cg/ with the settings of flow/config_cg.mk; its `make signoff` rebuilds release 1.2 first for
the frozen table and checks that DEF against signoff/belel_urx_c64_cg.start.md5.

| Command | What it does |
|---|---|---|
| `make ci` | landing checks |
| `make bench` | every testbench run in Verilator |
| `make bench-sim`, `make bench-sim-gate` | every run in the four-state simulator, on the RTL and on the final netlist |
| `make model` | both protocol models (needs rumur) |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | clock tree, repair, routing, fill and GDS |
| `make handoff` | GDS, LEF, netlist, SPEF, the three SDCs, Liberty for each mode and corner, and the power table in build/handoff/ (build/c64/handoff/) |
| `make signoff` | rebuild to GDS, then the whole sign-off and the own checks |
| `make check-occ`, `check-occ-gate`, `check-chains`, `check-scan`, `check-xprop`, `check-clocks`, `check-vt`, `check-handoff`, `check-shift-clocks` | the own checks |
| `make power-report` | power by group and unit on the workload and an idle run, from the final netlist |
| `make gating-report` | registers behind clock gates by unit |
| `make clocks-4_cts` | insertion and skew of the tree stage on estimated wires |

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform
in `$FLOW_HOME`, OpenROAD, OpenSTA (`sta`, for the hand-off check), Verilator and the team's synthesis, place-and-route, simulation and equivalence
tools, named with their versions in tools/README.rst.

## Layout of the repository

| Folder | Content |
|---|---|---|
| rtl/ | the Verilog of `belel_urx`, one module a file |
| designs/ | the design descriptions of the 64-channel level, its ECO and its clock-gated level (design.json is that of `belel_urx`) |
| eco/ | the ECO's patch of the RTL and bench, and the checksum of its base database |
| tb/ | the testbench, its reference model and the macro models for simulation |
| model/ | the protocol models |
| constraints/ | SDC for the func, shift and capture modes |
| flow/ | floorplan, power grid, scan and placement scripts |
| tools/ | everything specific to the team's tools |
| checks/ | own checks that the sign-off does not make |
| signoff/ | the sign-off configuration and locked limits of each level, and the pending list |
| doc/ | specification, interface, integration notes, review table, unit notes |
| runs/ | the run table and the records of runs that decided something |
| tests/ | unit benches and the project's own test inputs |
