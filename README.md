# Albireo-D2D

Albireo-D2D is the six-port die-to-die flit adapter of a chiplet compute die, built in ASAP7 for a 1.0625 GHz link clock (941 ps) and an 800 MHz fabric clock. Each port partition (`d2d_port`) frames 256-byte flits from the on-die fabric, keeps them in a 16-flit retry buffer and sends one 256-bit beat per link cycle to its PHY. In the other direction it checks each 64-byte chunk as it lands and forwards it to the fabric before the rest of the flit arrives. The top level (`albireo_d2d`) holds six partitions, the AHB-Lite registers, power-state and BIST control, and two register stages of the chiplet mesh bus. The die has 60 SRAM macros and about 160,000 placed cells.

![Placed albireo_d2d](doc/images/albireo_d2d_placed.png)

The placed top level (run T10): six partitions in a row (grey), the mesh stages in the channels between partitions 1 and 2 and between 3 and 4, and the register block in the north strip over the centre channel. Below, the placed partition (run P2): retry buffer macros on the west, receive buffer macros in two columns on the east, each unit in its own colour.

![Routed albireo_d2d](doc/images/albireo_d2d_routed.png)

The routed and filled top level (run T30: grid e2, the link register padding ahead of the tap, no M7 over the partitions in the global router, hold cells at the endpoints; its detailed route with no router violation through the final stage without the ECO; `make build/albireo_d2d/final.png`'s two commands on its database): fill in green, the partitions in grey, the mesh stages' cells in their channels and the register block and link register padding along the north strip.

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
- ECO: the stage passes a routed database on unchanged when its extraction finds nothing to repair, and otherwise routes the whole level again ([runs/eco.rst](runs/eco.rst)). It repairs setup to 20 ps over the limit by sizing alone (no pin swaps, whose routed cost its estimate does not see), reads its extraction again after sizing, delays the clock of a register still short by one or two BUFx2 where its launches and the port skew allow (useful skew), and keeps 5 ps of hold and a 20% slew margin at both levels, as the reroute takes some of each back.

The partition's latest runs are E16 to E16f (from synthesis with the two copies of `upper_valid` in `tx_framer`, Albireo-D2D Design Review, row L1): one detailed route with no violation after 9 iterations (44 minutes at ten threads), then six ECO rounds. After E16e's (commit 9c3d330) and E16f's (commit 302143a), setup and hold are met at every corner in both modes (E16f: +16.6 ps at SS, +2.2 ps at FF), and `signoff` ends SIGNOFF FAIL with 26 checks passed on E16f: what is left is one pin over the slew limit at SS (E16f: `u_rx_buf/fab_rx_data[203]` 2.6 ps over; E16e: `fab_rx_data[245]` 0.6 ps over), and the record check against the recorded figures; clocks, IR, routing, drc, lvs and gatesim pass ([runs/closure.rst](runs/closure.rst), section 11). E16d had missed setup by 8.7 ps, behind a pin swap whose cost the ECO's estimate did not see.

The top (T28, from T26's placement with E14's views, commit 6ae15c1's stages) puts the delay that all its link registers need into one chain ahead of their tap and mixes BUFx4 and BUFx12f on each leaf for the rest, measured after legalizing, which ends its tree stage 0.2 ps over the target at SS and 8.4 ps under it at FF (T25: 16 ps over at SS). The flow now propagates the clocks ahead of the estimate that the constraints are read over, which had left the clock wires out and the reference register 17 ps off the mean at the top. The global router has no M7 over the partitions, and T28's detailed route ends with no violation in 7 iterations (T25: 58 on M7 after 9). Through the final stage with E16c's views and `signoff --only ir,electrical,slack,clocks,routing`: routing, electrical and IR pass (VDD 1.30%, 9.10 mV, VSS 1.48%, 10.4 mV, against 1.9%), and clocks pass (34.6 ps at TT); setup misses by 30.7 ps at SS (381 endpoints), at the AHB inputs behind the resizer's hold cells and at the fabric inputs (-27.1 ps), since T28 was padded to E14's latency inside the partition, 19 ps over E16c's; hold misses by 1.2 ps at FF at four AHB inputs ([runs/closure.rst](runs/closure.rst), section 10).

The top's tree and global routing stages now repair hold with delay cells at each endpoint, sized against its setup, instead of the resizer's pass. T30 (T26's placement from the tree stage with E16c's views, commit d1b7fae) routes with no violation (415 overflows in its first global route, 8 detailed routing iterations). Through the final stage with E16e's views and `signoff --only ir,electrical,slack,clocks,routing`: routing, electrical, IR (VDD 1.30%, VSS 1.48%) and clocks pass; the AHB inputs now meet setup, and what is left is setup -6.7 ps at 11 fabric input pins, output setup -9.6 ps at one AHB read data output, and hold -7.4 ps at SS (-5.5 ps at FF) at scan hops from `u_status_sync` into `u_pwr_ctrl`, without the ECO. With its ECO (T30e, commit 9c3d330: sizing and 118 endpoint hold cells, routed again with no violation) the same checks leave only setup 3.7 ps short at SS at three fabric input pins (`fab5_tx_valid` into `u_port5`); hold (+2.85 ps) and every other setup endpoint pass ([runs/closure.rst](runs/closure.rst), section 11).

`.ci/run` passed on a clean clone of commit 1545b1a (the ECO's useful skew and margins and the top's endpoint hold cells) with an empty HOME in 788 s, on a machine shared with two layout runs; before it on a clean clone of commit ed23897 in 768 s, on a clean checkout of commit 4e32d6f in 582 s, and on a clean clone of commit 14ce859 (with the `upper_valid` copies) with an empty HOME in 942 s, on a machine shared with a layout run; coverage on 14ce859 is 100% of lines at both levels and 99.69% (partition) and 99.47% (top) of branches, with no exclusion.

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
| Setup and hold, SS and FF, routed | met in `func` and `shift` | partition: met, setup +16.6 ps at SS, hold +2.2 ps at FF, E16f (E16e: +17.7 ps and +0.13 ps; E16d: -8.7 ps at `u_port_mbist/failed`; E16c: -8.8 ps and -1.3 ps). Top: setup -3.7 ps at SS at three fabric input pins, everything else met (hold +2.85 ps), T30e with E16e's views; before the ECO (T30) -9.6 ps and hold -7.4 ps (T28: -30.7 ps and -1.2 ps) | E16f, T30e (`signoff`) | partition met; top open |
| Flat timing, routed | met | `func`: setup -30.7 ps at SS and hold -1.2 ps at FF, both at the top's AHB inputs as in T28's own timing, the partitions' input registers met (+3.9 ps at SS); `shift`: hold -5.1 ps at SS and -7.1 ps at FF at the top's `phy*_tx_data` outputs, setup met; every endpoint timed (E4 and T21: hold -21.5 ps at the partitions' input registers) | `make flat-timing` at commit 8441896 on E16c and T28 | open |
| Layers | partition M1-M5, top M1-M7, M8-M9 power | partition routes on M2-M5 with no router violation (E16, 9 iterations, and its ECOs' reroutes); top on M2-M7 with grid e2 and no M7 over the partitions in the global router, no violation in 7 iterations (T28; T25 kept 58 on M7 after 9) | E16, E16c, T28 | met |
| Full-load power | reported | 207.1 mW at TT from gate-level activity on the routed netlists: the ports' cells 112.4 mW and macros 76.2 mW, the top's own cells 18.5 mW | `make power` at commit 8441896 on E16c and T28 (E4 and T21: 204.6 mW) | measured |
| Idle power | at most 15% of full load, the mesh holding | 11.2% (23.3 mW), and 16.0% (33.1 mW) with the mesh toggling | `make power`, as above | met |
| Partial-load power | at most 45% of full load, the mesh holding | 39.3% (81.3 mW), and 44.0% (91.1 mW) with the mesh toggling | `make power`, as above | met |
| Static IR drop | at most 2.4% (16.8 mV), top and partition summed | own analysis, the top's drop at the worst partition plus that partition's own, VDD / VSS: full load 6.42 + 2.94 = 9.36 mV / 7.37 + 2.78 = 10.14 mV, partial load 9.28 / 10.01 mV, idle 1.45 / 1.68 mV (E4 and T21 had read 31.7 / 29.9 mV at full load). `signoff` ir at full load: top VDD 1.30% (9.1 mV), VSS 1.48% (10.4 mV) at the partitions' terminals with grid e2 and 43.2 mW a partition (T28, T30; limit 1.9%), partition 0.386% (VDD) and 0.365% (VSS) (E14 to E16e, limit 0.5%) | `make ir` at commit 8441896 on E16c and T28, `signoff` on E16e and T30 | met |
| Memory BIST on the final netlist | passes | every gatesim item passes on the final netlists of both levels; `make bist-final` starts BIST through the registers on the routed netlists and every one of the 60 macros passes the full March C- (E16c and T28, 110 s), and its self-test plants a fault that fails and names its macro ([runs/bist_final.rst](runs/bist_final.rst)) | E4, T21, E16e (`signoff` gatesim), `make bist-final` at commit 8441896 on E16c and T28 (self-test at 27dd585 on E4 and T21) | met |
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

Closed: coverage at both levels (in CI, no exclusion left), the specification with its floorplan and clocking, the interface, the integration notes, the review table (R1 to R11, S1 to S5, F1 to F12 and L1), the top's scan chains, `make signoff` from a clean checkout (E4, T21), both protocol models, the reference model, the RTL of every unit and the registered fabric transmit controls, both benches (every run passes, the three goals met in RTL), mutants in CI at both levels, the constraints of both levels and modes, the flow through placement at both levels, the reset simulation, the scan shift simulation and the memory test on the routed netlists of both levels, both levels' layout to GDS with no router violation (E4, T21; the partition again on E14 and E16, the top with grid e2 on T28), drc, lvs, equivalence and the RTL match at both levels, the Vt rules, power and its ratios and the static drop for the three workloads (`make ir` within 16.8 mV in all three on E16c and T28), `make handoff` with every view of both levels, CI (788 s at commit 1545b1a), the partition's setup and hold at every corner in both modes, clock slew, port skew, IR drop and routing in `signoff` (E16e, E16f), and the top's IR drop with grid e2, its clocks, routing, slew and load, its hold and every setup endpoint but three fabric pins in `signoff` (T30e).

Open, in the order they block the rest:

- Partition electrical: one register input of the fabric receive data bank over the slew limit at SS after each reroute (E16e: `u_rx_buf/fab_rx_data[245]` 0.6 ps over with a 10% repair margin; E16f: `fab_rx_data[203]` 2.6 ps over with 20%); the driver of `fab_rx_data[245]` stood 142 um from its register (the wire into `fab_rx_data[203]` was not read), and the reroute moves such a wire's slew by more than the margin. A fix at placement (the registers nearer their drivers) or a larger margin on those nets is next. The partition's record check fails until the closing run records its figures.
- Top setup: T30e (T30's route with the ECO of commit 9c3d330, E16e's views) misses setup by 3.7 ps at SS at three fabric input pins (`fab5_tx_valid` into `u_port5`), whose only cells are the port buffers, so the ECO's sizing cannot reach them; they rest on the partition's own slack there plus the 8 ps the top keeps for the padding's error. Everything else in `signoff --only ir,electrical,slack,clocks,routing` passes; drc, lvs and the other checks were not run on T30e.
- Top global routing and its time: T30's first global route had 415 overflows, which its detailed route cleared; the stage's setup repair of the fabric input endpoints, whose only cells are the port buffers, took most of its 41 minutes, since the stage's estimate reads them about 40 ps worse than sign-off.
- An input of the partition needs about 69 ps of path at FF under the 25 ps margin, because the reference register's early edge and the capturing register's late edge are 42 ps apart there with the 5% derates, and at most about 285 ps at SS. Two delay cells a bit fit both on the chunk register's inputs; the kit's delay cells slow 3.5 to 4 times from FF to SS behind a routed wire, so a delay cell cannot drive the wire to the flop (E10: -101.6 ps at SS).
- Flat timing (E16c, T28): besides the top's own AHB misses, `shift` hold misses of 5.1 ps at SS and 7.1 ps at FF at the top's `phy*_tx_data` outputs. The flat `shift` session takes `u_pwr_ctrl.gen_port[2].link_epoch[0]` as the reference of `clk_link`, 58 ps at FF after the partitions' `phy_tx_data` registers, where the `func` session takes a partition register; why `shift` picks it is not yet known. The partitions' input registers now meet hold flat.
- At full load each receive buffer macro is enabled in 250 of 2,000 cycles, because `rx_buf` writes every first chunk into the buffer even when it bypasses it, while the specification's power section takes these macros as disabled (12.7 mW of macro power per port, not 10.8).
- Test mode forces every clock gate open, and `tx_ingress` holds a waiting chunk only by closing its gate, so fabric traffic during test mode overwrites it. No requirement asks for traffic in test mode, but an at-speed test with the gates open would see it.
- A fabric source that rotates its untaken offer round the four channels every cycle at a flit boundary can starve two channels, since ready is 0 in the cycle after each transfer; the interface allows such a source (Albireo-D2D Specification, section 11.1).
- Scan chains are checked to shift, but not that a chain passing a synchronizer goes straight from its first stage to its second (Albireo-D2D Specification, section 8.5).
- Clock cells are swapped to LVT in the final stage, after timing repair (the tree builder's dummy loads).
- Flat timing in `shift` sets each clock gate's SE pin to 0 for OpenSTA, which passes no clock through a gate whose SE is held high; the gates' own enable checks in `shift` are left out there (signoff times shift without this).
- Mutants that survive and bench weaknesses are listed in Albireo-D2D Specification, section 11.1.
- Release 1.0 waits for a clean-checkout `make signoff` that passes; no release run has been made.
