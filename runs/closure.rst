.. ===========================================================================
.. closure.rst  Closure of E4 and T21's misses by class
.. ===========================================================================

==========================================
Closure of E4 and T21's misses by class
==========================================

Runs E4 and T21 (the clean-checkout ``make signoff`` at dcb31fb) left misses
in six classes. Each section below gives the tool's lines, the cause, the fix
and the figures before and after. The runs that followed are:

.. table:: Closure runs

   =====  ===========  ========  ==============================================================
   Run    Level        Commit    What it is
   =====  ===========  ========  ==============================================================
   T22a   albireo_d2d  daf83b9+  T21's chain stage taken again through global routing with
                                 the new placement, tree and routing scripts, E4's views
   T22b   albireo_d2d  daf83b9+  as T22a from the mesh stage on, with the mesh repeaters
   T22c   albireo_d2d  1ee36dc   as T22b from the grid stage on, with the dense grid p2 of
                                 ``runs/top_grid.rst``
   T22d   albireo_d2d  1ee36dc+  as T22c with M6 at 5.4 um over the partitions (p1)
   E5     d2d_port     3b0e085   the partition from synthesis with the registered fabric
                                 controls; stopped in global routing
   E6     d2d_port     821c8bc   the partition from synthesis with the fixed ready mask;
                                 stopped in detailed routing
   E7     d2d_port     3864af7+  E6's chain stage taken again with delay cells as the data
                                 inputs' port buffers; stopped in detailed routing
   E8     d2d_port     aa7b982+  E6's scan stage placed again at density 0.56; stopped after
                                 the tree stage
   T23    albireo_d2d  768fb8c   the top from synthesis with E4's views; detailed routing and
                                 the ECO from 6277532, whose later changes touch the hold
                                 repair only
   T23b   albireo_d2d  6277532   T23's detailed route without the ECO, taken through the final
                                 stage, GDS and ``signoff``
   E9     d2d_port     26a707a   E6's chain stage taken again with HB4xp67 (RVT) as the
                                 ``fab_tx_data`` port buffers; stopped after global routing
   E10    d2d_port     ab237ac   as E9 with the port buffers in LVT; stopped after global
                                 routing
   E11    d2d_port     36e23bf   as E10 from its detailed placement, with the hold cell on an
                                 earlier pin; detailed routing to 0 violations
   E12    d2d_port     241305e+  E6's floorplan with the retry stack 9.72 um lower; stopped
                                 after global routing
   E13    d2d_port     5ac7c42   E6's floorplan with the fabric transmit pin band; see
                                 section 8
   T24    albireo_d2d  476c02b   the top from its pin stage with grid e2, the bus track plan
                                 and the slew repair of ``runs/top_electrical.rst``, E4's views
   =====  ===========  ========  ==============================================================

A plus marks the working tree of that commit with the change its section
describes. T22a to T22d ran stage by stage at five or six threads, from
copies of T21's stage databases, and stopped after global routing.

1. Fabric inputs (setup)
========================

.. code-block:: text

   E4   fail setup/func/SS: -0.0122 ns, fab_tx_vc[1] to u_tx_ingress/flit_seq[7]; 5 endpoints
   T21  fail setup/func/SS: -0.060152 ns, fab0_tx_vc[1] to u_port0/fab_tx_vc[1]; 48 endpoints

After the 530 ps input budget ``fab_tx_vc`` selected its channel's ready bit,
formed the transfer and the flit commit, and drove the enables of three 8-bit
counters. The fabric controls are now registered at the partition boundary
and the transfer is decided one cycle later, with no extra cycle in the
pipeline (Albireo-D2D Specification, sections 2.4 and 5.5). A design reading
of the change against the requirements and the specification found that a
ready mask after any offer could starve a channel, and that a chunk taken in
the restart cycle could commit in the new session; both are fixed at
8c68ed4, and the bench has a case for each (Albireo-D2D Design Review,
rows F1 to F12).

In T21 the top's share of the fabric path was the port buffer (BUFx6f,
18.8 ps) and 1.1 ps of wire into the partition pin, from the input delay of
470 ps at the top's reference register (764.7 ps of clock latency at SS).
The top keeps 60 ps of the partition's 530 ps, so its share fits; the miss
lay in the partition's arc from the pin. With E4's views the top still reads
the old arc (T22a -64.4 ps, T22b -71.7 ps after global routing).

Useful skew at the fabric inputs (``delay_fabric_captures`` in the tree
stage, run G7) found no transmit register to delay in E5. Of the 60
capturing registers and gates it listed, one was the fabric ingress gate
(left, as a gate of 512 registers) and the rest were receive queue
registers of ``rx_buf`` behind ``fab_rx_ready``, which stays unregistered
(section 5.5 of the specification): 5 groups got a buffer each. It is kept for
those paths, which the placement report of the new RTL still shows as the
worst of the partition.

2. Hold
=======

.. code-block:: text

   E4   fail hold/func/FF: -2.1 ps, u_rx_ingress to u_rx_stage; 25 endpoints
   T21  fail hold/func/FF: -0.008259 ns, ahb_haddr[7] to u_ahb_regs.read_select[27]; 33 endpoints
   flat func_slow hold -21.5 ps, phy3_rx_valid to u_port3/u_rx_ingress.beat_index[0]

The global route and ECO stages read the constraints before any parasitics
were in place, so the port budgets counted from a mean clock arrival that
took the clock wires as zero. After T21's ECO the flow read -3.0 ps of hold
where ``signoff`` read -8.3 ps at FF at the AHB inputs. Both stages now read
the constraints with the parasitics in place and the parasitics once more
after them. The partition's PHY and fabric inputs carry a hold margin of
25 ps (section 6 of the specification), which the layout repairs and
``signoff`` enforces.

The margin costs the partition about 520 more hold buffers in the tree stage
(E5: 2,701 cells added by hold repair against E4's 2,179), most of them on
``fab_tx_data`` in front of the chunk register in the north-west corner.

3. Signal slew and fanout
=========================

.. code-block:: text

   E4   fail slew/func/SS: 0.356 ns at u_retry_buf/_771_/B2; 67 pins
   T21  fail slew/func/SS: 0.363 ns at u_mesh_s1.bus_out[500] D; 33 pins

E4's slew came from one BUFx10 that placement repair left driving 132 select
inputs; no stage set a fanout limit. Every layout stage now sets a fanout
limit of 20 after reading its constraints (not in the mode constraints that
``signoff`` reads, since clock leaves may exceed it). T21's came from the mesh
bus, which crosses two partitions per segment on M6. The mesh stage now adds
a fixed BUFx4 for each bit in each channel that a segment crosses, found by
query from the partition instances' outlines (1,728 repeaters, none over a
partition or on another cell), so that no wire runs over about 125 um. The two
register stages are unchanged.

4. Clock slew and skew
======================

.. code-block:: text

   E4   fail slew/func/TT: 60.016 ps, u_link_ctrl/advertised_shared[7] CLK; 1 pin
   T21  fail slew/func/TT: 149.95 ps, u_pwr_ctrl.gen_port[4].link_epoch[0] CLK; 12 of 2633 pins

E4's leaf ``clknet_leaf_12_clk_ctrl_regs`` drove 21 registers in a 47 um
column; the tree builder clustered by its sink buffer's load limit. Leaves
are now at most 16 sinks within 40 um. T21's ``link_epoch`` registers hung
on a BUFx16f that the builder's wire repair placed 140 um west of them, and
the padding stage's BUFx4 drove whole leaves (eight registers 115 um apart).
The tree stage now gives sinks more than 40 um from their net's driver a
leaf buffer of their own, moves outliers to a leaf within 40 um, and puts
the padding ahead of the leaf buffer. With placement parasitics at TT on
T22a's placement, the worst register clock pin fell from 164.3 ps to 33.9 ps
(T21's own tree stage: 127.6 ps).

Register skew at SS rose in the partition from 67.9 ps (E3) to 107.4 ps (E4,
``make figures``). Read on E4's extraction at SS, the earliest register is
``u_tx_egress/sent_header[8]`` and the latest are the ``high_entry[0]``
registers of ``u_rx_stage``, 112 ps apart. Each ``high_entry`` bank hangs
on an enable gate of 256 registers with a tree of its own, and the padding
ahead of each gate brings the mean of its registers, not its latest leaf,
to the root's mean. ``signoff`` timed every path of the partition in E4 with
this skew, and the only misses were those of sections 1 and 2. At the top the skew of ``clk_fab``
(165.1 ps at SS in T21) spans the top's own registers, from the mesh stages
to ``u_ahb_regs``. The paths from the first mesh stage to the second kept
+669.5 ps of setup at SS and +34.3 ps of hold at FF in T21 (Albireo-D2D
Integration Notes, section 7), and no mesh path missed in ``signoff``.

5. Static IR drop at the top
============================

See ``runs/top_grid.rst``: the partitions now load the top's check at
43.2 mW each, and the grid has 2 um M8 and M9 straps every 4 um and dense M7
over the partitions. Dense M6 over the partitions, which the study needs for
the 13.3 mV limit, does not route with the mesh bus on its present tracks:

.. table:: First global route at the top with E4's views

   ======  ===================================  ==============  ==============
   Run     Grid over the partitions             Overflow        On M6
   ======  ===================================  ==============  ==============
   T21     T21's, 25% of M6 held back           2,351           396
   T22b    T21's, no M6 held back               189             0
   T22c    p2, M6 0.544 um at 2.7 um            18,799          15,555
   T22d    p1, M6 0.544 um at 5.4 um            1,271           1,074
   ======  ===================================  ==============  ==============

The study puts p1 at 13.19 and 14.55 mV and p2 at 10.69 and 9.45 mV at the
terminals, before the top's own cells. The flow keeps p3 (T21's M6, 17.21
and 19.44 mV), and the limit stays open until the bus pins and tracks are
planned between dense M6 straps.

6. Global routing and flow hygiene
==================================

T21's first global route ended with 2,351 overflows, 396 on M6 and 1,909 on
M2, with a quarter of M6 held back under a bus that needs three tracks in a
0.57 um cell. With no reserve on M6 at the top the first route of T22a ended
with 189, none on M6, in a band over ``u_port5`` at y 100 to 110 um where the
east segment of the bus meets a strap. The top still allows this overflow
and leaves it to the detailed router.

Flops, latches and clock gates of other threshold voltages are now
``dont_use`` ahead of the placement repairs (T22a swapped 576 top flops to
LVT before repair, where T21 swapped 583 after it), so the timing the repairs
measure is the timing kept. The dead branch of ``rx_check`` is gone with its
abort term, and with it the coverage exclusions of both levels.

The partition's route after timing repair did not converge in E5: 35 minutes
into the incremental route the run was stopped. Routed afresh with 20
iterations, the same placement kept 91 overflows, all in the north-west
corner, where the chunk register, the ``fab_tx_data`` pins and the hold
buffers of the input margin meet. That route is now bounded to ten
iterations and left to the detailed router.

E6 took that into detailed routing, which stalled:

.. code-block:: text

   E4  Number of violations = 1923, 84, 11, 11, 0 (52 minutes in all)
   E6  Number of violations = 17939, 8122, 7783 (50 minutes, stopped)

E6's routed placement holds 28,168 cells against E4's 26,292. Counted in
20 um squares after global routing, the two squares of the north-west
corner (x 0 to 40 um, y 140 to 160 um) hold 3,440 cells in E6 against 2,844
in E4, of which 1,187 are hold cells against 681: the 25 ps margin puts a
delay cell in front of most of the 512 chunk register bits, which stand
beside their pins. The synthesized netlist also grew by 1,002 cells (22,103
against 21,101, 1.4% more area) with the boundary registers and the tags
that are now formed in the cycle of the transfer.

E7 made the port buffers of ``fab_tx_data`` and ``phy_rx_data`` delay
cells (HB2xp67) in the detailed placement stage, so that the margin would
cost no cell of its own on the data inputs. Its global route met setup
(+0.07 ps, E6 -22.2 ps) with hold at -4.4 ps, but the north-west corner still
held 3,310 cells, 512 of them the new port buffers and about 990 other delay
cells, since the margin and the scan chain's own hold still need more than
one cell a bit there. Detailed routing was stopped in its first iteration
to give the machine to T23; at 80% of that iteration it read 8,567
violations, against 11,559 in E6 and 6,839 in E4. The delay cells as port
buffers are not in the flow. The corner needs room: the chunk register's
512 bits, their port buffers, their scan hold cells and their margin cells
stand in about 40 by 20 um beside their pins. A lower placement density
does not give it: E6's scan stage placed again at a target density of 0.56
instead of 0.62 (E8, stopped after the tree stage) held 3,204 cells in the
same two squares after the tree stage, against E6's 3,216.

7. The top with every change (T23)
==================================

T23 took the top from synthesis with the committed flow, E4's partition views
and the grid of ``runs/top_grid.rst``, in ``make`` with the partition's views
held as they were. Stage by stage: floorplan to detailed placement 13
minutes, tree 7 (10 far-sink leaf buffers, 8 outliers moved), global routing
8 (first route 190 overflows, 187 on M2, 1 on M6), detailed routing 99
minutes on a shared machine (7,662, 1,144, 740, 91, 4, 4 and 0 violations).
The mesh stage placed its 1,728 repeaters. To have ``signoff`` figures
early, T23's detailed route was also taken through the final stage,
GDS and ``signoff`` without the ECO (T23b), beside the ECO of T23 itself.

.. code-block:: text

   T23b  OPEN slack      fail setup/func/SS: -0.044042 ns, fab5_tx_vc[1] to u_port5/fab_tx_vc[1]; 28 of 10176
                         fail hold/func/FF: -0.007102 ns, u_status_sync.gen_port[3].u_sync.q[22] QN to
                              u_pwr_ctrl.cfg_keepalive[42] SI; 12 of 9694 (SS -16.1 ps at 8)
   T23b  OPEN electrical fail slew/func/SS: 92 pins over; worst _7488_/Y 0.5577 ns (at most 0.32)
                         fail capacitance/func/SS: 1 pins over; worst _7178_/Y 28.41 fF (at most 23.04)
   T23b  OPEN ir         fail drop/VDD: 2.5449 % (at most 1.9), 17.8 mV at u_port3
                         fail drop/VSS: 2.8579 % (at most 1.9), 20 mV at u_port5
   T23b  SIGNOFF FAIL albireo_d2d (not signed off): 23 passed; failed: clocks, record; open: ir, slack,
         electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults
   T23b  FAIL clocks     fail pending/*: nothing fails under the pending row albireo_d2d:clocks: remove the row
   T23b  FAIL record     fail cell_area_um2: 2606, recorded as 2848.3; power_mw: 278.68, recorded as 493.35;
                         setup_slack_ns: -0.044042, recorded as -0.07707; wire_length_um: 6.9837e+05,
                         recorded as 7.1299e+05
   T23b  PASS placement, size, structure, design, equiv, grid, parasitics, corners, crossings, rtl,
              macros, coverage, routing, bench, gatesim, power, lvs, mutants, exceptions, constrained,
              sdc, drc, goals

.. table:: Top figures before and after (``signoff``)

   ==========================  ==================================  ==================================
   Figure                      T21                                 T23b (no ECO)
   ==========================  ==================================  ==================================
   Setup, SS                   -60.2 ps, 48 endpoints (E4 views)   -44.0 ps, 28 endpoints (E4 views)
   Hold, FF                    -8.3 ps, 33 endpoints               -7.1 ps, 12 endpoints (scan hops
                               (``ahb_haddr``)                     of ``u_pwr_ctrl``, before the ECO)
   Clock pin slew, TT          149.95 ps at 12 pins (fails)        every clock item passes
   Slew over 0.32 ns, SS       33 pins (mesh bus)                  92 pins (configuration nets)
   IR, VDD / VSS               10.49% / 10.09% at 78.8 mW          2.54% / 2.86% at 43.2 mW
   First global route          2,351 overflows                     190 overflows
   ==========================  ==================================  ==================================

Every clock item passes: ``clocks`` failed only because the pending row of
T21's clock slew was still listed, and the row is now removed. ``record``
fails because ``runs/signoff.csv`` still holds T20's figures, which T23b
moves beyond their tolerance (cell area, wire length, setup, and power, now
with 43.2 mW a partition); it is refreshed with ``--record`` from a closing
run, not from T23b. ``levels`` follows the partition's E4 verdict. The whole
``signoff`` run took 45 minutes at ``-j 10`` beside T23's ECO. The AHB hold
misses are gone, and no mesh pin is over the slew limit. The
fabric setup miss is the old arc of E4's views. The hold misses left are
scan hops between two of the top's chains that the ECO, which did not run
on T23b, repairs. The slew misses are new: the configuration words that
``u_pwr_ctrl`` holds for each port (``port_cfg_replay_timeout``,
``port_cfg_keepalive``) leave it through single INVx2 cells and run up to
230 um along the north strip to ``u_port0``'s pins, unbuffered; T21 listed
none of them. They are asynchronous, bounded to half a
link cycle at the partition, and the ECO's ``repair_design`` is the next
place to mend them. The IR figure is the grid study's with the top's own
cells (17.2 and 19.4 mV in the study), against 13.3 mV.

T23's own ECO read its extraction as ``signoff`` did: worst setup -44.04 ps
and hold -16.20 ps, where ``signoff`` read -44.0 ps and -16.1 ps at SS on the
same route (T21's ECO had read -51.8 ps and -16.9 ps before its repair, and
-3.0 ps of hold after it against ``signoff``'s -8.3 ps). Its ``repair_design``
found 67 slew and 1 capacitance violations and inserted 30 buffers in 48
nets, and its hold repair inserted 22 cells for 23 endpoints, with none left
for the delay cell passes; 226 nets changed, and the detailed router began
again from them. That reroute was still running when this record was
written, so T23's own final stage and ``signoff`` are not in it.
That reroute was stopped before it finished, and T23 has no final stage.

8. The chunk register's corner (E9 to E13)
==========================================

E6 stalled in detailed routing in the north-west corner. A detailed route
of E6's global route to its first iteration with ``-output_drc`` put 5,245
of its 8,122 violations in x 0 to 30 um, y 140 to 157.68 um, on M2 to M5,
most of them on the nets between the fabric pins, their delay cells and the
chunk register. Counted in 5 by 2.7 um squares after global routing, the
four rows under the fabric transmit pins held cells over 88 to 104% of
their area from x 0 to 50 um, and the rows below them 40 to 50%. Each
``fab_tx_data`` bit there ran through a delay cell, its port buffer and a
second delay cell into its flop, all beside its pin.

Two delay cells a bit follow from the hold check on an input. At FF the
input delay counts from the reference register's early arrival and the
flop is captured at its late arrival, with the 5% derates of both and no
common path credit between them:

.. code-block:: text

   E6 tree stage, fab_tx_data[0] to u_tx_ingress/chunk_data[0], FF
     reference clock u_rx_check/partial_even[11] CLK   235.07 (mean of its edges 254.6)
     capture clock   u_tx_ingress/chunk_data[0] CLK    277.22 (mean of its edges 252.9)
     hold margin -25, uncertainty 8, library hold -6.01:  69 ps of path needed

At SS the same input has about 285 ps for its path. The kit's delay cells
slow 3.5 to 4 times from FF to SS with the wire behind them, the buffers
about twice, and only a mix fits both corners.

E9 put an RVT HB4xp67 in the port buffer's place, two cells a bit. Its
corner held E4's cell count (2,013 cells in x 0 to 30, y 140 to 158 at the
tree stage, E4 2,011, E6 2,336), but its estimate read setup -25.7 ps at SS
and hold -25.1 ps at FF on the same bits. Swapping the threshold voltage of
the two cells on E9's tree stage gave the following (placement estimate,
worst ``fab_tx_data`` path):

.. table:: Two delay cells a bit, E9's tree stage

   ===========  ==========  ============  ===========
   Port buffer  Hold cell   Setup (ps)    Hold (ps)
   ===========  ==========  ============  ===========
   RVT          RVT         -13.0         +6.2
   LVT          RVT         +25.0         -0.6
   RVT          LVT         +25.9         +0.1
   LVT          LVT         +63.5         -6.7
   ===========  ==========  ============  ===========

E10 and E11 took the LVT port buffer. Its routed wire to the flop made the
delay cell slow: at global routing ``fab_tx_data[84]`` read -101.6 ps at SS
through two delay cells of 175 and 184 ps. E11 still routed, from 13,425
violations to 0 in 73 minutes, so a corner at E4's count routes. The delay
cells as port buffers are not in the flow.

E12 lowered the retry stack by 9.72 um, which the south-west corner under it
had room for. The four rows under the pins stayed 81 to 107% full at global
routing, since the cells stand beside their pins whatever the room below.

E13 keeps those four rows (10.8 um, from the west edge to 47% of the width)
free of logic in global placement with a soft blockage. The chunk register
stands below the band, and the port buffers and delay cells that come later
take the band's top row:

.. table:: North-west corner after global routing

   ===========================================  ===============  ===============  ===============
   Figure                                       E4               E6               E13
   ===========================================  ===============  ===============  ===============
   Cells in x 0 to 30, y 140 to 158 um          2,013            2,538            1,305
   Area used there                              58%              67%              33%
   Top row under the pins, x 5 to 50 um         91 to 103%       90 to 103%       68 to 87%
   Next three rows, x 5 to 45 um                48 to 100%       66 to 104%       0 to 35%
   Overflow after the last incremental route    0                0                0
   Worst setup, routed estimate (ps)            -44.8            -123.0           -40.0
   Worst hold, routed estimate (ps)             -4.3             -14.4            -5.3
   Detailed routing, iterations 1 and 2         10,773, 2,132    17,939, 8,122    12,664, 2,950
   ===========================================  ===============  ===============  ===============

E13's detailed route, at eight threads beside other runs, went from 12,664
violations through 2,950, 2,286, 127 and 13 to 3 after 27 iterations and
ended after its 64 iterations with 2, in 2 hours 32 minutes; the last
iterations worked one region on one thread for half an hour.

E11's detailed route was taken through the final stage, GDS, the views and
``signoff`` without the ECO, as T23b was, to see the partition's new flow
on a routed database (SIGNOFF FAIL, 23 passed, 12 minutes at ``-j 14``):

.. code-block:: text

   E11  PASS clocks items: slew/func/TT 50.777 ps (at most 60); port_skew/func/SS 0.046927 ns (at most 0.04705)
   E11  FAIL clocks     pending/*: nothing fails under the pending row d2d_port:clocks: remove the row
   E11  OPEN slack      setup/func/SS -0.13157 ns, fab_tx_data[427] to u_tx_ingress/chunk_data[427]; 202 endpoints
   E11  OPEN slack      hold/func/FF -0.005055 ns, scan hop into u_link_ctrl/refresh_header[47] SI; 66 endpoints
   E11  OPEN electrical slew/func/SS 9 pins over; worst u_rx_buf/_4206_/B 0.358 ns (at most 0.32)
   E11  FAIL ir         drop/VDD 0.54371 % (at most 0.5), 3.81 mV at clkbuf_leaf_5_clk_rx
   E11  FAIL ir         drop/VSS 0.507 % (at most 0.5), 3.55 mV at clkbuf_leaf_3_clk_rx
   E11  FAIL record     synth_cells 22093, recorded as 21047; setup, area and wire length likewise
   E11  PASS placement, grid, size, structure, design, bench, macros, crossings, equiv, coverage,
             parasitics, corners, lvs, power, routing, gatesim, drc, mutants, constrained, sdc, goals

The clock leaves of 16 sinks within 40 um close the partition's clock slew
(E4: 60.016 ps), and the fanout limit takes the slew misses from 67 pins to
9. The setup miss is E11's own, the delay cell that drives the wire to the
flop. The hold misses are scan hops that the ECO, which did not run, is
there to repair. The partition's own drop rose from 0.49% (E4) to 0.54% and
0.51%, at clock leaf buffers in the receive half, with the larger netlist;
it is fixed in the partition's grid, which no run has yet changed.

T24 took the top from its pin stage with grid e2, the bus track plan and
the slew repair against the bundles' capacitance, with E4's views, at four
and then six threads. Its first global route ended with 5 overflows (T23:
190), and the stage with -74.3 ps of setup (E4's old fabric arcs) and
+0.2 ps of hold on its estimate. Its detailed route read 8,742 violations
after the first iteration (T23: 7,662) and 4,156 at 80% of the second when
it was stopped to give the machine to E13's sign-off.

E13's detailed route went the same way, at commit 476c02b for its final
stage (SIGNOFF FAIL, 22 passed, 12 minutes at ``-j 14``):

.. code-block:: text

   E13  FAIL routing    rules/Short/M4: u_retry_buf/g_macro[0].u_sram/u_macro and retry_rdata[114] at 34.278 27.132 um
   E13  FAIL routing    rules/Metal_Spacing/M4: VSS and retry_rdata[114] at 34.248 27.096 um
   E13  OPEN slack      setup/func/SS -0.043921 ns, u_tx_framer/busy to the retry macro's wd_in[232]; 67 endpoints
   E13  OPEN slack      hold/func/FF -0.004726 ns, scan hop into u_rx_buf/queue_head[1][3] SI; 27 endpoints
   E13  OPEN clocks     slew/func/TT 285.33 ps (at most 60), u_rx_stage/high_entry[0][413] CLK; 5 pins
   E13  OPEN clocks     port_skew/func/SS 0.059492 ns (at most 0.04705); 2 of 2178 port registers
   E13  OPEN electrical slew/func/SS 8 pins over; worst u_rx_buf/_5589_/B 0.491 ns
   E13  FAIL ir         drop/VDD 0.54186 %, drop/VSS 0.505 % (at most 0.5)

With the chunk register below the pin band the fabric inputs meet setup.
The worst setup path now runs from the framer's ``busy`` into the retry
macro's write data, which the ECO's sizing has not yet seen. The clock slew
at five ``u_rx_stage`` registers, which E11 did not have, and the two
router violations beside the retry macro's pins were not traced; the ECO, whose reroute starts from the nets it changes, is
the next run on E13. ``signoff/pending`` lists each of these items.

Hold cells at ``ready_seen[1..3]`` had been left in E6 (-31 ps at FF with
26 to 31 ps of setup at SS): the flop's D takes the reset tree's slow path
at SS and ``fab_rx_ready``'s fast one at FF through one AND gate. The flow's
delay cell pass now puts the cell on the first input pin back along the
short path that has the setup to spare. On E6's tree stage this took
``ready_seen[1]`` from -33.3 to +1.8 ps, and the stage's worst hold to
+0.01 ps.

9. Clock sinks, row end straps and the ECO (E14, T25)
=====================================================

E13's sign-off left five partition items apart from the ECO's: clock slew
and port skew, IR, setup, signal slew and the two router violations. Each
was traced on E13's databases, and the fixes that held at their stage went
into run E14, which starts from E13's synthesis with the changes below.

Clock slew and port skew. The tree builder had left one register,
``u_rx_stage/high_entry[0][413]``, on a branch net 33 um from its buffer
(285 ps at TT), and the leaf that held ``high_entry[0][430]`` to ``[448]``
had 16 sinks spread 41 um (71 ps at TT, and the late arrival of
``high_entry[0][458]`` that set the port skew to 59.5 ps at SS). 25 of the
partition's 294 leaves reached further than 20 um. The tree stage now moves
every sink further than 20 um from its leaf, and every register on a
branch net, to the nearest leaf of its tree (the top keeps its 40 um), and
the far-sink buffers use the same limit. On E13's placement this moved 79
sinks and added 8 far-sink buffers, and the stage's worst clock pin slew at
TT with placement parasitics fell from 55.4 to 20.2 ps.

IR drop. The worst points were clock leaf buffers of 50 to 58 uW at the
ends of the short rows in the receive channel, whose nearest via stacks
stood 1.4 to 1.8 um in, on one side only. The partition's grid now puts a
strap pair one site inside each row end beside a macro (four pairs, 1.2% of
the M5 tracks). With the grid rebuilt on a copy of E13's routed database
(E13g), ``signoff`` ir reads 0.386% (VDD) and 0.365% (VSS) against 0.542%
and 0.505% (:doc:`port_grid`).

The ECO. The detailed router of this OpenROAD keeps the wires it reads and
routes the nets that have none, but its first iteration still visits the
whole partition, and an extraction in the same session spoils the kept
wires (E13a, :doc:`eco`). A reroute of only the 630 changed nets stopped on
a pin without an access point (DRT-1231) at the end of that iteration. The
stage therefore keeps its full reroute for a repair, and now passes a
routed database on unchanged when its extraction shows nothing to repair.

Setup and signal slew. The ``busy`` register of ``tx_framer`` drives 1,237
pins through 95 buffers from 40 to 60 um south of most of them, and no
stage saw the path coming (+0.1 ps at placement, -39.9 ps at global
routing). The other setup ends at global routing are the ``u_gate_tx_in``
clock gate's enable from ``fab_tx_valid``, whose clock arrives about 183 ps
ahead of the registers' mean, and long wires of placement buffers. A hold
delay cell on ``scan_en`` was added after the stage's last slew repair;
slew repair now runs again after hold repair (H2, :doc:`port_timing`). A
split of every wire over 100 um and a 10 ps hold margin on scan inputs,
tried with it, cost 70 ps of setup at the stage and stay out of the flow.

The top with E13's views (T25). T25 took the top from its floorplan with
grid e2, E13's partition views and the flow of commit b8f3767, at six
threads, so without the tree and global routing changes above, which no
top run has used yet. Its first global route ended without overflow on M6 and with 3 on
M4, and the stage with -84.7 ps of setup at 2,957 endpoints, all partition
fabric input pins, and +0.1 ps of hold on its estimate. The worst path
with placement parasitics shows where the top's share of the fabric budget
goes (``fab5_rx_ready[2]`` into ``u_port5`` at SS):

.. table:: Fabric input into a partition at the top, T25 after global routing

   ======================================================  ==========
   Item (SS, placement parasitics)                         ps
   ======================================================  ==========
   Top's reference register, late clock arrival            770.8
   Input delay                                             470.0
   Port, port buffer and wire to the partition pin         24.3
   Partition clock pin, early arrival                      262.3
   Setup of the pin in E13's view (a negative setup)       -50.6
   Slack, with 28 ps of uncertainty                        -39.2
   ======================================================  ==========

Seen from the partition's clock pin, the top's reference launches 508.5 ps
late, where the partition's own reference launches about 430 ps late, and
the 60 ps between the budgets (530 in the partition, 470 at the top) must
pay for that difference and for the port buffer. Three parts add up: the
padding of the top's link registers lands 16 ps (tree stage) to 27 ps
(routed estimate) over its target at SS, because each leaf takes the mean
of the buffer counts that SS and FF ask for; the 5% derates act on about
730 ps of the top's latency against about 410 ps inside the partition; and
the port buffer takes 24 ps. A padding that meets its target at both
corners (a mix of BUFx4 and BUFx12f stages, whose delays scale 1.9 and 1.5
times from FF to SS, where the partition's tree scales 1.7 times) removes
the first part; the rest needs the fabric budget split derived again in
the specification with the derates of both levels. Neither change has been
made, so T25 keeps this miss.

E14 took these changes from E13's synthesis (the RTL is unchanged) through
the detailed route at eight threads, then the final stage, the views and
``signoff`` without the ECO (commit fd4cba0; SIGNOFF FAIL, 22 passed,
14 minutes at ``-j 8``). Its first global route ended without overflow and
its detailed route went from 12,807 violations through 3,078, 2,411, 156
and 38 to 0 after 19 iterations, in 1 hour 15 minutes.

.. code-block:: text

   E14  PASS clocks     slew/func/TT 23.795 ps (at most 60); port_skew/func/SS 0.031237 ns (at most 0.04705)
   E14  PASS ir         drop/VDD 0.38571 %, drop/VSS 0.36457 % (at most 0.5), 2.7 mV at u_rx_buf/g_macro[7] macro
   E14  PASS routing    0 violations, 0 of 30130 signal nets open
   E14  OPEN slack      setup/func/SS -0.10199 ns, u_tx_framer/busy to the retry macro's wd_in[245]; 162 endpoints
   E14  OPEN slack      hold/func/FF -0.004426 ns, scan hop into u_rx_stage/low_entry[1][43] SI; 59 endpoints
   E14  OPEN electrical slew/func/SS 19 pins over; worst u_tx_framer/place3563/A 0.3737 ns (at most 0.32)
   E14  FAIL record     synth_cells, setup, area and wire length differ from those recorded in runs/signoff.csv

.. table:: The partition's sign-off items, E13 and E14

   ============================  ======================  ======================
   Item                          E13                     E14
   ============================  ======================  ======================
   Clock slew at TT              285.33 ps (5 pins)      23.795 ps
   Port skew at SS               59.5 ps                 31.2 ps
   IR drop, VDD / VSS            0.542% / 0.505%         0.386% / 0.365%
   Router violations             2 (64 iterations)       0 (19 iterations)
   Setup at SS                   -43.9 ps, 67 ends       -102.0 ps, 162 ends
   Hold at FF                    -4.7 ps, 27 ends        -4.4 ps, 59 ends
   Slew over 0.32 ns at SS       8 pins                  19 pins
   ============================  ======================  ======================

Clocks, IR and routing now pass, and their rows leave ``signoff/pending``.
The setup and slew misses all sit on ``busy``'s buffer tree, which the
stage's last incremental route lengthened after its slew repair (its own
report lists the same pins at 0.35 ns), and which no flow setting tried so
far shortens. Copies of the register for the CRC tree's select and the
write data's select are the next change. The hold misses are scan hops that
only the ECO repairs, and the ECO's reroute of the whole partition did not
run.

E14's ECO (E15) read the same misses on its own extraction (setup
-101.7 ps, hold -4.45 ps, 19 slew pins) and repaired them on its estimate:
9 buffers on 11 slew nets, 592 cells resized (92 up, 500 to another Vt) and
12 pin swaps for setup, which ended at -31.8 ps at 6 endpoints, all at the
retry macro's write data, and 56 buffers and 6 delay cells for hold. It
then removed every signal wire for its reroute (1,106 nets changed) and was
stopped at 80% of the reroute's first iteration (8,553 violations), to give
the machine to the top's run.

T25's detailed route was stopped after 9 of its 64 iterations, at 58
violations, and run again from the same global route with the iterations
capped at 6 (at ten threads, 1 hour 19 minutes), which ended as the first
had, at 74 (7,987, 1,355, 1,122, 174, 75, 74, 74). Every one is on M7:
53 spacing, 20 shorts and one cut spacing, between signal wires and the
VDD or VSS straps, at x 56 to 689 um and y 141 to 166 um, over the
northern part of the partitions, where grid e2 puts 0.544 um M7 pairs every
1.35 um. Between two pairs 0.166 um of M7 remains, less than a wire and its
spacing, while the global router took M7 there as free. Those routes must
be kept off M7 over the partitions in the global router's view, or the
pairs thinned to leave a track, before the top can route with e2.

The capped route was taken through the final stage and ``signoff`` with
``--only ir,electrical,slack,clocks`` (the checks that a route with router
violations can still inform; drc, lvs and routing were left out):

.. code-block:: text

   T25  PASS ir         drop/VDD 1.352 % (9.46 mV at u_port2), drop/VSS 1.5553 % (10.9 mV at u_port1), at most 1.9
   T25  PASS electrical every slew, load and fanout item at SS, TT and FF
   T25  OPEN slack      setup/func/SS -0.039756 ns, fab5_rx_ready[2] to u_port5; 472 endpoints
   T25  OPEN slack      hold/func/FF -0.008974 ns, scan hop into u_mesh_s2.bus_out[465] SI; 10 endpoints
   T25  OPEN slack      hold/func/SS -0.003284 ns, scan hop into u_pwr_ctrl.cfg_replay_timeout[32] SI; 4 endpoints
   T25  PASS clocks     slew/func/TT 40.863 ps (at most 60); port_skew/func/SS/clk_fab 0.055601 ns (at most 0.0625)

Grid e2 meets the top's IR limit on a routed layout, at 0.4 mV above its
study on T23's tap stage (9.08 and 10.53 mV), and the slew repair against
the bundles' capacitance leaves no slew or load miss at the top (T23b: 92
pins). The rows ``albireo_d2d:ir`` and ``albireo_d2d:electrical`` leave
``signoff/pending``, and ``albireo_d2d:routing`` joins it for the M7
violations. The setup miss is the fabric share above; the hold misses are
scan hops that the ECO, which did not run, repairs.

E16 runs the partition from synthesis with the copies of ``upper_valid``
(commit 621660e, twelve threads). Synthesis gives 21,414 cells (E13's synthesis:
22,103, by the same count). The global routing stage ends at -6.0 ps of setup
(``u_port_mbist/bist_pass``) and -0.47 ps of hold on its own estimate, with
no slew or load violator in its report, where E14's ended at -88.2 ps and
-6.4 ps with 10 slew pins on ``busy``'s tree; its first route has no
overflow. These are global routing estimates; the detailed route had begun
and no extraction or ``signoff`` of E16 is recorded here.

10. The ECO's hold cells, the top's reference and its padding (E16, T26 to T28)
================================================================================

E16 went on from its global routing stage through the detailed route (0
violations after 9 iterations, 44 minutes at ten threads), the ECO and the
final stage. Its ECO read setup -32.0 ps, hold -7.4 ps and 7 slew pins on
its own extraction, resized 25 cells and swapped 5 pins for setup, buffered
8 slew nets and put in 51 hold buffers, and routed again without a
violation in 6 iterations (641 nets changed). ``signoff`` on it (SIGNOFF FAIL, 25 passed,
14 minutes at ``-j 10``):

.. code-block:: text

   E16  PASS clocks     slew/func/TT 28.43 ps (at most 60); port_skew/func/SS 0.029854 ns (at most 0.04705)
   E16  PASS ir         drop/VDD 0.38571 %, drop/VSS 0.36457 % (at most 0.5)
   E16  PASS routing    0 violations, 0 of 29301 signal nets open
   E16  PASS electrical every slew and load item; only the stale pending row fails
   E16  OPEN slack      setup/func/SS -0.14501 ns, fab_tx_vc[1] to u_tx_ingress/offer_hit[3]; 4 of 10427 endpoints
   E16  OPEN slack      hold/func/FF -0.004016 ns, scan hop into u_rx_stage/high_entry[0][411] SI; 20 of 10426 endpoints

The copies of ``upper_valid`` removed the ``busy`` tree's misses: every
other setup endpoint meets at SS, and no slew or load item misses. The four
setup misses share one cell: the resizer's hold repair in the ECO put an
``HB4xp67`` on ``fab_tx_vc[1]`` ahead of a wire of 11 fF to
``u_tx_ingress/offer_hit[3]``, which takes 283 ps at SS once routed. The
resizer's new nets carry no parasitics in the ECO's extraction, so it saw
the cell at a fraction of that. On a routed database the flow's hold repair
now leaves the resizer's pass out and puts its own delay cells at each
endpoint's pin, where they drive no long wire, and scan hops keep 8 ps, since
the reroute took about 4 ps from those that it had mended.

That ECO (E16b, commit 6ae15c1) ran again on the same detailed route. Its
repair for setup and slew was E16's; for hold it put 570 delay cells on
scan hops with less than 8 ps and 24 more in a second pass, and it routed
again without a violation (1,432 nets changed; the stage took 64 minutes at eight
threads). ``signoff`` (SIGNOFF FAIL, 25 passed, 15 minutes at ``-j 8``):

.. code-block:: text

   E16b PASS slack      hold at SS, TT and FF in func and shift (worst +0.074 ps at FF)
   E16b OPEN slack      setup/func/SS -0.020594 ns, rx_buf macro 4 rdata_out[59] to u_port_mbist/bist_pass; 2 of 10427 endpoints
   E16b OPEN electrical slew/func/SS 1 pin over: u_rx_buf/fab_rx_data[334] D 0.3219 ns (at most 0.32)
   E16b PASS clocks     slew/func/TT 27.367 ps; port_skew/func/SS 0.02937 ns (at most 0.04705)
   E16b PASS ir         drop/VDD 0.38571 %, drop/VSS 0.36457 % (at most 0.5)
   E16b PASS routing, drc, lvs, equiv, gatesim, power, sdc, constrained, crossings and the rest

Hold passes everywhere, and the fabric inputs meet setup. What is left is
two endpoints 20.6 ps short behind a receive buffer macro's read data into
the BIST result register, which the ECO's sizing had repaired to +1.3 ps
on its extraction, and one pin 1.9 ps over the slew limit. The ECO now
repairs setup to 20 ps over the limit and the partition's slew to 10 ps
under it (commit 77ae076), and runs once more on E16b's routed database
(E16c).

E16c read E16b's misses on its own extraction as ``signoff`` had (setup
-20.8 ps, one slew pin, hold +0.11 ps), resized 90 cells and swapped 19
pins, which took ``bist_pass`` to +12.0 ps on its estimate (short of the
20 ps margin), put 28 delay cells on scan hops, and routed again without a
violation (201 nets changed; 1 hour 16 minutes beside T28's detailed
route). ``signoff`` (SIGNOFF FAIL, 25 passed; the electrical check fails
only on its stale pending row):

.. code-block:: text

   E16c PASS electrical every slew and load item (worst slew u_rx_buf/fab_rx_data[250] D 0.3156 ns at SS, at most 0.32)
   E16c OPEN slack      setup/func/SS -0.008758 ns, rx_buf macro 4 rdata_out[59] to u_port_mbist/bist_pass; 5 of 10427 endpoints
   E16c OPEN slack      hold/func/FF -0.001262 ns, fab_tx_data[271] to u_tx_ingress/chunk_data[271] D; 4 of 10426 endpoints
   E16c PASS clocks, ir, routing, drc, lvs, equiv, gatesim, power, sdc, constrained, crossings and the rest

The reroute took 21 ps from ``bist_pass`` again, and about 1 ps of hold
from four chunk register inputs, which the ECO had left at zero under the
25 ps input margin. Sizing alone reached 12 ps on that path; the rest
needs a change of structure or of the register's clock, since the path
runs from the macro's read data through eight gates, most of them SLVT
already. These are the partition's last misses.

The top's reference register. The port budgets count from the register
nearest the mean clock arrival when the constraints are read. The global
routing stage read them after an estimate made while the clocks were still
ideal, and an estimate leaves an ideal clock's nets without parasitics: read
so, the top's link registers' mean at SS was 562 ps against 733 ps with the
clock wires, and the reference taken was 17 ps over the mean (run T26's
tree stage). The stages now propagate the clocks ahead of the estimate, and
the tree stage estimates again before it reads the constraints. The ECO
already read them over its extraction.

The top's link register padding. T26 took the top from its floorplan with
E14's views and the commit of this section's first change (ad8084e): the
padding mixes BUFx4 and BUFx12f stages for each leaf. Its passes met the
target within 5 ps at both corners, but they measured the chain before
legalizing, which spreads a leaf's cells over the rows nearby, and the stage's
database read 29 ps over the target at SS and 24 ps at FF. Each pass now
legalizes first. T27 (same placement) then ended 1.8 ps over at SS and
5.3 ps under at FF, with the SS error counted twice in the mix and the
option to take a BUFx12f out. Both put about 550 padding cells into the
north strip beside the link registers, and their first global routes
overflowed by 327 and 301, most of it at the fabric pins of ``u_port3``
below the strip's centre. T28 puts what every leaf needs into one chain of
3 BUFx4 and 13 BUFx12f ahead of the tap and leaves the rest to the leaves:
its tree stage ends 0.2 ps over the target at SS and 8.4 ps under at FF,
and the overflow at ``u_port3`` fell from about 80 to 22.

The partitions' M7. Over each partition the global router now has no M7
(a region adjustment of 1.0 on each partition's outline), since grid e2's
pairs there leave 0.166 um, less than a wire and its spacing; T25's 74
router violations were all there.

T28's global routing stage (commit 6ae15c1's stages, four threads) took
63 minutes, about 50 of them in the resizer's setup repair of 1,574 endpoints
that are nearly all partition fabric input pins, whose only cells are the
port buffers: the stage's estimate reads them at -56.5 ps, where the tree
stage's placement estimate with the tree's M5 wires reads -14.7 ps (E14's
views). Its first route left 777 overflows, 188 of them on five mesh bus
segments whose placement buffers stand off their tracks and 29 at the
fabric pins of ``u_port3``. Its detailed route went 7,502, 1,023, 754,
41, 23, 21 and 0 violations in seven iterations (1 hour 53 minutes at
eight threads beside E16's ECOs), where T25's stood at 58 on M7 after nine
of its 64: with M7 closed over the partitions the top routes clean with
grid e2.

T28's route went through the final stage with E16c's views in place of
E14's and ``signoff --only ir,electrical,slack,clocks,routing`` (commit
ed23897's configuration; drc, lvs and the other checks were left out):

.. code-block:: text

   T28  PASS routing    0 violations; only the stale pending row albireo_d2d:routing fails
   T28  PASS electrical every slew, load and fanout item at SS, TT and FF
   T28  OPEN slack      setup/func/SS -0.030662 ns, ahb_haddr[7] to u_ahb_regs.read_select[2]; 381 of 10176 endpoints
   T28  OPEN slack      output_setup/func/SS -0.005806 ns, u_ahb_regs.read_select[10] to ahb_hrdata[13]; 2 endpoints
   T28  OPEN slack      hold/func/FF -0.001173 ns, ahb_haddr[5] to u_ahb_regs.read_select[19]; 4 endpoints
   T28  PASS ir         drop/VDD 1.30 % (9.10 mV), drop/VSS 1.48 % (10.4 mV), at most 1.9
   T28  PASS clocks     slew/func/TT 34.557 ps (at most 60); port_skew/func/SS/clk_fab 0.057917 ns (at most 0.0625)

The fabric inputs miss by 27.1 ps at SS (``fab0_rx_ready[1]`` into
``u_port0``): T28 was padded to E14's mean latency inside the partition
(421.7 ps at SS), and E16c's is 402.5 ps, so its link registers launch
about 19 ps late against E16c's registers. A top run from its tree stage
with E16's views removes that part. The AHB inputs are the new worst:
``ahb_haddr[7]`` reaches ``read_select[2]`` through two ``HB4xp67`` cells
that the resizer's hold repair put in (112 and 86 ps at SS) and five
gates. With the 5% derates on about 380 ps of clock latency at each end,
the reference's late edge and the register's early one lie 44 ps apart at
SS, and the reverse at FF asks for hold delay under the 0 ps minimum input
delay; the resizer's cells then take more setup than the 680 ps budget
leaves (T21 had the hold miss there, -8.3 ps at FF). The top's hold repair
at global routing needs the same care as the ECO's: cells at the endpoint,
sized against the setup that each path has.
