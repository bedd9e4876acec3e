# Frombork-HTT

Frombork-HTT is the HyperTransport tunnel of an embedded I/O hub on sky130 (sky130_fd_sc_hd). It terminates two 8-bit source-synchronous links at 400 MT/s, side A towards the CPU and side B towards the downstream chain, around a 100 MHz core that buffers each side's packets in four 256x32 SRAMs, forwards them to the other side at one dword per cycle, hands packets claimed for the hub to a 64-bit local port, inserts the hub's own packets and answers configuration requests for its capability registers. It is one flat block, `frombork_htt`.

![layout](doc/layout.png)

**Release 1.1** is commit 3fce785. The block is **not signed off**: the `signoff` command, run on a fresh clone of that commit with `--record`, ended in SIGNOFF OPEN with 28 checks passed, slack among them at every corner in both modes, DRC with no marker and LVS clean. The one open item is the electrical check's demand for a buffer or pad at every switching port, which the 20 transmit pins do not meet by design: the Block plan has each output cell's last gate drive its pin, since the lightest buffer stage would take the forwarded clock's branch past its 1.4 ns limit. It stands in `signoff/pending` as a tool row, and the lane report of `make reports` checks those pins' drivers, loads and transitions instead. The run with `--release`, where no item may be open, gave SIGNOFF FAIL with 29 checks passed (the record among them) and the same item failed. Every figure below comes from these runs ([runs/release_1_1.rst](runs/release_1_1.rst)) unless a row says otherwise. The RTL is frozen at commit a365657, with assertion code changed since (commit 84f03fc).

Release 1.1 changes the layout only; the RTL, the testbench, the ports and the pin positions are those of release 1.0 (commit 167f6a5, [runs/release_1_0.rst](runs/release_1_0.rst)), which missed the transmit window at ss by 2 ps in setup and hold. Since then:

- Each side's transmit branches start with drivers of their own at the clock pins. The shared port buffer, the trim pairs and the output buffers are gone, and the 1.55 mm runs are clock nets on met3 and met4 at three times the layers' spacing. The branches run 1.24 to 1.30 ns at ss, against 1.63 to 1.67 ns.
- The forwarded clock's delay is set by the sizes of its chain and gates, chosen at the clock tree on legal places. After routing, two ECO rounds resize cells in place on the router's extraction, and the best layout over ss, tt and ff is kept. No flow stage runs the sign-off command.
- The tx_clk register branch is a stage shorter, so that the rise and fall registers settle 0.27 ns ahead of the earlier selects.
- The hand-off timing views carry the constraints' derates, and `make handoff-readback` fails where a view is more than 0.010 ns more optimistic than the netlist at any port group and corner.
- The lane report checks each side's transmit spread (0.05 ns), each branch's delay (1.4 ns) and each transmit pin's driver and transition.

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| core_clk setup at ss, 5% OCV, 0.3 ns uncertainty | met | met; the reset ports keep 2.58 ns against their 5 ns bound | release | closed |
| 200 MHz setup and hold at the transmit pins, ss | met | +0.052 ns setup, +0.050 ns hold | release | closed |
| setup at tt and ff | met | +0.071 ns, +0.082 ns (transmit pins) | release | closed |
| hold at ss and ff, 50 ps | met | +0.050 ns at ss (transmit pins), +0.096 ns at ff | release | closed |
| transmit branch delay at ss, spread of a side's transitions | 1.4 ns, 0.05 ns (Block plan) | 1.241 to 1.301 ns, 0.019 and 0.022 ns | `make reports` | closed |
| each transmit window check at ss on the flow's timing | 0.03 ns (Block plan) | 0.048 ns | flow, router's extraction | closed |
| buffer or pad at every switching port | sign-off's electrical check | the 20 transmit pins are driven by their output gates | release | open (tool row) |
| receive lanes, clock minus data | ±250 ps | +26 to +61 ps (ss), +8 to +37 ps (ff), all 18 | release, `make reports` | closed |
| receive capture clock spread per side | 0.5 ns | 0.012 ns (ss) | `make reports` | closed |
| transmit lanes around the window's middle | ±300 ps | -67 to -31 ps (ss), -23 to +5 ps (ff), all 18, no derate | `make reports` | closed |
| local port delays | 4.5 ns in, 4.0 ns out | met | release | closed |
| core_clk insertion, skew | 3.5 ns, 0.6 ns | 3.138 ns, 0.398 ns (ss) | `make reports` | closed |
| RX clock insertion | 3.0 ns | 1.49 ns (ss) | `make reports` | closed |
| forwarding latency | 160 ns | 136.9 ns | bench, workload | closed |
| link throughput (link_pct) | at least 97.0 | 97.41 | bench, workload | closed |
| utilization, outline | 46%, about 2.2:1 | 46.4%, 3,150 x 1,431 um core | release | closed |
| static IR drop per rail | 3% | 1.01% (18.2 mV), SRAM currents estimated | release | closed |
| routing layers | met1 to met4, met5 straps | 0 router violations, 0 DRC markers, LVS clean | release | closed |
| size | about 38,000 cells | 39,742 at 16 entries per channel, the smallest accepted | release | closed |
| scan shift through every chain | all chains | 12 of 12 | `make scan-sim` | closed |
| no control output unknown after reset | four-state run | passes, and the run from a random start | `make bench-sim` | closed |
| coverage, mutants | 90%, bars of the command | 99.2% lines, 98.9% branches, 96.7% and 100% | release | closed |
| timing view no more optimistic than the netlist | 0.010 ns at every port group and corner | met | `make handoff-readback` | closed |

Setup and hold at one TXCLK launch edge share about 0.4 - 0.1 (Ld + Lc) ns at ss with 5% derate on the two branches, less the spread of the lanes' transitions. With the shorter branches that share is about 0.12 ns, and each check keeps 0.05 ns in sign-off ([runs/transmit_branches.rst](runs/transmit_branches.rst)).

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

Other targets: `make place`, `make gds`, `make views` (hand-off views), `make handoff` (the hand-off set in `build/handoff`), `make handoff-readback` (each view read back by the tool that takes it in), `make reports` (per-lane skew, clock trees, utilization, clock slew), `make scan-sim`, `make bench-sim` (every bench run, a four-state run from X and a run from a random start, in the simulator), `make model` (the protocol models, outside CI), and `make signoff`, which rebuilds everything from the checkout, including the ECO rounds that correct the transmit window, and runs the sign-off command, the project's own checks and the hand-off read-back. It exits 0 on an OPEN verdict, so only its verdict line tells whether the block is signed off. `build/` may be a link to a cache folder; every result is rebuilt from committed files.
