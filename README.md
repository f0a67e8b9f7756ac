# Albireo-D2D

Albireo-D2D is the six-port die-to-die flit adapter of a chiplet compute die, built in ASAP7 for a 1.0625 GHz link clock (941 ps) and an 800 MHz fabric clock. Each port partition (`d2d_port`) frames 256-byte flits from the on-die fabric, keeps them in a 16-flit retry buffer and sends one 256-bit beat per link cycle to its PHY. In the other direction it checks each 64-byte chunk as it lands and forwards it to the fabric before the rest of the flit arrives. The top level (`albireo_d2d`) holds six partitions, the AHB-Lite registers, power-state and BIST control, and two register stages of the chiplet mesh bus. The die has 60 SRAM macros and about 160,000 placed cells.

![Placed albireo_d2d](doc/images/albireo_d2d_placed.png)

The placed top level (run T10): six partitions in a row (grey), the mesh stages in the channels between partitions 1 and 2 and between 3 and 4, and the register block in the north strip over the centre channel. Below, the placed partition (run P2): retry buffer macros on the west, receive buffer macros in two columns on the east, each unit in its own colour.

![Routed albireo_d2d](doc/images/albireo_d2d_routed.png)

The routed and filled top level (run T21, the clean-checkout `make signoff` at commit dcb31fb, `make build/albireo_d2d/final.png` in that checkout): fill in green, the mesh stages in their channels, and the register block along the north strip.

<img src="doc/images/d2d_port_placed.png" alt="Placed d2d_port" width="300"> <img src="doc/images/d2d_port_routed.png" alt="Routed d2d_port" width="300">

Right, the routed and filled partition (run E4, the same clean-checkout run, `make build/d2d_port/final.png` in that checkout): fill in green, and no rows in the hatched gap between the retry macros.

## Status

The design is not signed off. Both levels are routed to GDS, and `make -k -j3 signoff THREADS=14` has run from a clean checkout: a fresh clone of commit dcb31fb with an empty build folder built both levels from the RTL to GDS and their hand-off views in 4 hours 38 minutes (runs E4 and T21), ran both `signoff` runs and the project's own checks, and ended after 5 hours 19 minutes with the results below; the target exits with an error, as both `signoff` runs and two own checks fail.

- Partition, run E4: `signoff run signoff/d2d_port.toml -j 2` ended SIGNOFF FAIL with 25 checks passed. clocks failed on one clock pin at 60.016 ps against 60 ps; slack (-12.2 ps setup at 5 endpoints, -2.1 ps hold) and slew (67 pins behind one 132-load select net) were open ([runs/port_signoff.rst](runs/port_signoff.rst)). The clock slew miss is now listed in `signoff/pending`.
- Top, run T21: `signoff run signoff/albireo_d2d.toml -j 10` ended SIGNOFF FAIL with 24 checks passed. clocks failed at 12 clock pins (149.95 ps against 60 ps, the `link_epoch` registers behind their gates); crossings now passes (no chain ends on a synchronizer's first stage), as do drc, lvs, equiv, rtl, routing and gatesim. Open: slack (-60.2 ps setup at the partitions' fabric inputs, -8.3 ps hold), slew (33 pins at SS), IR (10.49% and 10.09%) and levels ([runs/top_route.rst](runs/top_route.rst), last sections). The clock slew miss is now listed in `signoff/pending`.
- The project's own checks on E4 and T21, in the same run: the scan shift simulation passes through all 8 chains of the partition and all 56 chains of the top (30,301 flops), the reset simulation passes at both levels, `make figures` and `make power` pass, `make flat-timing` fails (`func` setup -13.8 ps and hold -21.5 ps at SS, -18.3 ps at FF; `shift` hold -14.8 ps at SS, -8.7 ps at FF) and `make ir` fails (31.7 mV against 16.8 mV).
- Since that run: the partition's tree delays the clocks of the registers that capture the fabric inputs (run G7, global routing -26.0 to +2.9 ps from E4's placement), and a grid study shows what the top's IR drop needs; neither has been through a full layout run.

Partition figures come from E4's `signoff` run, top figures from T21's, layout figures from the run named in each row and in [runs/](runs/README.rst); `runs/signoff.csv` keeps the recorded figures of E3 and T20, as the clean-checkout run did not record. `.ci/run` passed on a clean clone of commit 14601b2 with an empty HOME (24 minutes, coverage of both levels included).

Proposed RTL freeze: commit b161dd5. The RTL of both levels is complete, every bench run passes, and coverage is 100% of lines at both levels and 99.68% (partition, E3) and 99.45% (top, T20) of branches in the `signoff` runs at that RTL; E4 and T21 read the same. Later RTL changes need a reason from a report, a review or a failing test.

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
| Setup and hold, SS and FF, routed | met in `func` and `shift` | partition: setup -12.2 ps at SS (5 endpoints, all from `fab_tx_vc[1]`), hold -2.1 ps at FF (25 endpoints); top: setup -60.2 ps at SS (48 endpoints, the partitions' `fab_tx_vc[1]`), hold -8.3 ps at FF (33 endpoints, `ahb_haddr` into `u_ahb_regs.read_select`) | E4, T21 (`signoff`) | open |
| Flat timing, routed | met | `func`: setup -13.8 ps, hold -21.5 ps at SS and -18.3 ps at FF; `shift`: hold -14.8 ps at SS and -8.7 ps at FF, setup met; every endpoint timed | `make flat-timing` on E4 and T21 | open |
| Layers | partition M1-M5, top M1-M7, M8-M9 power | partition routes on M2-M5, top on M2-M7, no router violations at either level (`signoff` routing) | E4, T21 | met |
| Full-load power | reported | 204.6 mW at TT from gate-level activity on the routed netlists: the ports' cells 109.9 mW and macros 76.2 mW, the top's own cells 18.5 mW | `make power` at commit 3c12e0b on E4 and T21 (commit dcb31fb) | measured |
| Idle power | at most 15% of full load, the mesh holding | 10.8% (22.2 mW), and 16.0% (32.8 mW) with the mesh toggling | `make power`, as above | met |
| Partial-load power | at most 45% of full load, the mesh holding | 38.8% (79.5 mW), and 44.0% (90.1 mW) with the mesh toggling | `make power`, as above | met |
| Static IR drop | at most 2.4% (16.8 mV), top and partition summed | own analysis, the top's drop at the worst partition plus that partition's own, VDD / VSS: full load 28.1 + 3.6 = 31.7 mV / 26.9 + 3.0 = 29.9 mV, partial load 27.4 + 3.6 = 31.0 mV / 26.0 + 3.0 = 29.0 mV, idle 2.5 + 0.6 = 3.1 mV / 2.4 + 0.7 = 3.1 mV. `signoff` ir at full load: top VDD 10.49%, VSS 10.09% at the partitions' terminals (T21, limit 1.9%), partition 0.49% (E4, limit 0.5%) | `make ir` at commit 3c12e0b on E4 and T21, `signoff` on E4 and T21 (commit dcb31fb) | not met at full and partial load |
| Memory BIST on the final netlist | passes | every gatesim item passes on the final netlists of both levels | E4, T21 (`signoff` gatesim) | met |
| Coverage | 90% of lines and branches | partition 100% / 99.68%, top 100% / 99.45% | E4, T21 (`signoff`) | met |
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
| `make ci` | The test command, run by `.ci/run`: benches, mutants and coverage at both levels, the reset simulation with its self-test, the partition's flow through placement with its constraint, macro and supply checks and their self-tests, the early sign-off checks of both levels, and the floorplan check with its self-test |
| `make test` | `signoff run --only lock,design,bench` at both levels |
| `make mutants`, `make coverage` | The mutant and coverage checks of both levels |
| `make model` | The two Murphi models (outside CI, about three minutes) |
| `make place-d2d_port` | Synthesis through detailed placement of the partition, with its timing report, picture and floorplan check |
| `make place-albireo_d2d` | The routed partition's views, then the top through detailed placement |
| `make early` | `signoff run --early` on both placed databases |
| `make handoff` | Every hand-off view of both levels in `build/handoff/LEVEL`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF for each corner (one extraction), the written SDC of each mode and the pin order (Albireo-D2D Integration Notes, section 9) |
| `make -k -j3 signoff THREADS=14` | Both levels to GDS, both `signoff` runs and the project's own checks (`scan-sim-final`, `reset-sim`, `flat-timing`, `figures`, `power`, `ir`); with `-j3` the partition's `signoff` run goes beside the top's layout and the top's beside the own checks. Each part records its exit status in `build/`, and the target fails at the end if any part failed |
| `make power`, `make ir` | Power of the three workloads from gate-level activity, and the summed static drop, each with a `-selftest` target (`POWER_STAGE` selects the databases) |
| `make flat-timing`, `make figures` | Flat timing of both levels per mode and corner, and the layout figures (SLVT share, flop Vt, utilization, channels, skew, insertion, clock slew), each with a `-selftest` target |
| `make reset-sim`, `make scan-sim-d2d_port`, `make scan-sim-albireo_d2d` | The project's reset and scan shift simulations, each with a `-selftest` target that must fail on a faulty input |

Each layout stage writes `build/LEVEL/N_stage.odb` and a log, and reads the stage before it. Runs are pinned to a thread count (`THREADS`, eight by default; T20 ran at ten) so that they repeat exactly.

## Closed and open

Closed: coverage at both levels (in CI from the proposed freeze on), the specification with its floorplan and clocking, the interface, the review table (R1 to R11 and S1 to S5, R6, R9, R10 and R11 covered by run E3), the top's scan chains (no chain ends on a synchronizer's first stage, `signoff` crossings passes on T21), `make signoff` from a clean checkout (E4, T21), both protocol models, the reference model, the RTL of every unit at full size and its freeze proposal, both benches (every run passes, the three goals met in RTL), mutants in CI at both levels, the constraints of both levels and modes, the flow through placement at both levels, the reset simulation, the scan shift simulation on the routed netlists of both levels, both levels' layout to GDS with no router violation, their full `signoff` runs (E3, T20), drc, lvs, equivalence and the RTL match at both levels, the Vt rules, power and its ratios on the routed netlists, and CI.

Open, in the order they block the rest:

- Top slack (T21): setup -60.2 ps at SS at the partitions' fabric inputs `fabN_tx_vc[1]` (48 endpoints; T20 -77.1 ps), where the partition's own path from `fab_tx_vc` also misses; the top holds only an input buffer there, so the fix lies in the partition. Hold -8.3 ps at FF at 33 endpoints from `ahb_haddr` into `u_ahb_regs.read_select`, and -3.0 ps at SS at two scan inputs. Flat timing shows hold misses of up to 21.5 ps at the partitions' input registers behind top ports, which the views do not show.
- Partition timing (E4): setup -12.2 ps at 5 endpoints from `fab_tx_vc[1]` into `u_tx_ingress`, hold -2.1 ps at FF at 25 endpoints (`u_rx_ingress` into `u_rx_stage`). The capturing registers sit on early leaves of `clk_ctrl_regs` while the input budget counts from the register nearest the mean arrival (E3 at SS: 341 ps against 426 ps). `flow/scripts/cts.tcl` now delays those registers' clocks within their launch and hold slack (run G7: global routing from -26.0 to +2.9 ps setup, hold -1.6 ps, from E4's placement); no run has taken it to GDS. Partition slew: 67 pins at SS over 0.32 ns (worst 0.356 ns), the loads of one BUFx10 that drives 132 select inputs in `u_retry_buf`; no stage sets a fanout limit. Partition clock slew: 60.016 ps at TT at one register of a 21-sink leaf (limit 60 ps).
- IR drop: `signoff` reads VDD 10.49% and VSS 10.09% at the partitions' supply terminals (T21), taking each partition at its own run's power (78.8 mW in E4, of which 61.6 mW is the macros' Liberty power under the partition bench, against the 10.8 mW of the specification's power section), and the project's own analysis sums 31.7 mV against 16.8 mV (E4 and T21). A grid study on T20's tap stage ([runs/top_route.rst](runs/top_route.rst), last section) finds M7 (0.544 um straps) the main cause: with M7 at 2 um, M9 at 6 um and denser M6, the drop at 78.7 mW a partition falls from 70.3 to 35.9 mV at the terminals and from 42.4 to 13.6 mV at the top's taps, against 13.3 mV; the rest lies between the top's M6 and the node through which the check draws each partition's current. No variant has been routed or checked against the deck.
- Top clock slew (T21): 149.95 ps at TT (limit 60 ps) at 12 of 2,633 clock pins, the `link_epoch` registers of `u_pwr_ctrl` behind their clock gates (`signoff` clocks fails; T20's 246.7 ps leaf is gone, as the tree stage now moves sinks more than 60 um from their leaf). Top slew over 0.32 ns at 33 signal pins at SS (worst `u_mesh_s1.bus_out[500]` D, 0.363 ns) and 4 at TT.
- At full load each receive buffer macro is enabled in 250 of 2,000 cycles, because `rx_buf` writes every first chunk into the buffer even when it bypasses it, while the specification's power section takes these macros as disabled (12.7 mW of macro power per port, not 10.8).
- Test mode forces every clock gate open, and `tx_ingress` holds a waiting chunk only by closing its gate, so fabric traffic during test mode overwrites it and the far end accepts the wrong data. No requirement asks for traffic in test mode, but an at-speed test with the gates open would see it. The top bench's `resets` run checks test mode with traffic stopped.
- The branch `else if (link_drop)` of `rx_check` can never be taken, and is excluded from coverage with that reason; its term in the abort logic has no effect.
- Scan chains are checked to shift, but not that a chain passing a synchronizer goes straight from its first stage to its second (Albireo-D2D Specification, section 8.5).
- Flops, latches and clock gates are swapped back to LVT after the placement repairs, which undoes the setup gain of those swaps; the repairs themselves do not yet avoid other Vts. Clock cells are swapped to LVT in the final stage, after timing repair.
- Flat timing in `shift` sets each clock gate's SE pin to 0 for OpenSTA, which passes no clock through a gate whose SE is held high; the gates' own enable checks in `shift` are left out there (signoff times shift without this).
- Register clock skew at SS: partition 107.4 ps (E3 67.9 ps), top 165.1 ps on `clk_fab` and 72.8 ps on its own `clk_link` registers (`make figures` on E4 and T21). Clock pin slew from the same script: partition 66.3 ps at SS, top 168.3 ps at SS; the SDC sets no clock-path limit, so the script only reports them.
- Mutants that survive and bench weaknesses are listed in Albireo-D2D Specification, section 11.1.
