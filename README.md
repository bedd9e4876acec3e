# Frombork-HTT

Frombork-HTT is the HyperTransport tunnel of an embedded I/O hub on sky130 (sky130_fd_sc_hd). It terminates two 8-bit source-synchronous links at 400 MT/s, side A towards the CPU and side B towards the downstream chain, around a 100 MHz core that buffers each side's packets in four 256x32 SRAMs, forwards them to the other side at one dword per cycle, hands packets claimed for the hub to a 64-bit local port, inserts the hub's own packets and answers configuration requests for its capability registers. It is one flat block, `frombork_htt`.

![layout](doc/layout.png)

**Release 1.4** is commit 3db349a, and the block is **signed off**. It adds 672 spare cells to release 1.3's layout, the layout that the hub tapes out, so that a later functional change can be made in metal alone (cells, fill and every layer up to li1 unchanged, only met1 to met4 and their vias changed). The spares were added as one more ECO on release 1.3's final database: the RTL, the ports, the pins, every released cell and every released wire but those of the 46 clock leaves that the spare registers join are unchanged, and `make` still builds releases 1.2 and 1.3 exactly. A fresh clone of the commit with an empty build folder gave SIGNOFF PASS for all three configurations in one `make signoff SIGNOFF_ARGS=--record`, and again with `--release` on the same build, and every project check passed on the spares layout in the same `make signoff`. Every figure below comes from these runs ([runs/release_1_4.rst](runs/release_1_4.rst)) unless a row says otherwise. An earlier release run at commit c428000 also passed, but two of its spare registers sat on leaves of local port registers and moved the local port's timing view; that layout is not handed off. The picture is of the spares layout, which at this scale looks as release 1.3's.

- 48 groups of fourteen cells (a sdfrtp_1, two each of nand2_2, nor2_2, inv_2, buf_4 and conb_1, and a mux2_2, an a21oi_2 and an o21ai_2), about 5,800 um², 1.5% of the placed cells; utilization 46.4% to 46.5%. They serve no function of release 1.4 ([doc/plan.rst](doc/plan.rst), Spare cells, with the picture of the group places).
- Every input is tied by the group's own conb_1 cells, outputs are open, and each spare register is clocked by an ungated core_clk leaf within 300 um that clocks no local port register and has clock slew to spare for the stub, and stays off the scan chains. The sign-off configuration is [signoff/frombork_htt_spares.toml](signoff/frombork_htt_spares.toml), with a frozen start (release 1.3's final layout) keeping ports, pins, outline, placement, netlist and clock tree, and goals on the ECO's size.
- The ECO ([flow/eco](flow/eco), [flow/eco_spares.mk](flow/eco_spares.mk)) adds 672 cells, removes, moves and resizes none, and reroutes 190 nets (144 tie nets, 46 clock leaves) with every other net's wiring held as released. The transmit structures are unchanged with no new or rerouted wiring within 10 um, and the transmit window's 24 checks equal release 1.3's at ss, tt and ff on the same extraction.
- `make spares-check` holds every group to the plan (ties, open outputs, qualifying leaves, places clear of the link regions, memories, transmit structures, capture columns and released met1) and writes the spare list, which joins the hand-off set in `build/eco/spares_handoff`.

Release 1.3 (commit 39fde1a, [runs/release_1_3.rst](runs/release_1_3.rst)) added the CrcForce bit as a functional ECO on release 1.2's layout and was signed off; release 1.2 (commit 4e9b59b) put a clkinv_4 at each transmit pin. Earlier releases are in [runs/index.rst](runs/index.rst).

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| core_clk setup at ss, 5% OCV, 0.3 ns uncertainty | met | met | release | closed |
| 200 MHz setup and hold at the transmit pins, ss | met | +0.020 ns setup, +0.024 ns hold, as releases 1.2 and 1.3 | release | closed |
| setup at tt and ff | met | +0.063 ns, +0.091 ns (transmit pins) | release | closed |
| hold at ss and ff, 50 ps | met | +0.024 ns at ss (transmit pins), +0.089 ns at ff | release | closed |
| shift mode at ss, setup and hold | met | +3.859 ns, +0.461 ns | release | closed |
| spares ECO size: cells added, removed, moved, resized; nets rerouted | 684, 0, 0, 0; 192 (goals from the plan) | 672, 0, 0, 0; 190 | release, frozen check | closed |
| transmit structures unchanged by the spares | no difference, no new or rerouted wiring within 10 um | 210 cells, 182 nets, 0 differences, 0 nearby changes | `make spares-compare` | closed |
| each transmit window check against release 1.3, ss, tt, ff | within 0.005 ns | 0.000 ns, all 24 | `make spares-timing` | closed |
| each transmit window check at ss on the flow's timing | 0.03 ns (Block plan) | 0.035 ns with the vias' resistance | `make spares-timing` | closed |
| transmit branch delay at ss, spread of a side's transitions | 1.4 ns, 0.05 ns (Block plan) | 1.305 to 1.363 ns, 0.023 and 0.026 ns | `make spares-reports` | closed |
| buffer or inverter at every switching port | sign-off's electrical check | met, a clkinv_4 at each transmit pin | release | closed |
| receive lanes, clock minus data | ±250 ps | +29 to +65 ps (ss), +9 to +45 ps (ff), all 18 | `make spares-reports` | closed |
| transmit lanes around the window's middle | ±300 ps | -60 to -25 ps (ss), -23 to 0 ps (ff), all 18, no derate | `make spares-reports` | closed |
| local port delays | 4.5 ns in, 4.0 ns out | met; the timing view's latest local output 5.175 ns at ss, against release 1.3's 5.169 ns | release, `make spares-handoff-readback` | closed |
| clock pin slew at tt | 150 ps (sign-off) | met in sign-off; the spare registers' leaves at most 0.1438 ns on the router's extraction (held to 0.147 ns) | release, `make spares-timing` | closed |
| core_clk insertion, skew | 3.5 ns, 0.6 ns | 3.222 ns, 0.529 ns (ss), 9,240 sinks with the 48 spare registers | `make spares-reports` | closed |
| RX clock insertion | 3.0 ns | 1.45 ns (ss) | `make spares-reports` | closed |
| forwarding latency | 160 ns | 136.9 ns | bench, workload | closed |
| link throughput (link_pct) | at least 97.0 | 97.41 | bench, workload | closed |
| utilization, outline | 46% (held to 45 to 47%), about 2.2:1 | 46.5%, 3,150 x 1,431 um core | release, `make spares-reports` | closed |
| static IR drop per rail | 3% | 1.05% (18.9 mV), SRAM currents estimated | release | closed |
| routing layers | met1 to met4, met5 straps | 0 router violations, 0 DRC markers, LVS clean | release | closed |
| size | about 38,000 cells | 40,047 after synthesis of the patched copy, 46,651 placed with the 672 spares | release | closed |
| equivalence of the three final netlists to their RTL | proved | proved, 5 s each | `make equiv-final`, `make eco-equiv`, `make spares-equiv` | closed |
| scan shift through every chain | all chains | 12 of 12 on the spares netlist, the 48 spare registers listed off the chains | `make spares-scan-sim` | closed |
| no control output unknown after reset | four-state run | passes on the patched RTL and on the spares netlist, and the run from a random start | `make eco-bench-sim`, `make spares-gate-sim` | closed |
| coverage, mutants | 90%, bars of the command | 99.2% lines, 98.9% branches, 96.7% and 100% | release | closed |
| spare groups | 48, each cell within about 200 um of one (Block plan) | 48, ties and leaves as planned; largest distance 470.7 um, 1,756 of 45,857 logic cells beyond 200 um | `make spares-check` | open: no free place clear of released met1, with a leaf in reach and slew to spare, within 200 um of those cells |
| timing view no more optimistic than the netlist | 0.010 ns at every port group and corner | met | `make spares-handoff-readback` | closed |

Setup and hold at one TXCLK launch edge share about 0.4 - 0.1 (Ld + Lc) ns at ss with 5% derate on the two branches, less the spread of the lanes' transitions. The flow's own timing, with the vias' resistance now set, keeps at least 0.035 ns on each check at ss, and sign-off 0.020 ns. The difference, up to 0.022 ns, is the capacitance that sign-off's extraction adds to side A's tx_clk90 run for the met1 wiring under it, which the router's extraction counts differently; the 0.03 ns margin of the Block plan covers it. It remains the weakest point of the block.

Open and weak: the spare groups leave 1,756 of 45,857 logic cells (3.8%) more than 200 um from a group, up to 470.7 um, against the Block plan's "about 200 um". Those cells lie where no free site is clear of released met1 wiring (most of the middle channel between the memory rows), beside the link corners, or where no ungated leaf within 300 um is reached clear of the forwarded clock runs with clock slew to spare for the stub; the plan's section Spare cells gives the rules, and the spares are placed as planned all the same. The leaf rules of release 1.4 (no leaf of a local port register, a slew budget at tt) cost reach against the first run at commit c428000 (1,319 cells beyond 200 um) and lengthen the median clock stub from 71 to 187.5 um. The slew budget is an estimate from driver distance, which the measured slew exceeded by up to 0.0040 ns. The mutant list of the CRC force logic catches 14 of 14, with a bench check of the cycle rule at W, W + 1 and W + 2. A wrong gate ends the equivalence proofs with "no answer" after about 8 minutes rather than a trace. The sign-off command does not check metal density, and the SRAMs are black boxes to its checks.

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Interface specification: ports, link layer, claiming, ordering, local port, registers, resets |
| [doc/plan.rst](doc/plan.rst) | Block plan: clocks and modes, latency, budgets, floorplan, power grid, test |
| [doc/units.rst](doc/units.rst) | Units and the signals between them |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and covering runs |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the hub |
| [runs/index.rst](runs/index.rst) | Table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The design tools, their versions and which runs each step |

## Building and testing

The project needs the design tools listed in [tools/README.rst](tools/README.rst), the sky130A kit with its SRAM macros under `$PDK_ROOT`, OpenROAD, KLayout, Verilator, and the `signoff` command, which is the project's sign-off. Only a run of it that ends in SIGNOFF PASS is signed off.

The test command, which CI runs through `.ci/run`:

    make ci

It tests `make signoff`'s reading of verdict lines on made-up verdicts, runs the sign-off command's lock, design, bench, coverage and mutant checks on the released sources and on the ECO's patched copy, the lock and design checks of the spares configuration, the flow through placement with the floorplan and scan check (and its failure on a damaged copy) and the early constraint check, and the equivalence proof of the placed netlist against the RTL, and ends with a line of passed and failed steps.

Other targets: `make place`, `make gds`, `make views` (hand-off views), `make handoff` (release 1.2's hand-off set in `build/handoff`), `make handoff-readback` (each view read back by the tool that takes it in), `make reports` (per-lane skew, clock trees, utilization, clock slew), `make scan-sim`, `make bench-sim` (every bench run, a four-state run from X and a run from a random start, in the simulator), `make model` (the protocol models, outside CI). The CRC force ECO has `make eco-layout` (the ECO from release 1.2's final layout), `make eco-timing`, `make eco-compare`, `make eco-equiv`, `make eco-bench-sim`, `make eco-scan-sim`, `make eco-reports`, `make eco-handoff` (release 1.3's hand-off set in `build/eco/handoff`) and `make eco-handoff-readback`, and fault targets that show each project check failing on a damaged input. The spares ECO has `make spares-layout` (from release 1.3's final layout), `make spares-timing`, `make spares-compare`, `make spares-check`, `make spares-equiv`, `make spares-gate-sim`, `make spares-scan-sim`, `make spares-reports`, `make spares-handoff` (release 1.4's hand-off set in `build/eco/spares_handoff`) and `make spares-handoff-readback`, with `make spares-check-fault`, `make spares-chain-fault` and `make spares-leaf-slew-fault`. `make signoff` rebuilds everything from the checkout, release 1.2's layout with the ECO rounds that correct the transmit window, the CRC force ECO on it and the spares ECO on that, and runs the sign-off command on all three configurations, the three equivalence proofs, and the project's own checks and the hand-off read-back on the CRC force and spares layouts. The sign-off command exits 0 on an OPEN verdict, so `make signoff` fails unless each configuration's run prints its SIGNOFF PASS line (the run's output stays in `build/signoff_verdict_LEVEL.log`); `make signoff-verdict-fault`, a CI step, shows that test failing on made-up OPEN and FAIL lines, on output without a verdict and on another level's PASS. `build/` may be a link to a cache folder; every result is rebuilt from committed files.
