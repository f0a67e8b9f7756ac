.. ===========================================================================
.. integration.rst  Datasheet for the chip that instantiates the block
.. ===========================================================================

=============================
Albireo-D2D Integration Notes
=============================

1. Block
========

``albireo_d2d`` is a hard block of 731.664 by 181.68 um that connects six
on-die fabric ports to six die-to-die PHYs. It holds six instances of the
port partition ``d2d_port`` in a row, the AHB-Lite registers, power-state and
memory test control, and two register stages of the chiplet mesh bus. The
chip sees one supply pair, two clocks, two resets, the PHY, fabric, mesh,
register and scan ports of Albireo-D2D Interface, section 6, and supply pins
on M9 under its microbumps.

Figures in this document come from the routed layout of run T21 (the top)
over run E4 (the partition), both built from a clean checkout at commit
dcb31fb (Albireo-D2D Runs, E4 and T21), or from Albireo-D2D Specification
where that is named. Neither level is signed off. Their open items are
listed in section 10.

2. Outline and placement
========================

2.1 Outline
-----------

The block is a rectangle with its origin at the lower-left corner. The
partitions stand in one row, each in orientation N, with channels of
11.952 um between them and at the west and east edges, and strips of 12 um
along the north and south edges.

.. table:: Outline (T21)

   ===========================  ==================================================
   Item                         Value
   ===========================  ==================================================
   Block                        731.664 x 181.68 um (4.03:1)
   Partition ``d2d_port``       108 x 157.68 um
   Partition *p* (0 to 5)       ``u_port``\ *p*, lower-left corner at
                                x = 11.952 + 119.952\ *p* um, y = 12 um
   Channels, west and east      11.952 um
   margins
   North and south strips       12 um
   Routing layers used          M2 to M7 for signals, M1 to M9 for the supplies
   ===========================  ==================================================

The top's own cells fill the strips, margins and channels. The register
block, power control and the status synchronizers are placed along the north
strip around the centre channel, and the mesh stages in the channels named
in section 7. The LEF view blocks every layer from M1 to M9 over the whole
outline, so the chip routes no wire across the block.

2.2 Pins
--------

Every signal pin lies on the north, south, west or east edge, 0.5 um deep and
as wide as its layer's minimum wire. The PHY ports of each partition sit on
the south edge under that partition's own PHY pins, and its fabric ports on
the north edge above its fabric pins, at the partition's pitches, so that
their wires run straight through the strips. Pins on the north and south
edges alternate between M5 and M7 along each group. The mesh pins on the west
and east edges are on M6.

.. table:: Pins by edge (T21)

   ======  ==================================================  =====  ==============================
   Edge    Group                                               Pins   Position
   ======  ==================================================  =====  ==============================
   South   ``phy``\ *p*\ ``_tx_*``                             1,548  West half under partition *p*
   South   ``phy``\ *p*\ ``_rx_*``                             1,548  East half under partition *p*
   North   ``fab``\ *p*\ ``_tx_*``                             3,120  West part over partition *p*
   North   ``scan_in``, ``scan_out`` bits 8\ *p* to 8\ *p*\    96     Centre of partition *p*
           +7
   North   ``fab``\ *p*\ ``_rx_*``                             3,126  East part over partition *p*
   North   AHB-Lite, ``clk_link``, ``clk_fab``, resets,        108    Over the centre channel,
           ``scan_en``, ``test_mode``, scan bits 48 to 55             x = 359.9 to 371.7 um
   West    ``mesh_in``                                         576    y = 3.79 to 177.87 um
   East    ``mesh_out``                                        576    y = 3.79 to 177.87 um
   ======  ==================================================  =====  ==============================

``clk_link`` is at x = 365.776 um on M7 and ``clk_fab`` at x = 365.868 um on
M5, both on the north edge. The mesh pins are about 0.30 um apart, bit 0 at
the south end.

The pin order of each level is kept as a file with the sources and is
copied into the hand-off (section 9). A line ``group EDGE REFERENCE FROM TO``
opens a group, and the pin names that follow are placed in that order from
west to east or from south to north. The reference is the die, a partition
instance or the channel between two partitions, and ``FROM`` and ``TO`` are
the fractions of its span along the edge that the group fills. Pins are spread
evenly over the span and each is moved to the nearest track of its layer.
The partition's own pins follow the same file format. They lie on its north
and south edges only, alternating between M3 and M5, with ``clk_link`` at the
north centre (Albireo-D2D Specification, section 7.4).

3. Power
========

3.1 Supplies, bumps and grid
----------------------------

The block has one supply, VDD (0.70 V nominal, 0.63 V at SS, 0.77 V at FF),
and ground VSS, with no power switch and no isolation. Power state OFF
stops a partition's clocks and leaves it powered. Both nets are brought out
as M9 straps, which are the block's supply pins.

.. table:: Top-level grid

   ======  ==========  ===========  ========  ==============================================
   Layer   Direction   Width (um)   Pitch     Use
                                    (um)
   ======  ==========  ===========  ========  ==============================================
   M1, M2  horizontal  0.018        0.54      Rails along the cell rows
   M5      vertical    0.12         5.4       Straps of the top's cells
   M6      horizontal  0.288        5.376     Straps over the whole block between the mesh
                                              bus tracks, joined to the partitions' M5
                                              supply pins
   M7      vertical    0.544        10.8      Straps over the channels and strips
   M7      vertical    0.544        1.35      Straps over the partitions
   M8      horizontal  2.0          6         Straps, VDD and VSS alternating every 3 um
   M9      vertical    2.0          8         Supply pins, VDD and VSS alternating every
                                              4 um
   ======  ==========  ===========  ========  ==============================================

Pitches are those of one net. The M9 straps run the full height of the
grid. VDD straps are centred at x = 11.832 + 8\ *k* um (90 straps) and VSS
straps at x = 7.832 + 8\ *k* um (91 straps), so that one VSS strap lies
2 um west and one VDD strap 2 um east of each bump column. Each M6 pair
repeats every 84 M6 tracks and leaves the mesh bus pins on every third
track between pairs (Albireo-D2D Specification, section 7.5).

This grid (e2) is the one committed in ``flow/albireo_d2d/pdn.tcl``. It was
studied on the tap stage of run T23, and runs T25 and T28 were routed with
it; T28 routes clean, and sign-off's ir check reads VDD 1.30% and VSS 1.48%
on it. Runs T23
and T23b used the grid before it (p3), with M6 straps every 10.8 um, M7
every 2.7 um over the partitions and M8 straps every 8 um. Runs E4 and T21
used M8 and M9 straps of 1.6 um at 20 and 40 um and no dense M7
(Albireo-D2D Specification, section 9).

Microbumps are planned at a 40 um pitch in 18 columns and 4 rows centred on
the block, VDD and VSS in a checkerboard (Albireo-D2D Specification,
section 9). The block contains no bump or pad cell, so the chip places them.

.. table:: Bump map

   ==================  ====================================================
   Item                Value
   ==================  ====================================================
   Bump (*c*, *r*)     x = 25.832 + 40\ *c* um, y = 30.84 + 40\ *r* um,
                       *c* from 0 to 17, *r* from 0 to 3
   Net                 VDD where *c* + *r* is even, VSS where it is odd,
                       36 bumps each
   Strap under a bump  Each bump lies midway between its column's VSS strap
                       (2 um west) and VDD strap (2 um east) and must join
                       its own net's strap only
   IR feed points      Seven points 2 um apart along 12 um of the strap,
                       centred on the bump (a 16 um pad)
   ==================  ====================================================

The first bump, (0, 0), is VDD at (25.832, 30.84) um and feeds the VDD strap
at x = 27.832 um. The feed points are those of the top's sign-off
configuration, and every IR figure below was computed with them.

3.2 IR drop
-----------

The static drop is limited to 2.4% of VDD (16.8 mV) at full load, top and
partition summed. It is shared as 0.5% inside the partition and 1.9% in the
top's grid, from the bumps down to the partitions' M5 straps
(Albireo-D2D Specification, section 9). The chip's grid above the bumps
is outside this budget.

.. table:: IR drop at full load

   ================  ========  ===================================================  ==============
   Level             Limit     Measured                                             Run
   ================  ========  ===================================================  ==============
   Partition         0.5%      0.49%                                                E4 (sign-off)
   Partition         0.5%      VDD 0.54%, VSS 0.51%, at clock leaf buffers of the   E13 (sign-off)
                               receive half, with the new RTL
   Partition         0.5%      VDD 0.386%, VSS 0.365% (2.7 mV at a receive buffer   E14 (sign-off)
                               macro), with a strap pair at each row end beside a
                               macro
   Partition         0.5%      VDD 0.386%, VSS 0.365%, with the copies of           E16e (sign-off)
                               ``upper_valid``
   Top               1.9%      VDD 10.49% (73.4 mV at ``u_port4``), VSS 10.09%      T21 (sign-off)
                               (70.6 mV at ``u_port5``), at the partitions'
                               supply terminals, T21's grid, 78.8 mW a partition
   Top               1.9%      VDD 2.54% (17.8 mV at ``u_port3``), VSS 2.86%        T23b (sign-off)
                               (20.0 mV at ``u_port5``), grid p3, 43.2 mW a
                               partition
   Top               1.9%      VDD 1.35% (9.46 mV), VSS 1.56% (10.9 mV), grid e2,   T25 (sign-off)
                               43.2 mW a partition
   Top               1.9%      VDD 1.30% (9.10 mV), VSS 1.48% (10.4 mV), grid e2,   T28 (sign-off)
                               43.2 mW a partition, routed clean
   Top               13.3 mV   VDD 9.08 mV, VSS 10.53 mV at the partitions'         T23's tap
                               terminals, grid e2, 43.2 mW a partition, without     stage (grid
                               the top's own cells                                  study)
   Both, summed      16.8 mV   VDD 9.36 mV, VSS 10.14 mV at full load (top 6.42     E16c and T28
                               and 7.37 mV, partition 2.94 and 2.78 mV); partial    (``make ir``,
                               load 9.28 and 10.01 mV, idle 1.45 and 1.68 mV        commit 8441896)
   ================  ========  ===================================================  ==============

The sign-off figures of T21 take each partition at its own run's power,
78.8 mW, of which 61.6 mW is the macros' Liberty power under the partition
testbench, so they are estimates. The top's check now takes each partition
at 43.2 mW, its standard-cell power with all ten macros enabled at the
figures of Albireo-D2D Specification, section 10, also an estimate. The
summed figure takes the macro power of that section.

With grid p3 the top misses its limit on both rails. Grid e2 meets it in the
grid study, which draws only the partitions' current. Sign-off read 0.6 mV
more than the study on T23b and 1.9 mV more on T21, so e2 is expected at
9.7 to 11.0 mV (VDD) and 11.1 to 12.4 mV (VSS) against 13.3 mV once routed.
No database routed with e2 has been through sign-off yet, so every sign-off
IR figure above is still that of T23b with grid p3, or of T21.

4. Clocks
=========

4.1 Clocks
----------

The two clocks are asynchronous to each other, and the chip needs no phase
relation between them. Both enter on the north edge over the centre channel.

.. table:: Clocks

   ============  ===========  ===========  ===========  ===========  ===============================
   Clock         Period in    Period in    Setup        Hold         Domain
                 ``func``     ``shift``    uncertainty  uncertainty
   ============  ===========  ===========  ===========  ===========  ===============================
   ``clk_link``  941 ps       10 ns        28 ps (38    8 ps         Six partitions, the link side of
                                           in shift)                 power control
   ``clk_fab``   1,250 ps     10 ns        38 ps        8 ps         Registers, status synchronizers,
                                                                     mesh stages
   ============  ===========  ===========  ===========  ===========  ===============================

Timing carries 5% OCV on cells and nets (derates 0.95 early and 1.05 late),
and the macros' arcs 0.90 and 1.45 because they have a typical view only
(Albireo-D2D Specification, section 5.2).

4.2 Port budgets
----------------

Every budget is a maximum input or output delay, with a minimum of 0, counted
from the clock's arrival at one reference register, the one nearest the mean
arrival of the clock's registers. The written constraints of each mode name
that register (section 9). Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs see 5 fF. The same budgets hold in ``shift``.

.. table:: Port budgets of the top

   =============================  ============  ==============  ==================================
   Ports                          Clock         Budget (ps)     Inside the block
   =============================  ============  ==============  ==================================
   ``phy*``                       ``clk_link``  376             565 ps less setup uncertainty
   ``fab*``                       ``clk_link``  470             471 ps less setup uncertainty
   ``mesh_in``, ``mesh_out``      ``clk_fab``   560             690 ps less setup uncertainty
   ``ahb_*``                      ``clk_fab``   680             570 ps less setup uncertainty
   ``scan_in``, ``scan_out``      chain's       376             Bits 0 to 47 and 55 on
                                  clock                         ``clk_link``, 48 to 54 on
                                                                ``clk_fab``
   ``scan_en``, ``test_mode``     ``clk_link``  0               Static, see section 8.1
   ``rst_link_n``, ``rst_fab_n``  none          941 to the      No hold check, asserted
                                                synchronizers   asynchronously
   =============================  ============  ==============  ==================================

The top keeps up to 60 ps of each PHY and fabric budget for its port buffer
and the wire through the strip, and gives the partition 436 ps (PHY) and
530 ps (fabric). The partition's control and status ports carry 470 ps, and
its configuration inputs are bounded to 470 ps without a clock
(Albireo-D2D Specification, section 6).

In T21 the fabric transmit inputs miss this budget. The worst path,
``fab0_tx_vc[1]``, has -60.2 ps of setup slack at SS, so the fabric meets
timing on these ports only if it delivers them within about 410 ps
(section 10). The committed tree stage of the partition delays the clocks of
the registers that capture these inputs within their launch and hold slack,
which raised the setup slack there from -26.0 to +2.9 ps at global routing
of E4's placement (Albireo-D2D Runs, G7). No run has taken that tree to
GDS, so the figures here are E4's and T21's.

4.3 Clock latency
-----------------

The top balances ``clk_link`` to the six partitions' clock pins, allowing
for the partition's own insertion delay, so that the registers of all six
partitions share one mean arrival, and pads its own ``clk_link`` registers
to that arrival. The table gives the arrival at each partition's clock pin
from the block's ``clk_link`` pin, as the mean of the early and late
arrival.

.. table:: clk_link at the partition pins (T21, ps)

   ===========  ======  ======  ======
   Partition    SS      TT      FF
   ===========  ======  ======  ======
   ``u_port0``  272.6   202.7   164.8
   ``u_port1``  293.0   213.0   169.4
   ``u_port2``  301.6   214.8   167.0
   ``u_port3``  303.4   216.4   168.4
   ``u_port4``  298.0   217.2   173.0
   ``u_port5``  280.2   209.4   171.1
   ===========  ======  ======  ======

Inside the partition the registers' mean arrival is 384.0 ps at SS and
230.4 ps at FF after its clock pin (E4). The top's own ``clk_link``
registers arrive at a mean of 763.9 ps at SS, 556.2 ps at TT and 436.2 ps
at FF, and its ``clk_fab`` registers at 393.2, 299.0 and 246.3 ps, with a
skew of 165.1 ps at SS on ``clk_fab`` and 72.8 ps on its ``clk_link``
registers (T21, ``make figures``). The top's Liberty views give the
block's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin (at SS, 195.8 to 760.9 ps on
``clk_link`` and 283.3 to 490.9 ps on ``clk_fab``, T21).

4.4 Crossings
-------------

Every crossing between the two clocks lies inside the block and ends in a
two-flop synchronizer or in data held behind one (Albireo-D2D Specification,
section 8.4). The constraints bound each direction to 941 ps without clock
latency and check no hold, so that the bits of a Gray count stay within one
period of each other.

.. table:: Crossings

   ============================================  ===============  =======================================
   Signals                                       Direction        Scheme
   ============================================  ===============  =======================================
   Configuration request with its settings       fabric to link   Toggle through a synchronizer in each
                                                                  partition, settings held until the
                                                                  acknowledge
   Configuration acknowledge                     link to fabric   Toggle through a synchronizer in the top
   Power-state request and acknowledge           both             Toggle handshake with held data
   Event counters                                link to fabric   Gray code through ``status_sync``
   Link up, memory test done                     link to fabric   Levels through a synchronizer
   Memory test passed                            link to fabric   Held, read once done is seen
   ``rst_link_n``, ``rst_fab_n``                 external         Asserted asynchronously, released
                                                                  through a reset synchronizer
   ============================================  ===============  =======================================

5. Resets
=========

Both resets are active low, asserted asynchronously and released through a
reset synchronizer in their own domain. A domain leaves reset two cycles of
its own clock after its pin rises, and the first transfer can start in the
following cycle. Either reset may be applied alone (Albireo-D2D Interface,
section 2.1), and the outputs in reset are listed in Albireo-D2D Interface,
section 2.2.

.. table:: Resets

   ================  ===========================  =========================================
   Reset             Minimum length               Clears
   ================  ===========================  =========================================
   ``rst_link_n``    4 ``clk_link`` cycles        All six partitions (through power
                                                  control) and the link side of power
                                                  control but the port epochs
   ``rst_fab_n``     4 ``clk_fab`` cycles         Registers and the fabric side of power
                                                  control
   ================  ===========================  =========================================

The clock of a domain must run while its reset is released. After
``rst_link_n`` power control holds each partition reset for its full
sequence (section 6), so the partitions' own minimum of 16 link cycles needs
no longer pin reset. In test mode each reset synchronizer passes its pin
through, so the tester controls both resets directly.

6. Power states
===============

Each port has a requested power state in ``PWR_CTRL`` and an applied state in
``PWR_STATUS`` (Albireo-D2D Interface, sections 7 and 9). All six ports come
out of reset in AUTO.

.. table:: Power states

   =======  ====  ==================================================================
   State    Code  Port
   =======  ====  ==================================================================
   OFF      0     Partition reset held, clocks stopped, link down, supply on
   AUTO     1     Link up, root clocks gated when a unit has no work
   ON       2     Link up, root clocks always running
   BIST     3     Link down, data path held in reset, memory test runs once
   =======  ====  ==================================================================

A change between AUTO and ON is applied at once. Every other change runs the
port reset sequence. Power control asserts the port reset, holds it
16 link cycles with the clocks running (unless the port leaves OFF), advances
the port's epoch and applies the new state. For OFF it then stops the
clocks and keeps the reset. For any other state it holds the reset 48 more
link cycles and releases it, and resends the port's configuration. A link
that leaves OFF or BIST comes up again through the init handshake with its
partner. ``PWR_STATUS`` bit 16 + *p* is set from the register write until
the sequence of port *p* ends, and a write during a sequence changes only the
request. Software should wait for that bit to clear before it reads the
port's counters.

At TT the block draws 207.1 mW at full load, 39.3% of it (81.3 mW) with two
ports at line rate and four idle, and 11.2% (23.3 mW) with all six idle, the
mesh bus holding its value in the last two (E16c and T28, ``make power`` at
commit 8441896). With the mesh toggling half its bits the two ratios are
44.0% and 16.0%.

7. Mesh bus
===========

The mesh bus passes from ``mesh_in`` on the west edge to ``mesh_out`` on the
east edge through two register stages on ``clk_fab``. Stage ``u_mesh_s1``
stands in the channel between partitions 1 and 2 and ``u_mesh_s2`` in the
channel between partitions 3 and 4, so that the bus is cut into three
segments of about 245 um. The stage flops are fixed in bit order along their
channel, and the bus runs on M6 over the partitions, 18 bits on every third
track in each period of 84 M6 tracks, between the M6 straps of the grid, as
planned in Albireo-D2D Specification, section 7.5.

The owner of the bus may count on the points below.

* ``mesh_out`` equals ``mesh_in`` of exactly two ``clk_fab`` cycles before.
  The stages have no reset and no enable, so ``mesh_out`` is unknown for the
  first two cycles after the clock starts.
* Every bit is captured and launched against the 560 ps budget of
  section 4.2 at both edges of the block.
* The stage flops are scan flops on the top's ``clk_fab`` chains. With
  ``scan_en`` high, ``mesh_out`` carries chain data and ``mesh_in`` is
  ignored.

The mesh paths meet timing in T21, as read in a session on T21's final
database and extraction in mode ``func``.

.. table:: Mesh slack (T21, ps)

   ==============================  ==========  =========  =========
   Segment                         Setup, SS   Hold, SS   Hold, FF
   ==============================  ==========  =========  =========
   ``mesh_in`` to ``u_mesh_s1``    +160.9      +45.0      +15.6
   ``u_mesh_s1`` to ``u_mesh_s2``  +669.5      +99.4      +34.3
   ``u_mesh_s2`` to ``mesh_out``   +138.7      +133.9     +57.1
   ==============================  ==========  =========  =========

The slew at the first stage's D pins exceeds 0.32 ns at SS
(``u_mesh_s1.bus_out[500]``, 0.363 ns, T21), one of the open slew items of
section 10.

8. Test
=======

8.1 Scan
--------

Every flop of the block except the eight of the reset synchronizers is a scan
flop on one of 56 chains, stitched in the layout. ``scan_in`` and
``scan_out`` bits 8\ *p* to 8\ *p* + 7 carry the eight chains of partition
*p*, and bits 48 to 55 carry the top's own chains. Each chain keeps to one
clock, so no chain needs a lockup latch, and a chain's ``scan_out`` bit is
the last flop of that chain.

.. table:: Scan chains (T21 over E4)

   ======================  ============  =========  ========  =============
   Bits                    Clock         Flops      Inverted  Contents
   ======================  ============  =========  ========  =============
   8\ *p* + 0, 2, 4, 6     ``clk_link``  576 each   no        Partition *p*
   8\ *p* + 1, 3, 5, 7     ``clk_link``  577 each   yes       Partition *p*
   48, 50, 52              ``clk_fab``   357 each   yes       Top
   49, 51, 53, 54          ``clk_fab``   358 each   no        Top
   55                      ``clk_link``  126        no        Top
   ======================  ============  =========  ========  =============

The chains hold 4,612 flops in each partition and 30,301 in the block. On an
inverted chain ``scan_out`` gives the complement of the bit shifted in.
Every chain shifts a pattern in and out unchanged on the routed netlists
(E4 and T21, the project's scan shift simulation). The layout writes no
scan DEF, and the order of each chain follows from the stitched netlist.

``scan_en`` selects shift in every scan flop. ``test_mode`` holds every clock
gate open through its test enable and passes both reset pins through their
synchronizers. In mode ``shift`` both pins are high and both clocks run at
10 ns. Both pins must be low in functional operation and may change only
between shift cycles. ``rst_link_n`` and ``rst_fab_n`` must stay deasserted
while scan shifts: with ``test_mode`` high they reach the registers' reset
logic directly, and the top's constraints give them no hold check. The
top's Liberty views time ``scan_en`` and ``test_mode`` against a budget of
0, and at SS their setup arcs to ``clk_link`` reach about 2 ns
(``scan_en``, T21), which no functional cycle gives.

Only the modes ``func`` and ``shift`` are constrained. A capture cycle with
``test_mode`` high is not timed, and functional traffic with ``test_mode``
high is not supported (section 10).

The two stages of each of the four reset synchronizers (``u_rst_link``,
``u_rst_fab``, and ``u_rst_fab_link`` and ``u_rst_link_fab``, which carry
each reset to the other side of power control) are on no chain. They need an asynchronous
clear and map to ``DFFASRHQNx1``, and the kit has no scan flop with an
asynchronous reset, so scan insertion, which swaps only ``DFFHQN`` cells,
leaves them in place. Because test mode passes the reset pin around them,
scan sees neither these eight flops nor the functional input of the
synchronizer's output multiplexer. A stuck-at fault on one of these stages
is therefore not detected by the scan test. A stage of ``u_rst_link`` or
``u_rst_fab`` stuck at 0 holds its domain in reset in functional operation,
and one stuck at 1 never resets it. A stage of ``u_rst_fab_link`` stuck at
0 clears the port epochs at every link reset, and one stuck at 1 never
clears them. A stage of ``u_rst_link_fab`` stuck at 0 clears the handshake
toggles of power control at every fabric reset, and one stuck at 1 never
clears them after power-up.

These stages are covered by simulation only, as listed below.

* The four-state reset simulation of the top RTL clears them asynchronously
  from unknown values with ``test_mode`` low, and checks that every control
  output is known after the reset and that every port leaves its reset.
* The top testbench applies ``rst_link_n`` and ``rst_fab_n`` alone and
  together at minimum length with ``test_mode`` low, and checks that the
  ports and the AHB-Lite outputs are in reset and that the links come up
  again. In test mode it applies both resets again and checks that the
  fabric domain leaves reset at the first edge after ``rst_fab_n`` rises.
* The top crossing testbench's ``epochs`` run resets the link domain alone
  and checks that every port's session changes.
* The memory test simulation of the routed top netlist (section 8.2)
  releases both resets through these cells with ``test_mode`` low.

8.2 Memory test
---------------

Each partition tests its two retry buffer macros and eight receive buffer
macros with March C- when its port enters BIST (Albireo-D2D Interface,
section 8). The test is started and read through the registers as follows.

1. Write 3 into bits 2\ *p* + 1 to 2\ *p* of ``PWR_CTRL`` (offset 0x000) for
   each port *p* to be tested. Several ports may be tested at once.
2. Power control runs the port reset sequence. ``PWR_STATUS`` (0x004) shows
   state 3 for the port once bit 16 + *p* has cleared.
3. Poll ``BIST_STATUS`` (0x008) until bit *p* (done) is set. Bit 8 + *p*
   is then set if the port passed.
4. Write the port's next state (1 for AUTO) into ``PWR_CTRL``. The port
   passes a reset sequence and brings its link up again.

``BIST_STATUS`` keeps each port's last result after it leaves BIST and
clears its two bits when the port enters BIST again. The link is down
throughout, so no flit in the buffers reaches the fabric or the PHY. The
memory test passes on the final netlists of both levels (E4 and T21,
sign-off gate-level simulation), and ``make bist-final`` starts it through
these registers on the routed netlists of E16c and T28, where all 60 macros
pass the full March C- (commit 8441896).

9. Hand-off views
=================

``make handoff`` builds every view of both levels and gathers them in
``build/handoff/d2d_port`` and ``build/handoff/albireo_d2d``, each file under
the level's name (``LEVEL`` below). Each file is also a make target of its
own, built from the file named in the third column. The views of the routed
layout are written in ``final.tcl``, the written constraints in
``write_sdc.tcl`` and the LEF and Liberty views in ``abstract.tcl``, one
corner a session from the level's flow constraints without input drivers.
The views are marked as estimates where they rest on the macros' typical
view.

.. table:: Hand-off views of each level

   ======================  =========================  ===========================  ===========  ===========  ===========
   View                    File                       Built as                     Corner       Mode         Estimate
   ======================  =========================  ===========================  ===========  ===========  ===========
   Layout                  ``LEVEL.gds``              ``build/LEVEL/final.gds``    all          all          no
   Abstract                ``LEVEL.lef``              ``build/LEVEL/LEVEL.lef``    all          all          no
   Timing view, SS         ``LEVEL_ss.lib``           ``build/LEVEL/``             SS           ``func``     yes
                                                      ``LEVEL_slow.lib``                        periods,
                                                                                                scan pins
                                                                                                free
   Timing view, TT         ``LEVEL_tt.lib``           ``build/LEVEL/``             TT           as above     yes
                                                      ``LEVEL_typical.lib``
   Timing view, FF         ``LEVEL_ff.lib``           ``build/LEVEL/``             FF           as above     yes
                                                      ``LEVEL_fast.lib``
   Netlist                 ``LEVEL.v``                ``build/LEVEL/final.v``      all          all          no
   Parasitics              ``LEVEL_ss.spef``,         ``build/LEVEL/final.spef``   SS, TT, FF   all          no
                           ``LEVEL_tt.spef``,                                      (one
                           ``LEVEL_ff.spef``                                       extraction)
   Constraints, ``func``   ``LEVEL_func.sdc``         ``build/LEVEL/``             all          ``func``     no
                                                      ``final_func.sdc``
   Constraints, ``shift``  ``LEVEL_shift.sdc``        ``build/LEVEL/``             all          ``shift``    no
                                                      ``final_shift.sdc``
   Pin order               ``LEVEL.pins.order``       ``flow/LEVEL/pins.order``    all          all          no
   ======================  =========================  ===========================  ===========  ===========  ===========

The kit has one set of extraction rules, so the three SPEF files hold one
extraction under three names. Wire resistance and capacitance are the same
at SS, TT and FF, only the cells change with the corner, and the 5% derate
on nets is the only allowance for wire variation.

Every Liberty view is an estimate. The partition is characterized with the
macros' typical view in every corner, derated as in section 4.1, and the
top's views are built over the partition's. Each timing view models
the ports only, so a hold miss at a register behind a partition port that the
flat timing shows is not visible in it (section 10). The layout contains the
macros as empty cells, because the kit's macros ship no layout, and the
netlist leaves out tap and fill cells, which have no signal pin. The written
constraints are the committed constraints of each mode with the routed
clock trees, and their port budgets name the reference register of
section 4.2. Because that register lies inside the level, they apply to the
level's own netlist and SPEF, and the chip times the block through its
Liberty views. These list VDD and VSS as input pins without a power-pin
group.

On E4's and T21's databases, in one thread each, the top's LEF took 74 s,
each of its Liberty views 95 to 107 s and the partition's SS view 57 s. The
copies into the folders take under a second. ``make signoff`` builds the
partition's views but not the top's LEF and Liberty.

10. Known limitations
=====================

The block is not signed off. The best routed databases (partition E16g,
top T30f with E16g's views) come from successive ECO rounds on older
routes, and a clean-checkout build has yet to show the same result. On
them the items below are open.

.. table:: Sign-off misses

   =========  ==========  ===================================================================
   Level      Check       Finding
   =========  ==========  ===================================================================
   Partition  none        ``signoff`` passes (E16g)
   Top        macros      The top's placement was made with an earlier partition LEF, whose
                          obstructions reach 0.25 um further west and 0.36 um further east;
                          drc and lvs pass on the merged GDS, and every other check passes
                          (T30f)
   =========  ==========  ===================================================================

The further limitations below bear on the chip.

* Flat timing across both levels passes in both modes at SS and FF (E16g
  and T30f, ``make flat-timing``). It times the partition configuration
  pins by the 941 ps crossing bound, as it reads their 470 ps bound as no
  valid endpoint.
* The partition's Liberty view has one clock-to-output arc for each
  output. At ``phy0_tx_data[168]`` it lies about 9 ps (FF) to 20 ps (SS)
  later than the flat early delay of the same path after the top's early
  derate (E16c), so hold read through the views at the partition outputs is
  optimistic by up to that much. The flat netlists with their SPEFs avoid
  this.
* Test mode holds every clock gate open, and ``tx_ingress`` holds a waiting
  chunk only by closing its gate. Fabric traffic during test mode overwrites
  that chunk, and the far end accepts the wrong data. No requirement asks
  for traffic in test mode, but an at-speed test with the gates open would
  see it. The top testbench checks test mode with traffic stopped.
* The scan chains are checked to shift, but not that a chain passing a
  synchronizer goes straight from its first stage to its second. No chain
  ends on a synchronizer's first stage (T21 sign-off).
* At full load each receive buffer macro is enabled in 250 of 2,000 cycles,
  because every first chunk is written into the buffer even when it takes
  the bypass. The macro power of a port is then 12.7 mW, not the 10.8 mW of
  Albireo-D2D Specification, section 10.
* Register clock skew at SS is 107.4 ps in the partition and 165.1 ps on
  the top's ``clk_fab``, and the worst clock pin slew at SS is 66.3 ps in the
  partition and 168.3 ps at the top (E4 and T21, ``make figures``). The
  constraints set no clock-path limit, so these are reported only.
* Flat timing in ``shift`` holds each clock gate's scan enable low so that
  the clock passes, and leaves out the gates' own enable checks in that mode.
  Sign-off times ``shift`` without this.
* ``rst_link_n`` alone sets each port's applied power state on the link
  side back to AUTO. If that falls within about three fabric cycles after
  the acknowledge of a power request, the fabric side may be taking that
  state into ``PWR_STATUS`` as it changes. The status can then read a wrong
  state until power control resends the registered state after the reset,
  which it always does. The fabric side's copy feeds only ``PWR_STATUS``,
  its busy bits and the latching of ``BIST_STATUS``.
* The reset synchronizers' flops are on no scan chain (section 8.1).
* The clock tree builder takes its dummy loads in any threshold voltage, and
  the final stage swaps them to their LVT twins after the last timing
  repair; the swap keeps each footprint, and sign-off reads the swapped
  netlist.
* The testbenches have known gaps (Albireo-D2D Specification, section 11.1).
  The top's channel model never leaves idle cycles inside a flit, which the
  receiver must accept, and the partition's channel model can build a backlog
  beyond the 24-cycle PHY latency. Port reset lengths are measured only
  after ``rst_link_n``, and the partition testbench does not judge
  ``scan_out``.
