# Frombork-HTT

Frombork-HTT is the HyperTransport tunnel of an embedded I/O hub on sky130 (sky130_fd_sc_hd). It terminates two 8-bit source-synchronous links at 400 MT/s, side A towards the CPU and side B towards the downstream chain, around a 100 MHz core that buffers each side's packets in four 256x32 SRAMs, forwards them to the other side at one dword per cycle, hands packets claimed for the hub to a 64-bit local port, inserts the hub's own packets and answers configuration requests for its capability registers. It is one flat block, `frombork_htt`.

![layout](doc/layout.png)

**Release 2.2** is release 2.1 with one more function repair, at commit 1e6fa96. At end of chain with the far link down, link-pool packets that a link down kept behind a kept hub packet in the forwarding records are now taken as the Interface specification's End of chain rules say, so each kept request is answered with nxa in its stream order and each kept posted packet frees its buffers and the partner's credits (Design review, T12). The test is in the bench. Ports, Revision ID 8'h02, constraints, outline, floorplan, pins, macros, power grid and the transmit and receive structures are release 2.1's; the layout is new, from the same flow. A fresh clone of the commit with an empty build folder gave **SIGNOFF PASS** with `--record`, and again with `--release` on the same build, and every project check passed in the same `make signoff`, so release 2.2 is **closed**. Every figure below comes from these runs ([runs/release_2_2.rst](runs/release_2_2.rst)) unless a row says otherwise. The picture is of release 2.2's layout.

Release 2.1 (commit 7b8fdf1) is revision 2 with nine function repairs (Design review, T3 to T11). Release 2.0 (commit ab6e43a) is revision 2 before the repairs, and release 1.5 (commit 0f086fe) stays the database of revision 1, which the hub tapes out. `make release-1.5` builds release 1.5's four layouts again from its commit and compares each final DEF with the SHA-256 of release 1.5's build. The edits of the changes in metal of releases 1.3 to 1.5 stay at that commit and run there; the stages of a change in metal on the final layout stay in `flow/metal_eco.mk` ([doc/make_targets.rst](doc/make_targets.rst)). The earlier releases are listed in [runs/releases.rst](runs/releases.rst).

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| power on the workload at tt, with 8 mW for each SRAM | at most 135 mW (revision 2's goal) | 124.05 mW, against 123.16 mW in release 2.1 and 170.29 mW in release 1.5; SRAM own power 5.99 mW, registers 22.48 mW, clock buffers 21.57 mW | release, `make power-breakdown` | closed |
| core_clk setup at ss, 5% OCV, 0.3 ns uncertainty | met | +0.258 ns (worst register, a half-cycle receive path) | release | closed |
| setup and hold at the transmit pins, ss, tt, ff | met | +0.034 ns setup and +0.054 ns hold at ss, +0.066 and +0.089 ns setup at tt and ff | release | closed |
| hold at ss and ff, 50 ps | met | +0.054 ns at ss (transmit pins) and +0.044 ns at ff in the functional mode, +0.039 ns at ff in shift mode (a local port input) | release | closed |
| shift mode at ss, setup and hold | met | +0.540 ns, +0.416 ns | release | closed |
| each clock gate's enable at ss | met, 0.7 ns planned against release 1.5 (Block plan) | 260 gates, worst 0.842 ns | `make gate-enables` | closed |
| buffer levels behind each clock gate | at most 1 (Block plan) | 1, all 260 gates | `make reports` | closed |
| core_clk insertion, skew | 3.5 ns, 0.6 ns (Block plan) | 3.464 ns, 0.497 ns (ss), 9,284 sinks; 1.282 and 0.180 ns (ff) | `make reports` | closed |
| RX clock insertion | 3.0 ns | 1.431 and 1.452 ns (ss) | `make reports` | closed |
| clock pin slew at tt | 150 ps (sign-off) | 128.11 ps, 0 of 10,080 pins over | release | closed |
| each transmit window check at ss on the flow's timing | 0.03 ns (Block plan) | 0.047 ns | `make eco` | closed |
| transmit branch delay at ss, spread of a side's transitions | 1.4 ns, 0.05 ns (Block plan) | 1.320 to 1.341 ns, 0.018 and 0.016 ns | `make reports` (lanes) | closed |
| buffer or inverter at every switching port | sign-off's electrical check | met, a clkinv_4 at each transmit pin | release | closed |
| receive lanes, clock minus data | ±250 ps | +29 to +72 ps (ss), +8 to +41 ps (ff), all 18 | `make reports` (lanes) | closed |
| transmit lanes around the window's middle | ±300 ps | -71 to -43 ps (ss), -33 to -1 ps (ff), all 18, no derate | `make reports` (lanes) | closed |
| local port delays | 4.5 ns in, 4.0 ns out | met; the timing view's latest local output 6.320 ns at ss against release 1.5's 5.175 ns, 2.532 ns of slack in sign-off | release, `make view-compare` | closed |
| forwarding latency into empty buffers | 160 ns | at most 150 ns by the Block plan's count, with a CRC dword inside the command on both links; 136.9 ns in the workload run, 141.24 ns the largest over seeds 1 to 320 of it | bench, workload; seeds 1 to 320 of the workload run in the simulator at release 2.2's RTL, all 320 passed | closed |
| link throughput (link_pct) | at least 97.0 | 97.41 | bench, workload | closed |
| utilization, outline | 45 to 47%, about 2.2:1 | 46.5%, 3,150 x 1,431 um core | `make reports` | closed |
| static IR drop per rail | 3% | 0.69% (12.5 mV), SRAM currents estimated | release | closed |
| routing layers | met1 to met4, met5 straps | 0 router violations, 0 DRC markers, LVS clean | release | closed |
| size | about 38,000 cells | 38,127 after synthesis, with 260 clock gates | release | closed |
| equivalence of the final netlist to the RTL | proved | proved in 4 s | `make equiv-final` | closed |
| scan shift through every chain | all chains | 12 of 12 on the final netlist, 48 spare registers off the chains | `make final-scan-sim` | closed |
| no control output unknown after reset | four-state run | passes on the RTL and on the final netlist with the CRC force and CRC flood runs, and the run from a random start | `make bench-sim`, `make gate-sim` | closed |
| coverage, mutants | 90%, bars of the command | 99.6% lines, 99.1% branches, mutants 96.7% and 100% | release | closed |
| spare groups | 48, every logic cell within 200 um of one, no other net's met1 over a group | 48; farthest logic cell 187.6 um; met1 clear; 672 cells tied, open and clocked on ungated leaves | `make spares-check` | closed |
| timing view no more optimistic than the netlist | 0.010 ns at every port group and corner | met | `make handoff-readback` | closed |
| release 1.5 rebuilt from its commit | the four final DEFs equal by SHA-256 | 4 of 4 (at release 2.0, not run again) | `make release-1.5` | closed |

## Open

- core_clk's insertion at ss is 3.464 ns against the Block plan's 3.5 ns, with 0.036 ns to spare, and its skew 0.497 ns against 0.6 ns. Both pass the project's check.
- kept_behind_hub, the test of the end-of-chain repair, judges from the pins which packets the tunnel had kept: a placement counts when link-pool packets due within 8 cycles of tx_rst_n stood behind a hub write that had not started. Its placements are aimed at the choice window in half-cycle steps from a full reset, the 4,096-cycle rule runs at one placement per side, and answer order is judged only for requests that arrived 16 cycles or more before the reset (run record Release 2.2).
- core_reset_phase and rx_reset_phase are zero-delay runs: the first shows only the inverted mid-cycle detection of the core reset's crossing, and the second, a receiver reset at every phase of rx_clk, passes on release 2.0's RTL as well, since a split pointer update needs a metastable sample. Both crossings are gone by structure (run record Release 2.1, Repairs).
- The bench asserts tx_rst_n and core_rst_n on core_clk edges only, where a probe copy of the bench saw the first DOWN byte about 1.4 cycles after each assertion, so the third cycle that the specification allows is not exercised.
- The largest forwarding latency into empty buffers was not measured: with a CRC dword inside the command on both links the Block plan's count gives at most 150 ns, and 320 seeds of the bench's workload run reach 141.24 ns.
- The local port timing view's latest clock to output is 6.320 ns at ss, 0.758 ns later than release 2.1's, on loc_out_data[53], whose register drives its port through two inverters and a buffer that the flow's repair placed. It meets the 4.0 ns output budget with 2.532 ns of slack in sign-off, and in the wrapper read-back at every corner.
- The transmit window remains the tightest budget: the flow's own checks keep at least 0.047 ns at ss, and sign-off's transmit pin slack is +0.034 ns setup and +0.054 ns hold at ss.
- One mutant survives the bench, as since release 1.2: the first stage of side B's FIFO reset synchronizer without its reset.
- A wrong gate ends the equivalence proof with "no answer" after about 8 minutes rather than a trace.
- The sign-off command does not check metal density, and the SRAMs are black boxes to its checks; the SRAM power comes from the typical view's clock pin energy.

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Interface specification: ports, link layer, claiming, ordering, local port, registers, resets |
| [doc/plan.rst](doc/plan.rst) | Block plan: clocks and modes, latency, budgets, floorplan, power grid, test, ECOs, power recovery |
| [doc/units.rst](doc/units.rst) | Units and the signals between them |
| [doc/protocol_models.rst](doc/protocol_models.rst) | Protocol models of the link's credit and ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and covering runs |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the hub |
| [doc/make_targets.rst](doc/make_targets.rst) | Make targets of the flow, the checks, the hand-off and changes in metal |
| [runs/index.rst](runs/index.rst) | Table of runs and a record of each run that decided something |
| [runs/releases.rst](runs/releases.rst) | Releases, their commits and what each changed |
| [tools/README.rst](tools/README.rst) | The design tools, their versions and which runs each step |

## Building and testing

The project needs the design tools listed in [tools/README.rst](tools/README.rst), the sky130A kit with its SRAM macros under `$PDK_ROOT`, OpenROAD, KLayout, Verilator, and the `signoff` command, which is the project's sign-off. Only a run of it that ends in SIGNOFF PASS is signed off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the checks of a landing, from the sign-off command's lock, design, bench, coverage and mutant checks to the flow through placement with the spare groups and the equivalence proof of its netlist, and ends with a line of passed and failed steps. [doc/make_targets.rst](doc/make_targets.rst) lists each step and the other targets.

`make signoff` rebuilds the layout from the checkout, runs the sign-off command on `frombork_htt` with the project's own checks, and fails unless the run prints its SIGNOFF PASS line. One sign-off run holds up to about 15 GB, so no other should share the machine. `make release-1.5` rebuilds release 1.5's layouts from commit 0f086fe, outside CI. `build/` may be a link to a cache folder; every result is rebuilt from committed files.
