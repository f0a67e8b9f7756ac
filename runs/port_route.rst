.. ===========================================================================
.. port_route.rst  Partition clock tree and routing runs C4 to G5
.. ===========================================================================

=============================================
Partition clock tree and global routing C4-G5
=============================================

1. Hold buffers on the ports
============================

C2 on the placement of P2 (run C4 without delay cells, commit 738fa5a plus
the final stage) inserted 3,621 hold buffers, and global routing then ran
through two rounds of 50 extra iterations without clearing its overflow, so
it was stopped. Counting each hold buffer chain back to its source gave:

.. code-block:: text

   port:fab_tx_data 1384
   BUFx2_ASAP7_75t_L 773
   port:phy_rx_data 765
   SDFHx1_ASAP7_75t_L 667

The fabric and PHY data inputs took 3 to 5 buffers a bit. Their -min input
delay of 0 counts from the mean clock arrival, while the ingress registers sit
at about the mean and their capture clock carries the 5% late derate, so each
bit needs 30 to 40 ps at FF, and one BUFx2 gives about 8. The chains crowded
the fabric pins in the north-west, as in G1.

The kit's HB delay cells are barred by the platform's ``*xp*`` pattern. They
are now freed for hold repair alone (``flow/scripts/repair.tcl``). C4 with
them inserted 1,417 hold buffers for the same 1,442 endpoints, and global
routing G4 ended with no overflow.

2. Hold margin and setup
========================

G4 repaired hold with a 10 ps margin and with setup violations allowed. It
inserted another 2,254 hold buffers, and setup fell from -32.0 ps after its
setup repair to -130.0 ps. The worst path after it:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk_link)
   Endpoint: u_tx_egress/sent_header[60]$_SDFFE_PP0P_
        418.6  418.6   clock network delay (propagated)
        470.0  888.6 v input external delay
     1  112.9 1003.6 v hold6253/Y (HB4xp67_ASAP7_75t_R)
   ...
        315.6 1256.6   clock network delay (propagated)
               -114.4   slack (VIOLATED)

A delay cell on the reset trunk fixed hold for the late registers and broke
setup for the early ones. The capture clock of this register (315.6 ps) is
103 ps before the reference register's (418.6 ps): the tree spreads the
registers' latency by about 100 ps at SS across units (``u_tx_framer`` and
``u_tx_egress`` early, ``u_rx_stage`` and ``u_tx_ingress`` late).

Hold is now repaired with no margin and without taking setup slack, at the
tree and at global routing. G5 (commit b1c6ab2) then ended as follows, with
no overflow:

.. table:: Partition after global routing

   =====  ============  ===========  ================  ==============  ========
   Run    Hold buffers  Setup (ps)   Failing (setup)   Hold (ps)       Overflow
   =====  ============  ===========  ================  ==============  ========
   G4     3,671         -130.0       n/m               +4.9            0
   G5     1,424         -32.3        12                -0.9            0
   =====  ============  ===========  ================  ==============  ========

The setup misses left are the ``shared_count`` path of ``u_tx_ingress`` and
the register enables. The latency spread of the tree is not fixed, and it is
the main open item of the partition's clock tree.

3. Detailed routing R1
======================

R1 routed the database of G5 in detail on M2 to M5 (commit c8564ea, eight
threads). The router converged to no violations:

.. table:: Violations by iteration

   =========  ==========
   Iteration  Violations
   =========  ==========
   0          11,195
   1          2,196
   4          6
   5          0
   =========  ==========

It took 53 minutes (6 h 31 min of processor time, 14.3 GB at peak), with
315,409 vias. Fill then stopped the stage before the database was written:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

Only LVT fill and decap cells were named, and each row segment takes the
implant of the cells beside it. Fill now names the cells of all three Vts,
and the routed database is written ahead of fill (commit 0de3153). R1 left no
database, so its timing after routing was not measured, and the run is being
repeated.

4. Detailed routing R2
======================

R2 repeated R1 with fill of every Vt (commit 0de3153, eight threads), from
the database of global routing rebuilt by the same scripts. It converged the
same way (11,195, 2,196, 1,773, then 6 and 0 violations) in 60 minutes,
7 h 23 min of processor time and 14.1 GB at peak, and placed 42,340 fill and
decap cells. Its database, ``13_detail_route.odb``, is the first routed
partition. ``flow/scripts/final.tcl``, run by hand on it with the ECO stage
skipped, extracted it with the kit's rules and timed it with the flow's
constraints at SS and FF:

.. code-block:: text

   worst slack max -29.93
   worst slack min -3.62
   tns max -547.39

Setup is 2 ps better than the estimate at global routing (G5) and hold 2.7 ps
worse. The GDS was then streamed by KLayout with the recipe of ``make
build/d2d_port/final.gds`` run by hand (47 MB, no orphan cell, the two
fakeram cells empty as allowed). Its first attempt stopped with
``Duplicate MACRO name: d2d_port``, because KLayout reads every LEF beside the
DEF; the recipe now turns that off. The ECO stage has not been run, and
neither DRC nor LVS has read this GDS yet.

``signoff run signoff/d2d_port.toml --only placement,macros,grid,routing,antenna``
on the extracted database of R2 (commit 6362a21) gave:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  macros       11 of 11 items passed, 60 s
   PASS  routing      6 of 6 items passed, 327 s
   figures: die_area_um2=17029 core_area_um2=16460 cell_area_um2=3929.1 wire_length_um=3.2115e+05

The other checks were not run on it.
