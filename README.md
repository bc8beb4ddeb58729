# Belel-URX

Belel-URX is one slice of the upstream receive path of a remote-PHY cable core chip. It takes L2TPv3 pseudowires
over IPv4 or IPv6 from one 100GbE MAC on a 128-bit bus, checks each session's sequence numbers, cuts the DOCSIS
burst segments out of the payload, matches every burst with its channel's grant from the MAP link, and hands the
bursts to reassembly in grant order, reporting grants whose bursts never came. It is a flat ASAP7 block at a
1.0 GHz core clock with settings and counters behind AHB-Lite, signed off in functional, scan shift and at-speed
capture modes. It comes in two levels from the same RTL and scripts: `belel_urx` with 48 upstream channels and 16
SRAM macros (release 1.0), and `belel_urx_c64` with 64 channels and 18 SRAMs, whose eight slices serve the chip
plan's 512 channels (release 1.1). `belel_urx_c64_eco` (release 1.2) is the 64-channel level with a functional
ECO on its signed-off database that frees stray early entries when the missing scan retires their channel's
grants; it is the level that the chip takes.

<img src="doc/layout_c64.png" width="330" alt="routed layout of belel_urx_c64">

The picture is the routed layout of `belel_urx_c64` (run c64final01, the same DEF as its sign-off run c64full01;
the ECO level adds 194 cells to it in place and looks the same at this scale),
with its M3 and M4 wires over the cells: the FIFO register files west in the middle band, the session contexts
north-west, the burst buffer north-east and the eight grant banks south-east. `make LEVEL=belel_urx_c64
doc-picture` writes it.

## Targets and results

The 48-channel figures come from run full07, `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit
7ed4474 (runs/signoff04.rst). The define that now chooses the channel count left that level's netlist and routed
DEF unchanged, byte for byte (run r48, runs/c64final01.rst). The 64-channel figures come from run c64full01,
`make signoff LEVEL=belel_urx_c64 SIGNOFF_ARGS=--record` on a clean checkout of commit be8df2a
(runs/signoff05.rst), and from the own checks of run c64final01 on the same layout. The ECO level's figures come
from run ecofull01, `make signoff LEVEL=belel_urx_c64_eco SIGNOFF_ARGS=--record` on a clean checkout of commit
b9720e0, and its release run ecorelease01 (runs/signoff06.rst, runs/eco01.rst). Slow corner SS 0.63 V 100 C,
fast corner FF, 5% OCV, the locked uncertainty.

| Target | Specification | belel_urx, 48 channels | belel_urx_c64, 64 channels | belel_urx_c64_eco | State |
|---|---|---|---|---|---|
| core_clk setup | 1.0 GHz at SS | +47.5 ps | +65.5 ps | +65.5 ps | met |
| Hold at FF, func / shift / capture | 10 ps uncertainty | +4.5 / +4.5 / +4.5 ps | +10.9 / +10.9 / +7.0 ps | +7.4 / +7.4 / +7.0 ps | met |
| Insertion delay, core_clk / mac_clk | 350 ps, OCC included | 300.4 / 223.0 ps | 302.1 / 242.6 ps | 302.1 / 242.6 ps | met |
| Skew, core_clk / mac_clk | 80 ps per domain | 40.9 / 3.5 ps | 44.2 / 13.5 ps | 44.1 / 13.5 ps | met |
| Port budgets, exceptions | MAC 560 ps, MAP 400 ps, reassembly 500/450 ps, AHB 2.0 ns, timestamp 35% | 54 of 54 slack items, port register skew at most 8.4 ps | 54 of 54, at most 12.2 ps | 54 of 54 | met |
| Starting utilization, aspect | 56%, 1.0 to 1.2 | 56.4%, 1.18 | 55.9%, 1.09 | as belel_urx_c64 | met |
| Die (outline goal) | at most 45,100 / 48,700 um2 | 45,092 um2 | 48,694.9 um2 | 48,694.9 um2 | met |
| SLVT share | at most 28% of cells | 1.7% of 81,027 routed cells | 4.2% of 85,518 | 4.2% of 85,712 | met |
| Size | about 48,000 cells at 64 channels (requirements' estimate) | 65,893 cells | 68,475 cells, 43% over the estimate | 69,031 cells resynthesized; the layout adds 194 cells | measured, see runs/sizing.rst |
| SRAMs | 18 at 64 channels | 16 | 18 | 18 | met at 64 channels |
| Static IR drop, VDD / VSS | 3% per rail | 1.93 / 2.00%, estimate | 1.92 / 1.98%, estimate | 1.98% worst rail, estimate | met |
| Power on the workload run | no target | 105.6 mW, estimate | 115.1 mW, estimate | 115.2 mW, estimate | measured |
| Routing, DRC, LVS | clean, signals on M1 to M7 | 0 router markers, 0 DRC markers judged, LVS passed | the same | the same | met |
| Throughput | 4 cycles a packet, 128 bits a cycle | 4.000 and 128.00 | 4.000 and 128.00 | 4.000 and 128.00 | met |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 8 of 8 runs on RTL and both netlists; 98.67% / 98.55%; 28 of 30 and 19 of 20 (29 of 30 in the release run) | 8 of 8 runs on RTL and both netlists; 98.67% / 98.55%; 29 of 30 and 19 of 20 | 10 of 10 runs on RTL and both netlists; 98.69% / 98.56%; 28 of 30 and 19 of 20 | met |
| OCC pulses (requirement 8) | two functional pulses a capture window | 16 of 16 windows for each OCC on the RTL; 12 of 12 at both OCC outputs and 18 flops of the final netlist | 12 of 12 at both OCC outputs and 19 flops of the final netlist | 12 of 12 at 21 pins of the final netlist | met |
| Scan chains (requirement 9) | one domain a chain, lengths within 10% | core 8 x 1,700, mac 541/542, hclk 87, ts 35 | core 8 x 1,744, the rest the same | core 7 x 1,744 and 1 x 1,777 (1.9%), the rest the same | met |
| Grant bank read paths | the look-ahead gathers from every bank | six banks, least +401.8 ps at SS | eight banks, least +404.0 ps at SS (bank 7, 134.8 um) | not measured again; no cell moved (frozen placement) | met |
| ECO bounds | cells added at most 220, removed 0, nets rerouted at most 450; frozen ports, pins, outline, placement, clock tree | - | - | 194, 0, 351; frozen 7 of 7, equivalence with the patched RTL | met |
| Hand-off views | GDS, abstract, three-mode SDC, Liberty, SPEF, SRAM power estimates | read back within 8.0 ps of the sign-off | within 5.7 ps | within 5.7 ps | met |

## State

`belel_urx_c64_eco` is release 1.2, signed off by run ecofull01: a whole `make signoff
LEVEL=belel_urx_c64_eco SIGNOFF_ARGS=--record` on a clean checkout of commit b9720e0 (134 minutes, base rebuilt
included) ended in SIGNOFF PASS with 29 checks passed, the lock, the goals (the locked three and the ECO's bounds)
and the frozen table among them, and every own check and bad input passed, the hand-off views read back within
5.7 ps. It rebuilt the release 1.1 database with the DEF checksum of c64full01 before the ECO. The release run ecorelease01 (`signoff run signoff/belel_urx_c64_eco.toml --release` on ecofull01's build at commit 5496b3c, 97 minutes) ended in SIGNOFF PASS with 30 checks passed, the record check among them (17 of 17 figures within 2% of runs/signoff.csv).

`belel_urx` is release 1.0 (doc/release.rst), signed off by the project's rule: run full07 and the release run
release01 ended in SIGNOFF PASS with every own check passed. `belel_urx_c64` is release 1.1. Its run c64full01
ended in SIGNOFF PASS with 28 checks passed, the lock and the three goals of its locked limits among them, and
every own check passed but one: the four-state bench on the final netlist failed on a warning summary that the
testbench's reference model drew from the simulator after BENCH PASS. Commit ab05a22 rewrote those loops. On
c64full01's build at that commit, the release run c64release01 (`signoff run signoff/belel_urx_c64.toml
--release`, 92 minutes) ended in SIGNOFF PASS with 29 checks passed, the record check among them (17 of 17
figures within 2% of runs/signoff.csv), and run c64own01 passed all 18 own checks and their bad inputs (13
minutes). So the sign-off command and every own check pass at one commit on one build, but in two runs, not in
one `make signoff`, which was not repeated at ab05a22. signoff/pending is empty. Power and IR drop are estimates, because the SRAM views are typical
only.

Closed: the specification and interface (doc/), the review table, both protocol models (`make model`), the
full-size RTL, the testbench with its reference model, which counts the buffer's slots as the interface states
(seeds 1 to 100 of every run pass at both channel counts, runs/bench02.rst), mutants and coverage in the landing
checks, the three-mode constraints, the flow to GDS with hold repaired in every mode, the hand-off views with their
own check, the four-state bench on the final netlist, and the own checks (OCC on the RTL and on the netlist,
chains, scan shift, X-propagation, clocks, SLVT share, hand-off views), each seen to fail on its bad input. The
channel count of the chip plan is met by `belel_urx_c64`.

Open:
- In `belel_urx` and `belel_urx_c64`, which keep the released behaviour, a stray segment on a channel that keeps
  getting grants but is never taken into work again holds its entry (review row E3, fixed in `belel_urx_c64_eco`).
  A grant appended after its burst's first segment has no guarantee (row E4).
- In `belel_urx_c64_eco` a search of the channel in work waits while the late pass serves the scan's request of
  another channel (at most 65 cycles, usually nine), and a missing descriptor can come up to 132 cycles later
  for each grant that the scan retires in a round. The ECO's worst hold at FF is +7.4 ps, on a scan link between
  two of its flops. A channel in work with an early entry falls behind line rate on long frames of small bursts,
  since each retirement costs a table search: nine back-to-back 9,216-byte frames overflowed the MAC FIFO on the
  released and the patched RTL alike (an experiment, not a bench run).
- The ECO level's mutant draw had a survivor that release 1.1's draws killed: urx_grant_store.v:101, fetch_want
  stuck at 1 in the scan's acknowledge, which only slows the scan. No better test was written yet. A likely cause,
  not verified, is that the reference model now accepts LATE and the idle status within bounds while an entry
  that a new oldest grant passed on a channel out of work is still to be settled.
- `make signoff` and `make signoff LEVEL=belel_urx_c64` were not run again. The released levels' routed DEFs were
  rebuilt with this work's make files and are the files of full07 (run r48) and c64full01 (checked by every ECO
  build).
- The worst hold at FF of `belel_urx` is +4.5 ps in every mode, on an SRAM write-data pin, because the flow's last
  hold repair works on the estimated wires of global routing. A hold repair on the routed database would raise it.
- The top-level bench does not step a MAP append across the expiry cycle by cycle, nor aim at the look-ahead
  return in a retirement's cycle; the models and the unit bench cover both (review rows P9 and P11). No run
  drops an early burst for a full buffer and then sends its later segment once its grant is the oldest. Where the
  buffer's fill cannot be told from the ports, the bench checks a segment by its burst's outcome only.
- In capture mode the netlist is simulated for its clock pulses only, not for captured data. Ten branch arms are
  unreached (doc/verification.rst). The hand-off SPEF is one extraction under both corner names, since the kit
  has one rule set.
- The block has no functional clock gating, which leaves at most about a fifth of the power (Belel-URX
  specification, Open points).

The figures of this README are those of the runs named above; the commits after be8df2a change the testbench's
reference model (commit ab05a22), documents and records, not the inputs of the 64-channel flow, and those after
b9720e0 add the ECO report target, documents and records. The landing checks took 14.3 minutes on a clean clone
of commit 719c5fa (13 passed, 0 failed), beside the sign-off run ecofull01. They now run in three lanes side by
side (scripts/run_steps.sh): the 48-channel sign-off checks with mutants and coverage (576 s) and the RTL checks;
the 48-channel flow to global placement (240 s), its early check (578 s) and the netlist checks; and the
64-channel and ECO design and bench checks (115 s each) and the 64-channel early check (456 s). Before, the same
steps ran one after another for 22.4 minutes; the ECO level's checks added about two minutes.

## Use

The test command is `make ci` (what `.ci/run` calls on every landing): the sign-off's lock, design, bench,
mutants and coverage checks at 48 channels, its lock, design and bench checks at 64 (mutants and coverage
read the same RTL and bench, and a second draw would double the landing time) and on the ECO level's patched
copy, the flow through global placement
of `belel_urx` with its constraint, macro, supply and floorplan checks and the equivalence of the placed netlist,
the early sign-off check on its placed DEF and on the synthesized netlist of `belel_urx_c64`, and the chain,
X-propagation and OCC checks (the OCC on the RTL and on the placed netlist), each with its bad input.

Every target below builds and judges `belel_urx` in build/. With `LEVEL=belel_urx_c64` it builds and judges the
64-channel level in build/c64/ instead, whose design description (designs/belel_urx_c64.json) defines
URX_CHANNELS as 64 for the bench, synthesis, equivalence and the flow. With `LEVEL=belel_urx_c64_eco` it copies
rtl/ and tb/ to build/c64_eco/src/, applies eco/late_pass.patch there, rebuilds the routed `belel_urx_c64` in
build/c64/, checks its DEF against eco/base_def.md5, and applies the ECO stages of flow/eco.mk in build/c64_eco/
(`make LEVEL=belel_urx_c64_eco eco-report` prints the patch's timing).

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
| `make check-occ`, `check-occ-gate`, `check-chains`, `check-scan`, `check-xprop`, `check-clocks`, `check-vt`, `check-handoff` | the own checks |

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform
in `$FLOW_HOME`, OpenROAD, OpenSTA (`sta`, for the hand-off check), Verilator and the team's synthesis, place-and-route, simulation and equivalence
tools, named with their versions in tools/README.rst.

## Layout of the repository

| Folder | Content |
|---|---|---|
| rtl/ | the Verilog of `belel_urx`, one module a file |
| designs/ | the design descriptions of the 64-channel level and its ECO (design.json is that of `belel_urx`) |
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
