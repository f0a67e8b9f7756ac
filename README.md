# Albireo-D2D

Albireo-D2D is the six-port die-to-die flit adapter of a chiplet compute die, built in ASAP7 for a 1.0625 GHz link clock (941 ps) and an 800 MHz fabric clock. Each port partition (`d2d_port`) frames 256-byte flits from the on-die fabric, keeps them in a 16-flit retry buffer and sends one 256-bit beat per link cycle to its PHY. In the other direction it checks each 64-byte chunk as it lands and forwards it to the fabric before the rest of the flit arrives. The top level (`albireo_d2d`) holds six partitions, the AHB-Lite registers, power-state and BIST control, and two register stages of the chiplet mesh bus. The die has 60 SRAM macros and about 160,000 placed cells.

![Placed albireo_d2d](doc/images/albireo_d2d_placed.png)

The placed top level (run T10): six partitions in a row (grey), the mesh stages in the channels between partitions 1 and 2 and between 3 and 4, and the register block in the north strip over the centre channel. Below, the placed partition (run P2): retry buffer macros on the west, receive buffer macros in two columns on the east, each unit in its own colour.

![Routed albireo_d2d](doc/images/albireo_d2d_routed.png)

The routed and filled top level (run T28: grid e2, the link register padding ahead of the tap, no M7 over the partitions in the global router; its detailed route with no router violation through the final stage without the ECO; `make build/albireo_d2d/final.png` on its database): fill in green, the partitions in grey, the mesh stages' cells in their channels and the register block and link register padding along the north strip.

<img src="doc/images/d2d_port_placed.png" alt="Placed d2d_port" width="300"> <img src="doc/images/d2d_port_routed.png" alt="Routed d2d_port" width="300">

Right, the routed and filled partition (run E14: E13's placement flow with the clock sink limit and the row end supply straps, its detailed route through the final stage without the ECO, no router violation; `make build/d2d_port/final.png`): fill in green, the chunk register (`tx_ingress`, cyan) just below the band under the fabric transmit pins in the north-west, `tx_framer` (light green) below it, and no rows in the hatched gap between the retry macros.

## Status

The design is not signed off. The last complete result of both levels is still the clean-checkout `make -k -j3 signoff THREADS=14` of commit dcb31fb (runs E4 and T21, 5 hours 19 minutes), which ended SIGNOFF FAIL at both levels. Every figure in the table below is from E4 and T21 unless its row names another run.

The misses of E4 and T21 have since been worked down by class ([runs/closure.rst](runs/closure.rst)):

- Fabric inputs: the partition registers `fab_tx_valid`, `fab_tx_vc` and `fab_tx_last` at its boundary and decides the transfer one cycle later, with no cycle added to the pipeline, 272.05 Gb/s and the latencies unchanged (Albireo-D2D Specification, sections 2.4 and 5.5; commit 8c68ed4). A design reading of the change found a starvation of a channel and a commit across a link restart, both fixed, with a bench case for each (Albireo-D2D Design Review, rows F1 to F12). The dead branch of `rx_check` is removed with its coverage exclusions. Global placement keeps the four rows under the fabric transmit pins free, so that the chunk register routes (E13). The top's 60 ps share of the fabric budget is derived in the specification (section 6): the port buffer (24 ps) and 10% of the partitions' clock pin latency (28 ps) at SS, which leaves 8 ps for the link register padding.
- Hold: the partition's PHY and fabric inputs carry a 25 ps hold margin (specification, section 6). Hold repair adds delay cells at the endpoint where `repair_timing` stops short; on a routed database the ECO uses these alone and gives scan hops 8 ps (the top's global routing too).
- Slew and fanout: every repair stage has a fanout limit of 20, the mesh stage adds a repeater for each bit in each channel the bus crosses (1,728), the top's global routing repairs slew against the capacitance of long routed bundles, and slew repair runs again after hold repair.
- Clock slew and skew: leaves of at most 16 sinks, every sink within 20 um of its leaf in the partition (40 um at the top) and no register on a branch net. E16c passes the partition's clocks check (27.6 ps at TT, port skew 29.9 ps at SS), and T25 passed the top's (40.9 ps).
- IR: the partition's grid has a strap pair at each row end beside a macro (E16c: 0.386% and 0.365% against 0.5%; [runs/port_grid.rst](runs/port_grid.rst)). The top's grid e2 reads 1.35% and 1.56% in `signoff` on T25's route against 1.9% ([runs/top_grid.rst](runs/top_grid.rst)).
- ECO: the stage passes a routed database on unchanged when its extraction finds nothing to repair, and otherwise routes the whole level again ([runs/eco.rst](runs/eco.rst)). It repairs setup to 20 ps over the limit and the partition's slew to 10 ps under it, as the reroute takes about that much back.

The partition's latest runs are E16, E16b and E16c (commits 621660e, 6ae15c1 and 77ae076, from synthesis with the two copies of `upper_valid` in `tx_framer`, Albireo-D2D Design Review, row L1): one detailed route with no violation after 9 iterations (44 minutes at ten threads), then three ECO rounds. After E16c's, `signoff` ends SIGNOFF FAIL with 25 checks passed, the electrical check failing only on its stale pending row: slew, clocks, IR, routing, drc, lvs and gatesim pass, and what is left is setup 8.8 ps short at SS at five endpoints (a receive buffer macro's read data into `u_port_mbist/bist_pass`) and hold 1.3 ps short at FF at four chunk register inputs under the 25 ps input margin ([runs/closure.rst](runs/closure.rst), section 10).

The top (T28, from T26's placement with E14's views, commit 6ae15c1's stages) puts the delay that all its link registers need into one chain ahead of their tap and mixes BUFx4 and BUFx12f on each leaf for the rest, measured after legalizing, which ends its tree stage 0.2 ps over the target at SS and 8.4 ps under it at FF (T25: 16 ps over at SS). The flow now propagates the clocks ahead of the estimate that the constraints are read over, which had left the clock wires out and the reference register 17 ps off the mean at the top. The global router has no M7 over the partitions, and T28's detailed route ends with no violation in 7 iterations (T25: 58 on M7 after 9). Through the final stage with E16c's views and `signoff --only ir,electrical,slack,clocks,routing`: routing, electrical and IR pass (VDD 1.30%, 9.10 mV, VSS 1.48%, 10.4 mV, against 1.9%), and clocks pass (34.6 ps at TT); setup misses by 30.7 ps at SS (381 endpoints), at the AHB inputs behind the resizer's hold cells and at the fabric inputs (-27.1 ps), since T28 was padded to E14's latency inside the partition, 19 ps over E16c's; hold misses by 1.2 ps at FF at four AHB inputs ([runs/closure.rst](runs/closure.rst), section 10).

`.ci/run` passed on a clean clone of commit ed23897 (the flow changes of this section) with an empty HOME in 768 s, on a machine shared with two layout runs; before it on a clean checkout of commit 4e32d6f in 582 s, and on a clean clone of commit 14ce859 (with the `upper_valid` copies) with an empty HOME in 942 s, on a machine shared with a layout run; coverage on 14ce859 is 100% of lines at both levels and 99.69% (partition) and 99.47% (top) of branches, with no exclusion.

RTL freeze: commit b161dd5, with the changes since named in the review table and in [runs/closure.rst](runs/closure.rst): the registered fabric controls (8c68ed4), the removal of `rx_check`'s dead branch, and the copies of `upper_valid` in `tx_framer` (row L1).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput per port and direction | 272 Gb/s | 272.05 Gb/s (lowest port and direction) | RTL benches, `workload` | met in RTL |
| Receive latency | at most 13 link cycles | 4 | RTL benches, `workload` | met in RTL |
| Replay latency | at most 11 link cycles | 9 (partition bench), 8 (top bench) | RTL benches, `errors` | met in RTL |
| Partition size | about 23,000 cells | 21,047 synthesized, 22,995 placed | E3, P2 | met |
| Top size (own cells) | about 21,600 cells (first planned at 15,000) | 7,375 synthesized, 21,637 routed (taps and fill aside): 6,491 own logic, 10,105 port buffers, 4,168 repair buffers (3,754 on the mesh bus), 233 hold buffers and 640 clock tree cells | T21 (commit dcb31fb) | plan set from T21 |
| Staging FIFO depth | 4 to 7 beats | 7 (19,771 cells at 6, 21,057 at 7 in the first synthesis) | P1 | set |
| SRAM macros | 60 | 60 (10 per partition) | P2 | met |
| Link clock at placement, SS, `func` | WNS at least -47 ps | partition +9.2 ps, top +7.5 ps | P2, T10 | met |
| Fabric clock at placement, SS, `func` | WNS at least -62 ps | top -56.6 ps | T10 | met |
| Partition utilization | 52% | 52.4% | P2 | met |
| Channels between partitions | at most 12 um | 11.952 um | `make figures` on T20 | met |
| Outline aspect | about 4:1 | 731.7 x 181.7 um (4.03:1) | T20 | met |
| SLVT share | at most 35% of cells | partition 17.94%, top 1.90%; every flop and every clock cell LVT | `make figures` on E4 and T21 (clean-checkout `make signoff`, commit dcb31fb) | met |
| Full scan | every flop on a chain | partition 4,612 flops on 8 chains, top 30,301 flops on 56 chains (partitions included), all shifting a pattern in and out unchanged on the routed netlists; no chain ends on a synchronizer's first stage (`signoff` crossings) | `make scan-sim-final` on E4 and T21 (commit dcb31fb) | met |
| Reset | no control output unknown after reset | none unknown at both levels (RTL) and at the partition's synthesized netlist | `make reset-sim` (last in the clean-checkout run, commit dcb31fb) | met before layout |
| Constraints and taps (`signoff run --early`) | lock, sdc, constrained, exceptions, taps | pass at both levels on the placed databases | P2, T10 | met at placement |
| Setup and hold, SS and FF, routed | met in `func` and `shift` | partition: setup -8.8 ps at SS (5 endpoints, a receive buffer macro's read data into `u_port_mbist/bist_pass`), hold -1.3 ps at FF (4 chunk register inputs), E16c (E16b: -20.6 ps, hold met; E16 after its first ECO: -145.0 ps from a resizer hold cell; E14 -102.0 ps and -4.4 ps). Top: setup -30.7 ps at SS (381 endpoints: AHB inputs behind the resizer's hold cells, and the fabric inputs at -27.1 ps with the padding for E14's latency), output setup -5.8 ps, hold -1.2 ps at FF (4 AHB inputs), T28 with E16c's views before the ECO; T25 read -39.8 ps and -9.0 ps | E16c, T28 (`signoff`) | open |
| Flat timing, routed | met | `func`: setup -13.8 ps, hold -21.5 ps at SS and -18.3 ps at FF; `shift`: hold -14.8 ps at SS and -8.7 ps at FF, setup met; every endpoint timed | `make flat-timing` on E4 and T21 | open |
| Layers | partition M1-M5, top M1-M7, M8-M9 power | partition routes on M2-M5 with no router violation (E16, 9 iterations, and its ECOs' reroutes); top on M2-M7 with grid e2 and no M7 over the partitions in the global router, no violation in 7 iterations (T28; T25 kept 58 on M7 after 9) | E16, E16c, T28 | met |
| Full-load power | reported | 204.6 mW at TT from gate-level activity on the routed netlists: the ports' cells 109.9 mW and macros 76.2 mW, the top's own cells 18.5 mW | `make power` at commit 3c12e0b on E4 and T21 (commit dcb31fb) | measured |
| Idle power | at most 15% of full load, the mesh holding | 10.8% (22.2 mW), and 16.0% (32.8 mW) with the mesh toggling | `make power`, as above | met |
| Partial-load power | at most 45% of full load, the mesh holding | 38.8% (79.5 mW), and 44.0% (90.1 mW) with the mesh toggling | `make power`, as above | met |
| Static IR drop | at most 2.4% (16.8 mV), top and partition summed | own analysis, the top's drop at the worst partition plus that partition's own, VDD / VSS: full load 28.1 + 3.6 = 31.7 mV / 26.9 + 3.0 = 29.9 mV, partial load 27.4 + 3.6 = 31.0 mV / 26.0 + 3.0 = 29.0 mV, idle 2.5 + 0.6 = 3.1 mV / 2.4 + 0.7 = 3.1 mV. `signoff` ir at full load: top VDD 2.54%, VSS 2.86% at the partitions' terminals with grid p3 and 43.2 mW a partition (T23b, limit 1.9%; T21 10.49% and 10.09% at 78.8 mW), partition 0.386% (VDD) and 0.365% (VSS) on E14 with the row end straps (E4 0.49%, E13 0.54%, limit 0.5%). The committed grid e2 reads 9.08 and 10.53 mV (1.30% and 1.50%) in the grid study on T23's tap stage, without the top's cells; `signoff` ir on T25, routed with e2 (74 router violations on M7 left): VDD 1.35% (9.46 mV), VSS 1.56% (10.9 mV), and on T28, routed clean: VDD 1.30% (9.10 mV), VSS 1.48% (10.4 mV), within 1.9% | `make ir` at commit 3c12e0b on E4 and T21, `signoff` on E4 (commit dcb31fb), T23b (commit 6277532), E14 (commit fd4cba0), T25 (commit b8f3767) and T28 (commit ed23897's configuration) | not met at full and partial load |
| Memory BIST on the final netlist | passes | every gatesim item passes on the final netlists of both levels; `make bist-final` starts BIST through the registers on the routed netlists (the top with six copies of E4's) and every one of the 60 macros passes, and its self-test plants a fault that fails and names its macro ([runs/bist_final.rst](runs/bist_final.rst)) | E4, T21 (`signoff` gatesim, `make bist-final` at 27dd585) | met |
| Coverage | 90% of lines and branches | partition 100% / 99.69%, top 100% / 99.47%, no exclusion | CI on 14ce859 (`signoff --only coverage`) | met |
| DRC, LVS, equivalence | `signoff` | drc, lvs, equiv and rtl pass at both levels | E3, T20 | met |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `rtl/port` (partition units and the flit package), `rtl/top` (top-level units), `rtl/common` (SRAM, clock gate and synchronizer wrappers) |
| `tb/` | Partition and top testbenches, own models of both SRAM macros (`tb/models`), the reset simulation (`tb/reset`) and the scan shift bench (`tb/scan`) |
| `model/` | Murphi models of the link messages and the transmit pipeline, and the Python reference model that writes the test vectors in `tests/cases` |
| `flow/` | Synthesis script, constraints by level and mode, pin orders, and the layout stages as OpenROAD Tcl scripts |
| `signoff/` | Sign-off configuration of each level, and the locked limits of the specification |
| `doc/` | Albireo-D2D Specification (`plan.rst`), Albireo-D2D Interface (`interface.rst`), Albireo-D2D Integration Notes (`integration.rst`) for the chip that instantiates the block, the design review table, and the layout pictures |
| `runs/` | Table of layout runs and a record of each run that decided something |

## Tools

The project needs the tools installed on its build machine: OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS signs a level off. `make model` also needs `rumur` (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run` with four jobs: benches, mutants and coverage at both levels, the reset simulation with its self-test, the partition's flow through placement with its constraint, macro and supply checks and their self-tests, the early sign-off checks of both levels, the floorplan check with its self-test, and `make bus-tracks-selftest`, which builds the top through its grid from the placed partition's views with the mesh pins spread evenly and must see `pdn.tcl` stop on the bus tracks its M6 straps block |
| `make test` | `signoff run --only lock,design,bench` at both levels |
| `make mutants`, `make coverage` | The mutant and coverage checks of both levels |
| `make model` | The two Murphi models (outside CI, about three minutes) |
| `make place-d2d_port` | Synthesis through detailed placement of the partition, with its timing report, picture and floorplan check |
| `make place-albireo_d2d` | The routed partition's views, then the top through detailed placement |
| `make early` | `signoff run --early` on both placed databases |
| `make bist-final` | Memory BIST started through the registers on the routed netlists of both levels, in Icarus with unknowns kept; `make bist-final-selftest` plants a fault in one macro's model and must fail and name it |
| `make handoff` | Every hand-off view of both levels in `build/handoff/LEVEL`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF for each corner (one extraction), the written SDC of each mode and the pin order (Albireo-D2D Integration Notes, section 9) |
| `make -k -j3 signoff THREADS=14` | Both levels to GDS, both `signoff` runs and the project's own checks (`scan-sim-final`, `reset-sim`, `flat-timing`, `figures`, `power`, `ir`); with `-j3` the partition's `signoff` run goes beside the top's layout and the top's beside the own checks. Each part records its exit status in `build/`, and the target fails at the end if any part failed |
| `make power`, `make ir` | Power of the three workloads from gate-level activity, and the summed static drop, each with a `-selftest` target (`POWER_STAGE` selects the databases) |
| `make flat-timing`, `make figures` | Flat timing of both levels per mode and corner, and the layout figures (SLVT share, flop Vt, utilization, channels, skew, insertion, clock slew), each with a `-selftest` target |
| `make reset-sim`, `make scan-sim-d2d_port`, `make scan-sim-albireo_d2d` | The project's reset and scan shift simulations, each with a `-selftest` target that must fail on a faulty input |

Each layout stage writes `build/LEVEL/N_stage.odb` and a log, and reads the stage before it. Runs are pinned to a thread count (`THREADS`, eight by default; T20 ran at ten) so that they repeat exactly.

## Closed and open

Closed: coverage at both levels (in CI, no exclusion left), the specification with its floorplan and clocking, the interface, the integration notes, the review table (R1 to R11, S1 to S5, F1 to F12 and L1), the top's scan chains, `make signoff` from a clean checkout (E4, T21), both protocol models, the reference model, the RTL of every unit and the registered fabric transmit controls, both benches (every run passes, the three goals met in RTL), mutants in CI at both levels, the constraints of both levels and modes, the flow through placement at both levels, the reset simulation, the scan shift simulation and the memory test on the routed netlists of both levels, both levels' layout to GDS with no router violation (E4, T21; the partition again on E14 and E16, the top with grid e2 on T28), drc, lvs, equivalence and the RTL match at both levels, the Vt rules, power and its ratios and the static drop for the three workloads, `make handoff` with every view of both levels, CI (768 s at commit ed23897), the partition's clock slew, port skew, IR drop, routing and slew in `signoff` (E14, E16c), and the top's IR drop with grid e2 and its slew and load in `signoff` (T25).

Open, in the order they block the rest:

- Partition setup and hold: E16c misses setup by 8.8 ps at SS at five endpoints behind a receive buffer macro's read data into `u_port_mbist/bist_pass`, where the ECO's sizing reached +12.0 ps on its estimate and the reroute took 21 ps, and hold by 1.3 ps at FF at four chunk register inputs ([runs/closure.rst](runs/closure.rst), section 10). The path needs a change of structure or of the register's clock, and the ECO a small hold margin on all endpoints.
- Top setup and hold: T28 misses setup by 30.7 ps at SS at 381 endpoints and hold by 1.2 ps at FF. The fabric inputs (-27.1 ps) were padded to E14's latency inside the partition (421.7 ps at SS), where E16c's is 402.5 ps; they rest on the partition's own slack there plus 8 ps, less what the padding lands over its target once routed. The AHB inputs (-30.7 ps) carry two hold cells from the resizer that take the setup the 680 ps budget leaves. The next top run takes E16's views from its tree stage, and the top's hold repair at global routing needs the ECO's care.
- Top global routing and its time: T28's first global route had 777 overflows, 188 of them on five mesh bus segments from placement buffers off their tracks and 29 at the fabric pins of `u_port3`, which its detailed route cleared; its timing repair spent about 50 minutes on fabric input endpoints whose only cells are the port buffers, since the stage's estimate reads them 40 ps worse than the tree stage's.
- An input of the partition needs about 69 ps of path at FF under the 25 ps margin, because the reference register's early edge and the capturing register's late edge are 42 ps apart there with the 5% derates, and at most about 285 ps at SS. Two delay cells a bit fit both on the chunk register's inputs; the kit's delay cells slow 3.5 to 4 times from FF to SS behind a routed wire, so a delay cell cannot drive the wire to the flop (E10: -101.6 ps at SS).
- IR drop: `make ir` sums 31.7 mV against 16.8 mV on E4 and T21 and has not been run since; `signoff` reads the partition within its 0.5% (E16c) and the top within its 1.9% with grid e2 (T25).
- Flat timing (E4, T21): hold misses up to 21.5 ps at the partitions' input registers, which the margin now covers in the partition's constraints, and `shift` hold misses of 14.8 ps at the top's `phy0_tx_data` and `phy5_tx_data` outputs, whose cause is not yet known (the partition's `shift` mode times no path to these outputs).
- At full load each receive buffer macro is enabled in 250 of 2,000 cycles, because `rx_buf` writes every first chunk into the buffer even when it bypasses it, while the specification's power section takes these macros as disabled (12.7 mW of macro power per port, not 10.8).
- Test mode forces every clock gate open, and `tx_ingress` holds a waiting chunk only by closing its gate, so fabric traffic during test mode overwrites it. No requirement asks for traffic in test mode, but an at-speed test with the gates open would see it.
- A fabric source that rotates its untaken offer round the four channels every cycle at a flit boundary can starve two channels, since ready is 0 in the cycle after each transfer; the interface allows such a source (Albireo-D2D Specification, section 11.1).
- Scan chains are checked to shift, but not that a chain passing a synchronizer goes straight from its first stage to its second (Albireo-D2D Specification, section 8.5).
- Clock cells are swapped to LVT in the final stage, after timing repair (the tree builder's dummy loads).
- Flat timing in `shift` sets each clock gate's SE pin to 0 for OpenSTA, which passes no clock through a gate whose SE is held high; the gates' own enable checks in `shift` are left out there (signoff times shift without this).
- Mutants that survive and bench weaknesses are listed in Albireo-D2D Specification, section 11.1.
- Release 1.0 waits for a clean-checkout `make signoff` that passes; no release run has been made.
