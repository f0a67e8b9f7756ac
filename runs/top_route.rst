.. ===========================================================================
.. top_route.rst  Top clock tree and global routing runs T12 to T17
.. ===========================================================================

=========================================
Top clock tree and global routing T12-T17
=========================================

All four runs time the partitions by the views of the routed partition R2
(LEF, and Liberty written one corner a session from an SDC without driving
cells), and pad the top's link registers to the partitions' latency inside
(``build/d2d_port/final_latency.tcl``: 378.9 ps at SS, 225.2 ps at FF). The
stages were run by hand with the Makefile's commands, eight threads, because
the Makefile saw later partition edits.

1. Tree with the views' insertion delay (T12)
=============================================

T11's placement, tree stage at commit 8aa47c5 (77 mesh and control flops
swapped back to LVT there). The routed views carry a
``max_clock_tree_path`` of 250.6 ps at FF, which the tree builder balanced
by a chain of 33 BUFx12f ahead of the top's link registers. After repair:
setup -434.6 ps (40 endpoints), hold -16.7 ps with 1,342 hold buffers. The
paths, read at SS and FF with placement parasitics:

.. code-block:: text

   -442.4  scan_in[48] to u_mesh_s1.bus_out[0]$_DFF_P_/SI (max_delay 941)
   -191.0  u_mesh_s2.bus_out[549]$_DFF_P_ to mesh_out[549]
   -109.4  fab3_tx_vc[1] to u_port3
   -134.2  hold, ahb_haddr[3] to _8922_ (before hold repair)

The top's link registers arrived at 723 ps at SS, while the partitions'
registers, at their pins' 184 ps plus 379 ps inside, arrived at about 563:
a chain of cells slows about 1.9 times from FF to SS, the partitions' trunk,
mostly wire, 1.2 to 1.3 times. Every PHY and fabric budget counts from the
link registers' mean, so the inputs lost the difference. The scan inputs of
the top's own chains 48 to 54, whose flops are on ``clk_fab``, counted from
the link registers too and so took their 720 ps into the crossing bound.

2. Tree without it (T13)
========================

Placement again from global placement at commit e46b05b (scan ports counted
from their chain's clock), tree with ``-no_insertion_delay`` and the link
registers padded by BUFx4 chains to the FF target (partition pins 170.0 ps,
target 395.2 ps). The link registers came to 399.8 ps at FF and 683.1 ps at
SS; setup -139.0 ps (45 endpoints, ``u_port2/fab_rx_ready[1]``), hold
-50.1 ps (``u_port0/fab_rx_ready[2]``) after 2,422 hold buffers. The tree
builder had clustered the six partition pins four to a leaf, and their
arrival at FF ran from 116 ps (port 2) to 247 ps (port 0).

3. One leaf per partition pin and split padding (T14)
=====================================================

Commit 9876a44: each partition pin a cluster of its own, and each leaf of the
link registers padded by the mean of the buffer counts that SS and FF ask
for. The link registers came to 661.2 ps at SS and 387.1 ps at FF, against
targets of 639.7 and 405.4. Setup -115.3 ps (33 endpoints), hold -63.7 ps
after 2,142 hold buffers, both at the partitions' fabric inputs, because the
partition pins still spread from 131.5 ps (port 2, centre) to 277.8 ps
(port 0, west end) at FF, and 209.5 to 367.8 ps at SS. Each port's inputs
lose or gain that spread against the common reference, so no padding of the
top's registers can meet both ends.

Global routing of T14 ran its extra iterations past 12 of 50 in 30 minutes,
disabling the clock nets' non-default rules one by one, and was stopped. A
diagnostic run with two extra iterations and congestion allowed gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              913556        326508           35.74%            35 /  1 / 65099
   M3             1128775        314120           27.83%             1 / 24 / 44031
   M4              870720        264008           30.32%            48 /  1 / 74884
   M5              824727        198948           24.12%             1 / 23 / 55977
   M6             1402746        851607           60.71%            93 /  2 / 177196
   M7             2185564        164386            7.52%             2 / 16 / 31662
   Total          7326088       2119577           28.93%            180 / 67 / 448849

Summed by 50 x 40 um bins, the overflow lies between x = 250 and 500 um and
y = 80 and 182 um: the register block's region in the north strip over the
centre channel (120 by 12 um for the AHB-Lite registers, power control and
status synchronizers) and partitions 2 and 3 under it, where only M6 and M7
are free. The nets named most in the vertical overflow there are repair
buffer nets, the status synchronizers' first stages, ``mesh_middle`` and the
configuration settings.

4. Wider register block region (T15)
====================================

Commit 2378fce: the region spans the north strip over partitions 1 to 4
(480 um), run from the top's macro stage. Legalization at the end of
detailed placement moved cells 10.3 um on average (95 um at most) and
lengthened the placed wire by 53% (840,839 to 1,286,643 um). After the tree
the link registers came to 633.8 ps at SS and 373.3 ps at FF (targets 620.5
and 378.3); setup -87.8 ps (20 endpoints), hold -97.0 ps after 3,132 hold
buffers, again at the fabric inputs of ports 2 and 0. The diagnostic global
route overflowed more than T14's:

.. code-block:: text

   M6             1402746       1016570           72.47%            119 /  1 / 211144
   Total          7325853       3016328           41.17%            209 / 85 / 693966

The region went back over the centre channel (commit 824cef0). The top's
routing needs a floorplan in which the register block and the wires from it
to the six partitions have room: the north strip is 12 um tall, and over the
partitions only M6 runs east to west. Not yet done.

5. Register block in the centre channel (T16)
=============================================

Commit 30eaadb: the region is the centre channel between partitions 2 and 3
and the piece of the north strip above it (12 by 170 um, 531 um2 of group
cells in 2,028 um2). The die pins and partition pins of the fabric data of
partitions 2 and 3 lie under the old region (x = 253 to 478 um, at the
die's north edge and the partitions' north edges, 12 um apart), and need
their port buffers there. Run from the macro stage with the partition views
of E2: legalization moved cells 4.7 um on average and lengthened the placed
wire by 16% (T15: 10.3 um, 53%). At the tree the partition pins averaged
259.9 ps at FF and 385.6 ps at SS, and the padded link registers 467.0 and
801.4 ps against targets of 487.9 and 768.0. Its setup repair started from
-303.8 ps over 2,278 endpoints (worst ``u_port2/fab_tx_vc[1]``), against 243
endpoints and -150.2 ps before T13's repair; it and the diagnostic global
route had not finished at this record.

T16's tree stage was stopped in its setup repair when the session ended, and
its global route was judged only by a diagnostic route of its detailed
placement (two extra iterations, congestion allowed): 190,388 overflow, four
fifths of it within 60 um of the centre channel above y = 100 um.

6. Floorplan trials at global placement (T17)
=============================================

Each trial ran the top from the floorplan or the scan stage to scan chains
in a working tree at commit 9ec6814 (seven threads), and was judged by the
same diagnostic global route of the globally placed database. The first
stage's flops of the mesh bus had their D nets driven by the placer's buffers
up to 260 um east of them, for instance:

.. code-block:: text

   net10171: u_mesh_s1.bus_out[162]/D @244,53   place10171/Y (BUFx3) @504,43
   net10693: u_mesh_s1.bus_out[354]/D @244,111  place10693/Y (BUFx3) @376,114

The mesh stage was fixed after global placement, whose timing repair had
buffered the bus where the placer first put the stage's flops. Fixed ahead of
global placement, the flops get buffers on their own straight path.

The table gives the overflow of each trial; the wirelength is the global
router's.

.. table:: Floorplan trials (diagnostic global route at global placement)

   =====================================================  ========  ===========
   Trial                                                  Overflow  Wire (um)
   =====================================================  ========  ===========
   T16 floorplan, register block in the centre channel    96,451    1,054,537
   Same with routability-driven placement                 97,593    1,053,878
   North strip 24 um, block region over partitions 2, 3   207,920   1,476,294
   North strip 24 um, block region in the centre channel  166,214   1,670,276
   Mesh stage fixed before global placement               55,923    898,140
   Same, no register block region                         5,121     717,332
   Same, a region per port for its synchronizers          10,570    753,137
   =====================================================  ========  ===========

The 24 um north strip doubled the fabric nets' length and spread the register
block, and was dropped. With the mesh fixed first, the rest of the overflow lay
where the register block's region was (x = 300 to 420 um, y above 100 um).
Placed without a region, the block's cells spread along the north strip, and
the overflow left is thin (at most 2 in any global routing cell) and lies
along the mesh bus. Commit edbb14a takes the last but one: mesh first, no
region.

The same commit drives the partitions' clock pins through a trunk of its own.
Tried on T16's detailed placement, one trunk stage a partition (every
120 um) spread the pins by 108 ps at SS and 93 ps at FF, because a stage's
120 um wire is slower than a delay stage beside its pin and scales little
with the corner. With a stage every 60 um and the BUFx4 trim the pins came
to 287 to 305 ps at SS and 171 to 183 ps at FF, against 209 to 368 and 131 to
278 ps in T14, and the top's link registers to 707 ps at SS and 410 ps at FF
against targets of 694 and 417.

7. First routed top (T17)
=========================

Commit edbb14a to f4633e3, from T17's scan chains, the stages run by hand
with the Makefile's scripts: detailed placement, the tree and global routing
at eight threads, detailed routing at twelve. The ECO stage was not run;
``final.tcl`` read the detailed route. Stage times and figures:

.. table:: T17 by stage

   ==================  ======  ==============================================
   Stage               Time    Result
   ==================  ======  ==============================================
   Detailed placement  3 min   HPWL 660,671 um (T16: 1,091,570 um)
   Clock trees         9 min   partition pins 266.5 to 283.7 ps at SS and
                               163.2 to 175.5 ps at FF; link registers 678.4
                               and 393.1 ps against 659.1 and 397.5;
                               setup -44.8 ps (30 endpoints), 223 hold buffers
   Global routing      12 min  overflow 2,789 (M2 2,077, M4 410, M6 302),
                               -71.3 / -0.1 ps estimated
   Detailed routing    58 min  0 violations after 7 iterations (11,137 after
                               the first), 711,712 um of wire, 323,356 on M6
   Final extraction    3 min   -60.2 ps setup, -8.2 ps hold, TNS -857.4 ps
   ==================  ======  ==============================================

The first global route with 50 extra iterations was stopped at the 13th
(90 to 150 s each): after the tree the overflow left was one wire in a
0.57 um cell along the mesh bus, as in the diagnostic route. The top now
allows it after three iterations, and the detailed router cleared it. A
second attempt stopped at the estimate after antenna repair (EST-0005); the
kit has no antenna rules and the step was dropped. The trunk's cells had
been marked dont_touch, so ``global_connect`` skipped their supply pins; the
mark was taken off the tree stage's database by script (40 cells) and out of
``cts.tcl``.

The full ``signoff run signoff/albireo_d2d.toml -j 10 --record`` on T17
(the configuration of commit f4633e3) is summed up below.

.. code-block:: text

   SIGNOFF FAIL albireo_d2d (not signed off): 7 passed; failed: gatesim,
   equiv, placement, grid, routing, antenna, power, corners, parasitics, sdc,
   constrained, exceptions, record; open: rtl, structure, crossings, macros,
   ir, drc, lvs, slack, clocks, electrical, levels

Every failure was a pending row written before the top was routed, under
which nothing failed any more; those rows were removed. It took 58 minutes,
most of it drc (the deck ran on 282 of the die's 1,406 windows). The open
checks, with what they found:

.. table:: T17 sign-off misses

   ===========  =================================================================
   Check        Finding
   ===========  =================================================================
   slack        setup -66.7 ps at SS (48 endpoints, ``fab5_tx_vc[1]`` into
                ``u_port5``); hold -14.0 ps at FF (3, ``mesh_in[413]`` into
                ``u_mesh_s1``)
   electrical   slew over 0.32 ns at 86 pins at SS, worst 0.418 ns at the
                clock pins behind six clock gates that the tree left unbuilt
   clocks       clock slew over 60 ps at 142 pins at TT (the same nets); port
                skew 65.0 ps on ``clk_fab`` and 49.4 ps on ``clk_link``
   ir           VDD 12.0%, VSS 23.9% at the partitions' supply terminals
   lvs          5 shorts, four of them to the inside of a partition
   drc          one V2.S.1 marker at (479.38, 37.59)
   macros       the routed partition's LEF differs from the placed one that
                the top was built with
   rtl          ``ahb_hrdata[27:0]`` unmatched: 24 select registers lost their
                names in synthesis
   structure    4 constant and 9 unread AHB-Lite bits (now listed, passes)
   crossings    588 crossings without an entry (now listed, passes)
   levels       the partition is OPEN
   ===========  =================================================================

The partitions' supply terminals in ``ir/VDD.voltage.csv`` are one node each
at the partition's centre, on M1, at 0.6157 V, while the top's cells nearby
read 0.643 V; the top's own cells drop up to 56.7 mV on VDD, and on VSS the
median cell drops 103.4 mV, so the top's VSS feed is at fault beyond the
partitions' model.

The tree stage now lists every clock gate's net as a root (commit 62390b1).
Run T18 (that commit's tree stage on T17's detailed placement, in a
separate folder) built trees for the six gates' nets and reached detailed
routing with -75.8 / +0.2 ps estimated and an overflow of 2,807 after global
routing; it was still routing at this record.

Other checks of the project on T17: the scan shift simulation passed
through all 56 chains of the routed netlist (30,301 flops, 21 minutes), and
``make flat-timing FLAT_ALLOW_NEGATIVE=1`` read -26.1 ps setup and -27.8 ps
hold at SS and -24.7 ps hold at FF in ``func``, but failed because 1,722
drivers were not fully annotated from the two SPEFs and ``shift`` left
52,122 endpoints untimed.

8. Top with the routed partition's views, from its floorplan (T20)
==================================================================

Commit b161dd5 (256bbd5 for the feed points, which change no stage's
database), ``make build/albireo_d2d/final.gds THREADS=10`` from synthesis:
the routed partition's views of run E3 from the floorplan on, the tree
stage listing every clock gate's net as a root, the read selects decoded bit
by bit (all 28 registers keep their names through synthesis), the ECO stage
with the top's allowed congestion, and the final stage's LVT swap of clock
cells. Runs T18 and T19 (the same changes on T17's placement and from the
floorplan, in folders outside the checkout) ended with the session that
started them and left nothing.

.. table:: T20 by stage

   ==================  ======  ==============================================
   Stage               Time    Result
   ==================  ======  ==============================================
   Synthesis to        22 min  HPWL 659,281 um after detailed placement
   detailed placement
   Clock trees         8 min   partition pins 265.2 to 283.9 ps at SS;
                               link registers 679.6 ps against a target of
                               658.8 ps (SS) and 391.8 against 397.4 (FF);
                               after repair -46.2 ps setup, hold met
   Global route        14 min  overflow 2,538 after three extra iterations;
                               -77.7 ps setup, -1.6 ps hold (estimate)
   Detailed route      59 min  no violation; 713,077 um; by extraction
                               -70.3 ps setup, -19.4 ps hold, TNS -1,095 ps
   ECO                 66 min  23 hold buffers, 16 slew buffers, 111 nets
                               changed; every signal net routed again, no
                               violation, 712,988 um
   Final and GDS       2 min   66 clock cells swapped to LVT; -64.1 ps
                               setup, -0.13 ps hold, TNS -847 ps
   ==================  ======  ==============================================

The setup misses are the fabric inputs ``fabN_tx_vc[1]`` into each
partition, where the partition's own path from ``fab_tx_vc`` already misses
by 24 ps (run E3); the ECO's setup repair changed nothing there, since the
top holds only an input buffer on that path.

``signoff run signoff/albireo_d2d.toml -j 8 --record`` on T20's files
(commit 2fb44cd):

.. code-block:: text

   SIGNOFF FAIL albireo_d2d (not signed off): 19 passed; failed: rtl, crossings,
   macros, drc, lvs; open: ir, slack, clocks, electrical, levels; not
   applicable: frozen, antenna, rebuilt, faults, record

.. table:: T20 signoff, checks that did not pass

   ===========  =================================================================
   Check        Finding
   ===========  =================================================================
   rtl, macros  nothing left under their pending rows: all 28 read selects are
   lvs, drc     matched, the top was built with the routed partition's LEF, no
                short, no DRC marker in the 282 windows the deck ran on
   crossings    chain 54 ends on ``u_pwr_ctrl.gen_port[0].u_sync_fab.meta[2]``,
                whose output also drives ``scan_out[54]``
   slack        setup -77.1 ps at SS, 48 endpoints, all ``fabN_tx_vc[1]`` into
                the partitions; hold -6.0 ps at FF (22 endpoints from
                ``ahb_haddr`` into ``u_ahb_regs.read_select``), -0.1 ps at SS
   clocks       clock slew 246.7 ps at TT at 19 pins of one clk_fab leaf
                (``u_ahb_regs.cfg_write`` and its neighbours); port skew passes
                (T17: 65.0 and 49.4 ps over)
   electrical   slew over 0.32 ns at 21 pins at SS, worst ``_7135_/Y`` 0.383 ns
   ir           VDD 10.5%, VSS 10.1% at the partitions' terminals (T17: 12.0%
                and 23.9%)
   levels       the partition is OPEN
   ===========  =================================================================

The chain stage swapped a first stage at a chain's end with the flop before
it, which was another first stage here. ``chains.tcl`` now moves the last
flop that is no first stage to the end (commit 2fb44cd); on T20's global
placement the old script reproduces the miss and the new one ends no chain
on a first stage, and on the partition's it gives the same chains as before.
The fix needs the top's layout again from the chain stage, which this
session did not run; the miss stands in ``signoff/pending``.

The VSS grid had read twice VDD's drop in T17 with the same straps and vias.
The project's own analysis of the placed database traced it to the feed
point: one 1.6 um point at the bump centre fell between the solver's nodes
on the VSS straps and lifted every VSS node by about 20 mV (VSS analysed as
a 0.7 V supply gave the same 54.4 mV, and 4.4 um squares 23.5 mV against
VDD's 25.3 mV). Each bump now feeds its strap at seven points 2 um apart
under a 16 um pad (commit 256bbd5), and the two rails read alike. The
partitions' terminals stay far over the top's 1.9% because the check draws
each partition's current through one node at its centre.

The project's own checks on T20 and E3 (commits 2fb44cd to 11e3950):

- ``make figures``: SLVT 18.74% (partition) and 1.88% (top), every flop and
  every clock cell LVT (0 of 678 and 0 of 647 not), channels 11.952 um;
  register skew at SS 67.9 ps (partition), 186.4 ps on ``clk_fab`` and
  59.8 ps on the top's ``clk_link`` registers; worst clock pin slew 253.7 ps
  at SS at the top. Result PASS (the SDC sets no clock-path slew limit).
- ``make flat-timing FLAT_ALLOW_NEGATIVE=1``: every driver with a load
  annotated and every endpoint timed; ``func`` -29.3 ps setup and -27.6 ps
  hold at SS, -25.0 ps hold at FF; ``shift`` -21.1 ps hold at SS and
  -10.9 ps at FF, setup met. The hold misses are the partitions' input
  registers behind top ports (``fab3_rx_ready[2]`` into
  ``u_port3/u_rx_buf/ready_seen[2]``, ``phy4_rx_valid`` into
  ``u_rx_ingress``), which the views do not show.
- ``make power``: full load 204.0 mW, partial 38.9% and idle 11.0% of it with
  the mesh holding (bounds 45% and 15%), 44.1% and 16.2% with the mesh
  toggling half its bits.
- ``make ir``: VDD 31.2 mV and VSS 30.0 mV summed over top and partition
  (27.97 + 3.21 and 26.84 + 3.19), against 16.8 mV: IR FAIL.
- Scan shift on the routed netlists: 8 chains of the partition (E3) and 56
  of the top (30,301 flops, 19 minutes) shift a pattern in and out
  unchanged.

With the four stale rows removed and the crossings miss listed, ``signoff
run signoff/albireo_d2d.toml -j 14 --record`` on the same files (commit
f2b9e57, 37 minutes) ended:

.. code-block:: text

   SIGNOFF OPEN albireo_d2d (not signed off): 23 passed; open: crossings, ir,
   slack, clocks, electrical, levels; not applicable: frozen, antenna,
   rebuilt, faults, record

Its figures equal the first run's, so ``runs/signoff.csv`` is unchanged.

Grid study at the top (no layout run)
=====================================

The ``ir`` check reads each partition at the power of its own ``signoff``
run, 78.7 mW for E3, of which 61.6 mW is the ten macros' Liberty power under
the partition bench; the project's own analysis takes 30.9 mW, with the
macro power of the Albireo-D2D Specification, section 10. The drop scales
with that power, which is why T20's ``signoff`` figure (73.3 mV) is 2.6 times
the own analysis' top share (28.0 mV).

``flow/scripts/grid_study.tcl`` draws a set power from
each partition instance and nothing from the top's cells, feeds VDD at the
bump points of ``flow/scripts/ir.tcl``, and prints the drop at the
partitions' terminals and the worst drop at any other instance (the top's
taps). Each variant is ``flow/albireo_d2d/pdn.tcl`` on T20's tap stage
database with ``GRID_STRAPS`` set; widths in um, at 78.7 mW a partition,
single-threaded, four minutes each:

.. table:: Grid variants

   ================================================  ==========  ==========
   Straps changed from T20's grid                    Terminals   Top taps
                                                     (mV)        (mV)
   ================================================  ==========  ==========
   none (M6 0.288 at 10.8, M7 0.544, M8 and M9 1.6)  70.25       42.36
   M7 2.0                                            49.36       21.70
   M7 2.0, M9 6.0 (spacing 2.0)                      42.41       14.52
   as above, M6 pitch 5.4                            36.55       15.35
   M6 0.576, M7 2.0, M8 2.0, M9 6.0 (spacings 2.0)   35.85       13.60
   ================================================  ==========  ==========

The top's limit is 1.9% (13.3 mV). The unchanged grid reproduces T20's
figure within 3 mV (the study leaves out the top's own cells). M7, 0.544 um
at a 10.8 um pitch, carries most of the drop between the M8 straps and the
partitions; widening it to 2 um takes a third of the drop away, and wider
M9 straps another sixth. M8 cannot be wider than 2 um (PDN-0107, the
technology LEF's MAXWIDTH). With every strap widened, the taps come to the
limit and the terminals stay 22 mV above them: the check takes each
partition's current through one node joined to its M5 supply pins, so the
path from the top's M6 straps into that node counts at the top. None of the
variants has been through routing or ``drc`` (M9 at 6 um and M7 at 2 um
are untested against the deck); the layout runs still use T20's grid.

T21: the top of the clean-checkout ``make signoff``
===================================================

The same ``make -k -j3 signoff THREADS=14`` on the fresh clone of dcb31fb
(E4's run, ``runs/port_signoff.rst``) built the top from E4's views: its
synthesis ran beside the partition's at the start, and the layout from
13:40 to 15:58 (2 hours 19 minutes): floorplan to detailed placement 15
minutes, tree 6, global routing 8 (first route's overflow 2,351 in the
mesh bus cells, allowed and left to the detailed router), detailed routing
48 (0 violations), ECO 58 (137 nets changed, 24 hold buffers, every net
routed again, 0 violations), final stage, GDS and written constraints 4.
From the clean clone to both levels' hand-off views took 4 hours 38
minutes. The chain stage ended no chain on a synchronizer's first stage,
and the tree stage moved two mesh stage registers (104.5 and 104.8 um from
their leaf) to a leaf 2 um away; one repeater 123.9 um from its leaf had
no leaf within 60 um and stayed. The final stage swapped 66 clock cells to
LVT. The flow's own extraction after the final stage read -50.3 ps setup,
-3.0 ps hold and -747.9 ps TNS in ``flow.sdc``.

Its ``signoff run signoff/albireo_d2d.toml -j 10`` went beside the project's
own checks and took 40 minutes; ``make signoff`` ended at 16:39, 5 hours 19
minutes after it began, with the exit status of each part (partition and
top ``signoff`` 1, own checks 2):

.. code-block:: text

   SIGNOFF FAIL albireo_d2d (not signed off): 24 passed; failed: clocks;
   open: ir, slack, electrical, levels; not applicable: lock, frozen,
   antenna, rebuilt, faults

   fail slew/func/TT: 149.95 ps (at most 60),
        u_pwr_ctrl.gen_port[4].link_epoch[0]$_SDFFE_PN0P_/CLK; 12 of 2633 pins over
   fail setup/func/SS: -0.060152 ns (at least 0), fab0_tx_vc[1] to
        u_port0/fab_tx_vc[1]; 48 of 10176 endpoints miss, by 1.181 ns in all
   fail hold/func/FF: -0.008259 ns (at least 0), ahb_haddr[7] to
        u_ahb_regs.read_select[27]$_SDFF_PN0_/D; 33 of 9694 endpoints miss
   fail slew/func/SS: 33 pins over; worst u_mesh_s1.bus_out[500]$_DFF_P_/D
        0.3629 ns (at most 0.32)
   fail drop/VDD: 10.489 % (at most 1.9), 73.4 mV at u_port4
   fail drop/VSS: 10.086 % (at most 1.9), 70.6 mV at u_port5

``crossings`` passes (9 of 9): the chain stage's fix holds on a new layout.
T20's 246.7 ps leaf is gone; the remaining clock slew misses are the
``link_epoch`` registers of ``u_pwr_ctrl``, which sit behind their own
clock gates (each given to the tree builder as a root with 24 sinks), and
were already the worst clock pins in T20's placement estimate (129 ps).
drc, lvs, equiv, rtl, routing, gatesim, coverage (100% of lines, 99.45% of
branches) and mutants pass. Setup at the partitions' fabric inputs improved
with E4's views (-77.1 to -60.2 ps); hold at FF is T20's path from
``ahb_haddr`` into ``read_select``, 2.3 ps worse. ``levels`` stays open as
E4 did not pass.

The project's own checks in the same run: the scan shift simulation passes
through 8 chains of E4 and 56 chains of T21 (30,301 flops); the reset
simulation passes at both levels; ``make figures`` passes (SLVT 17.94% and
1.90%, every flop and clock cell LVT; register skew at SS 107.4 ps in the
partition, 165.1 ps on ``clk_fab`` and 72.8 ps on the top's ``clk_link``
registers); ``make power`` passes (full load 204.6 mW, partial 38.8%, idle
10.8%; 44.0% and 16.0% with the mesh toggling); ``make flat-timing`` fails
(``func`` setup -13.8 ps at ``fab0_tx_vc[1]`` into ``flit_seq[7]``, hold
-21.5 ps at SS from ``phy3_rx_valid`` into ``u_rx_ingress.beat_index[0]``
and -18.3 ps at FF; ``shift`` hold -14.8 and -8.7 ps), and ``make ir``
fails (VDD 31.7 mV, VSS 29.9 mV against 16.8 mV).
