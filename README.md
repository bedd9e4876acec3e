# Frombork-HTT

Frombork-HTT is the HyperTransport tunnel of an embedded I/O hub on sky130 (sky130_fd_sc_hd). It terminates two 8-bit source-synchronous links at 400 MT/s, side A towards the CPU and side B towards the downstream chain, around a 100 MHz core that buffers each side's packets in four 256x32 SRAMs, forwards them to the other side at one dword per cycle, hands packets claimed for the hub to a 64-bit local port, inserts the hub's own packets and answers configuration requests for its capability registers. It is one flat block, `frombork_htt`.

![layout](doc/layout.png)

**Release 1.3** is commit 39fde1a, and the block is **signed off**. It adds one register bit, CrcForce (bit 3 of 8'h44 and 8'h48), which makes a side stomp every CRC dword it sends so that the hub's bring-up software can test the link partner's CRC error logging ([doc/interface.rst](doc/interface.rst), CRC force). The bit was added as a functional ECO on release 1.2's routed layout: release 1.2's RTL, testbench, constraints, flow, database, ports and pins are unchanged, and `make` still builds release 1.2's layout exactly. A fresh clone of the commit with an empty build folder gave SIGNOFF PASS for both configurations in one `make signoff SIGNOFF_ARGS=--record` (release 1.2's layout, 29 checks passed; the ECO layout, 30 checks passed, the frozen check among them), and again with `--release` on the same build (30 checks passed for release 1.2's layout and 31 for the ECO layout, the record among them), and every project check passed on the ECO layout in the same `make signoff`. Every figure below comes from these runs ([runs/release_1_3.rst](runs/release_1_3.rst)) unless a row says otherwise. The picture is of the ECO layout, which at this scale looks as release 1.2's.

- The RTL, reference model and testbench changes are one patch, [eco/crc_force/crc_force.patch](eco/crc_force/crc_force.patch), which make applies to a copy under `build/eco/crc_force/src`. The ECO has its own sign-off configuration, [signoff/frombork_htt_crc_force.toml](signoff/frombork_htt_crc_force.toml), with the same locked limits, a frozen start (the released final layout) and goals on its size.
- The ECO ([flow/eco](flow/eco)) adds 10 cells, removes, moves and resizes none, and reroutes 25 nets, with every other net's wiring held as released. The two registers join the nearest core_clk leaf and scan chain 2, whose chain list is traced again in the ECO layout.
- The transmit structures' 210 cells and 182 nets are unchanged (`make eco-compare`), and the transmit window's 24 checks at ss, tt and ff equal release 1.2's to the last digit on the same extraction, against a tolerance of 0.005 ns.
- The cause of release 1.2's extraction difference on side A's tx_clk90 run was traced: sign-off's extraction adds the coupling of a met3 wire to long met1 wires below on top of its ground capacitance, and the flow's set-up left out the vias' resistance. The ECO's timing sets the vias' resistance; the rest, up to 0.022 ns on a window check, stays in the layout ([runs/release_1_3.rst](runs/release_1_3.rst)).

Release 1.2 (commit 4e9b59b, [runs/release_1_2.rst](runs/release_1_2.rst)) put a clkinv_4 at each transmit pin and was signed off; release 1.1 and earlier are in [runs/index.rst](runs/index.rst).

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| core_clk setup at ss, 5% OCV, 0.3 ns uncertainty | met | met | release | closed |
| 200 MHz setup and hold at the transmit pins, ss | met | +0.020 ns setup, +0.024 ns hold, as release 1.2 | release | closed |
| setup at tt and ff | met | +0.063 ns, +0.091 ns (transmit pins) | release | closed |
| hold at ss and ff, 50 ps | met | +0.024 ns at ss (transmit pins), +0.089 ns at ff | release | closed |
| shift mode at ss, setup and hold | met | +3.862 ns, +0.459 ns | release | closed |
| ECO size: cells added, removed, moved, resized; nets rerouted | 20, 0, 0, 0; 40 (ECO goals from the plan) | 10, 0, 0, 0; 25 | release, frozen check | closed |
| transmit structures unchanged by the ECO | no difference in cells or wiring | 210 cells, 182 nets, 0 differences | `make eco-compare` | closed |
| each transmit window check against release 1.2, ss, tt, ff | within 0.005 ns | 0.000 ns, all 24 | `make eco-timing` | closed |
| each transmit window check at ss on the flow's timing | 0.03 ns (Block plan) | 0.035 ns with the vias' resistance (0.043 ns without) | `make eco-timing` | closed |
| transmit branch delay at ss, spread of a side's transitions | 1.4 ns, 0.05 ns (Block plan) | 1.305 to 1.363 ns, 0.023 and 0.026 ns | `make eco-reports` | closed |
| buffer or inverter at every switching port | sign-off's electrical check | met, a clkinv_4 at each transmit pin | release | closed |
| receive lanes, clock minus data | ±250 ps | +29 to +65 ps (ss), +9 to +45 ps (ff), all 18 | `make eco-reports` | closed |
| transmit lanes around the window's middle | ±300 ps | -60 to -25 ps (ss), -23 to 0 ps (ff), all 18, no derate | `make eco-reports` | closed |
| local port delays | 4.5 ns in, 4.0 ns out | met | release | closed |
| core_clk insertion, skew | 3.5 ns, 0.6 ns | 3.221 ns, 0.528 ns (ss), 9,192 sinks | `make eco-reports` | closed |
| RX clock insertion | 3.0 ns | 1.45 ns (ss) | `make eco-reports` | closed |
| forwarding latency | 160 ns | 136.9 ns | bench, workload | closed |
| link throughput (link_pct) | at least 97.0 | 97.41 | bench, workload | closed |
| utilization, outline | 46%, about 2.2:1 | 46.4%, 3,150 x 1,431 um core | release | closed |
| static IR drop per rail | 3% | 1.05% (18.9 mV), SRAM currents estimated | release | closed |
| routing layers | met1 to met4, met5 straps | 0 router violations, 0 DRC markers, LVS clean | release | closed |
| size | about 38,000 cells | 40,047 after synthesis of the patched copy, 45,979 placed | release | closed |
| equivalence of both final netlists to their RTL | proved | proved, 3 s and 4 s | `make equiv-final`, `make eco-equiv` | closed |
| scan shift through every chain | all chains | 12 of 12 on the ECO netlist, chain 2 two flops longer | `make eco-scan-sim` | closed |
| no control output unknown after reset | four-state run | passes, and the run from a random start | `make eco-bench-sim` | closed |
| coverage, mutants | 90%, bars of the command | 99.2% lines, 98.9% branches, 96.7% and 100% | release | closed |
| timing view no more optimistic than the netlist | 0.010 ns at every port group and corner | met | `make eco-handoff-readback` | closed |

Setup and hold at one TXCLK launch edge share about 0.4 - 0.1 (Ld + Lc) ns at ss with 5% derate on the two branches, less the spread of the lanes' transitions. The flow's own timing, with the vias' resistance now set, keeps at least 0.035 ns on each check at ss, and sign-off 0.020 ns. The difference, up to 0.022 ns, is the capacitance that sign-off's extraction adds to side A's tx_clk90 run for the met1 wiring under it, which the router's extraction counts differently; the 0.03 ns margin of the Block plan covers it. It remains the weakest point of the block.

Open and weak: the mutant list of the new logic catches 13 of 14 (the survivor changes which of two CRC dwords around a clearing write is stomped, which the pins do not show), and a wrong gate ends the equivalence proofs with "no answer" after about 8 minutes rather than a trace. The sign-off command does not check metal density, the SRAMs are black boxes to its checks, and `make signoff` exits 0 on an OPEN verdict.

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

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the released sources and on the ECO's patched copy, the flow through placement with the floorplan and scan check (and its failure on a damaged copy) and the early constraint check, and the equivalence proof of the placed netlist against the RTL, and ends with a line of passed and failed steps.

Other targets: `make place`, `make gds`, `make views` (hand-off views), `make handoff` (release 1.2's hand-off set in `build/handoff`), `make handoff-readback` (each view read back by the tool that takes it in), `make reports` (per-lane skew, clock trees, utilization, clock slew), `make scan-sim`, `make bench-sim` (every bench run, a four-state run from X and a run from a random start, in the simulator), `make model` (the protocol models, outside CI). The CRC force ECO has `make eco-layout` (the ECO from release 1.2's final layout), `make eco-timing`, `make eco-compare`, `make eco-equiv`, `make eco-bench-sim`, `make eco-scan-sim`, `make eco-reports`, `make eco-handoff` (release 1.3's hand-off set in `build/eco/handoff`) and `make eco-handoff-readback`, and fault targets that show each project check failing on a damaged input. `make signoff` rebuilds everything from the checkout, release 1.2's layout with the ECO rounds that correct the transmit window and then the CRC force ECO on it, and runs the sign-off command on both configurations, both equivalence proofs, and the project's own checks and the hand-off read-back on the ECO layout. It exits 0 on an OPEN verdict, so only its verdict lines tell whether the block is signed off. `build/` may be a link to a cache folder; every result is rebuilt from committed files.
