# Belel-URX

Belel-URX is one slice of the upstream receive path of a remote-PHY cable core chip. It takes L2TPv3 pseudowires
over IPv4 or IPv6 from one 100GbE MAC on a 128-bit bus, checks each session's sequence numbers, cuts the DOCSIS
burst segments out of the payload, matches every burst with its channel's grant from the MAP link, and hands the
bursts to reassembly in grant order, reporting grants whose bursts never came. It is a flat ASAP7 block at a
1.0 GHz core clock with 64 upstream channels, eighteen SRAM macros and settings and counters behind AHB-Lite,
signed off in functional, scan shift and at-speed capture modes.

<img src="doc/layout.png" width="330" alt="placed layout">

The picture is the placed design (detailed placement, before the clock tree) from commit COMMIT.

## Targets and results

Figures come from commit COMMIT: synthesis and placement from `make place`, the bench from `make bench`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C | placed WNS +22.5 ps, TNS 0 (ideal clocks, 5% OCV) | met at placement; not routed |
| MAC clock | 781.25 MHz | placed WNS +535.7 ps | met at placement |
| hclk, ts_clk | 250 MHz, 10.24 MHz | placed WNS +1,494.5 ps, +60,420 ps | met at placement |
| Hold (FF) | 10 ps uncertainty | -7.2 ps before the clock tree, no repair yet | open |
| Size | about 48,000 cells | 57,012 synthesized, 61,539 placed | 19% over, see runs/ |
| SRAMs | 18 | 18 (4 + 8 + 4 + 2) | met |
| SLVT share | at most 28% of cells | 10.5% placed | met at placement |
| Starting utilization | 56%, aspect 1.0 to 1.2 | 55.8% at floorplan, core 197.3 x 217.4 um (1.10) | met |
| Throughput | 4 cycles a packet, 128 bits a cycle | see the bench row | open |
| Bench | every run passes | see runs/ | open |
| Insertion delay, skew, IR drop, DRC, LVS | 350 ps, 80 ps, 3% | not run (no clock tree or routing yet) | open |

## State

Closed: the specification and interface (doc/), the review table, both protocol models (`make model`), the
full-size RTL, the three-mode constraints, and the flow through detailed placement with scan chains stitched.
Open: the bench does not pass yet, so mutants and coverage are not in CI; the clock tree, routing, GDS and the
whole sign-off have not been run; the grant-bank wire allowance of the plan is exceeded for two banks; the cell
count is over the plan. signoff/pending lists every open item with its figure.

## Use

The test command is `make ci` (what `.ci/run` calls on every landing): the sign-off's lock, design and bench
checks, the flow through global placement with its constraint, macro, supply and floorplan checks and the
equivalence of the placed netlist, the early sign-off check on the placed DEF, and the OCC check.

| Command | What it does |
|---|---|
| `make ci` | landing checks |
| `make bench` | every testbench run in Verilator |
| `make model` | both protocol models (needs rumur) |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make check-occ` | two functional pulses per capture window at each OCC |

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
