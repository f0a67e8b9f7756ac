# Albireo-D2D

Albireo-D2D is the six-port die-to-die flit adapter of a chiplet compute die, built in ASAP7 for a 1.0625 GHz link clock (941 ps) and an 800 MHz fabric clock. Each port partition (`d2d_port`) frames 256-byte flits from the on-die fabric, keeps them in a 16-flit retry buffer and sends one 256-bit beat per link cycle to its PHY. In the other direction it checks each 64-byte chunk as it lands and forwards it to the fabric before the rest of the flit arrives. The top level (`albireo_d2d`) holds six partitions, the AHB-Lite registers, power-state and BIST control, and two register stages of the chiplet mesh bus. The die has 60 SRAM macros and about 160,000 placed cells.

![Placed albireo_d2d](doc/images/albireo_d2d_placed.png)

The placed top level (run T10): six partitions in a row (grey), the mesh stages in the channels between partitions 1 and 2 and between 3 and 4, and the register block in the north strip over the centre channel. Below, the placed partition (run P2): retry buffer macros on the west, receive buffer macros in two columns on the east, each unit in its own colour.

![Routed albireo_d2d](doc/images/albireo_d2d_routed.png)

The routed and filled top level (run T17, flow at commit f4633e3): fill in green, the mesh stages in their channels, and the register block placed without a region along the north strip.

<img src="doc/images/d2d_port_placed.png" alt="Placed d2d_port" width="300"> <img src="doc/images/d2d_port_routed.png" alt="Routed d2d_port" width="300">

Right, the routed and filled partition after its ECO (run E2, `make build/d2d_port/final.png` at commit df83265): fill in green, and no rows in the hatched gap between the retry macros.

## Status

The design is not signed off. RTL, testbenches, protocol models and constraints are complete at both levels, and both levels have been taken to GDS and through the full `signoff` run. The partition (run E2, flow at commit df83265) ends SIGNOFF OPEN with 27 checks passed, DRC, LVS, equivalence, the RTL match, gatesim, power, IR drop, clocks, constraints, coverage and mutants among them; it misses slack (-24.0 ps setup, -0.6 ps hold) and slew (3 pins at SS), both in `signoff/pending` (`signoff run signoff/d2d_port.toml -j 5` at commit edbb14a, [runs/port_signoff.rst](runs/port_signoff.rst)). The top was routed for the first time in run T17 (flow at commits edbb14a to f4633e3): with the mesh stage fixed before global placement, no region for the register block and a clock trunk of its own to the six partitions, global routing came down from 190,388 to 2,789 overflow and detailed routing ended with no violation ([runs/top_route.rst](runs/top_route.rst)). Its full `signoff` run (`signoff run signoff/albireo_d2d.toml -j 10 --record`, configuration of commit f4633e3) ended SIGNOFF FAIL with 7 checks passed (bench, coverage, mutants, goals, size, design, lock). Each of its 13 failures was a pending row written before the top was routed, under which nothing failed any more (gatesim, equiv, placement, grid, routing, antenna, power, corners, parasitics, sdc, constrained, exceptions, record); those rows are gone. Its open checks were rtl, structure, crossings, macros, ir, drc, lvs, slack, clocks, electrical and levels. Structure and crossings then passed with the entries that the run asked for (`--only structure,crossings` at commit 62390b1), and the other misses stand in `signoff/pending` with their figures, so the top's verdict should now be OPEN; that has not been run. Partition figures come from the `signoff` runs of E1 and E2 and `runs/signoff.csv`; top figures from T17's `signoff` run and `runs/signoff.csv`; layout figures from the run named in each row and in [runs/](runs/README.rst). `.ci/run` passed on a clean clone of commit 8437ecb with an empty HOME (27 minutes).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput per port and direction | 272 Gb/s | 272.05 Gb/s (lowest port and direction) | RTL benches, `workload` | met in RTL |
| Receive latency | at most 13 link cycles | 4 | RTL benches, `workload` | met in RTL |
| Replay latency | at most 11 link cycles | 9 (partition bench), 8 (top bench) | RTL benches, `errors` | met in RTL |
| Partition size | about 23,000 cells | 21,057 synthesized, 22,995 placed | P2 | met |
| Top size (own cells) | about 15,000 cells | 7,597 synthesized, 21,551 routed (taps and fill aside), of which about 10,100 are port buffers | T17 | over plan |
| Staging FIFO depth | 4 to 7 beats | 7 (19,771 cells at 6, 21,057 at 7 in the first synthesis) | P1 | set |
| SRAM macros | 60 | 60 (10 per partition) | P2 | met |
| Link clock at placement, SS, `func` | WNS at least -47 ps | partition +9.2 ps, top +7.5 ps | P2, T10 | met |
| Fabric clock at placement, SS, `func` | WNS at least -62 ps | top -56.6 ps | T10 | met |
| Partition utilization | 52% | 52.4% | P2 | met |
| Channels between partitions | at most 12 um | 11.952 um | `make figures` on T17 | met |
| Outline aspect | about 4:1 | 731.7 x 181.7 um (4.03:1) | T10 | met |
| SLVT share | at most 35% of cells | partition 19.05%, top 1.90% on the routed databases; flops all LVT, but 115 (partition) and 73 (top) of the cells on clock nets are not | `make figures` at commit 6d948c1 on E2 and T17 | SLVT met, clock cells open |
| Full scan | every flop on a chain | partition 4,612 flops on 8 chains, top 30,301 flops on 56 chains (partitions included), all shifting a pattern in and out unchanged on the routed netlists | `python3 flow/scripts/scan_sim.py LEVEL --stage final` on E2 (commit 8361f63) and T17 (commit 62390b1, 21 minutes) | met |
| Reset | no control output unknown after reset | none unknown at both levels (RTL) and at the partition's synthesized netlist | `make reset-sim` | met before layout |
| Constraints and taps (`signoff run --early`) | lock, sdc, constrained, exceptions, taps | pass at both levels on the placed databases | P2, T10 | met at placement |
| Setup and hold, SS and FF, routed | met in `func` and `shift` | partition: setup -24.0 ps at SS (22 endpoints), hold -0.6 ps at FF (11 endpoints); top: setup -66.7 ps at SS (48 endpoints, fabric inputs of the partitions), hold -14.0 ps at FF (3 endpoints) | E2, T17 (`signoff`) | open |
| Layers | partition M1-M5, top M1-M7, M8-M9 power | partition routes on M2-M5, top on M2-M7 (323,356 of 711,712 um on M6), no router violations at either level | E2, T17 | met |
| Setup and hold, partition, routed | met | setup -24.0 ps, hold -0.6 ps in `signoff`; -30.8 / -0.6 ps by the flow's own extraction (E1: -28.1 / -1.3 ps) | E2, E1 | open |
| Idle power | at most 15% of full load | 8.0% (14.2 of 177.1 mW); 16.6% with the mesh toggling | `make power` on the placed databases of P2 and T11, commit 2c6fb62 | met at placement, routed not measured |
| Partial-load power | at most 45% of full load | 35.8% (63.4 mW); 44.4% with the mesh toggling | `make power`, as above | met at placement, routed not measured |
| Static IR drop | at most 2.4% (16.8 mV) at full load, top and partition summed | top alone (`signoff` ir) VDD 12.0%, VSS 23.9% at the partitions' supply terminals, and up to 56.7 / 136.1 mV at the top's own cells; the partition alone passes within its 0.5% share (E2) | T17, E2 | not met |
| Memory BIST on the final netlist | passes | partition: `bist_pass` and `bist_fail` pass in gatesim on the final netlist; top: every gatesim item passes on the final netlist | E2, T17 (`signoff` gatesim) | met |
| Coverage | 90% of lines and branches | partition 100% / 99.68%, top 100% / 99.46% | `signoff run --only coverage` at b1c6ab2 | met |
| DRC, LVS, equivalence | `signoff` | partition: drc, lvs, equiv and rtl pass; top: equiv passes, drc finds one V2 spacing marker in the 282 of 1,406 windows it ran on, lvs finds 5 shorts, rtl cannot pair 24 renamed registers | E2, T17 | open at the top |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `rtl/port` (partition units and the flit package), `rtl/top` (top-level units), `rtl/common` (SRAM, clock gate and synchronizer wrappers) |
| `tb/` | Partition and top testbenches, own models of both SRAM macros (`tb/models`), the reset simulation (`tb/reset`) and the scan shift bench (`tb/scan`) |
| `model/` | Murphi models of the link messages and the transmit pipeline, and the Python reference model that writes the test vectors in `tests/cases` |
| `flow/` | Synthesis script, constraints by level and mode, pin orders, and the layout stages as OpenROAD Tcl scripts |
| `signoff/` | Sign-off configuration of each level, and the locked limits of the specification |
| `doc/` | Albireo-D2D Specification (`plan.rst`), Albireo-D2D Interface (`interface.rst`), the design review table, and the layout pictures |
| `runs/` | Table of layout runs and a record of each run that decided something |

## Tools

The project needs the tools installed on its build machine: OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS signs a level off. `make model` also needs `rumur` (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run` (24 minutes on a clean checkout of bc27122 with other runs beside it): benches and mutants at both levels, the reset simulation with its self-test, the partition's flow through placement with its constraint, macro and supply checks and their self-tests, the early sign-off checks of both levels, and the floorplan check with its self-test |
| `make test` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | The mutant check of both levels |
| `make model` | The two Murphi models (outside CI, about three minutes) |
| `make place-d2d_port` | Synthesis through detailed placement of the partition, with its timing report, picture and floorplan check |
| `make place-albireo_d2d` | The routed partition's views, then the top through detailed placement |
| `make early` | `signoff run --early` on both placed databases |
| `make handoff` | GDS, netlist, SPEF and written SDC of both levels, and the partition's LEF and Liberty for each corner |
| `make signoff` | Both levels to GDS, both `signoff` runs, then the project's own checks (`scan-sim-final`, `reset-sim`, `flat-timing`, `figures`, `power`, `ir`) |
| `make power`, `make ir` | Power of the three workloads from gate-level activity, and the summed static drop, each with a `-selftest` target (`POWER_STAGE` selects the databases) |
| `make flat-timing`, `make figures` | Flat timing of both levels per mode and corner, and the layout figures (SLVT share, flop Vt, utilization, channels, skew, insertion, clock slew), each with a `-selftest` target |
| `make reset-sim`, `make scan-sim-d2d_port`, `make scan-sim-albireo_d2d` | The project's reset and scan shift simulations, each with a `-selftest` target that must fail on a faulty input |

Each layout stage writes `build/LEVEL/N_stage.odb` and a log, and reads the stage before it. Runs are pinned to eight threads (`THREADS`) so that they repeat exactly.

## Closed and open

Closed: coverage at both levels, the specification with its floorplan and clocking, the interface, the review table (R1 to R11 and S1 to S5), both protocol models, the reference model, the RTL of every unit at full size, both benches (every run passes, the three goals met in RTL), mutants in CI at both levels, the constraints of both levels and modes, the flow through placement at both levels, the reset simulation, the scan shift simulation on the routed netlists of both levels, the partition's layout through its ECO, extraction and GDS with every `signoff` check but slack and slew passing (run E2), the top's first routing to GDS with no router violation (run T17) and its full `signoff` run, and CI.

Open, in the order they block the rest:

- Top views: T17 was floorplanned, placed and routed with the placed partition's LEF, while its hand-off and `signoff` use the routed partition's. The two differ in their obstructions (macros), and the top's wires touch the routed partition's inside in four places (5 shorts in lvs, one more among top nets alone). The Makefile now builds the top with the routed partition's views from its floorplan on; no top run has used it yet, and T18 still has the placed views.
- Top clock gates: the tree stage now lists every clock gate's net as a root (commit 62390b1). T17 left six gates' nets unbuilt, which fails clock slew (142 pins over 60 ps at TT), slew (86 pins at SS) and adds to the port skew. Run T18 with that change was in detailed routing at this landing, in a separate folder; its results are not in this README.
- Top slack: setup -66.7 ps at the partitions' fabric inputs (48 endpoints), where the partition's own path from `fab_tx_vc` already misses by 24 ps, and hold -14.0 ps at three mesh inputs; T17 had no ECO stage. Flat timing on the routed netlists (`make flat-timing FLAT_ALLOW_NEGATIVE=1`): -26.1 ps setup and -27.8 ps hold at SS, -24.7 ps hold at FF in `func`, but 1,722 drivers were not fully annotated from the SPEFs and `shift` leaves 52,122 endpoints untimed, so the run fails as it must.
- Top IR drop: `signoff` ir reads VDD 12.0% and VSS 23.9% at the partitions' supply terminals, each taken as one node at the partition's centre. The top's own cells drop up to 56.7 mV on VDD and 136.1 mV on VSS (VSS median 103.4 mV), so the VSS path from the bumps is also at fault, as the placed runs showed; not yet found.
- Top RTL match: synthesis dropped the names of `u_ahb_regs.read_select[27:4]`, the dynamically indexed select bits, so `signoff` rtl cannot pair them and leaves `ahb_hrdata[27:0]` unmatched. Equivalence with the synthesized netlist and gatesim pass. Keeping register names in synthesis (or an RTL select without the dynamic index) needs a new top synthesis.
- Partition timing: setup -24.0 ps and hold -0.6 ps (run E2); the ECO routes every net again, which undid most of its sizing gain. The leading path runs from `fab_tx_vc` through cells that are already SLVT; a threshold-voltage ECO on the routed database found nothing to swap. Partition slew: 3 pins at SS over 0.32 ns, worst `u_rx_buf/fab_rx_data[194]` D at 0.451 ns (0.438 ns with its driver in SLVT).
- `make signoff` and `make handoff` from a clean checkout have not been run: both levels' later stages were run by hand with the Makefile's scripts (the top's detailed routing at twelve threads, the rest at eight), the top without its ECO stage. Power and IR from the routed netlists (`make power`, `make ir`), the layout figures (`make figures`) and the RTL freeze proposal wait for the next top run.
- At full load each receive buffer macro is enabled in 250 of 2,000 cycles, because `rx_buf` writes every first chunk into the buffer even when it bypasses it, while the specification's power section takes these macros as disabled (12.7 mW of macro power per port, not 10.8).
- Test mode forces every clock gate open, and `tx_ingress` holds a waiting chunk only by closing its gate, so fabric traffic during test mode overwrites it and the far end accepts the wrong data. No requirement asks for traffic in test mode, but an at-speed test with the gates open would see it. The top bench's `resets` run checks test mode with traffic stopped.
- The branch `else if (link_drop)` of `rx_check` can never be taken, and is excluded from coverage with that reason; its term in the abort logic has no effect.
- Scan chains are checked to shift, but not that a chain passing a synchronizer goes straight from its first stage to its second (Albireo-D2D Specification, section 8.5).
- Flops, latches and clock gates are swapped back to LVT after the placement repairs, which undoes the setup gain of those swaps; the repairs themselves do not yet avoid other Vts.
- The partition clock tree spreads register latency by about 100 ps at SS across units (runs C2 and C4, [runs/port_route.rst](runs/port_route.rst)); `signoff` clocks passes on run E2.
- Clock cells: the tree builder's dummy loads (`clkload*`, inverters on clock nets) take RVT and SLVT cells, 115 of 678 clock-net cells in the partition (E2) and 73 of 639 at the top (T17), against the specification's LVT clock buffers (`make figures`, which fails on them). Register clock skew at SS: partition 68.2 ps, top 165.6 ps on `clk_fab` and 111.0 ps on its own `clk_link` registers.
- The top's partition clock pins still spread by 17 ps at SS and 12 ps at FF after the trunk (T17), since its delay stages stand beside their pins and scale with the corner more than the trunk's wire.
- Mutants that survive and bench weaknesses are listed in Albireo-D2D Specification, section 11.1.
