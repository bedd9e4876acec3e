# Frombork-HTT

Frombork-HTT is the HyperTransport tunnel of an embedded I/O hub on sky130 (sky130_fd_sc_hd). It terminates two 8-bit source-synchronous links at 400 MT/s, side A towards the CPU and side B towards the downstream chain, around a 100 MHz core that buffers each side's packets in four 256x32 SRAMs, forwards them to the other side at one dword per cycle, hands packets claimed for the hub to a 64-bit local port, inserts the hub's own packets and answers configuration requests for its capability registers. It is one flat block, `frombork_htt`.

![layout](doc/layout.png)

**Release 1.5** is commit 0f086fe, and the block is **signed off**. It adds CrcFlood (bit 1 of 8'h44 and 8'h48, which takes a side's link down at a CRC error) and Revision ID 8'h01 to release 1.4's layout in metal alone, with 24 of release 1.4's spare cells: no cell is added, moved or resized, the fill and every layer below li1 stay, and only mcon, met1 to met4 and their vias change. A fresh clone of the commit with an empty build folder gave SIGNOFF PASS for all four configurations (release 1.2's layout, the CRC force layout, the spares layout and the CRC flood layout) with `--record`, and again with `--release` on the same build, and every project check passed on the CRC flood layout in the same `make signoff`. In that first `make signoff` the spares configuration's run failed one item, a process of its routing check killed for want of memory while three sign-off runs shared the machine. It passed when run again, and a second `make signoff` on the same build passed in full, exit 0. Every figure below comes from these runs ([runs/release_1_5.rst](runs/release_1_5.rst)) unless a row says otherwise. The picture is of the CRC flood layout, which at this scale looks as release 1.4's. The earlier releases are listed in [runs/releases.rst](runs/releases.rst).

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| core_clk setup at ss, 5% OCV, 0.3 ns uncertainty | met | met | release | closed |
| 200 MHz setup and hold at the transmit pins, ss | met | +0.020 ns setup, +0.024 ns hold, as releases 1.2 and 1.3 | release | closed |
| setup at tt and ff | met | +0.063 ns, +0.091 ns (transmit pins) | release | closed |
| hold at ss and ff, 50 ps | met | +0.024 ns at ss (transmit pins), +0.089 ns at ff | release | closed |
| shift mode at ss, setup and hold | met | +3.859 ns, +0.461 ns | release | closed |
| CRC flood ECO size: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; 56 (goal set before the route) | 0, 0, 0, 0; 56, with 24 spare cells in 9 groups | release, frozen check | closed |
| metal alone | every layer below li1, li1, via4 and met5 as release 1.4's; each new mcon inside its pin's li1 | 38 held layers equal by XOR (16 left free); 65 new mcons, each on one pin's li1; base_layers and met5/via4 unchanged in sign-off's frozen check | `make flood-masks`, release | closed |
| antennas without a cell | jumpers only (Block plan) | 3 jumpers on 3 nets at global route, 0 violations, 0 diodes | `make flood-layout` | closed |
| new logic's paths | met | worst setup +3.192 ns at ss, worst hold +0.266 ns at ff (write path +0.351 ns) | `make flood-paths` | closed |
| transmit structures unchanged by the change | no difference, no new or rerouted wiring within 10 um | 210 cells, 182 nets, 0 differences, 0 nearby changes | `make flood-compare` | closed |
| each transmit window check against release 1.4, ss, tt, ff | within 0.005 ns | 0.000 ns, all 24 | `make flood-timing` | closed |
| each transmit window check at ss on the flow's timing | 0.03 ns (Block plan) | 0.035 ns with the vias' resistance | `make flood-timing` | closed |
| transmit branch delay at ss, spread of a side's transitions | 1.4 ns, 0.05 ns (Block plan) | 1.305 to 1.363 ns, 0.023 and 0.026 ns, as release 1.4 | `make flood-handoff` (lanes) | closed |
| buffer or inverter at every switching port | sign-off's electrical check | met, a clkinv_4 at each transmit pin | release | closed |
| receive lanes, clock minus data | ±250 ps | +29 to +65 ps (ss), +9 to +45 ps (ff), all 18, as release 1.4 | `make flood-handoff` (lanes) | closed |
| transmit lanes around the window's middle | ±300 ps | -60 to -25 ps (ss), -23 to 0 ps (ff), all 18, no derate, as release 1.4 | `make flood-handoff` (lanes) | closed |
| local port delays | 4.5 ns in, 4.0 ns out | met; the timing view's latest local output 5.175 ns at ss and local input hold 2.326 ns, against release 1.4's 5.175 and 2.325 ns | release, `make flood-handoff-readback` | closed |
| clock pin slew at tt | 150 ps (sign-off) | met in sign-off; no clock net changes in release 1.5, and the spare registers' leaves were at most 0.1438 ns on the router's extraction in release 1.4 | release | closed |
| core_clk insertion, skew | 3.5 ns, 0.6 ns | 3.222 ns, 0.528 ns (ss), 9,240 sinks with the 48 spare registers | `make flood-reports` | closed |
| RX clock insertion | 3.0 ns | 1.45 ns (ss) | `make flood-reports` | closed |
| forwarding latency | 160 ns | 136.9 ns | bench, workload | closed |
| link throughput (link_pct) | at least 97.0 | 97.41 | bench, workload | closed |
| utilization, outline | 46% (held to 45 to 47%), about 2.2:1 | 46.5%, 3,150 x 1,431 um core | release, `make flood-reports` | closed |
| static IR drop per rail | 3% | 1.05% (18.9 mV), SRAM currents estimated | release | closed |
| routing layers | met1 to met4, met5 straps | 0 router violations, 0 DRC markers, LVS clean | release | closed |
| size | about 38,000 cells | 40,136 after synthesis of the copy with both patches, 46,651 placed with the 672 spares | release | closed |
| equivalence of the four final netlists to their RTL | proved | proved, 5 s each; the CRC flood netlist against the copy with both patches, its two spare registers paired with CrcFlood A and B | `make equiv-final`, `make eco-equiv`, `make spares-equiv`, `make flood-equiv` | closed |
| scan shift through every chain | all chains | 12 of 12 on the CRC flood netlist, with the two used spare registers on chains 2 and 9 and the other 46 listed off the chains | `make flood-scan-sim` | closed |
| no control output unknown after reset | four-state run | passes on the patched RTL and on the CRC flood netlist, with the three CrcFlood runs at the gate level, and the run from a random start | `make flood-bench-sim`, `make flood-gate-sim` | closed |
| coverage, mutants | 90%, bars of the command | 99.2% lines, 98.9% branches, 96.7% and 100% on the CRC flood copy; the project's 30 changes of the new logic all caught | release, `make flood-mutants` | closed |
| spare groups | 48, each cell within about 200 um of one (Block plan) | 48; 24 cells in use for release 1.5, listed by function, the other 552 tied, open and clocked as planned; largest distance 470.7 um, 1,756 of 45,857 logic cells beyond 200 um (release 1.4) | `make flood-check` | open: no free place clear of released met1, with a leaf in reach and slew to spare, within 200 um of those cells |
| timing view no more optimistic than the netlist | 0.010 ns at every port group and corner | met | `make flood-handoff-readback` | closed |

## Open

- The spare groups leave 1,756 of 45,857 logic cells (3.8%) more than 200 um from a group, up to 470.7 um, against the Block plan's "about 200 um" (release 1.4, [runs/release_1_4.rst](runs/release_1_4.rst)). Release 1.5 uses 24 spare cells and leaves 552.
- The transmit window remains the weakest point of the block. Sign-off keeps at least 0.020 ns on each check at ss, and the flow's own timing at least 0.035 ns. The difference, up to 0.022 ns, is capacitance that sign-off's extraction adds to side A's tx_clk90 run for the met1 wiring under it, and the 0.03 ns margin of the Block plan covers it.
- The spare check cannot tell an unused input of a used spare cell moved onto a driven net from a use. No used cell of release 1.5 has an unused input, and only the equivalence proof would see such a change.
- A wrong gate ends the equivalence proofs with "no answer" after about 8 minutes rather than a trace.
- The sign-off command does not check metal density, and the SRAMs are black boxes to its checks.

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Interface specification: ports, link layer, claiming, ordering, local port, registers, resets |
| [doc/plan.rst](doc/plan.rst) | Block plan: clocks and modes, latency, budgets, floorplan, power grid, test, ECOs |
| [doc/units.rst](doc/units.rst) | Units and the signals between them |
| [doc/protocol_models.rst](doc/protocol_models.rst) | Protocol models of the link's credit and ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and covering runs |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the hub |
| [doc/make_targets.rst](doc/make_targets.rst) | Make targets of the flow, the ECOs, the checks and the hand-off |
| [runs/index.rst](runs/index.rst) | Table of runs and a record of each run that decided something |
| [runs/releases.rst](runs/releases.rst) | Releases, their commits and what each changed |
| [tools/README.rst](tools/README.rst) | The design tools, their versions and which runs each step |

## Building and testing

The project needs the design tools listed in [tools/README.rst](tools/README.rst), the sky130A kit with its SRAM macros under `$PDK_ROOT`, OpenROAD, KLayout, Verilator, and the `signoff` command, which is the project's sign-off. Only a run of it that ends in SIGNOFF PASS is signed off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the checks of a landing, from the sign-off command's lock, design, bench, coverage and mutant checks on the released RTL and the patched copies to the flow through placement and the equivalence proof of its netlist, and ends with a line of passed and failed steps. [doc/make_targets.rst](doc/make_targets.rst) lists each step and the other targets.

`make signoff` rebuilds every layout from the checkout, release 1.2's, the CRC force ECO on it, the spares ECO on that and the CRC flood ECO on that, runs the sign-off command on all four configurations, two at a time, with the project's own checks, and fails unless each configuration's run prints its SIGNOFF PASS line. `build/` may be a link to a cache folder; every result is rebuilt from committed files.
