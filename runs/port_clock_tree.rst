.. ===========================================================================
.. port_clock_tree.rst  Partition clock tree runs C1 and C2
.. ===========================================================================

==============================
Partition clock trees C1, C2
==============================

1. C1
=====

C1 built the partition's clock trees with ``clock_tree_synthesis`` on the
placed database of P1, with clock wires estimated on M5, the ten macros' clock
pins taken off the tree and hung on the nearest leaf net afterwards, and then
repaired setup and hold at both corners. Hold repair stopped:

.. code-block:: text

   [INFO RSZ-0032] Inserted 5248 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

2. Diagnosis
============

The tree is unbalanced across its clock gates. Each gate level (root gates,
the fine-grained gates that synthesis inferred, up to 512 flops on one gate)
got a tree of its own, and their delays add up:

.. code-block:: text

   Clock clk_link
    383.30 source latency u_port_clkgate.state[1]$_DFF_P_/CLK ^
   -88.58 target latency u_port_clkgate.u_gate_rx.u_icg/CLK ^
    322.72 setup skew

Insertion delay runs from about 180 ps to 500 ps at SS. Before repair, 2,819
endpoints had less than 15 ps of hold slack: 1,609 flop D pins, 721 scan SI
pins and 214 scan SE pins at the flops, and the write data pins of the
receive buffer macros. The worst hold paths were a scan input into a flop
whose clock arrives 190 ps after the input's (-175 ps), and a staging FIFO
flop into a ``fakeregfile_64x64`` write data pin, whose clock arrived 188 ps
after the flop's on a leaf below another gate, against its 50 ps hold time
(-147 ps at FF).

3. C2: macros on the tree, padded gates
=======================================

Three changes followed from C1. The macros stay on the tree, because the
tree builder already balances them with the registers of their clock gate,
and hanging them on a leaf afterwards had given their clock pins 320 ps of
slew through 140 ps of wire. Registers below the gates that synthesis
inferred arrived 10 to 30 ps early at the fast corner, so one or two BUFx4
cells now stand before each such gate (13 in all) to bring each gate's mean
latency to that of the root gates' registers. Hold is repaired without margin
beyond the 8 ps uncertainty.

.. table:: Clock tree figures, mode ``func``, clock wires estimated on M5

   ================================  ================  ================
   Figure                            C1                C2
   ================================  ================  ================
   Sink latency at SS                261 to 533 ps     417 to 483 ps
   Sink latency at FF                140 to 333 ps     207 to 256 ps
   Hold endpoints under 15 ps (FF)   4,210             3,754
   Worst hold before repair (FF)     -137.9 ps         -58.2 ps
   Hold buffers                      5,248, stopped    4,399
   Worst setup after repair (SS)     not reached       -28.2 ps
   Worst hold after repair (FF)      not reached       -0.1 ps
   ================================  ================  ================

``clock_tree_synthesis -balance_levels`` is ignored by this OpenROAD (CTS-0132).
Larger sink clusters, ``-no_insertion_delay`` and padding at each leaf were
tried and gave no gain or made the spread worse.

The hold buffers still come from three sources. Input ports have a minimum
delay of 0 from the mean register arrival, and the 5% derates act on about
240 ps of separate clock branches, so each of the 770 fabric and PHY input
bits needs 3 or 4 buffers. A scan input between flops with no skew keeps
only about 16 ps of hold slack. About 270 macro inputs need their 50 ps hold
time.

The root clock gates were placed about 71 um south of the clock pin, and the
PHY ingress gate in the centre rather than beside its pins, which the
specification's section 8 does not allow. Both make the tree longer.

Placing the six clock gates by script before global placement, the root
gates in a row 3 um inside the clock pin and each ingress gate at the middle
of its register's pins (run C3, on the working tree after 6e556b6), did not
shorten the tree. The builder balanced the branches with 117 delay buffers,
the enable flops of the gates were clocked 522 ps after the source at SS,
and hold repair took 4,707 buffers. The gate script was not kept, and the
tree's depth below the gates is the next thing to read.

The clock path of C2's latest flop shows where the insertion goes. Each gate
level gets a three-level tree of its own, and the builder then pads the
shallower branches with delay buffers to match:

.. code-block:: text

   u_rx_stage/high_entry[0][319] (latest, 484 ps at SS)
     clkbuf_0_clk_link, clkbuf_1_0__f_clk_link                 97 ps
     clkpad_root (gate padding)                                128 ps
     u_port_clkgate.u_gate_rx.u_icg/GCLK                       168 ps
     clkbuf_0, 1_0__f, leaf_4 of clk_rx                        255 ps
     clkpad_fine (two gate pads)                               312 ps
     u_rx_stage/_5663_/GCLK (gate inferred by synthesis)       335 ps
     clkbuf_0, 1_0__f, leaf_8 below it                         451 ps

   u_tx_egress/sent_header[57] (earliest, 358 ps at SS)
     clkbuf_0, 1_0__f of clk_link                              97 ps
     delaybuf_80 to delaybuf_84                                189 ps
     u_port_clkgate.u_gate_tx.u_icg/GCLK                       236 ps
     delaybuf_70 to delaybuf_72, clkbuf_regs_1                 320 ps
     clkbuf_0, 1_1__f, leaf_4 of clk_tx_regs                   418 ps

The two gate levels with a full tree below each set the depth, and the
branches without a synthesized gate are delayed to meet them. Each tree level
costs 25 to 55 ps at SS.

4. Next
=======

The trees below the inferred gates of ``rx_stage`` and ``rx_buf`` (256 and
512 flops each) set the depth. A tree with one level fewer there, or gates
inferred only where they save enough power to pay for their level, would cut
the insertion and with it the hold margin that the input ports need. The
buffer count is to be judged again on a shorter tree.
Neither C1 nor C2 is kept as a database.
