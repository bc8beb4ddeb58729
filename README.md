# Belel-URX

Belel-URX is one slice of the upstream receive path of a remote-PHY cable core chip. It takes L2TPv3 pseudowires
over IPv4 or IPv6 from one 100GbE MAC on a 128-bit bus, checks each session's sequence numbers, cuts the DOCSIS
burst segments out of the payload, matches every burst with its channel's grant from the MAP link, and hands the
bursts to reassembly in grant order, reporting grants whose bursts never came. It is a flat ASAP7 block at a
1.0 GHz core clock with settings and counters behind AHB-Lite, signed off in functional, scan shift and at-speed
capture modes.

This tree builds two levels from the same RTL and scripts: `belel_urx_c64_cg`, release 1.5, with 64 upstream
channels, 18 SRAM macros and clock gates in front of most registers and every SRAM clock, whose eight slices serve
the chip plan's 512 channels and which the chip takes, and `belel_urx`, release 1.4, with 48 channels and 16
SRAMs, which stays offered. Release 1.4 repaired six faults of function and the shift-mode timing of the gated
registers and laid out both levels anew in the outline and pins that the chip already has. Release 1.5 lays out
`belel_urx_c64_cg` again with a mended clock tree, in which each SRAM gate has a clock buffer of its own, so that
every register and SRAM clock pin meets the 350 ps insertion delay (doc/release.rst). The earlier releases 1.1
(`belel_urx_c64`), 1.2 (`belel_urx_c64_eco`) and 1.3 (`belel_urx_c64_cg` as first released) are frozen and keep
the faults that release 1.4 repairs: the sublayer's S bit read from 0x80, an AHB write at hresetn's fall, a
context write at a core reset answered ERROR, 60-byte frames dropped, a held timestamp not flagged, and, in
release 1.1, strays that fill the early-burst table (review row E3). They build at commit a19f037, as does
release 1.0's layout of `belel_urx`, and the ECO scripts and patch of release 1.2 run there; those stay in flow/
and eco/ outside this build. Release 1.4's layout of `belel_urx_c64_cg` builds at commit 870a22b.

<img src="doc/layout_c64_cg.png" width="330" alt="routed layout of belel_urx_c64_cg">

The picture is the routed layout of `belel_urx_c64_cg` of release 1.5 (the DEF of its sign-off run cgfull03),
with its M3 and M4 wires over the cells: the FIFO register files west in the middle band, the session contexts
north-west, the burst buffer north-east and the eight grant banks south-east. `make LEVEL=belel_urx_c64_cg
doc-picture` writes it; doc/layout.png shows `belel_urx` of release 1.4.

## Targets and results

The figures of `belel_urx_c64_cg` come from run cgfull03, `make LEVEL=belel_urx_c64_cg signoff
SIGNOFF_ARGS=--record` on a clean clone of commit f2378a9 (runs/signoff09.rst), and its power report from run
power04 on that layout. Those of `belel_urx` come from run full08, `make signoff SIGNOFF_ARGS=--record` on a clean
clone of commit 870a22b (runs/signoff08.rst). Its routed DEF rebuilt at f2378a9 is the same byte for byte (run
r48d). The last column repeats release 1.4's figures of the gated level (run cgfull02) for comparison. Slow corner
SS 0.63 V 100 C, fast corner FF, 5% OCV, the locked uncertainty.

| Target | Specification | belel_urx, release 1.4 (full08) | belel_urx_c64_cg, release 1.5 (cgfull03) | belel_urx_c64_cg, release 1.4 (cgfull02) | State |
|---|---|---|---|---|---|
| core_clk setup | 1.0 GHz at SS | +39.6 ps | +43.9 ps | +49.9 ps | met |
| Hold at FF, func / shift / capture | 10 ps uncertainty | +10.6 / +11.4 / +10.6 ps | +8.6 / +8.6 / +8.2 ps | +12.2 / +12.5 / +6.4 ps | met |
| Clock pins unclocked in shift | none: every mode timed at both corners | 0 of about 14,881 | 0 of about 15,235 | 0 of about 15,235 | met |
| Insertion delay, core_clk / mac_clk | 350 ps, OCC included, at every register and SRAM clock pin | 285.7 / 239.0 ps (project's clock check) | 326.3 / 263.3 ps (project's clock check) | 355.4 / 268.9 ps | met |
| Skew, core_clk / mac_clk | 80 ps per domain | 35.7 / 18.3 ps | 41.8 / 33.9 ps | 70.2 / 40.4 ps | met |
| Port budgets, exceptions | MAC 560 ps, MAP 400 ps, reassembly 500/450 ps, AHB 2.0 ns, timestamp 35%, test ports 3.0 ns | 54 of 54 slack items, port register skew at most 5.7 ps | 54 of 54, at most 9.0 ps | 54 of 54, at most 16.4 ps | met |
| Starting utilization, aspect | 56%, 1.0 to 1.2 | 56.6%, 1.177 | 53.9%, 1.089 (release 1.2's outline) | 53.9%, 1.089 | met at 48 channels; 53.9% open (signoff/pending) |
| Die, pins, outline | at most 45,100 / 48,700 um2; the views of the release that the chip has swap in place | 45,092 um2; ports, pins, pin order and outline of release 1.0 (frozen 4 of 4) | 48,694.9 um2; those of releases 1.2 to 1.4 (frozen 4 of 4) | 48,694.9 um2, frozen 4 of 4 | met |
| SLVT share | at most 28% of cells | 1.5% of 81,766 routed cells | 3.6% of 71,699 | 3.4% of 72,128 | met |
| Size | about 48,000 cells at 64 channels (requirements' estimate) | 66,510 cells synthesized, 81,766 routed | 53,175 cells synthesized, 71,699 routed | 53,175 synthesized, 72,128 routed | measured, see runs/sizing.rst |
| SRAMs | 18 at 64 channels | 16 | 18 | 18 | met at 64 channels |
| Static IR drop, worst rail | 3% per rail | 1.98% (VSS), estimate | 1.27% (VSS), estimate | 1.24%, estimate | met |
| Power on the workload run | at belel_urx_c64_cg at most 100 mW, standard cells at most 22.5 mW | 105.2 mW, estimate | 60.6 mW (goal at most 100), standard cells 19.32 mW (run power04), estimates | 60.5 mW, standard cells 19.24 mW | met at belel_urx_c64_cg |
| Routing, DRC, LVS | clean, signals on M1 to M7 | 0 router markers, 0 DRC markers judged, LVS passed | the same | the same | met |
| Throughput | 4 cycles a packet, 128 bits a cycle | 4.000 and 128.00 | 4.000 and 128.00 | 4.000 and 128.00 | met |
| Repairs of release 1.4 | the six faults of doc/release.rst mended | a directed run for each passes, each failing on the RTL before its repair | the same | the same | met |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 16 of 16 runs on RTL and both netlists; 98.86% / 98.72%; 29 of 30 and 19 of 20 | 16 of 16 runs on RTL and both netlists; 98.70% / 98.57%; 26 of 30 and 19 of 20 | the same as cgfull03 | met |
| OCC pulses (requirement 8) | two functional pulses a capture window | 16 of 16 windows for each OCC on the RTL; 12 of 12 at 39 pins of the final netlist | 16 of 16 windows for each OCC on the RTL; 12 of 12 at 60 pins of the final netlist, 39 behind clock gates | the same | met |
| Scan chains (requirement 9) | one domain a chain, lengths within 10% | core 4 x 1,704 and 4 x 1,705, mac 541/542, hclk 91, ts 37 | core 4 x 1,748 and 4 x 1,749, mac 541/542, hclk 91, ts 37 | the same | met |
| Grant bank read paths | the look-ahead gathers from every bank | six banks, least +378.6 ps at SS (bank 5) | least +449.8 ps at SS (bank 5) | least +425.2 ps at SS (bank 4) | met |
| Hand-off views | GDS, abstract, three-mode SDC, Liberty, SPEF, SRAM power estimates | read back within 7.9 ps of the sign-off | within 6.7 ps | within 8.3 ps | met |

## State

`belel_urx_c64_cg` release 1.5 is signed off by run cgfull03, a whole `make LEVEL=belel_urx_c64_cg signoff
SIGNOFF_ARGS=--record` on a clean clone of commit f2378a9 (84 minutes of sign-off): SIGNOFF PASS with 29 checks
passed, the lock, the frozen table (ports, pins, pin order and outline of releases 1.2 to 1.4) and the goals (the
locked three and the block power of at most 100 mW) among them. Every own check passed and every bad input
failed, but the floorplan check of the gated level (utilization), which is listed in signoff/pending. The
project's clock check, which counts the SRAM clock pins, passes in all three modes at both corners.
`belel_urx` release 1.4 is signed off by run full08, a whole `make signoff SIGNOFF_ARGS=--record` on a clean clone
of commit 870a22b: SIGNOFF PASS with 29 checks passed, and every own check passed.

Since those runs the bench has a 17th run, count_reset, ahb_reset also meets writes in data-phase cycles 2 to 8,
and both levels' sign-off configurations list two faults of the RTL that these runs must show. The sign-off's
bench, gatesim, mutant and coverage checks were run again on this tree (runs func01 at 64 channels with clock
gates and func48 at 48, runs/bench03.rst): SIGNOFF PARTIAL, all four passed at both levels, with 10 of 10 bench
runs, 20 of 20 netlist items, 26 of 30 and 19 of 20 mutants, 98.70% / 98.57% coverage at the gated level and 29
of 30 and 19 of 20, 98.86% / 98.72% at 48 channels. Its faults check alone (runs faults01 and faults48) passed 2
of 2 at each level. No whole sign-off has been run on this tree, so the faults check is not yet in a run that
signs off.

Closed: the specification and interface (doc/), the review table (row E3 closed at both levels), both protocol
models (`make model`, not run again for releases 1.4 and 1.5), the full-size RTL with the six repairs of release
1.4, the testbench with its reference model and a directed run for each repair, each seen to fail on the RTL
before its repair (doc/verification.rst), two runs that show one-line faults of the RTL, a core reset at the
counting of a duplicate frame and hresetn's fall late in a write's data phase, each failing on its fault in
`make bench-faults` and in the sign-off's faults check, mutants and coverage, the three-mode constraints with the gated
registers timed in shift, the flow to GDS with hold repaired in every mode and every SRAM clock pin within the
insertion limit, the hand-off views with their own check, the four-state bench on the final netlist, the power
report by group on the workload and an idle run (`make power-report`, run power04), and the own checks (OCC on the
RTL and on the netlist with gated sinks, chains, scan shift with the gates open, X-propagation with the SRAM gates
watched, the shift clocks of every register and SRAM, clocks, SLVT share, hand-off views), each seen to fail on
its bad input. The chip takes `belel_urx_c64_cg`.

Open:
- The starting utilization of `belel_urx_c64_cg` is 53.9%, under the floorplan check's 54 to 58%, because the
  outline of release 1.2 is kept and the gated banks lost their hold multiplexers (signoff/pending).
- The register gates of `belel_urx_c64_cg` stand one stage below a leaf-level buffer and the tree balances the
  ungated registers to them, so its tree has one stage more than the plan meant (review row G2).
- Mutant survivors: at 48 channels rtl/urx_burst_buffer.v:70 (the write stage's valid bit set during reset, whose
  write lands in a slot that the same reset frees, so by our reading no port shows it, not proven) and
  rtl/urx_extract.v:300 (the slot shift condition inverted, a survivor since release 1.0), and at the gated level
  those two, a gate's clock inverted (rtl/urx_icg.v:16, seen only with delays), a FIFO read gate's enable stuck at
  1 (rtl/urx_ram_2c128x64.v:38, made redundant by the gate) and rtl/urx_grant_store.v:101 (fetch_want stuck at 1).
  No better test has been written for them.
- The netlist OCC check holds the counted gates' enables inside the cells, so it does not show that scan-loaded
  enables open the gates in capture. In capture mode the netlist is simulated for its clock pulses only.
- Weak points of the repair runs (doc/verification.rst, Not checked): ahb_reset provokes no fall of hresetn after
  the eighth data-phase cycle or on an hclk edge, and on the present RTL none of its falls comes after its write
  has completed; ctx_reset reaches OKAY only past the end of an undisturbed write; ts_hold reads valid 8 core
  cycles after the fourth clean step; no frame under 60 bytes is sent; and count_reset meets the counting of
  duplicate frames alone with a core reset, not the other counted events.
- Row E4 stays open (the interface requires a grant before the first segment of its burst).
- The sign-off with --release was not run for releases 1.4 and 1.5 (the floorplan row is open).
- Releases 1.1, 1.2 and 1.3, and release 1.0's layout of `belel_urx`, keep the faults that release 1.4 repairs
  (the stray fault only at 1.0 and 1.1). They build at commit a19f037.

The figures of this README are those of the runs named above. The commits after f2378a9 add records, documents, the
pending list, bench runs, the bench's fault check and the sign-off's fault entries, not inputs of the layouts. The
landing checks took 7.2 minutes on a clean clone of commit e727a79 with an empty HOME and environment (13 passed, 0
failed). They run in four lanes side by side (scripts/run_steps.sh): the 48-channel sign-off checks with mutants
and coverage (408 s) and the RTL checks; the 48-channel flow to global placement (118 s), its early check (252 s)
and the netlist checks; the gated level's lock, design and bench (76 s) and the runs that must fail on the two
faults of tests/cases (145 s); and its early check on its synthesized netlist (207 s).

## Use

The test command is `make ci` (what `.ci/run` calls on every landing): the sign-off's lock, design, bench,
mutants and coverage checks at 48 channels, its lock, design and bench checks at 64 channels with clock gates
(mutants and coverage read the same RTL and bench, and a second draw would double the landing time), the runs
that must fail on the one-line faults of tests/cases at 64 channels with clock gates (`make bench-faults`), the flow
through global placement of `belel_urx` with its constraint, macro, supply and floorplan checks and the
equivalence of the placed netlist, the early sign-off check on its placed DEF and on the synthesized netlist of
`belel_urx_c64_cg`, and the chain, X-propagation and OCC checks (the OCC on the RTL and on the placed netlist),
each with its bad input.

Every target below builds and judges `belel_urx` in build/. With `LEVEL=belel_urx_c64_cg` it builds and judges the
gated 64-channel level in build/c64_cg/ instead, whose design description (designs/belel_urx_c64_cg.json) defines
URX_CHANNELS as 64 and URX_CLOCK_GATING for the bench, synthesis, equivalence and the flow, with the settings of
flow/config_cg.mk. `LEVEL=belel_urx_c64` and `LEVEL=belel_urx_c64_eco` stop with a message: those releases build
at commit a19f037, with the commands that doc/release.rst gives for them. `make frozen-reference
FROZEN_FROM=DEF` writes the frozen table's reference of a level (signoff/*.frozen.def) from the released routed DEF
built at a19f037, whose checksum signoff/*.start.md5 holds.

| Command | What it does |
|---|---|
| `make ci` | landing checks |
| `make bench` | every testbench run in Verilator, the 17 of both levels |
| `make bench-faults`, `make bench-faults-bad` | the runs that must fail on the one-line faults of tests/cases, and the same on the present RTL, where both must be reported as not shown |
| `make bench-sim`, `make bench-sim-gate` | every run in the four-state simulator, on the RTL and on the final netlist |
| `make model` | both protocol models (needs rumur) |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | clock tree, repair, routing, fill and GDS |
| `make handoff` | GDS, LEF, netlist, SPEF, the three SDCs, Liberty for each mode and corner, and the power table in build/handoff/ (build/c64_cg/handoff/) |
| `make signoff` | rebuild to GDS, then `make signoff-checks` |
| `make signoff-checks` | the whole sign-off, the final report, the hand-off views and the own checks on the layout built |
| `make check-occ`, `check-occ-gate`, `check-chains`, `check-scan`, `check-xprop`, `check-clocks`, `check-vt`, `check-handoff`, `check-shift-clocks` | the own checks |
| `make power-report` | power by group and unit on the workload and an idle run, from the final netlist |
| `make gating-report` | registers behind clock gates by unit |
| `make clocks-4_cts` | insertion and skew of the tree stage on estimated wires |

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform
in `$FLOW_HOME`, OpenROAD, OpenSTA (`sta`, for the hand-off check), Verilator and the team's synthesis, place-and-route, simulation and equivalence
tools, named with their versions in tools/README.rst.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | the Verilog of `belel_urx`, one module a file |
| designs/ | the design descriptions of the gated 64-channel level and of the frozen 64-channel releases (design.json is that of `belel_urx`) |
| eco/ | the ECO patch of release 1.2 and the checksum of its base database, which run at commit a19f037 |
| tb/ | the testbench, its reference model and the macro models for simulation |
| model/ | the protocol models |
| constraints/ | SDC for the func, shift and capture modes |
| flow/ | floorplan, power grid, scan, placement, tree, hand-off scripts, and the ECO stages of release 1.2 (flow/eco.mk, outside this build) |
| tools/ | everything specific to the team's tools |
| checks/ | own checks that the sign-off does not make |
| signoff/ | the sign-off configuration, locked limits and frozen references of each level, and the pending list |
| doc/ | specification, interface, integration notes, review table, unit notes, releases |
| runs/ | the run table and the records of runs that decided something |
| tests/ | unit benches and the project's own test inputs |
