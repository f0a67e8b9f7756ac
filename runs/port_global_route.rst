.. ===========================================================================
.. port_global_route.rst  Partition global routing runs G1 to G3
.. ===========================================================================

==================================
Partition global routing G1 to G3
==================================

1. Run
======

G1 routed the partition globally on M2 to M5 (clock nets on M4 and M5) from
the clock tree of the script in commit 6e556b6, after pin access. It ended
with overflow on every layer after 50 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              302395        158404           52.38%             6 /  1 / 1616
   M3              392584        297048           75.66%             1 / 14 / 1450
   M4              310629        103672           33.37%             8 /  1 / 828
   M5              284333        119814           42.14%             1 /  9 / 1090
   Total          1289941        678938           52.63%            16 / 25 / 4984
   [ERROR GRT-0116] Global routing finished with congestion.

2. Diagnosis
============

The congestion report's boxes fall in two places. Sorted by position:

.. table:: Overflow by region

   ==================================  ========  =====  ==========================
   Region                              Overflow  Boxes  Kind
   ==================================  ========  =====  ==========================
   North-west corner, x < 45 um,       3,464     958    Horizontal and vertical
   y > 135 um
   Receive buffer columns,             1,484     1,424  Horizontal, 1,408 of them
   x = 78 to 100 um                                     with a capacity of 0
   Elsewhere                           30        30
   ==================================  ========  =====  ==========================

The north-west corner holds the 520 fabric transmit pins over 49 um of the
north edge, their port buffers and the 512-bit fabric chunk register of
``tx_ingress`` right below them. The boxes there list ``fab_tx_data`` nets,
the chunk register's nets and the fabric ingress clock leaves. Every pin's
wire must turn from M3 or M5 onto a horizontal layer within a few microns of
the edge, where the port buffers and the register are packed.

In the receive buffer columns the boxes lie over the west column of
``fakeregfile_64x64`` macros and carry one net each (for example
``rf_rdata[377]``) where the macro leaves no horizontal track. The east
column's pins face west into the 10.8 um channel, so its wires must cross
the west column or run along the channel to its ends. Finding R9 expected
this channel to carry them on 485 tracks, and the router needs more.

3. G2: the placed partition without its tree
============================================

G2 routed the placed database of P1 globally with the same settings, before
any clock tree or hold buffer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              302666        121235           40.06%             2 /  0 / 716
   M3              392584        270694           68.95%             0 /  3 / 28
   M4              310629         86505           27.85%             3 /  0 / 99
   M5              284333        112644           39.62%             0 /  2 / 11
   Total          1290212        591078           45.81%             5 /  5 / 854

The north-west corner has no overflow at all here, so the 3,464 of G1 came
with the clock tree: its leaves and the hold buffers on the 512 fabric
inputs, each of which needed three or four (record C2). Of the
854 left, 822 lie over the receive buffer columns, as in G1. The
``fakeregfile_64x64`` pins are 24 nm squares on M4 at the macro's west edge,
and the macro blocks M1 to M4 over its whole area, so a wire of the east
column can leave only into the channel, run along it on M3 or M5 and turn
west past the north or south end of the west column. The router found too
few tracks for that and crossed the west column where it has none.

4. G3: gaps in the west column
==============================

The west column's banks were set 4.32 um apart, so that the east column's
wires can cross it on M2 and M4 between banks, and the partition was placed
again with nothing else changed (run P2, WNS +9.2 ps). Global routing of the
placed partition, with the settings of G2, then had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              302782         97730           32.28%             0 /  0 /  0
   M3              392787        233447           59.43%             0 /  0 /  0
   M4              310523         71217           22.93%             0 /  0 /  0
   M5              284333        110722           38.94%             0 /  0 /  0
   Total          1290425        513116           39.76%             0 /  0 /  0

Demand fell by 13% against G2, since the east column's wires no longer run
round the ends of the west column.

5. Next
=======

The fabric ingress congestion of G1 is to be cured with the tree (fewer hold
buffers on the inputs) and judged at global routing again, now on the
floorplan of G3. No database of G1, G2 or G3 is kept.

6. G7: useful skew at the fabric inputs
=======================================

Run E4 (the partition of the clean-checkout ``make signoff`` at commit
dcb31fb, 14 threads) reached global routing with -26.0 ps of setup and
0.0 ps of hold in ``flow.sdc``, 246 endpoints repaired for setup and 105
hold buffers inserted. Its worst paths are those of E3: the fabric inputs
into ``u_tx_ingress`` (``flit_seq``, ``shared_count``, ``reserved_count``
and the enables of its clock gates), whose registers sit on early leaves of
``clk_ctrl_regs`` while the inputs' budget counts from the register nearest
the mean arrival. On E3's routed database at SS, ``flit_seq[7]`` is clocked
at 341 ps and the reference register at 426 ps; the same registers launch
paths with more than 500 ps to spare, and their hold from the ports is at
least 58 ps at FF.

``cts.tcl`` now puts BUFx4 stages ahead of the clock pins of the registers
and small clock gates that capture a fabric input with less than 20 ps of
setup slack after the tree, bounded by their own launch slack and by the
hold slack at the input pin (see the script's comment). G7 ran the
partition's tree and global routing stages from E4's detailed placement,
single-threaded in a scratch checkout, in three versions:

.. table:: Useful skew at global routing (``flow.sdc``, SS and FF)

   =========================  =======  ==========  ==========  =============
   Version                    Groups   Buffers     Setup (ps)  Hold (ps)
   =========================  =======  ==========  ==========  =============
   E4, no skew                                     -26.0       0.0
   no hold bound, 30 ps       38       80          +1.1        -22.4
   hold bound, 15 ps margin   34       58          +4.0        -8.8
   hold bound, 40 ps margin   24       37          +2.9        -1.6
   =========================  =======  ==========  ==========  =============

The first version aimed at 30 ps of setup slack and had no hold bound;
hold repair then inserted one buffer and stopped (RSZ-0066)
at ``flit_shared``, which also captures a short path from the ports; with a
15 ps margin, ``discarding`` (31 ps of hold after the tree) missed by 8.8 ps.
With 40 ps the setup repair found 39 violating endpoints instead of 246.
The root gate ``u_gate_tx_in`` (512 registers) is left alone: its enable
from the ports stays the worst path after the tree. The change is in
``flow/scripts/cts.tcl`` from the commit of this record; no layout run has
taken it past global routing, and E4 and T21 were built without it.
