# Frombork-HTT

Frombork-HTT is the HyperTransport tunnel of an embedded I/O hub on sky130 (sky130_fd_sc_hd). It terminates two 8-bit source-synchronous links at 400 MT/s, side A towards the CPU and side B towards the downstream chain, around a 100 MHz core that buffers each side's packets in four 256x32 SRAMs, forwards them to the other side at one dword per cycle, hands packets claimed for the hub to a 64-bit local port, inserts the hub's own packets and answers configuration requests for its capability registers. It is one flat block, `frombork_htt`.

![layout](doc/layout.png)

**Release 2.1** is revision 2 of the block with nine function repairs, at commit 7b8fdf1. It mends faults that release 2.0 showed for inputs the Interface specification allows: a packet sent twice or with wrong data after tx_rst_n, a wrong dword after core_rst_n, credits released before the receiver was up, a request for config_regs passing a posted packet at loc_out, kept packets sent out of order, no way to set EndOfChain behind a far link lost for good, a stomp spent on a cut CRC dword, and a receiver reset that could split the FIFO's write pointer. Each repair has its test in the bench (Design review, T3 to T11). Ports, Revision ID 8'h02, constraints, outline, floorplan, pins, macros, power grid and the transmit and receive structures are release 2.0's; the layout is new, from the same flow. A fresh clone of the commit with an empty build folder gave **SIGNOFF PASS** with `--record`, and again with `--release` on the same build, and every project check passed in the same `make signoff`, so release 2.1 is **closed**. Every figure below comes from these runs ([runs/release_2_1.rst](runs/release_2_1.rst)) unless a row says otherwise. The picture is of release 2.1's layout.

Release 2.0 (commit ab6e43a) is revision 2 before the repairs, and release 1.5 (commit 0f086fe) stays the database of revision 1, which the hub tapes out. `make release-1.5` builds release 1.5's four layouts again from its commit and compares each final DEF with the SHA-256 of release 1.5's build. The edits of the changes in metal of releases 1.3 to 1.5 stay at that commit and run there; the stages of a change in metal on the final layout stay in `flow/metal_eco.mk` ([doc/make_targets.rst](doc/make_targets.rst)). The earlier releases are listed in [runs/releases.rst](runs/releases.rst).

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| power on the workload at tt, with 8 mW for each SRAM | at most 135 mW (revision 2's goal) | 123.16 mW, against 123.72 mW in release 2.0 and 170.29 mW in release 1.5; SRAM own power 5.95 mW, registers 22.42 mW, clock buffers 20.61 mW | release, `make power-breakdown` | closed |
| core_clk setup at ss, 5% OCV, 0.3 ns uncertainty | met | +0.243 ns (worst register, a half-cycle receive path) | release | closed |
| setup and hold at the transmit pins, ss, tt, ff | met | +0.038 ns setup and +0.060 ns hold at ss, +0.070 and +0.093 ns setup at tt and ff | release | closed |
| hold at ss and ff, 50 ps | met | +0.060 ns at ss (transmit pins) and +0.052 ns at ff in the functional mode, +0.032 ns at ff in shift mode (a local port input) | release | closed |
| shift mode at ss, setup and hold | met | +0.623 ns, +0.346 ns | release | closed |
| each clock gate's enable at ss | met, 0.7 ns planned against release 1.5 (Block plan) | 260 gates, worst 0.858 ns | `make gate-enables` | closed |
| buffer levels behind each clock gate | at most 1 (Block plan) | 1, all 260 gates | `make reports` | closed |
| core_clk insertion, skew | 3.5 ns, 0.6 ns (Block plan) | 3.449 ns, 0.592 ns (ss), 9,272 sinks; 1.253 and 0.194 ns (ff) | `make reports` | closed |
| RX clock insertion | 3.0 ns | 1.456 and 1.460 ns (ss) | `make reports` | closed |
| clock pin slew at tt | 150 ps (sign-off) | 122.78 ps, 0 of 10,068 pins over | release | closed |
| each transmit window check at ss on the flow's timing | 0.03 ns (Block plan) | 0.050 ns | `make eco` | closed |
| transmit branch delay at ss, spread of a side's transitions | 1.4 ns, 0.05 ns (Block plan) | 1.285 to 1.327 ns, 0.013 and 0.010 ns | `make reports` (lanes) | closed |
| buffer or inverter at every switching port | sign-off's electrical check | met, a clkinv_4 at each transmit pin | release | closed |
| receive lanes, clock minus data | ±250 ps | +28 to +68 ps (ss), +10 to +39 ps (ff), all 18 | `make reports` (lanes) | closed |
| transmit lanes around the window's middle | ±300 ps | -61 to -31 ps (ss), -25 to +1 ps (ff), all 18, no derate | `make reports` (lanes) | closed |
| local port delays | 4.5 ns in, 4.0 ns out | met; the timing view's latest local output 5.562 ns at ss against release 1.5's 5.175 ns | release, `make view-compare` | closed |
| forwarding latency into empty buffers | 160 ns | at most 150 ns by the Block plan's count, with a CRC dword inside the command on both links; 136.9 ns in the workload run, 141.24 ns the largest over seeds 1 to 320 of it | bench, workload; seeds 1 to 320 of the workload run in the simulator at release 2.1's RTL | closed |
| link throughput (link_pct) | at least 97.0 | 97.41 | bench, workload | closed |
| utilization, outline | 45 to 47%, about 2.2:1 | 46.4%, 3,150 x 1,431 um core | `make reports` | closed |
| static IR drop per rail | 3% | 0.68% (12.3 mV), SRAM currents estimated | release | closed |
| routing layers | met1 to met4, met5 straps | 0 router violations, 0 DRC markers, LVS clean | release | closed |
| size | about 38,000 cells | 37,500 after synthesis, with 260 clock gates | release | closed |
| equivalence of the final netlist to the RTL | proved | proved in 5 s | `make equiv-final` | closed |
| scan shift through every chain | all chains | 12 of 12 on the final netlist, 48 spare registers off the chains | `make final-scan-sim` | closed |
| no control output unknown after reset | four-state run | passes on the RTL and on the final netlist with the CRC force and CRC flood runs, and the run from a random start | `make bench-sim`, `make gate-sim` | closed |
| coverage, mutants | 90%, bars of the command | 99.6% lines, 99.1% branches, mutants 96.7% and 100% | release | closed |
| spare groups | 48, every logic cell within 200 um of one, no other net's met1 over a group | 48; farthest logic cell 188.4 um; met1 clear; 672 cells tied, open and clocked on ungated leaves | `make spares-check` | closed |
| timing view no more optimistic than the netlist | 0.010 ns at every port group and corner | met | `make handoff-readback` | closed |
| release 1.5 rebuilt from its commit | the four final DEFs equal by SHA-256 | 4 of 4 (at release 2.0, not run again) | `make release-1.5` | closed |

## Open

- core_clk's skew at ss is 0.592 ns against the Block plan's 0.6 ns, with 0.008 ns to spare, and its insertion 3.449 ns against 3.5 ns. Both pass the project's check; the latest sinks are the gated input buffer entries of side A's transmit link.
- A kept hub packet at the head of the forwarding records no longer holds the far stream's link-pool packets at end of chain, but link-pool records that stand behind it in the records (at most 15) are freed only once it has been sent again, after its far link is up. No bench run reaches that case.
- core_reset_phase and rx_reset_phase are zero-delay runs: the first shows only the inverted mid-cycle detection of the core reset's crossing, and the second, a receiver reset at every phase of rx_clk, passes on release 2.0's RTL as well, since a split pointer update needs a metastable sample. Both crossings are gone by structure (run record Release 2.1, Repairs).
- The bench asserts tx_rst_n and core_rst_n on core_clk edges only, where a probe copy of the bench saw the first DOWN byte about 1.4 cycles after each assertion, so the third cycle that the specification allows is not exercised.
- The largest forwarding latency into empty buffers was not measured: with a CRC dword inside the command on both links the Block plan's count gives at most 150 ns, and 320 seeds of the bench's workload run reach 141.24 ns.
- The local port timing view's latest clock to output is 5.562 ns at ss, 0.387 ns later than release 1.5's; it meets the 4.0 ns output budget in the wrapper read-back at every corner.
- The transmit window remains the tightest budget: the flow's own checks keep at least 0.050 ns at ss, and sign-off's transmit pin slack is +0.038 ns setup and +0.060 ns hold at ss.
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
