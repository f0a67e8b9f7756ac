.. ===========================================================================
.. top_grid.rst  Top power grid for static IR drop
.. ===========================================================================

=================================
Top power grid for static IR drop
=================================

1. Cause
========

``signoff`` ir on run T21 failed at the partitions' supply terminals:

.. code-block:: text

   fail drop/VDD: 10.489 % (at most 1.9), 73.4 mV at u_port4
   fail drop/VSS: 10.086 % (at most 1.9), 70.6 mV at u_port5

Two things made up the figure. The check took each partition at its own
run's power, 78.8 mW in E4, of which 61.6 mW is the internal power of the
fakeram Liberty views under the partition bench. And T21's grid (M7 0.544 um
at 10.8 um, M8 and M9 1.6 um, M6 0.288 um at 10.8 um over the partitions)
was too thin for the partitions' current. The earlier grid study widened
M7 to 2 um and M9 to 6 um, but the platform's KLayout deck limits M6 and M7
to 0.64 um (M6.W.2, M7.W.2), M8 and M9 to 2 um (M8.W.5, M9.W.5), and M6 and
M7 widths that are even multiples of 32 nm are errors (M6.W.3, M7.W.3), so
none of its wider variants could be laid out.

2. Fix
======

The top's ``[power]`` table now sets ``macro_mw.d2d_port = 43.2``: E4's
standard-cell power (78.82 less 61.62 mW, ``report.json`` of E4) with all ten
macros enabled at the figures of the Albireo-D2D Specification, section 10
(26 mW), which no workload exceeds. ``signoff run signoff/albireo_d2d.toml
--only ir`` on T21 as routed (old grid, 638 s) then reads:

.. code-block:: text

   fail drop/VDD: 5.7787 % (at most 1.9), 40.5 mV at u_port4 (545.982, 90.84)
   fail drop/VSS: 5.5521 % (at most 1.9), 38.9 mV at u_port5 (665.742, 90.84)

The grid was then rebuilt within the deck's limits. M8 and M9 carry power
only, so both are 2 um straps every 4 um over the whole die, VDD and VSS
alternating, with one pair still centred 2 um either side of each bump
column. The feed points and ``power.sources`` are unchanged. Over each
partition a second pdngen grid lays M7 pairs of 0.544 um every 2.7 um; the
strips keep T21's M7, and M6 stays T21's everywhere, because denser M6
over the partitions (p2 below) meets the limit but overflows the global
router on the mesh bus (section 5). This grid (p3) was the default of
``flow/albireo_d2d/pdn.tcl`` until e2 (section 8) replaced it;
``GRID_STRAPS`` sets every width and pitch for a study, p2 included.

3. Grid study
=============

Each variant is ``flow/albireo_d2d/pdn.tcl`` with ``GRID_STRAPS`` on T21's
``5_taps.odb``, then ``flow/scripts/grid_study.tcl``, which now solves both
rails (single-threaded, 6 to 8 minutes a variant). The study draws only the
partitions' current, so the top's own cells are left out. Drops in mV at
43.2 mW a partition are given in the table below.

.. table:: Grid variants at 43.2 mW a partition

   ====  ==================================================  ==========  ==========  ==========  ==========
   Name  Grid                                                VDD term.   VDD taps    VSS term.   VSS taps
   ====  ==================================================  ==========  ==========  ==========  ==========
   base  T21's grid                                          38.56       23.25       37.09       20.36
   v1    M6 0.544 at 5.4, M7 0.544 at 2.7, M8 and M9 2.0     18.77        9.38       18.52        8.64
         (spacing 2.0) at 20 and 40
   v2    v1 with M8 at 10 and M9 at 20                       16.94        7.66       16.24        6.15
   v3    v1 with M8 and M9 at 8                              13.53        4.57       14.59        4.70
   p1    v3, with M6 and M7 dense only over the partitions   13.19        4.40       14.55        4.35
   p2    p1 with M6 at 2.7 over the partitions               10.69        4.27        9.45        4.29
   p3    p1 with T21's M6 over the partitions (chosen)       17.21        6.16       19.44        6.90
   ====  ==================================================  ==========  ==========  ==========  ==========

Pitches are per net, widths and pitches in um. The solve is linear: T21's
grid at 78.8 mW reads 70.34 and 67.65 mV at the terminals (42.41 and
37.13 mV at the taps), 78.8 / 43.2 times the figures above. At the old load
p3 would read 31.4 and 35.5 mV, and p2 19.5 and 17.2 mV. Variants v1 to v3 take M6 and M7 dense over
the whole die, where half the M7 tracks in the strips would be lost to the
pins' straight paths, so they serve as bounds only.
The terminals stay 5 to 9 mV above the taps: the check draws a partition's
current through one node joined to its M5 pins, so the path from the top's
straps into the pins counts at the top, and only more M6 crossings (p3 to
p1 to p2) shorten it.

4. DRC
======

The grid databases of p2 and p3 (``pdn.tcl`` on T21's ``5_taps.odb``: pins,
taps, partitions and grid) were written to DEF and streamed to GDS as the
Makefile's ``final.gds`` rule does, with E4's GDS in each partition. The
platform's KLayout deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``)
was run on their layers M5 to M9 and V5 to V8 (GDS layers 50 to 90), and
on the same cut of T21's grid for comparison. A first run on the whole GDS
was stopped after 12 minutes in the front-end rules of the partitions'
cells, which the grid does not touch. The deck counts one marker for each
via cell that breaks a rule, as shown below.

.. table:: KLayout deck, M5 to M9

   ============  ========  =====  =====
   Rule          T21 grid  p2     p3
   ============  ========  =====  =====
   V5.M6.AUX.2   2         24     2
   V6.M7.AUX.2   6         20     6
   V7.M8.AUX.2   147       182    182
   other rules   0         0      0
   ============  ========  =====  =====

The three rules ask a via to be exactly as wide as the wire above it, which
pdngen's arrays never are. T21's grid breaks them too and passed
``signoff`` drc, so they are taken as rules that stock blocks break. p2 and
p3 break no other rule, and no width or spacing rule on M6 to M9. The deck
took 246 s on T21's grid and 840 s on p2 (three cores), and 700 s on p3
(one core).

Not checked: the layers below M5 (the grid's M1, M2 and M5 and their vias
are T21's), the partitions' own content (E4 passed ``signoff`` drc), and
spacing from the straps to signal wires, as the grid databases have no
routing. ``signoff run --only drc`` was not used, because it first holds
the GDS to T21's routed database.

5. Tracks and global routing
============================

The track counts below come from the grid databases, counting a track as
blocked where a 32 nm wire on it would come within 72 nm of a strap.

.. table:: Tracks blocked by the grid

   ==================================  ==============  ==============  ==============
   Place                               T21 grid        p2              p3
   ==================================  ==============  ==============  ==============
   M6 over a partition (2,464 tracks)  199 (8.1%)      1,236 (50.2%)   199 (8.1%)
   M7 over a partition (1,688 tracks)  212 (12.6%)     847 (50.2%)     847 (50.2%)
   M6 across a channel (2,839 tracks)  225 (7.9%)      225 (7.9%)      225 (7.9%)
   M7 in the north strip (11,432)      1,445 (12.6%)   857 (7.5%)      825 (7.2%)
   ==================================  ==============  ==============  ==============

The mesh bus needs 576 M6 tracks over each partition. In the strips the new
grids block fewer M7 tracks than T21's, because the core's M7 straps give
way to the partition grid across each partition's halo.

To see the router's side, T21's ``11_cts.odb`` had its grid removed and the
new one built by ``pdn.tcl``, and the first ``global_route`` of
``flow/scripts/global_route.tcl`` ran on it (same layers, adjustment and
three congestion iterations, two or three threads):

.. table:: First global route on T21's tree stage

   ==================  ===================  ===================  ===================
   Figure              T21 grid (T21 log)   p2                   p3
   ==================  ===================  ===================  ===================
   M6 resources        1,393,050            948,350              1,393,050
   M7 resources        2,185,564            1,582,146            1,599,180
   M6 usage            40.57%               53.98%               40.46%
   M7 usage            0.31%                1.17%                0.45%
   M6 overflow         396                  61,522               613
   Total overflow      2,351                72,144               2,200
   Runtime             3 min 44 s           11 min 22 s          5 min 17 s
   ==================  ===================  ===================  ===================

With p2 nearly all the overflow lies on M6 over the partitions: half the
bus bits come from their pins on a track that a strap covers, and the
router finds no jog for them. p3 routes like T21, whose overflow the
detailed router clears in the bus cells. p2 can join the flow only once
the bus pins and their tracks are planned around the straps (Albireo-D2D
Specification, section 7.5).

6. Bus tracks between the straps
================================

The straps of p2 repeat every 2.7 um, which is 42.19 M6 tracks, so they
drift across the track grid, and the bus pins were spread evenly over 0.02
to 0.98 of the die height at about 0.30 um. ``pdn.tcl`` now counts the bus
pins whose track comes within the wide-metal spacing (0.072 um) of an M6
strap anywhere across the die, and stops the flow if there is one (a study
grid is only reported). On T23's tap stage, whose pins are placed as
before, it reads as below for p3's M6 (study c1 of section 7), for b1 below
and for the committed grid.

.. code-block:: text

   mesh bus pins on a track an M6 strap blocks: 88      (p3's M6)
   mesh bus pins on a track an M6 strap blocks: 528     (b1)
   mesh bus pins on a track an M6 strap blocks: 180     (e2)
   Error: pdn.tcl, 142 M6 straps block the tracks of 180 mesh bus pins, first {mesh_in[0]} ...

The first fix (b1) kept p2's density and planned the bus around it. The
pairs moved to a 42-track pitch (2.688 um), each 0.048 um clear of a track
so that it blocks exactly 21, and the core's M6 pairs moved to every fourth
of these rows, so that the channels and margins keep the same free tracks.
``flow/scripts/pins.tcl`` got a track plan: a group line that ends in
``tracks PERIOD FIRST COUNT STEP`` places its pins on COUNT tracks STEP
apart from track FIRST of every PERIOD tracks. The bus took every other
free track between two pairs, ten bits a band, and no pin was left on a
blocked track. The flow was then rebuilt from T23's macro stage
(``3_macros.odb``) through the tree stage with two threads, so that the
stage flops and repeaters stand level with the new pins, and routed as in
section 5.

.. table:: First global route with b1 (M2 to M7, three congestion iterations)

   ============  ====================  ========================  ===================
   Layer         T23 (p3, T23's log)   b1 on T23's tree stage,   b1 rebuilt
                                       pins moved only
   ============  ====================  ========================  ===================
   M2            187                   2,649                     1,878
   M4            2                     763                       932
   M6            1                     17,079                    26,096
   M7            0                     1                         0
   Total         190                   20,492                    28,906
   ============  ====================  ========================  ===================

Every bus bit had a free track, and still the router overflowed on M6 over
the partitions. In its congestion report a gcell (0.57 um) over a partition
with nine free M6 tracks has a capacity of 4, and with the grid removed
from T23's tree stage the router counts 2,112,286 M6 resources against
3,623,944 on M7, whose pitch is the same (0.064 um). Over the partitions
the router thus sees about half of M6, and the bus needs 576 bits over
157.68 um, or 2.1 bits per gcell row, half of that capacity before any
strap. With the bus on every other track, each band fills it exactly, so
the gcells at the edges of each pair overflow and the router detours bits
by up to 20 um (``mesh_in[173]``, from its pin at y = 59.5 um to its
repeater at y = 59.8 um, was routed through y = 39.3 um). The cause of the
halved capacity was not found. Dense M6 and the bus cannot share the
partitions in the router's view, so the drop has to come from other layers
and from narrow M6 straps that leave the bus three tracks a bit.

7. Grid variants
================

Each variant below is ``pdn.tcl`` with ``GRID_STRAPS`` on a tap stage with
T23's floorplan, then ``grid_study.tcl`` on one thread (about 4 minutes to
build and 4 to 6 minutes to solve). p2 and p3 were run again on T23's tap
stage and read as on T21. All figures are in mV at 43.2 mW a partition,
without the top's own cells.

.. table:: Grid variants on T23's floorplan

   ====  =======================================================  =========  ========  =========  ========
   Name  Grid                                                     VDD term.  VDD taps  VSS term.  VSS taps
   ====  =======================================================  =========  ========  =========  ========
   p3    Committed before (T23)                                   17.21      6.16      19.44      6.90
   p2    p3 with M6 0.544 pairs every 2.7 over the partitions     10.69      4.27      9.45       4.29
   b1    p2 with the pairs every 2.688, between bus bands         7.94       4.28      10.13      4.31
   b2    b1 with M8 2.0 at 1.0 spacing (pitch 6.0)                7.25       4.19      9.10       3.69
   b3    b1 with M7 0.544 pairs every 1.35 over the partitions    6.19       3.44      8.35       3.43
   c2    b1 with both                                             5.79       3.36      7.61       2.95
   c1    p3 with both                                             15.32      4.64      16.46      4.04
   c3    c2 with the partitions' M6 pairs every 10.752            15.82      3.33      17.55      2.97
   e1    c1 with M6 pairs every 10.752, between bus bands         9.61       4.82      11.53      4.48
   e2    e1 with M6 pairs every 5.376                             9.08       4.58      10.53      4.25
   ====  =======================================================  =========  ========  =========  ========

Widths and pitches are in um, pitches per net. M8's deck rule M8.S.8 asks
1 um between edges of 1 um or more, which allows 2 um straps every 3 um.
M7 over the partitions carries no signal, so its pairs can stand 0.166 um
apart. Denser M8 gains 0.7 and 1.0 mV (b2), dense M7 about 1.8 mV on each
rail (b3). Most of the rest lies between the M6 straps and the terminal.
The study draws each partition's current at one node on its centre row
(y = 90.84 um), where ``signoff`` also reports the partition's drop, so the
current runs along the partition's M5 pins from the nearest M6 crossings of
its net. c1 and e1 differ only in
the phase of their M6 pairs, whose nearest VDD strap lies 1.8 um and
0.4 um from that row, and they read 15.32 and 9.61 mV on VDD. Doubling the
rows at e1's phase (e2) gains 0.5 and 1.0 mV. Dense M6 (p2, b1) helps
mostly because no row is far from a strap, and b1 and p2, which differ
only in the phase and pitch of their pairs (2.688 against 2.7 um), differ
by 2.75 mV on VDD. No variant was shifted to suit the centre row. e1 and
e2 take their phase from the bus's pin plan.

8. Chosen grid (e2)
===================

The grid now has 0.288 um M6 pairs every 84 tracks (5.376 um) over the
whole die, 0.544 um M7 pairs every 1.35 um over the partitions, 2 um M8
straps at 1 um spacing, and M9 as before. The bus pins take every third
track between the M6 pairs, 18 bits a period (``tracks 84 23 18 3`` over
0.02 to 0.98 of the die height), and the pairs block no bus pin. Over a
partition the grid blocks 377 of the 2,464 M6 tracks, the bus takes 576,
and 1,511 are left. M7 over a partition is blocked on 1,677 of its 1,688
tracks. The flow was rebuilt from T23's macro stage through the tree stage
and routed as in section 6, and the first route ended with 5 overflows
(one run, 2 threads, 3 min 39 s for pin access and 1 min 57 s for the
route, 23 minutes from the pin stage with the stages up to global
placement on one thread).

.. code-block:: text

   M2              878017        188565           21.48%             1 /  0 /  1
   M4              839844        136049           16.20%             1 /  0 /  2
   M6             1771334        624591           35.26%             1 /  0 /  2
   M7              766339          3820            0.50%             0 /  0 /  0
   Total          6139451       1222447           19.91%             3 /  0 /  5

The three gcells with overflow lie in the north strip above the register
block (x about 401 to 412 um), none over a partition. The band of 188
overflows over a partition that T23's route left to the detailed router is
gone. e1 was rebuilt the same way with its own pin plan (36 bits on every
fourth track of each 168, ``tracks 168 20 36 4``) and ended with 190 (M2
188, M6 2), one such band over ``u_port2``.

.. table:: The committed grid before and after

   ==========================================  ==============  ==============
   Figure                                      p3 (T23)        e2
   ==========================================  ==============  ==============
   Study, VDD terminal / taps (mV)             17.21 / 6.16    9.08 / 4.58
   Study, VSS terminal / taps (mV)             19.44 / 6.90    10.53 / 4.25
   signoff ir, VDD / VSS (mV)                  17.8 / 20.0     not run
                                               (T23b)
   M6 tracks blocked over a partition          199             377
   Bus pins on a blocked track                 88              0
   First global route, total overflow          190             5
   First global route, M6 / M7 overflow        1 / 0           2 / 0
   ==========================================  ==============  ==============

9. DRC of e1 and e2
===================

The grid databases of e1 and e2 (``pdn.tcl`` on the rebuilt tap stages)
were written to DEF, streamed to GDS as the Makefile's ``final.gds`` rule
does with T23's partition GDS, cut to GDS layers 50 to 90 and checked with
the platform's KLayout deck on one thread, as in section 4. The deck counts
one marker for each via cell that breaks a rule.

.. table:: KLayout deck, M5 to M9

   ============  ========  =====  =====
   Rule          p3 (4.)   e1     e2
   ============  ========  =====  =====
   V5.M6.AUX.2   2         2      12
   V6.M7.AUX.2   6         6      10
   V7.M8.AUX.2   182       406    406
   other rules   0         0      0
   ============  ========  =====  =====

Only the three via-width rules of section 4 fire, which T21's grid broke
too and passed ``signoff`` drc with. Their count grows with the via arrays
of dense M7 and M8. No width or spacing rule fires on M6 to M9, the 1 um
M8 spacing and the 0.166 um gaps between the partitions' M7 pairs
included. The deck took 1,272 s (e1) and 1,254 s (e2).

10. Not checked and open
========================

- The top's own cells were not in the study. ``signoff`` ir on T23b read
  0.6 mV above the study on each rail, and on T21 1.9 mV, so e2 should
  read 9.7 to 11.0 mV on VDD and 11.1 to 12.4 mV on VSS against 13.3 mV,
  which may miss the 11 mV that was aimed for on VSS. ``signoff`` ir has
  not run on a routed database with e2.
- The rebuilt databases went through the first global route only. Timing
  repair, detailed routing, the stage flops' and repeaters' slack and the
  north strip's congestion with e2 are still to come in a full top run.
- The terminal figures depend on the phase of the M6 pairs against each
  partition's centre row, where the study draws its current, by up to 5.7
  mV (c1 against e1). A shift of the pin plan moves them, and the drop
  that the partition's spread current really sees at the top was not
  computed.
- Why the global router sees half of M6's tracks over the partitions is
  not known. Were that resolved, c2 (5.8 and 7.6 mV) would be in reach.
- ``pdn.tcl``'s bus track check fails as it should on the pins placed as
  before (180 pins blocked), now in ``make bus-tracks-selftest`` in CI, and
  ``flow/pin_order.py`` writes the track plan, so that ``make pin-order``
  reproduces the committed ``pins.order``.
- The first route's M6 overflow is 2 against T23's 1. Both of e2's lie in
  the north strip, and the bus's top bit (``mesh_middle[575]``) is among
  the nets through one of them.
