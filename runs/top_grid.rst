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
router on the mesh bus (section 5). This grid (p3) is the default of
``flow/albireo_d2d/pdn.tcl``; ``GRID_STRAPS`` sets every width and pitch
for a study, p2 included.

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

6. Not checked and open
=======================

- The chosen grid misses the top's 13.3 mV in the study (17.2 and 19.4 mV
  at the terminals), before the top's own cells, which added 1.9 mV to
  T21's VDD figure (40.5 mV in ``signoff`` against 38.56 mV in the study).
  ``signoff`` ir stays open.
- No layout run has used the new grid: detailed routing, the top's own
  cells and ``signoff`` ir and drc on a routed database with it are still
  to come.
- ``signoff`` ir with ``macro_mw.d2d_port = 43.2`` ran only on T21 as
  routed, with T21's grid.
