# Frombork-HTT

Frombork-HTT is the HyperTransport tunnel of an embedded I/O hub on sky130 (sky130_fd_sc_hd). It terminates two 8-bit source-synchronous links at 400 MT/s, side A towards the CPU and side B towards the downstream chain, around a 100 MHz core that buffers each side's packets in four 256x32 SRAMs, forwards them to the other side at one dword per cycle, hands packets claimed for the hub to a 64-bit local port, inserts the hub's own packets and answers configuration requests for its capability registers. It is one flat block, `frombork_htt`.

![layout](doc/layout.png)

**Release 1.2** is commit 4e9b59b, and the block is **signed off**: the `signoff` command, run on a fresh clone of that commit with an empty build folder, ended in SIGNOFF PASS with `--record` (29 checks passed) and again with `--release` on the same build (30 checks passed, the record among them). Slack passes at every corner in both modes, DRC has no marker, LVS is clean, the pending list is empty, and every measurement of the project passed in the same `make signoff`. Every figure below comes from these runs ([runs/release_1_2.rst](runs/release_1_2.rst)) unless a row says otherwise.

Release 1.2 changes the transmit output cell and the layout; the testbench, the ports and the pin positions are those of release 1.1 (commit 3fce785, [runs/release_1_1.rst](runs/release_1_1.rst)), which left the sign-off command's demand for a buffer or inverter at every switching port open at the 20 transmit pins. Since then:

- Each transmit output cell ends in a clkinv_4 that drives its pin, and its nand2 selector takes the registers' data through an inverter each, so that the pin keeps the register's value. This is the only RTL change since the freeze at commit a365657 (besides assertion code, commit 84f03fc), and it adds 0.06 to 0.08 ns to each transmit branch, against 0.14 to 0.21 ns for a buffer stage.
- The forwarded clock passes its cell's low gate on the complement chain, and its sizes now include the output gate and the pin inverter. The clock tree stage times each chain on its own pairs of edge and pin direction, and the searches hold the lanes to 1.35 ns and the forwarded clock to 1.4 ns. The branches run 1.305 to 1.363 ns at ss.
- The lane report checks that a pin inverter drives each transmit pin, and `make reports-fault` sees that check fail on a layout with a buffer at a pin.

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| core_clk setup at ss, 5% OCV, 0.3 ns uncertainty | met | met; the reset ports keep 2.38 ns against their 5 ns bound | release | closed |
| 200 MHz setup and hold at the transmit pins, ss | met | +0.020 ns setup, +0.024 ns hold | release | closed |
| setup at tt and ff | met | +0.063 ns, +0.091 ns (transmit pins) | release | closed |
| hold at ss and ff, 50 ps | met | +0.024 ns at ss (transmit pins), +0.089 ns at ff | release | closed |
| transmit branch delay at ss, spread of a side's transitions | 1.4 ns, 0.05 ns (Block plan) | 1.305 to 1.363 ns, 0.023 and 0.026 ns | `make reports` | closed |
| each transmit window check at ss on the flow's timing | 0.03 ns (Block plan) | 0.043 ns | flow, router's extraction | closed |
| buffer or inverter at every switching port | sign-off's electrical check | met, a clkinv_4 at each transmit pin | release | closed |
| receive lanes, clock minus data | ±250 ps | +29 to +65 ps (ss), +9 to +45 ps (ff), all 18 | release, `make reports` | closed |
| receive capture clock spread per side | 0.5 ns | 0.015 ns (ss) | `make reports` | closed |
| transmit lanes around the window's middle | ±300 ps | -60 to -25 ps (ss), -23 to 0 ps (ff), all 18, no derate | `make reports` | closed |
| local port delays | 4.5 ns in, 4.0 ns out | met | release | closed |
| core_clk insertion, skew | 3.5 ns, 0.6 ns | 3.221 ns, 0.528 ns (ss) | `make reports` | closed |
| RX clock insertion | 3.0 ns | 1.45 ns (ss) | `make reports` | closed |
| forwarding latency | 160 ns | 136.9 ns | bench, workload | closed |
| link throughput (link_pct) | at least 97.0 | 97.41 | bench, workload | closed |
| utilization, outline | 46%, about 2.2:1 | 46.4%, 3,150 x 1,431 um core | release | closed |
| static IR drop per rail | 3% | 1.05% (18.9 mV), SRAM currents estimated | release | closed |
| routing layers | met1 to met4, met5 straps | 0 router violations, 0 DRC markers, LVS clean | release | closed |
| size | about 38,000 cells | 40,092 at 16 entries per channel, the smallest accepted | release | closed |
| scan shift through every chain | all chains | 12 of 12 | `make scan-sim` | closed |
| no control output unknown after reset | four-state run | passes, and the run from a random start | `make bench-sim` | closed |
| coverage, mutants | 90%, bars of the command | 99.2% lines, 98.9% branches, 96.7% and 100% | release | closed |
| timing view no more optimistic than the netlist | 0.010 ns at every port group and corner | met | `make handoff-readback` | closed |

Setup and hold at one TXCLK launch edge share about 0.4 - 0.1 (Ld + Lc) ns at ss with 5% derate on the two branches, less the spread of the lanes' transitions. The flow's own timing keeps at least 0.043 ns on each check at ss, and sign-off 0.020 ns, since its extraction puts more capacitance on side A's tx_clk90 run than the router's does. That difference, up to 0.033 ns, is more than the 0.03 ns margin that the Block plan asks of the flow's timing, which was derived from the 0.013 ns of release 1.1. It is the weakest point of the release.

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
