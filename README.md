# Albireo-D2D

Albireo-D2D is the six-port die-to-die flit adapter of a chiplet compute die, built in ASAP7 for a 1.0625 GHz link clock (941 ps) and an 800 MHz fabric clock. Each port partition (`d2d_port`) frames 256-byte flits from the on-die fabric, keeps them in a 16-flit retry buffer and sends one 256-bit beat per link cycle to its PHY. In the other direction it checks each 64-byte chunk as it lands and forwards it to the fabric before the rest of the flit arrives. The top level (`albireo_d2d`) holds six partitions, the AHB-Lite registers, power-state and BIST control, and two register stages of the chiplet mesh bus. The die has 60 SRAM macros and about 160,000 placed cells.

![Placed albireo_d2d](doc/images/albireo_d2d_placed.png)

The placed top level (run T10): six partitions in a row (grey), the mesh stages in the channels between partitions 1 and 2 and between 3 and 4, and the register block in the north strip over the centre channel. Below, the placed partition (run P2): retry buffer macros on the west, receive buffer macros in two columns on the east, each unit in its own colour.

![Routed albireo_d2d](doc/images/albireo_d2d_routed.png)

The routed and filled top level (run T30: grid e2, the link register padding ahead of the tap, no M7 over the partitions in the global router, hold cells at the endpoints; its detailed route with no router violation through the final stage without the ECO; `make build/albireo_d2d/final.png`'s two commands on its database): fill in green, the partitions in grey, the mesh stages' cells in their channels and the register block and link register padding along the north strip.

<img src="doc/images/d2d_port_placed.png" alt="Placed d2d_port" width="300"> <img src="doc/images/d2d_port_routed.png" alt="Routed d2d_port" width="300">

Right, the routed and filled partition (run E14: E13's placement flow with the clock sink limit and the row end supply straps, its detailed route through the final stage without the ECO, no router violation; `make build/d2d_port/final.png`): fill in green, the chunk register (`tx_ingress`, cyan) just below the band under the fabric transmit pins in the north-west, `tx_framer` (light green) below it, and no rows in the hatched gap between the retry macros.

## Status

The design is not signed off at the top. The RTL was repaired for ten defects against Albireo-D2D Interface, listed below. The clean-checkout run of commit 405e5ea (`make -k -j3 signoff THREADS=12` from 23:35 on 2026-12-28, the clone moved to commit 711a10c before the top's stages; [runs/closure.rst](runs/closure.rst), section 20) signs the partition off from a clean checkout with both ECO rounds: E25 ends **SIGNOFF PASS** for `d2d_port` with 28 checks passed, setup +2.0 ps at SS, hold +5.2 ps at FF, routing with no violation (330,280 um), drc, lvs, equiv, rtl, gatesim, bench, mutants (96.7% and 95.0%), coverage (100% and 99.71%), port skew 22.7 ps, IR 0.386%, 79.75 mW, 20,067 cells and 4,173.5 um2. Its top (T39) is the first layout with the late-leaf chains of commit 441f206, which answer the top's `clk_fab` port skew; its build was lost with the machine in its first ECO round, and it has no sign-off result. The clean-checkout run of commit 55f4a1c (E26 and T40, section 21) began at 08:05 on 2026-12-29: its partition (E26) repeated E25 stage for stage and ends **SIGNOFF PASS** with E25's figures, and its top (T40), which repeated T39 through its first ECO round's repair, was rerouting in its second ECO round at 15:00, about seven hours after the start, and its build was lost with the machine; the first round's reroute had left 2 routing violations. A clean-checkout `make signoff` of commit 436c8c1 (the same flow) failed the top's routing and drc on M7 spacing between `VSS` and one signal net (4 router markers, 2 of M7.S.1), 4.5 to 7 um inside `u_port2`, where the partition grid's M7 pairs leave 0.166 um between them. Commit c340cd9 obstructs M7 over the partitions while the detailed router runs (section 22), and its clean-checkout run (E27 and T41) began at 07:03 on 2026-12-30: the partition (E27) repeated E26 and ends **SIGNOFF PASS** with its figures; the top's (T41) first ECO reroute had no violation on M7 but 26 after 43 iterations (18 on M5), and its build was lost with the machine before the router's marker report. Commit caf8dfc also keeps the detailed router off M6 in the top 8 um of each partition, where the global router has none and a net has no legal jog (section 23); a build of it in the project's checkout (E28 and T42, from 14:26 on 2026-12-30, not a clean clone) was stopped in the top's first ECO reroute at 102 violations after 16 iterations, 91 of them M5 stubs into the abstract's obstruction at the fabric pins of the partitions' north edge; closing M6 there as well broke the pins' access (22,397 violations in a draft), so no top of main has yet shown a clean route. On T40's draft extraction at SS the `clk_fab` registers on port paths lay within 42.5 ps under and 53.9 ps over their mean (a reading by the ECO's own measure, not a sign-off figure; limit 62.5 ps). On its draft's extraction at SS the `clk_fab` register tree's leaves lay within 52 ps under and 44 ps over the mean of the clock's registers, where T37's routed top read 63 ps under and 115 ps over (section 20). `signoff/pending` lists the top's two misses of the run before. That run, of commit da4434e with the partition's second ECO round of commit 372ed1e (E24b and T37, section 19), passed the partition and failed the top on clocks (`clk_fab` port skew 108.3 ps against 62.5 at SS at two `u_status_sync` port 0 registers, whose leaf hung behind a long wire-repair net of the tree) and record (`excepted_endpoints` 3,498 against the recorded 3,442), with 27 checks passed, among them slack (setup +4.9 ps, hold +3.2 ps), routing, drc, lvs, equiv, rtl, gatesim, bench, mutants, coverage, IR 1.48% and levels. The own checks passed on E24b and T37: flat timing (setup +8.2 ps, hold +3.2 ps), scan shift, BIST, reset simulation, figures, power (210.4 mW, partial 39.2%, idle 11.1%) and IR (10.28 mV against 16.8). Layout figures below come from the RTL before the repairs unless their row names E23, E24, E24b or E25.

Each repair has a bench test that failed on the RTL before it and passes after it (Albireo-D2D Specification, section 11.1):

- A link restart during a replay sent the next flit of the old session into the new one. Nothing starts in the restart cycle now, and a header or chunk verdict in that cycle builds on the initial values (`restart_in_replay`).
- A pending init answer waited behind every data and credit-only flit, so a lost answer could keep the partner in INIT for ever. An answer that another flit has gone ahead of now goes first at the next boundary, ahead of a replay by the timer too (Interface, section 5.3, rule 5; `lost_answer`).
- Fabric ready was 0 in every cycle after a transfer, so a source that moves its untaken offer every cycle starved two channels. After a last chunk's transfer an end register now shows the offer for the next flit (Interface, section 5.6; `rotating_offers`).
- A fabric reset rewrote the held power request and configuration words while the link side could take them. No handshake starts during a fabric reset, the request and configuration toggles clear only while both resets are asserted (through a synchronizer of `rst_link_n` on `clk_fab`), and a port sequence ends by copying the request toggle into its acknowledge, so no request that the link side may have taken is withdrawn (`fab_reset_hold`, crossing bench).
- A replay timeout lowered below the cycles already waited fired about 4,096 cycles late. The timer now expires when its count reaches the timeout, and two cycles after a lowered timeout is in force if the count has passed it (Interface, section 5.3, rule 2; `lowered_timeout`).
- An init flit was acted on at its chunk 0. It now acts only once its four chunks are judged good (Interface, section 5.9, rule 9; `bad_init_chunk`), and fabric ready offers no flit start in the cycle in which the link drops.
- `rst_link_n` cleared the port epochs, so the first session after it repeated the one before. The epochs now clear only while both resets are asserted, which the link side of power control sees through a synchronizer of `rst_fab_n` on `clk_link` (Interface, section 5.9; `epochs`, crossing bench).
- At `STAGE_DEPTH` 4 a legal pair of cuts overflowed the staging FIFO's low bank. It now holds at least three beats, which changes depth 4 only (Specification, section 4; `stage_cuts` under `make bench-depth4`).
- A nak judged in the cycle in which the port went UP kept the old session's expected sequence number and `ack`, so every later flit of the partner was dropped. That cycle now loads the initial values first, and an accepted flit or a new nak updates them on top (Interface, section 5.9, rule 4; `restart_nak`).
- A flit right behind the init flit that brought the port UP was judged in INIT, dropped, and the next one nakked on a link with no error. The init flit's last verdict now reaches link control unregistered, so the port is UP in time for the next flit's chunk 0 (Interface, section 5.9, rules 4 and 9; `init_then_data`).

The runs of the repaired RTL carry two flow changes (commits 8f9195d and cd865c5): the ECO's legalization moves only new and resized cells, and the resizer's hold repair leaves the nets of the control inputs alone, so that its delay cells go at the flops ([runs/closure.rst](runs/closure.rst), sections 15 to 17).

Before the repairs, the closing run of commit 4ec7ac8 (E19 and T32) failed the partition's routing and lvs on one short at a retry macro's pin column, mended since by M5 obstructions there (commit efc0b9c). The top failed hold by 4.9 ps at FF between two leaves of the `clk_fab` register tree after its ECO, and flat timing failed setup by 142.4 ps through a delay cell that the partition's hold repair had put at `pwr_state[1]`. The closing run of commit 4a80322 (E20) passed every partition check but slack, hold -1 fs at FF at `fab_tx_vc[1]`, and its top was lost with the machine ([runs/closure.rst](runs/closure.rst), sections 15 and 16). The best routed databases remain E16g (partition, `signoff` PASS) and T30f (top, every check passed but `macros`), both from successive ECO rounds on older routes, with the project's own checks all passing on them (commits 62bf285 and 696929b). The run of commit dcb31fb (E4 and T21) ended SIGNOFF FAIL at both levels, and every figure in the table below is from E4 and T21 unless its row names another run.

The misses of E4 and T21 have since been worked down by class ([runs/closure.rst](runs/closure.rst)):

- Fabric inputs: the partition registers `fab_tx_valid`, `fab_tx_vc` and `fab_tx_last` at its boundary and decides the transfer one cycle later, with no cycle added to the pipeline, 272.05 Gb/s and the latencies unchanged (Albireo-D2D Specification, sections 2.4 and 5.5; commit 8c68ed4). A design reading of the change found a starvation of a channel and a commit across a link restart, both fixed, with a bench case for each (Albireo-D2D Design Review, rows F1 to F12). The dead branch of `rx_check` is removed with its coverage exclusions. Global placement keeps the four rows under the fabric transmit pins free, so that the chunk register routes (E13). The top's 60 ps share of the fabric budget is derived in the specification (section 6): the port buffer (24 ps) and 10% of the partitions' clock pin latency (28 ps) at SS, which leaves 8 ps for the link register padding.
- Hold: the partition's PHY and fabric inputs carry a 25 ps hold margin (specification, section 6). Hold repair adds delay cells at the endpoint where `repair_timing` stops short; on a routed database the ECO uses these alone and gives scan hops 8 ps (the top's global routing too).
- Slew and fanout: every repair stage has a fanout limit of 20, the mesh stage adds a repeater for each bit in each channel the bus crosses (1,728), the top's global routing repairs slew against the capacitance of long routed bundles, and slew repair runs again after hold repair.
- Clock slew and skew: leaves of at most 16 sinks, every sink within 20 um of its leaf in the partition (40 um at the top) and no register on a branch net. E16c passes the partition's clocks check (27.6 ps at TT, port skew 29.9 ps at SS), and T25 passed the top's (40.9 ps).
- IR: the partition's grid has a strap pair at each row end beside a macro (E16c: 0.386% and 0.365% against 0.5%; [runs/port_grid.rst](runs/port_grid.rst)). The top's grid e2 reads 1.35% and 1.56% in `signoff` on T25's route against 1.9% ([runs/top_grid.rst](runs/top_grid.rst)).
- ECO: the stage passes a routed database on unchanged when its extraction finds nothing to repair, and otherwise routes the whole level again ([runs/eco.rst](runs/eco.rst)). It repairs setup to 20 ps over the limit by sizing alone (no pin swaps, whose routed cost its estimate does not see), reads its extraction again after sizing, delays the clock of a register still short by one or two BUFx2 where its launches and the port skew allow (useful skew), and keeps 5 ps of hold and a 20% slew margin at both levels, as the reroute takes some of each back.

The partition's latest runs are E16 to E16g (from synthesis with the two copies of `upper_valid` in `tx_framer`, Albireo-D2D Design Review, row L1): one detailed route with no violation after 9 iterations (44 minutes at ten threads), then seven ECO rounds. The seventh (E16g, commit dd26066) gives the resizer's estimate the wire capacitance that the level's extraction reads (0.213 fF/um against the kit's 0.173), so that its slew repair no longer leaves a weak buffer on a long wire, as it had at `u_rx_buf/fab_rx_data[203]` in E16f (2.6 ps over). On E16g `signoff` ends **SIGNOFF PASS** for `d2d_port` with 27 checks passed: setup +11.5 ps at SS, hold +4.4 ps at FF, worst slew 0.291 ns against 0.32, IR 0.386%, port skew 29.4 ps, and drc, lvs, equivalence, gatesim, bench, mutants and coverage; `runs/signoff.csv` holds E16g's figures ([runs/closure.rst](runs/closure.rst), section 12). E16g is E16's route after seven ECO rounds of successive commits, which `make` does not rebuild from one commit: the clean-checkout closing run has still to show the pass.

The top's latest runs take T26's placement (made with E14's views) from the tree stage: T28 put the delay that all its link registers need into one chain ahead of their tap and showed that the constraints must be read over propagated clocks; T30 (commit d1b7fae) repairs hold at the tree and global routing stages with delay cells at each endpoint, which freed the AHB inputs, and routes with no violation; T30e is T30's route with the ECO of commit 9c3d330. That left three fabric input pins of `u_port5` 3.7 ps short, because the tree had balanced the six partition clock pins only within about 30 ps and the pins at the ends of the row (`u_port0`, `u_port5`) arrived 15 to 18 ps under the pins' mean, which the top's share of the fabric budget does not allow for (Albireo-D2D Specification, sections 6 and 8.1). The ECO now gives a partition pin that is short of setup one or two BUFx12f, up to the latest partition pin (commit 201f38a). T30f is T30e's route with that ECO and E16f's views (one BUFx12f each at `u_port0` and `u_port5`, 48 endpoint hold cells, 150 nets changed, no router violation), read by `signoff` with E16g's views: setup +13.0 ps at SS, hold +7.3 ps at FF, IR 1.48% (VSS, 10.4 mV) against 1.9%, clocks, electrical, routing, drc, lvs, crossings, bench, mutants, coverage and levels (on E16g's PASS) pass. It fails `macros`, because T26's placement was made with E14's partition LEF, whose obstructions reach 0.25 um further west and 0.36 um further east than E16g's; the layout keeps clear of both, and a top run from its floorplan on E16g's views reads the same LEF ([runs/closure.rst](runs/closure.rst), sections 10 to 12).

`.ci/run` passed on a clean clone of commit 617e532 (E26's records and `make exception-endpoints`) with an empty HOME in 873 s, beside the top's layout. The surviving mutants were three of the top's four and both of the partition's listed in Albireo-D2D Specification, section 11.1 (that section says a row may be missing from one run). Coverage passes at both levels with no exclusion.

RTL freeze: commit b161dd5, with the changes since named in the review table and in [runs/closure.rst](runs/closure.rst): the registered fabric controls (8c68ed4), the removal of `rx_check`'s dead branch, the copies of `upper_valid` in `tx_framer` (row L1), the eight repairs above (ffd4223), the late inputs' logic order (631a1b7), and the two link control repairs (eeb57c5).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput per port and direction | 272 Gb/s | 272.05 Gb/s (lowest port and direction) | RTL benches, `workload` | met in RTL |
| Receive latency | at most 13 link cycles | 4 | RTL benches, `workload` | met in RTL |
| Replay latency | at most 11 link cycles | 8 (partition bench since the repairs, 9 before), 8 (top bench) | RTL benches, `errors` | met in RTL |
| Partition size | about 23,000 cells | 21,047 synthesized, 22,995 placed | E3, P2 | met |
| Top size (own cells) | about 21,600 cells (first planned at 15,000) | 7,375 synthesized, 21,637 routed (taps and fill aside): 6,491 own logic, 10,105 port buffers, 4,168 repair buffers (3,754 on the mesh bus), 233 hold buffers and 640 clock tree cells | T21 (commit dcb31fb) | plan set from T21 |
| Staging FIFO depth | 4 to 7 beats | 7 (19,771 cells at 6, 21,057 at 7 in the first synthesis) | P1 | set |
| SRAM macros | 60 | 60 (10 per partition) | P2 | met |
| Link clock at placement, SS, `func` | WNS at least -47 ps | partition +9.2 ps, top +7.5 ps | P2, T10 | met |
| Fabric clock at placement, SS, `func` | WNS at least -62 ps | top -56.6 ps | T10 | met |
| Partition utilization | 52% | 52.4% | P2 | met |
| Channels between partitions | at most 12 um | 11.952 um | `make figures` on T20 | met |
| Outline aspect | about 4:1 | 731.7 x 181.7 um (4.03:1) | T20 | met |
| SLVT share | at most 35% of cells | partition 15.58%, top 7.11%; every flop and every clock cell LVT | `make figures` at commit 62bf285 on E16g and T30f (E4 and T21: 17.94% and 1.90%) | met |
| Full scan | every flop on a chain | partition 4,626 flops on 8 chains, top 30,385 flops on 56 chains (partitions included), all shifting a pattern in and out unchanged on the routed netlists; no chain ends on a synchronizer's first stage (`signoff` crossings). The flops of the top's reset synchronizers are on no chain (four on E16g and T30f, eight in the repaired RTL): they need an asynchronous clear, which no scan flop of the kit has, and test mode passes the reset pins around them, so a stuck stage is not seen by scan; simulation alone covers them (Albireo-D2D Integration Notes, section 8.1) | `make scan-sim-final` on E16g and T30f (scripts of commit 62bf285) | partition met; top missed by the reset synchronizers' flops |
| Reset | no control output unknown after reset | none unknown at both levels (RTL) and at the partition's synthesized netlist | `make reset-sim` at commit 62bf285 | met before layout |
| Constraints and taps (`signoff run --early`) | lock, sdc, constrained, exceptions, taps | pass at both levels on the placed databases | P2, T10 | met at placement |
| Setup and hold, SS and FF, routed | met in `func` and `shift` | repaired RTL, partition E24b: setup +14.3 ps at SS (`fab_rx_ready[3]` to `queue_head[3][3]`), hold +6.4 ps at FF, in both modes (E23: +6.6 ps and +1.9 ps); top T37 (on E24b's views): setup +4.9 ps at SS (`fab0_tx_valid` into `u_port0`), hold +3.2 ps. Before the repairs, partition: setup +11.5 ps at SS, hold +4.4 ps at FF; top: setup +13.0 ps at SS, hold +7.3 ps at FF, with E16g's views | E24b, T37 (`signoff`); E16g, T30f (`signoff`) | met |
| Flat timing, routed | met | `func` and `shift`: on E24b and T37 setup +8.2 ps at SS, hold +3.2 ps (T36: hold -4.5 ps at `scan_in[7]`); on E16g and T30f setup +11.5 ps at SS, hold +4.4 ps at FF, every endpoint timed, with the clock gate constants and the SPEFs read ahead of the SDC (E16c and T28 with the earlier script: -30.7 ps at the top's AHB inputs, and a `shift` hold miss at `phy*_tx_data` that came from the script) | `make flat-timing` in the closing run of commit da4434e on E24b and T37; at commit 696929b on E16g and T30f | met |
| Layers | partition M1-M5, top M1-M7, M8-M9 power | partition routes on M2-M5 with no router violation (E16, 9 iterations, and its ECOs' reroutes); top on M2-M7 with grid e2 and no M7 over the partitions in the global router, no violation in 7 iterations (T28; T25 kept 58 on M7 after 9) | E16, E16c, T28 | met |
| Full-load power | reported | 207.3 mW at TT from gate-level activity on the routed netlists: the ports' cells 112.6 mW and macros 76.2 mW, the top's own cells 18.5 mW | `make power` at commit 62bf285 on E16g and T30f (E16c and T28: 207.1 mW) | measured |
| Idle power | at most 15% of full load, the mesh holding | 11.3% (23.4 mW), and 16.1% (33.3 mW) with the mesh toggling | `make power`, as above | met |
| Partial-load power | at most 45% of full load, the mesh holding | 39.3% (81.5 mW), and 44.1% (91.3 mW) with the mesh toggling | `make power`, as above | met |
| Static IR drop | at most 2.4% (16.8 mV), top and partition summed | own analysis, the top's drop at the worst partition plus that partition's own, VDD / VSS: full load 6.43 + 2.94 = 9.37 mV / 7.38 + 2.78 = 10.15 mV, partial load 9.29 / 10.02 mV, idle 1.45 / 1.67 mV (E4 and T21 had read 31.7 / 29.9 mV at full load). `signoff` ir at full load: top 1.48% (VSS, 10.4 mV) at the partitions' terminals with grid e2 and 43.2 mW a partition (T30f; limit 1.9%), partition 0.386% (2.7 mV) (E16g, limit 0.5%) | `make ir` at commit 62bf285 on E16g and T30f, `signoff` on E16g and T30f | met |
| Memory BIST on the final netlist | passes | every gatesim item passes on the final netlists of both levels; `make bist-final` starts BIST through the registers on the routed netlists and every one of the 60 macros passes the full March C- (E16g and T30f), and its self-test plants a fault that fails and names its macro ([runs/bist_final.rst](runs/bist_final.rst)) | E16g, T30f (`signoff` gatesim), `make bist-final` at commit 62bf285 on E16g and T30f (self-test at 27dd585 on E4 and T21) | met |
| Coverage | 90% of lines and branches | partition 100% / 99.71% (E24b, repaired RTL), top 100% / 99.47% (14ce859, before the repairs), no exclusion; coverage passes at both levels on the repaired RTL in CI | E24b (`signoff`), CI on 14ce859 and ab6a739 | met |
| DRC, LVS, equivalence | `signoff` | drc, lvs, equiv and rtl pass at both levels on E16g and T30f, and at the partition on E24b (the repaired RTL); on E23 rtl failed on the final netlist | E16g, T30f, E24b | met at the partition; top of the repaired RTL open |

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
| `make ci` | The test command, run by `.ci/run` with four jobs: benches, mutants and coverage at both levels, the partition bench at staging depth 4, the top's crossing bench, the reset simulation with its self-test, the partition's flow through placement with its constraint, macro and supply checks and their self-tests, the early sign-off checks of both levels, the floorplan check with its self-test, and `make bus-tracks-selftest`, which builds the top through its grid from the placed partition's views with the mesh pins spread evenly and must see `pdn.tcl` stop on the bus tracks its M6 straps block |
| `make test` | `signoff run --only lock,design,bench` at both levels |
| `make bench-depth4` | Every run of the partition bench, built with Verilator on a copy of the partition whose `STAGE_DEPTH` default is 4 (`STAGE_DEPTH=5` or `6` for another depth, `DEPTH_TESTS=stage_cuts` for the runs holding one test); logs in `build/bench_depth/stageN` |
| `make bench-crossings` | The top bench wrapped with checks on the held data of power control's toggle crossings, which reach inside the design and so run outside the sign-off bench: runs `fab_reset_hold` and `epochs`; logs in `build/bench_crossings` |
| `make mutants`, `make coverage` | The mutant and coverage checks of both levels |
| `make model` | The two Murphi models (outside CI, about three minutes) |
| `make place-d2d_port` | Synthesis through detailed placement of the partition, with its timing report, picture and floorplan check |
| `make place-albireo_d2d` | The routed partition's views, then the top through detailed placement |
| `make early` | `signoff run --early` on both placed databases |
| `make exception-endpoints` | Lists, for each exception of the top's constraints in modes `func` and `shift`, the endpoints it covers on the routed top (`build/albireo_d2d/exceptions_MODE.txt`, and their groups in the log), to be read against the exceptions' written reasons; it judges nothing and is outside `make signoff` and CI |
| `make bist-final` | Memory BIST started through the registers on the routed netlists of both levels, in Icarus with unknowns kept; `make bist-final-selftest` plants a fault in one macro's model and must fail and name it |
| `make handoff` | Every hand-off view of both levels in `build/handoff/LEVEL`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF for each corner (one extraction), the written SDC of each mode and the pin order (Albireo-D2D Integration Notes, section 9) |
| `make -k -j3 signoff THREADS=14` | Both levels to GDS, both `signoff` runs and the project's own checks (`scan-sim-final`, `bist-final`, `reset-sim`, `flat-timing`, `figures`, `power`, `ir`); with `-j3` the partition's `signoff` run goes beside the top's layout and the top's beside the own checks. Each part records its exit status in `build/`, and the target fails at the end if any part failed |
| `make power`, `make ir` | Power of the three workloads from gate-level activity, and the summed static drop, each with a `-selftest` target (`POWER_STAGE` selects the databases) |
| `make flat-timing`, `make figures` | Flat timing of both levels per mode and corner, and the layout figures (SLVT share, flop Vt, utilization, channels, skew, insertion, clock slew), each with a `-selftest` target |
| `make reset-sim`, `make scan-sim-d2d_port`, `make scan-sim-albireo_d2d` | The project's reset and scan shift simulations, each with a `-selftest` target that must fail on a faulty input |

Each layout stage writes `build/LEVEL/N_stage.odb` and a log, and reads the stage before it. Runs are pinned to a thread count (`THREADS`, eight by default; T20 ran at ten) so that they repeat exactly.

## Closed and open

Closed: coverage at both levels (in CI, no exclusion left), the specification with its floorplan and clocking, the interface, the integration notes, the review table (R1 to R11, S1 to S5, F1 to F12 and L1), the top's scan chains, `make signoff` from a clean checkout to the end (E4, T21; the run of 4831345 stopped in the top's global routing), both protocol models, the reference model, the RTL of every unit and the registered fabric transmit controls, both benches (every run passes, the three goals met in RTL), mutants in CI at both levels, the constraints of both levels and modes, the flow through placement at both levels, the reset simulation, the scan shift simulation and the memory test on the routed netlists of both levels, both levels' layout to GDS with no router violation (E4, T21; the partition again on E14 and E16, the top with grid e2 on T28), drc, lvs, equivalence and the RTL match at both levels, the Vt rules, power and its ratios and the static drop for the three workloads (`make ir` within 16.8 mV in all three on E16c and T28), `make handoff` with every view of both levels, CI (873 s at commit 617e532), `signoff` PASS on the partition (E24b, the repaired RTL from a clean checkout with its second ECO round; before the repairs E16g, figures recorded in `runs/signoff.csv`, and E18b), every `signoff` check but `macros` on the top (T30f with E16g's views: setup, hold, electrical, clocks, IR, routing, drc, lvs, equivalence, gatesim, levels; figures recorded), and flat timing, power, static drop, memory BIST, scan shift and the reset simulation on E16g and T30f.

Open, in the order they block the rest:

- The clean-checkout closing run: `make -k -j3 signoff THREADS=12` on the flow of main, which rebuilds both levels with two ECO rounds each (the second passes a clean database on unchanged). The run of commit 4ec7ac8 (E19 and T32; [runs/closure.rst](runs/closure.rst), section 15) failed the partition's routing and lvs on one short at a retry macro's pin column that the ECO's reroute could not clear in 51 iterations. The router could not mend it on the routed database: with the other wires kept it stops on a pin with no access point (DRT-1231), a second route in the same session counts each violation twice, and another seed gives the same route. The fix keeps the router out of the macros' pin columns on M5 (commit efc0b9c). E19's placement differed from E18's (same netlist, HPWL 0.1 um apart after the tree's legalization), so placement at 14 threads does not repeat exactly. The run takes about seven hours and must start at the very beginning of a working session; its build survives in the build folder for the next session if the session ends first. The run of commit 4a80322 (E20, the M5 obstructions) routed the partition with no violation and missed its hold by 1 fs at FF at an input port endpoint, and its top was lost with the machine. The first run of the repaired RTL (E21, commit ffd4223) routed the partition with no violation and failed its setup by 11.8 ps and its hold by 0.7 ps (mended paths at commit 631a1b7); its ECO held the unchanged cells in place, and keeping the clock nets' wires through the reroute broke them in a trial (E20k, DRT-0206), so every wire is routed again. The build of the run of commit 631a1b7 (E22 and T35) was lost in the partition's reroute. The run of commit fba68d7 (E23 and T36) met the partition's setup and hold, and its top failed on one short, 2.8 ps of setup and the clk_fab port skew. The run of commit da4434e (E24 and T37), with the partition's second ECO round of commit 372ed1e (E24b), signs the partition off; its top fails only the `clk_fab` port skew and its record. The run of commit 405e5ea (E25 and T39, moved to 711a10c before the top) signs the partition off from a clean checkout with both rounds; its top (T39) was lost with the machine in its first ECO round. The run of commit 55f4a1c (E26 and T40) began at 08:05 on 2026-12-29; E26 signs the partition off, and T40 was in its second ECO round's reroute seven hours after the start when its build was lost. A clean-checkout run of commit 436c8c1 (the same flow) failed the top's routing and drc on M7 spacing over `u_port2`; commit c340cd9 keeps the detailed router off M7 over the partitions, and its run (E27 and T41) began at 07:03 on 2026-12-30. E27 passes; T41's first ECO reroute read 26 violations (18 on M5, none on M7) after 43 iterations, and its build was lost before the router's report (section 22). Commit caf8dfc adds M6 in each partition's top 8 um, above the pins' depth, to the detailed router's obstructions and writes the router's marker report every 8 iterations; its top (T42, a checkout build) kept 102 markers after 16 iterations, 91 of them on M5 at the fabric pins of the north edge, where the top reaches the pins through the abstract's M5 obstruction; how the pins are reached there is the next thing to mend (section 23). The whole run, with the top's `signoff`, takes longer than one working session, so its build must survive into the next. The run takes about seven hours with its top (E25: 2 hours 25 minutes to the partition's views), so its build must survive to the next session, or the run must start at the very beginning of one.
- The top's `clk_fab` port skew: the `u_status_sync` registers at the ends of the north strip hung on leaves behind long nets that the tree builder's wire repair drives from the H-tree's tips in the channels beside the centre ports (T36: 67.9 ps, T37: 108.3 ps against 62.5 at SS; `signoff/pending` lists T37's miss). Commit 441f206 drives every top leaf that arrives more than 20 ps after its tree's mean at SS through a chain of BUFx12f from the tree node that brings it nearest that mean (Albireo-D2D Specification, section 8.1). On T37's placement this took the tree stage's estimate of the `clk_fab` leaves from 36 ps under and 77 ps over their mean to 28 ps under and 23 ps over (trial T38a); no top built with it has been signed off yet. After it, the top needs `signoff run --record` for its `excepted_endpoints` (3,498 on T37 against the recorded 3,442). `make exception-endpoints` on the top synthesized at commit 55f4a1c and at T30f's commit 201f38a finds that only the reset ports' exception grew, by 6 endpoints in `func` and 22 in `shift`, which with its bound and hold lines make the 56; each new endpoint is a stage of the reset synchronizers `u_rst_link_fab` and `u_rst_fab_link`, a gate of their test-mode bypass, or reset logic that `test_mode` opens to the port, as the exception's reason says ([runs/closure.rst](runs/closure.rst), section 21).
- Top global routing and its time: T30's first global route had 415 overflows, which its detailed route cleared; the stage's setup repair of the fabric input endpoints, whose only cells are the port buffers, took most of its 41 minutes, since the stage's estimate reads them about 40 ps worse than sign-off.
- An input of the partition needs about 69 ps of path at FF under the 25 ps margin, because the reference register's early edge and the capturing register's late edge are 42 ps apart there with the 5% derates, and at most about 285 ps at SS. Two delay cells a bit fit both on the chunk register's inputs; the kit's delay cells slow 3.5 to 4 times from FF to SS behind a routed wire, so a delay cell cannot drive the wire to the flop (E10: -101.6 ps at SS).
- Flat timing reads the partition configuration pins' 470 ps bound as no valid endpoint and times those crossings by the 941 ps bound alone. The partition's Liberty view gives one clock-to-output arc per output, which at `phy0_tx_data[168]` lies about 9 ps (FF) to 20 ps (SS) later than the flat early delay of the same path after the top's early derate (E16c's views against a flat run on E16c and T28), so hold read through the views is optimistic by up to that much; the flat check times these paths without the views.
- At full load each receive buffer macro is enabled in 250 of 2,000 cycles, because `rx_buf` writes every first chunk into the buffer even when it bypasses it, while the specification's power section takes these macros as disabled (12.7 mW of macro power per port, not 10.8).
- Test mode forces every clock gate open, and `tx_ingress` holds a waiting chunk only by closing its gate, so fabric traffic during test mode overwrites it. No requirement asks for traffic in test mode, but an at-speed test with the gates open would see it.
- Full scan at the top leaves out the eight flops of the four reset synchronizers (the targets table, Full scan), and no check at the top counts flops that are on no chain.
- `rst_link_n` alone can change a port's applied power state on the link side while the fabric side takes it into `PWR_STATUS` after an acknowledge; the status reads wrong until power control resends the registered state after the reset (Albireo-D2D Integration Notes, section 10).
- Scan chains are checked to shift, but not that a chain passing a synchronizer goes straight from its first stage to its second (Albireo-D2D Specification, section 8.5).
- Clock cells left in SLVT or RVT by the tree stage (its root and padding buffers and the tree builder's dummy loads) are swapped to LVT only at the ECO, before it times the routed database, so the stages before the ECO time them in SLVT. A second ECO round (`15_eco`) passes the first round's database on unchanged when it finds no setup, hold, slew or capacitance miss.
- Flat timing in `shift` sets each clock gate's SE pin to 0 for OpenSTA, which passes no clock through a gate whose SE is held high; the gates' own enable checks in `shift` are left out there (signoff times shift without this).
- Mutants that survive and bench weaknesses are listed in Albireo-D2D Specification, section 11.1.
- Release 1.0 waits for a clean-checkout `make signoff` that passes at both levels; no release run has been made.
