# Frombork-HTT

Frombork-HTT is the HyperTransport tunnel of an embedded I/O hub on sky130 (sky130_fd_sc_hd). It terminates two 8-bit source-synchronous links at 400 MT/s, side A towards the CPU and side B towards the downstream chain, around a 100 MHz core that buffers each side's packets in four 256x32 SRAMs, forwards them to the other side at one dword per cycle, hands packets claimed for the hub to a 64-bit local port, inserts the hub's own packets and answers configuration requests for its capability registers. It is one flat block, `frombork_htt`.

![layout](doc/layout.png)

**Release 1.0** is commit 167f6a5. The block is **not signed off**: the `signoff` command, run on a fresh clone of that commit with `--record` and then with `--release`, passed 29 checks (DRC with no marker, LVS clean) and failed only `slack`, where the transmit pin window misses at ss by 2 ps in setup and 2 ps in hold (Design review, D1). That item is listed in `signoff/pending`. Every figure below comes from that run ([runs/release_1_0.rst](runs/release_1_0.rst)) unless a row says otherwise. The RTL is frozen at commit a365657, with assertion code changed since (commit 84f03fc).

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| core_clk setup at ss, 5% OCV, 0.3 ns uncertainty | met | met; the reset ports keep 2.7 ns against their 5 ns bound | release | closed |
| 200 MHz setup and hold at the transmit pins, ss | met | -0.002 ns setup, -0.002 ns hold | release | open |
| setup at tt and ff | met | +0.051 ns, +0.083 ns | release | closed |
| hold at ss and ff, 50 ps | met | met except the transmit pins at ss; +0.112 ns at ff | release | open at ss |
| receive lanes, clock minus data | ±250 ps | +26 to +61 ps (ss), +8 to +37 ps (ff), all 18 | release, `make reports` | closed |
| receive capture clock spread per side | 0.5 ns | 0.012 ns (ss) | `make reports` | closed |
| transmit lanes around the window's middle | ±300 ps | -94 to -8 ps (ss), -32 to 0 ps (ff), all 18, no derate | `make reports` | closed |
| local port delays | 4.5 ns in, 4.0 ns out | met | release | closed |
| core_clk insertion, skew | 3.5 ns, 0.6 ns | 3.139 ns, 0.405 ns (ss) | `make reports` | closed |
| RX clock insertion | 3.0 ns | 1.49 ns (ss) | `make reports` | closed |
| forwarding latency | 160 ns | 136.9 ns | bench, workload | closed |
| link throughput (link_pct) | at least 97.0 | 97.41 | bench, workload | closed |
| utilization, outline | 46%, about 2.2:1 | 46.5%, 3,150 x 1,431 um core | release | closed |
| static IR drop per rail | 3% | 1.01% (18.3 mV), SRAM currents estimated | release | closed |
| routing layers | met1 to met4, met5 straps | 0 router violations, 0 DRC markers, LVS clean | release | closed |
| size | about 38,000 cells | 39,742 at 16 entries per channel, the smallest accepted | release | closed |
| scan shift through every chain | all chains | 12 of 12 | `make scan-sim` | closed |
| no control output unknown after reset | four-state run | passes, and the run from a random start | `make bench-sim` | closed |
| coverage, mutants | 90%, bars of the command | 99.2% lines, 98.9% branches, 96.7% and 100% | release | closed |

The transmit window is what is left. Setup and hold at one TXCLK edge share about 0.4 - 0.1 (Ld + Lc) ns at ss with 5% derate on the two branches, which run 1.5 to 1.8 ns, less the spread of the lanes' transitions. The branches' complement chains and an ECO stage that sets the forwarded clock's delay from sign-off's parasitics took the miss from 0.131 ns to 2 ps ([runs/transmit_window.rst](runs/transmit_window.rst)).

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

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement with the floorplan and scan check (and its failure on a damaged copy) and the early constraint check, and the equivalence proof of the placed netlist against the RTL, and ends with a line of passed and failed steps.

Other targets: `make place`, `make gds`, `make views` (hand-off views), `make handoff` (the hand-off set in `build/handoff`), `make handoff-readback` (each view read back by the tool that takes it in), `make reports` (per-lane skew, clock trees, utilization, clock slew), `make scan-sim`, `make bench-sim` (every bench run, a four-state run from X and a run from a random start, in the simulator), `make model` (the protocol models, outside CI), and `make signoff`, which rebuilds everything from the checkout, including the ECO rounds that set the transmit window, and runs the sign-off command and the project's own checks. `build/` may be a link to a cache folder; every result is rebuilt from committed files.
