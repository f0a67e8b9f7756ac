# Albireo-D2D

Albireo-D2D is the six-port die-to-die flit adapter of a chiplet compute die, built in ASAP7 for a 1.0625 GHz link clock (941 ps) and an 800 MHz fabric clock. Each port partition (`d2d_port`) frames 256-byte flits from the on-die fabric, keeps them in a 16-flit retry buffer and sends one 256-bit beat per link cycle to its PHY. In the other direction it checks each 64-byte chunk as it lands and forwards it to the fabric before the rest of the flit arrives. The top level (`albireo_d2d`) holds six partitions, the AHB-Lite registers, power-state and BIST control, and two register stages of the chiplet mesh bus. The die has 60 SRAM macros and about 160,000 placed cells.

![Placed albireo_d2d](doc/images/albireo_d2d_placed.png)

The placed top level (run T10): six partitions in a row (grey), the mesh stages in the channels between partitions 1 and 2 and between 3 and 4, and the register block in the north strip over the centre channel. Below, the placed partition (run P2): retry buffer macros on the west, receive buffer macros in two columns on the east, each unit in its own colour.

<img src="doc/images/d2d_port_placed.png" alt="Placed d2d_port" width="300"> <img src="doc/images/d2d_port_routed.png" alt="Routed d2d_port" width="300">

Right, the routed and filled partition after its ECO (run E2, `make build/d2d_port/final.png` at commit df83265): fill in green, and no rows in the hatched gap between the retry macros.

## Status

The design is not signed off. RTL, testbenches, protocol models, constraints and the flow through detailed placement are complete at both levels. The partition is routed, ECO'd, extracted and streamed to GDS, and the full `signoff` run on its latest build (run E2, flow at commit df83265) passes 25 checks, DRC, LVS, equivalence, the RTL match, gatesim on the final netlist, power, IR drop, clocks, constraints, coverage and mutants among them. It misses slack (-24.0 ps setup, -0.6 ps hold) and slew (3 pins at SS), both listed in `signoff/pending`, which makes its verdict OPEN; the run itself ended FAIL only because the pending list still held an IR row that E2 had cleared, since removed ([runs/port_signoff.rst](runs/port_signoff.rst)). The top has its clock tree, but its global routing overflows around the register block (runs T14 and T15, [runs/top_route.rst](runs/top_route.rst)); a run with the block moved into the centre channel (T16, commit 30eaadb) was still in its clock tree stage when these figures were written. The top therefore has no routed database, GDS or `signoff` layout checks yet; its function checks (bench, coverage, mutants, gatesim on the synthesized netlist) pass. Partition figures come from the `signoff` runs of E1 and E2 (configuration at commits 9876a44 and 5f5c683) and `runs/signoff.csv`; top bench, coverage and mutant figures from the `signoff` run at commit 2378fce (bench and gatesim again with the sink change of d792f32); layout figures from the run named in each row and in [runs/](runs/README.rst). CI passed on commit 5f5c683 (29 minutes, clean clone).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput per port and direction | 272 Gb/s | 272.05 Gb/s (lowest port and direction) | RTL benches, `workload` | met in RTL |
| Receive latency | at most 13 link cycles | 4 | RTL benches, `workload` | met in RTL |
| Replay latency | at most 11 link cycles | 9 (partition bench), 8 (top bench) | RTL benches, `errors` | met in RTL |
| Partition size | about 23,000 cells | 21,057 synthesized, 22,995 placed | P2 | met |
| Top size (own cells) | about 15,000 cells | 7,597 synthesized, 22,141 placed, of which about 10,100 are port buffers | T10 | over plan at placement |
| Staging FIFO depth | 4 to 7 beats | 7 (19,771 cells at 6, 21,057 at 7 in the first synthesis) | P1 | set |
| SRAM macros | 60 | 60 (10 per partition) | P2 | met |
| Link clock at placement, SS, `func` | WNS at least -47 ps | partition +9.2 ps, top +7.5 ps | P2, T10 | met |
| Fabric clock at placement, SS, `func` | WNS at least -62 ps | top -56.6 ps | T10 | met |
| Partition utilization | 52% | 52.4% | P2 | met |
| Channels between partitions | at most 12 um | 11.952 um | T10 | met |
| Outline aspect | about 4:1 | 731.7 x 181.7 um (4.03:1) | T10 | met |
| SLVT share | at most 35% of cells | partition 20.8%, top 1.5%, at placement | P2, T10 | met at placement |
| Full scan | every flop on a chain | partition 4,612 flops on 8 chains, all shift unchanged on the routed netlist (E2); top 30,301 flops on 56 chains (partitions included), shift unchanged on the placed netlist | `python3 flow/scripts/scan_sim.py d2d_port --stage final` at commit 8361f63 on E2; `make scan-sim-*` on the databases of P2 and T9 | met for the routed partition, top at placement |
| Reset | no control output unknown after reset | none unknown at both levels (RTL) and at the partition's synthesized netlist | `make reset-sim` | met before layout |
| Constraints and taps (`signoff run --early`) | lock, sdc, constrained, exceptions, taps | pass at both levels on the placed databases | P2, T10 | met at placement |
| Setup and hold, SS and FF, routed | met in `func` and `shift` | partition: setup -24.0 ps at SS (22 endpoints), hold -0.6 ps at FF (11 endpoints), both modes; top not routed | E2 (`signoff`) | open |
| Layers | partition M1-M5, top M1-M7, M8-M9 power | partition routes on M2-M5, no router violations, signoff routing passes; top's global route overflows (448,849 on M2-M7, M6 at 61%) | E2, T14 | open |
| Setup and hold, partition, routed | met | setup -24.0 ps, hold -0.6 ps in `signoff`; -30.8 / -0.6 ps by the flow's own extraction (E1: -28.1 / -1.3 ps) | E2, E1 | open |
| Idle power | at most 15% of full load | 8.0% (14.2 of 177.1 mW); 16.6% with the mesh toggling | `make power` on the placed databases of P2 and T11, commit 2c6fb62 | met at placement, routed not measured |
| Partial-load power | at most 45% of full load | 35.8% (63.4 mW); 44.4% with the mesh toggling | `make power`, as above | met at placement, routed not measured |
| Static IR drop | at most 2.4% (16.8 mV) at full load, top and partition summed | VDD 31.9 mV, VSS 58.2 mV summed (placed); the partition alone passes `signoff` ir within its 0.5% share (E2; VSS 1.97% in E1 before the rows between the retry macros were cut) | `make ir` on the placed databases, commit 2c6fb62; E2 | not met summed |
| Memory BIST on the final netlist | passes | partition: `bist_pass` and `bist_fail` pass in gatesim on the final netlist from three random starts and all ones; top not routed | E2 (`signoff` gatesim) | open at the top |
| Coverage | 90% of lines and branches | partition 100% / 99.68%, top 100% / 99.46% | `signoff run --only coverage` at b1c6ab2 | met |
| DRC, LVS, equivalence | `signoff` | partition: drc, lvs, equiv and rtl pass; top not routed | E2 | open at the top |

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
| `make place-albireo_d2d` | The partition's abstract, then the top through detailed placement |
| `make early` | `signoff run --early` on both placed databases |
| `make handoff` | GDS, netlist, SPEF and written SDC of both levels, and the partition's LEF and Liberty for each corner |
| `make signoff` | Both levels to GDS, both `signoff` runs, then the project's own checks (`scan-sim-final`, `reset-sim`, `flat-timing`, `figures`, `power`, `ir`) |
| `make power`, `make ir` | Power of the three workloads from gate-level activity, and the summed static drop, each with a `-selftest` target (`POWER_STAGE` selects the databases) |
| `make flat-timing`, `make figures` | Flat timing of both levels per mode and corner, and the layout figures (SLVT share, flop Vt, utilization, channels, skew, insertion, clock slew), each with a `-selftest` target |
| `make reset-sim`, `make scan-sim-d2d_port`, `make scan-sim-albireo_d2d` | The project's reset and scan shift simulations, each with a `-selftest` target that must fail on a faulty input |

Each layout stage writes `build/LEVEL/N_stage.odb` and a log, and reads the stage before it. Runs are pinned to eight threads (`THREADS`) so that they repeat exactly.

## Closed and open

Closed: coverage at both levels, the specification with its floorplan and clocking, the interface, the review table (R1 to R11 and S1 to S5), both protocol models, the reference model, the RTL of every unit at full size, both benches (every run passes, the three goals met in RTL), mutants in CI at both levels, the constraints of both levels and modes, the flow through placement at both levels on the designed floorplans, the reset simulation, the scan shift simulation on placed netlists, the partition's layout through its ECO, extraction and GDS, with `signoff`'s DRC, LVS, equivalence, RTL match, gatesim, power, IR drop, clocks and constraint checks passing on it (run E2), and CI.

Open, in the order they block the rest:

- The top's routing. Global routing of its tree stage overflows by 448,849 (run T14), all around the register block's 120 by 12 um region in the north strip over the centre channel and over partitions 2 and 3 beneath it, where only M6 runs east to west (61% used); spreading the region over partitions 1 to 4 made it worse (693,966, run T15) and was undone. The floorplan needs room for the register block and its wires to the six partitions ([runs/top_route.rst](runs/top_route.rst)). Until then the top has no routed database, GDS, hand-off views or `signoff` layout checks, and `signoff/pending` lists each of them.
- Top clock tree: the six partition clock pins arrive from 131 ps (port 2) to 278 ps (port 0) at FF, because the builder does not balance the wire to the ends of the 730 um row; every fabric and PHY budget counts from the top's link registers, so the end ports miss hold and the centre ports miss setup at their fabric inputs (-115 ps setup, -64 ps hold after the tree, run T14). Padding the top's registers with cells cannot track both corners, since the partitions' trunk is mostly wire (runs T12 to T14).
- Partition timing: setup -24.0 ps and hold -0.6 ps after the ECO (run E2, `signoff`; E1 -28.1 and -1.3 ps); the ECO routes every net again, which undid most of its sizing gain (-10.2 ps estimated). Both builds lead with paths from `fab_tx_vc` into `u_tx_ingress`, and the clock gate enable of `u_tx_ingress` leads at global routing.
- Partition slew: 3 pins at SS over the SDC's 0.32 ns, worst `u_rx_buf/fab_rx_data[194]` D at 0.451 ns (run E2).
- `make signoff` and `make handoff` from a clean checkout have not been run: the partition's stages after placement were run by hand with the Makefile's commands where later flow edits made `make` want to start over, and the top stops at global routing. Flat timing, power and IR on routed netlists, and the RTL freeze proposal, wait for the top.
- Static IR drop, top and partition summed, is 31.9 mV on VDD and 58.2 mV on VSS against 16.8 mV at full load (`make ir`, placed databases). The top's drop is pessimistic because OpenROAD feeds each partition's current through one node per rail, and the VSS drop at the top is twice the VDD drop for a reason not yet found.
- At full load each receive buffer macro is enabled in 250 of 2,000 cycles, because `rx_buf` writes every first chunk into the buffer even when it bypasses it, while the specification's power section takes these macros as disabled (12.7 mW of macro power per port, not 10.8).
- Flat timing in mode `shift` fails on the placed netlists because OpenSTA passes no edge through a clock gate whose test enable is held high, which leaves 52,122 endpoints untimed; the top SDC's `set_max_delay -to u_port*/cfg_*` names partition pins, which are not endpoints when timed flat.
- Test mode forces every clock gate open, and `tx_ingress` holds a waiting chunk only by closing its gate, so fabric traffic during test mode overwrites it and the far end accepts the wrong data. No requirement asks for traffic in test mode, but an at-speed test with the gates open would see it. The top bench's `resets` run checks test mode with traffic stopped.
- The branch `else if (link_drop)` of `rx_check` can never be taken, and is excluded from coverage with that reason; its term in the abort logic has no effect.
- Scan chains are checked to shift, but not that a chain passing a synchronizer goes straight from its first stage to its second (Albireo-D2D Specification, section 8.5).
- Flops, latches and clock gates are swapped back to LVT after the placement repairs (304 at the top in T15, 2 in the partition in P3), which undoes the setup gain of those swaps; the repairs themselves do not yet avoid other Vts.
- The partition clock tree spreads register latency by about 100 ps at SS across units (runs C2 and C4, [runs/port_route.rst](runs/port_route.rst)); `signoff` clocks passes on run E1.
- Mutants that survive and bench weaknesses are listed in Albireo-D2D Specification, section 11.1.
