# Albireo-D2D

Albireo-D2D is the six-port die-to-die flit adapter of a chiplet compute die, built in ASAP7 for a 1.0625 GHz link clock (941 ps) and an 800 MHz fabric clock. Each port partition (`d2d_port`) frames 256-byte flits from the on-die fabric, keeps them in a 16-flit retry buffer and sends one 256-bit beat per link cycle to its PHY. In the other direction it checks each 64-byte chunk as it lands and forwards it to the fabric before the rest of the flit arrives. The top level (`albireo_d2d`) holds six partitions, the AHB-Lite registers, power-state and BIST control, and two register stages of the chiplet mesh bus. The die has 60 SRAM macros and about 160,000 placed cells.

![Placed albireo_d2d](doc/images/albireo_d2d_placed.png)

The placed top level (run T10): six partitions in a row (grey), the mesh stages in the channels between partitions 1 and 2 and between 3 and 4, and the register block in the north strip over the centre channel. Below, the placed partition (run P2): retry buffer macros on the west, receive buffer macros in two columns on the east, each unit in its own colour.

<img src="doc/images/d2d_port_placed.png" alt="Placed d2d_port" width="300">

## Status

The design is not signed off. RTL, testbenches, protocol models, constraints and the flow through detailed placement are complete at both levels. Clock trees, routing, GDS, hand-off views and the full `signoff` runs are not done yet. Bench figures come from `make test` at commit bc27122 (in CI), and layout figures from the commit named in each run of [runs/](runs/README.rst).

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
| Full scan | every flop on a chain | partition 4,612 flops on 8 chains, top 30,301 flops on 56 chains (partitions included), all shift unchanged | `make scan-sim-*` on the databases of P2 and T9 | met at placement |
| Reset | no control output unknown after reset | none unknown at both levels (RTL) and at the partition's synthesized netlist | `make reset-sim` | met before layout |
| Constraints and taps (`signoff run --early`) | lock, sdc, constrained, exceptions, taps | pass at both levels on the placed databases | P2, T10 | met at placement |
| Setup and hold, SS and FF, routed | met in `func` and `shift` | not measured | none | open |
| Layers | partition M1-M5, top M1-M7, M8-M9 power | partition routes globally on M2-M5 without overflow before its clock tree, not yet after it | G1 to G3 | open |
| Idle power | at most 15% of full load | not measured | none | open |
| Partial-load power | at most 45% of full load | not measured | none | open |
| Static IR drop | at most 3% per rail | not measured | none | open |
| Memory BIST on the final netlist | passes | passes in RTL simulation only | RTL benches, `bist_pass`, `bist` | open |
| DRC, LVS, equivalence, coverage | `signoff` | not run | none | open |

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
| `make reset-sim`, `make scan-sim-d2d_port`, `make scan-sim-albireo_d2d` | The project's reset and scan shift simulations, each with a `-selftest` target that must fail on a faulty input |

Each layout stage writes `build/LEVEL/N_stage.odb` and a log, and reads the stage before it. Runs are pinned to eight threads (`THREADS`) so that they repeat exactly.

## Closed and open

Closed: the specification with its floorplan and clocking, the interface, the review table (R1 to R11 and S1 to S5), both protocol models, the reference model, the RTL of every unit at full size, both benches (every run passes, the three goals met in RTL), mutants in CI at both levels, the constraints of both levels and modes, the flow through placement at both levels on the designed floorplans, the reset simulation, the scan shift simulation on placed netlists, and CI.

Open, in the order they block the rest:

- The partition clock tree is too deep: each clock gate level gets a tree of its own, insertion is 417 to 483 ps at SS, and hold repair needs about 4,400 buffers, most of them on the input ports (runs C1 to C3).
- Global routing of the partition with its clock tree overflows at the fabric transmit pins, because of those hold buffers (run G1). Without the tree it now routes with no overflow, since the west receive buffer column has gaps for the east column's wires (runs G2 and G3).
- Routing, GDS, hand-off views, the full `signoff` runs in both modes, flat timing, power, IR drop and coverage.
- Scan chains are checked to shift, but not that a chain passing a synchronizer goes straight from its first stage to its second (Albireo-D2D Specification, section 8.5).
- Mutants that survive and bench weaknesses are listed in Albireo-D2D Specification, section 11.1.
