# Albireo-D2D

Albireo-D2D is the six-port die-to-die flit adapter of a chiplet compute die, built in ASAP7 for a 1.0625 GHz link clock (941 ps) and an 800 MHz fabric clock. Each port partition (`d2d_port`) frames 256-byte flits from the on-die fabric, keeps them in a 16-flit retry buffer and sends one 256-bit beat per link cycle to its PHY. In the other direction it checks each 64-byte chunk as it lands and forwards it to the fabric before the rest of the flit arrives. The top level (`albireo_d2d`) holds six partitions, the AHB-Lite registers, power-state and BIST control, and two register stages of the chiplet mesh bus. The die has 60 SRAM macros and about 160,000 placed cells.

![Placed albireo_d2d](doc/images/albireo_d2d_placed.png)

The placed top level (run T10): six partitions in a row (grey), the mesh stages in the channels between partitions 1 and 2 and between 3 and 4, and the register block in the north strip over the centre channel. Below, the placed partition (run P2): retry buffer macros on the west, receive buffer macros in two columns on the east, each unit in its own colour.

![Routed albireo_d2d](doc/images/albireo_d2d_routed.png)

The routed and filled top level (run T23b: T23's detailed route with the grid then committed (p3), mesh repeaters and clock tree changes, through the final stage without the ECO; `make build/albireo_d2d/final.png`): fill in green, the mesh stages in their channels, and the register block along the north strip.

<img src="doc/images/d2d_port_placed.png" alt="Placed d2d_port" width="300"> <img src="doc/images/d2d_port_routed.png" alt="Routed d2d_port" width="300">

Right, the routed and filled partition (run E14: E13's placement flow with the clock sink limit and the row end supply straps, its detailed route through the final stage without the ECO, no router violation; `make build/d2d_port/final.png`): fill in green, the chunk register (`tx_ingress`, cyan) just below the band under the fabric transmit pins in the north-west, `tx_framer` (light green) below it, and no rows in the hatched gap between the retry macros.

## Status

The design is not signed off. The last complete result of both levels is still the clean-checkout `make -k -j3 signoff THREADS=14` of commit dcb31fb (runs E4 and T21, 5 hours 19 minutes), which ended SIGNOFF FAIL at both levels. Every figure in the table below is from E4 and T21 unless its row names another run.

The misses of E4 and T21 have since been worked down by class ([runs/closure.rst](runs/closure.rst)):

- Fabric inputs: the partition registers `fab_tx_valid`, `fab_tx_vc` and `fab_tx_last` at its boundary and decides the transfer one cycle later, with no cycle added to the pipeline, 272.05 Gb/s and the latencies unchanged (Albireo-D2D Specification, sections 2.4 and 5.5; commit 8c68ed4). A design reading of the change found a starvation of a channel and a commit across a link restart, both fixed, with a bench case for each (Albireo-D2D Design Review, rows F1 to F12). The dead branch of `rx_check` is removed with its coverage exclusions. Global placement keeps the four rows under the fabric transmit pins free, so that the chunk register routes (E13).
- Hold: the partition's PHY and fabric inputs carry a 25 ps hold margin (specification, section 6), and hold repair adds delay cells where `repair_timing` stops short, on the first input pin back along the short path with setup to spare.
- Slew and fanout: every repair stage has a fanout limit of 20, the mesh stage adds a repeater for each bit in each channel the bus crosses (1,728), the top's global routing repairs slew against the capacitance of long routed bundles, and slew repair runs again after hold repair.
- Clock slew and skew: leaves of at most 16 sinks, every sink within 20 um of its leaf in the partition (40 um at the top) and no register on a branch net. E14 passes the partition's clocks check (clock slew 23.8 ps at TT against E13's 285 ps, port skew 31.2 ps at SS), and T23b and T25 passed the top's (T25: 40.9 ps).
- IR: the partition's grid has a strap pair at each row end beside a macro, and E14 reads 0.386% (VDD) and 0.365% (VSS) against 0.5% (E13: 0.54% and 0.51%; [runs/port_grid.rst](runs/port_grid.rst)). The top's grid e2 has 0.288 um M6 pairs every 5.376 um between the mesh bus tracks, dense M7 over the partitions and 2 um M8 and M9 straps, and the study puts the top's share at 9.08 and 10.53 mV against 13.3 mV ([runs/top_grid.rst](runs/top_grid.rst)); `signoff` reads 1.35% and 1.56% (9.46 and 10.9 mV) on T25's route against 1.9%.
- ECO: the stage passes a routed database on unchanged when its extraction finds nothing to repair. A reroute of only the nets it changes stopped on a pin without an access point, so a repair still routes the whole level again ([runs/eco.rst](runs/eco.rst)).

The partition's latest run, E14 (commit fd4cba0, from E13's synthesis, with the RTL unchanged), routes to 0 violations in 19 iterations and 1 hour 15 minutes. Through the final stage and `signoff` without the ECO it ends SIGNOFF FAIL with 22 checks passed: clocks, IR and routing now pass, and their rows leave `signoff/pending`. Setup misses by 102.0 ps at SS at 162 endpoints and 19 pins are over the slew limit, all on the buffer tree of `u_tx_framer/busy`, which drives 1,237 loads from one register 40 to 60 um away ([runs/port_timing.rst](runs/port_timing.rst)); hold misses by 4.4 ps at FF on scan hops that only the ECO repairs. Its ECO (E15) repaired setup to -31.8 ps at 6 endpoints on its own estimate (592 cells resized, 56 hold buffers and 6 delay cells) and was stopped in its reroute of the whole partition, to give the machine to the top's run. Since E14, `tx_framer` loads two copies of `upper_valid` for its two 256-bit selects (Albireo-D2D Design Review, row L1); the benches, mutants and coverage are unchanged. E16, the partition from synthesis with the change at commit 621660e, ends its global routing stage at -6.0 ps of setup and -0.47 ps of hold on the stage's estimate with no slew violator (E14: -88.2 ps, -6.4 ps and 10 slew pins on `busy`'s tree); its detailed route, extraction and `signoff` had not ended when these figures were written.

The top was taken from its floorplan with grid e2 and E13's views (T25, commit b8f3767). Its first global route ended with 3 overflows, and the stage read -84.7 ps of setup at the partitions' fabric input pins: seen from a partition's clock pin, the top's reference register launches about 78 ps later than the partition's own, and the 60 ps between the two levels' fabric budgets does not cover that and the port buffer ([runs/closure.rst](runs/closure.rst), section 9). Its detailed route stood at 58 violations, all on M7 beside grid e2's M7 straps over the partitions, after 9 of its 64 iterations (2 hours 25 minutes) and was stopped. The same stage routed again with 6 iterations (74 violations, all on M7) was taken through the final stage and `signoff --only ir,electrical,slack,clocks`: the top's IR passes with grid e2 (VDD 1.35%, 9.46 mV, and VSS 1.56%, 10.9 mV, against 1.9%; T23b with p3: 2.54% and 2.86%), electrical passes (T23b: 92 slew pins), setup misses by 39.8 ps at SS at the partitions' fabric inputs and hold by 9.0 ps at FF on scan hops, before the ECO. Its clocks pass too (clock slew 40.9 ps at TT).

`.ci/run` passed on a clean clone of commit 14ce859 (with the `upper_valid` copies) with an empty HOME in 16 minutes (942 s, on a machine shared with a layout run; fd4cba0 before it: 988 s); coverage there is 100% of lines at both levels and 99.69% (partition) and 99.47% (top) of branches, with no exclusion.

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
| Setup and hold, SS and FF, routed | met in `func` and `shift` | partition: setup -102.0 ps at SS (162 endpoints, the buffer tree of `u_tx_framer/busy` into the retry macro's write data), hold -4.4 ps at FF (59 scan hops), E14 without the ECO; E13 read -43.9 ps and -4.7 ps, E4 -12.2 ps and -2.1 ps. Top: setup -39.8 ps at SS (472 endpoints, the partitions' fabric inputs with E13's views), hold -9.0 ps at FF and -3.3 ps at SS (scan hops, before the ECO), T25 with a route capped at 6 iterations; T23b read -44.0 ps and -7.1 ps | E14, T25 (`signoff`) | open |
| Flat timing, routed | met | `func`: setup -13.8 ps, hold -21.5 ps at SS and -18.3 ps at FF; `shift`: hold -14.8 ps at SS and -8.7 ps at FF, setup met; every endpoint timed | `make flat-timing` on E4 and T21 | open |
| Layers | partition M1-M5, top M1-M7, M8-M9 power | partition routes on M2-M5 with no router violation (E14, 19 iterations); top on M2-M7, no violation on T21, while T25 with grid e2 kept 58 on M7 after 9 iterations | E14, T21, T25 | partition met |
| Full-load power | reported | 204.6 mW at TT from gate-level activity on the routed netlists: the ports' cells 109.9 mW and macros 76.2 mW, the top's own cells 18.5 mW | `make power` at commit 3c12e0b on E4 and T21 (commit dcb31fb) | measured |
| Idle power | at most 15% of full load, the mesh holding | 10.8% (22.2 mW), and 16.0% (32.8 mW) with the mesh toggling | `make power`, as above | met |
| Partial-load power | at most 45% of full load, the mesh holding | 38.8% (79.5 mW), and 44.0% (90.1 mW) with the mesh toggling | `make power`, as above | met |
| Static IR drop | at most 2.4% (16.8 mV), top and partition summed | own analysis, the top's drop at the worst partition plus that partition's own, VDD / VSS: full load 28.1 + 3.6 = 31.7 mV / 26.9 + 3.0 = 29.9 mV, partial load 27.4 + 3.6 = 31.0 mV / 26.0 + 3.0 = 29.0 mV, idle 2.5 + 0.6 = 3.1 mV / 2.4 + 0.7 = 3.1 mV. `signoff` ir at full load: top VDD 2.54%, VSS 2.86% at the partitions' terminals with grid p3 and 43.2 mW a partition (T23b, limit 1.9%; T21 10.49% and 10.09% at 78.8 mW), partition 0.386% (VDD) and 0.365% (VSS) on E14 with the row end straps (E4 0.49%, E13 0.54%, limit 0.5%). The committed grid e2 reads 9.08 and 10.53 mV (1.30% and 1.50%) in the grid study on T23's tap stage, without the top's cells; `signoff` ir on T25, routed with e2 (74 router violations on M7 left): VDD 1.35% (9.46 mV), VSS 1.56% (10.9 mV), within 1.9% | `make ir` at commit 3c12e0b on E4 and T21, `signoff` on E4 (commit dcb31fb), T23b (commit 6277532), E14 (commit fd4cba0) and T25 (commit b8f3767) | not met at full and partial load |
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

Closed: coverage at both levels (in CI, no exclusion left), the specification with its floorplan and clocking, the interface, the integration notes, the review table (R1 to R11, S1 to S5, F1 to F12 and L1), the top's scan chains, `make signoff` from a clean checkout (E4, T21), both protocol models, the reference model, the RTL of every unit and the registered fabric transmit controls, both benches (every run passes, the three goals met in RTL), mutants in CI at both levels, the constraints of both levels and modes, the flow through placement at both levels, the reset simulation, the scan shift simulation and the memory test on the routed netlists of both levels, both levels' layout to GDS with no router violation (E4, T21; the partition again on E14), drc, lvs, equivalence and the RTL match at both levels, the Vt rules, power and its ratios and the static drop for the three workloads, `make handoff` with every view of both levels, CI (16 minutes), the partition's clock slew, port skew, IR drop and routing in `signoff` (E14), and the top's IR drop with grid e2 and its slew and load in `signoff` (T25).

Open, in the order they block the rest:

- Partition setup and slew: E14 misses setup by 102.0 ps at SS and has 19 slew pins, all on the buffer tree of `u_tx_framer/busy`. The copies of `upper_valid` for the two 256-bit selects are in the RTL and have not been laid out; the next run starts from synthesis with them ([runs/port_timing.rst](runs/port_timing.rst)).
- Partition hold: 59 scan hops miss by up to 4.4 ps at FF on E14. Only the ECO repairs them, and its reroute of the whole partition (E14's route took 1 hour 15 minutes) has not yet run to the end on a routed partition ([runs/eco.rst](runs/eco.rst)).
- Top fabric inputs: with E13's views the partitions' fabric inputs miss by 84.7 ps at SS after global routing (T25). The top's link register padding lands over its target at SS, and the fabric budget split of the specification leaves 60 ps for the port buffer and the derates on the top's longer clock path; both need changing ([runs/closure.rst](runs/closure.rst), section 9).
- Top routing with grid e2: T25's detailed route kept 58 violations on M7 beside the dense M7 straps over the partitions, where T23 (grid p3) routed to 0.
- An input of the partition needs about 69 ps of path at FF under the 25 ps margin, because the reference register's early edge and the capturing register's late edge are 42 ps apart there with the 5% derates, and at most about 285 ps at SS. Two delay cells a bit fit both on the chunk register's inputs; the kit's delay cells slow 3.5 to 4 times from FF to SS behind a routed wire, so a delay cell cannot drive the wire to the flop (E10: -101.6 ps at SS).
- IR drop: `make ir` sums 31.7 mV against 16.8 mV on E4 and T21 and has not been run since; `signoff` reads the partition within its 0.5% (E14) and the top within its 1.9% with grid e2 (T25).
- Flat timing (E4, T21): hold misses up to 21.5 ps at the partitions' input registers, which the margin now covers in the partition's constraints, and `shift` hold misses of 14.8 ps at the top's `phy0_tx_data` and `phy5_tx_data` outputs, whose cause is not yet known (the partition's `shift` mode times no path to these outputs).
- At full load each receive buffer macro is enabled in 250 of 2,000 cycles, because `rx_buf` writes every first chunk into the buffer even when it bypasses it, while the specification's power section takes these macros as disabled (12.7 mW of macro power per port, not 10.8).
- Test mode forces every clock gate open, and `tx_ingress` holds a waiting chunk only by closing its gate, so fabric traffic during test mode overwrites it. No requirement asks for traffic in test mode, but an at-speed test with the gates open would see it.
- A fabric source that rotates its untaken offer round the four channels every cycle at a flit boundary can starve two channels, since ready is 0 in the cycle after each transfer; the interface allows such a source (Albireo-D2D Specification, section 11.1).
- Scan chains are checked to shift, but not that a chain passing a synchronizer goes straight from its first stage to its second (Albireo-D2D Specification, section 8.5).
- Clock cells are swapped to LVT in the final stage, after timing repair (the tree builder's dummy loads).
- Flat timing in `shift` sets each clock gate's SE pin to 0 for OpenSTA, which passes no clock through a gate whose SE is held high; the gates' own enable checks in `shift` are left out there (signoff times shift without this).
- Mutants that survive and bench weaknesses are listed in Albireo-D2D Specification, section 11.1.
- Release 1.0 waits for a clean-checkout `make signoff` that passes; no release run has been made.
