.. ===========================================================================
.. port_timing.rst  Partition setup, hold and slew after E13
.. ===========================================================================

==========================================
Partition setup, hold and slew after E13
==========================================

1. Misses
=========

``signoff`` 1.6d on E13 (its detailed route through the final stage, no
ECO) read these timing and electrical items in mode ``func``:

.. code-block:: text

   setup/func/SS  -0.043921 ns, u_tx_framer/busy$_SDFF_PP0_/QN to u_retry_buf/g_macro[0].u_sram/u_macro/wd_in[232];
                  67 of 10423 endpoints miss, by 1.006 ns in all
   hold/func/FF   -0.004726 ns, u_rx_buf/queue_head[0][0]$_SDFFCE_PN0P_/QN to u_rx_buf/queue_head[1][3]$_SDFFCE_PN0P_/SI;
                  27 of 10422 endpoints miss, by 0.02207 ns in all
   slew/func/SS   8 pins over; worst u_rx_buf/_5589_/B 0.491 ns (at most 0.32), u_rx_stage/low_entry[2][198]$_DFFE_PP_/SI 0.4663 ns
   slew/func/TT   4 pins over; worst u_rx_buf/_5589_/B 0.4351 ns, u_rx_buf/fab_rx_data[210]$_DFFE_PP_/D 0.4221 ns
   slew/func/FF   3 pins over; worst u_rx_buf/fab_rx_data[210]$_DFFE_PP_/D 0.4113 ns, u_rx_buf/_5589_/B 0.4093 ns

E13's ``final.odb`` was read again in OpenROAD with ``signoff``'s SS and FF
extractions and ``func.sdc``. It gave the same worst setup path to the
tenth of a picosecond (-43.92 ps), the same hold figure (-4.73 ps) and the
same slew pins. The figures in sections 2 to 4 come from such sessions and
from the stage logs, run beside the flow and not committed. The slew limit
is the Liberty one that ``signoff`` applies (320 ps).

2. Setup
========

2.1 The path
------------

``busy`` is ``upper_valid`` of ``tx_framer``, the flag of the second beat
holding register. It selects the write data (256 bits) and the CRC tree's
byte inputs (256 bits), and enables the holding register, 1,237 logic pins
in all behind 95 buffers that the fanout repair of detailed placement
built to the limit of 20. The register stands at (41.0, 67.2) um, and 16 of
the 20 loads of its first buffer lie between 103 and 128 um. The worst
path, at SS (ps):

.. code-block:: text

   u_tx_framer/busy$_SDFF_PP0_/CLK      418.5
   u_tx_framer/busy$_SDFF_PP0_/QN        84.7   503.2
   u_tx_framer/place3564/Y  BUFx10 20    40.7   544.0   40.2 fF
   u_tx_framer/place3532/A  wire         87.1   631.1   263 ps slew, 55 um north
   u_tx_framer/place3532/Y  BUFx2  18    92.7   723.8
   u_tx_framer/place3531/Y  BUFx2  18    69.1   797.0
   10 gates of the CRC tree and write data select       1207.1
   u_retry_buf/place2021/Y  BUFx3         53.1  1260.4   25.6 fF
   wd_in[232]               wire          32.6  1293.0
   required (macro clock 1298.0, setup 50.0)            1249.1   slack -43.9

Between the register's output and the first gate lie 295 ps of buffers
and wire, 87 ps of it one wire. The macro's 50 ps setup is the Liberty
value, no cell on the path is ``dont_touch``, and five of the ten gates are
RVT, which timing repair could still swap.

2.2 Cause
---------

No stage saw the path as it extracted. The stage logs of E13 give the
worst setup slack (``flow.sdc``) as follows.

.. table:: Worst setup in E13 by stage

   ================================  ==========================  ========  ========================================
   Stage                             Estimate                    WNS       Worst endpoint
   ================================  ==========================  ========  ========================================
   Detailed placement, after repair  Placement, ideal clocks     +0.1 ps   ``u_rx_buf`` queue count
   Tree, after repair                Placement                   -11.9 ps  ``u_gate_tx_in`` clock gate enable
   Global route, before repair       Global route                -81.8 ps  ``u_retry_buf`` macro 0 ``wd_in[229]``
   Global route, after repair        Global route                -39.9 ps  ``u_gate_tx_in`` clock gate enable
   Global route, end of stage        Global route                -40.0 ps
   ``signoff``                       Extraction                  -43.9 ps  ``busy`` to macro 0 ``wd_in[232]``
   ================================  ==========================  ========  ========================================

The global route's estimate of long wires depends on the route taken. A
fresh global route of E13's stage database (same placement, same layers and
adjustments) read the ``busy`` paths at -7.6 ps at worst, through another
branch of the same BUFx10 net (55 ps of wire, 168 ps of slew), and the
clock gate enable at -71.1 ps. With the stage's repair working to zero
slack, a path that the route's estimate placed at 0 to -8 ps was left, and
the detailed route took 36 ps more from it.

3. Slew
=======

Four nets carry the eight pins over the limit at SS. The table gives slew
in ps, the spread of each net's pins (half the perimeter of their box), its
routed length and the stage that made its driver.

.. table:: Nets over the slew limit in E13, SS

   ===================================  ========  ======================  ==========  ===========  ==============================
   Pin                                  Slew      Driver                  Pin spread  Routed wire  Made by
   ===================================  ========  ======================  ==========  ===========  ==============================
   ``u_rx_buf/_5589_/B``, ``_5729_/B``  491, 408  ``place2860`` BUFx2     102 um      223 um       detailed placement repair
   ``low_entry[2][198]/SI``             466       ``input4510`` BUFx2     148 um      203 um       detailed placement port buffers
   ``fab_rx_data[210]/D``               443       ``place2149`` BUFx5     143 um      202 um       detailed placement repair
   Three ``high_entry[0]/SE``           340, 342  ``hold8320`` HB4xp67    25 um       58 um        global route hold repair
   ===================================  ========  ======================  ==========  ===========  ==============================

All four nets extract at 0.19 to 0.22 fF/um, about the kit's estimate,
and at a resistance within 25% of the kit's layer values, vias included.
The first three are long wires that detailed placement made and no later
stage repaired. The detailed route ran the net of ``place2860`` over
223 um for 102 um of pin spread, twice what the global route took (22.2 fF
of wire in the fresh route above, 41.7 fF extracted).
The fourth net is a delay cell that global routing's hold repair put on
``scan_en`` after the stage's last ``repair_design``. It was in none of the
earlier databases.

4. Hold
=======

The 27 misses are scan hops, a flop's QN wired straight to the next flop's
SI, in ``u_rx_buf`` and ``u_rx_stage``. In E13's global route the hold
repair ended at -0.83 ps, the delay cell pass mended that endpoint, and the
last legalization and incremental route left the stage at -5.26 ps, which
the extraction read as -4.73 ps at FF. Hold is repaired to zero slack on an
estimate that the stage's own last route changes.

5. Changes
==========

The changes are in ``flow/scripts/global_route.tcl`` and in the hold
procedure of ``flow/scripts/repair.tcl``, for the partition alone unless
said. Run H2 tried them together. The flow keeps the slew repair after
hold repair and the report; the wire split, the setup margin and the scan
margin stay out, since H2 lost setup with them (section 6), and
``repair_hold`` is called with no scan margin.

- Ahead of the route, ``repair_design -max_wire_length 100`` on the
  placement estimate splits every wire over 100 um. On the routed estimate
  the same call legalized and rerouted after each net and had not finished
  after 15 minutes (run H1, stopped), so it runs before the route.
- Setup is repaired to 20 ps over the routed estimate
  (``-setup_margin 20``).
- ``repair_hold`` takes a margin for scan inputs, 10 ps at global routing.
  An SI pin short of it gets a delay cell sized from its slack, as other
  short endpoints do, where its setup allows. The top keeps 0.
- After hold repair, ``repair_design`` runs again with the delay cells held
  ``dont_touch``, so that a delay cell's net is buffered rather than the
  cell swapped for a faster one. This holds at both levels.
- The stage ends with a slew and capacitance report against the Liberty
  limits.

6. Results at global routing
============================

H2 ran ``flow/scripts/global_route.tcl`` with all the changes on E13's
``11_cts.odb`` at three threads (43 minutes). E13's own stage ran the
script as committed before. The figures are each stage's log, in
``flow.sdc`` with both corners loaded.

.. table:: Global routing stage, E13 and H2

   ==============================  ==================================  ==========================================
   Figure                          E13 (as committed)                  H2 (changes)
   ==============================  ==================================  ==========================================
   Long wires split                none                                226 buffers in 224 nets
   First route                     0 overflow, 44.46% used             0 overflow, 45.84% used
   Slew repair on the route        32 buffers in 23 nets               79 buffers in 43 nets
   Setup repair                    -81.8 to -39.9 ps                   -103.4 to -5.4 ps (-25.4 against the margin),
                                                                       221 buffers removed, 531 cells resized
   Hold repair                     669 endpoints from -102.4 ps,       976 endpoints from -95.0 ps,
                                   4 buffers, 1 delay cell             214 buffers, 838 delay cells
   Slew repair after hold          none                                8 buffers in 4 nets
   Setup WNS, end of stage         -39.98 ps                           -75.62 ps
   Hold WNS, end of stage          -5.26 ps                            +0.05 ps
   Slew over 0.32 ns, end          not reported                        4 pins, all clock pins of ``u_rx_stage``'s
                                                                       gated tree (334.3 ps at a leaf buffer input)
   ==============================  ==================================  ==========================================

Hold and signal slew end clean on the stage's estimate, and setup ends
35.6 ps worse than E13. Setup was 34.5 ps better than E13 after its
repair, and the hold repair, the slew repair after it and the last
incremental route took 70 ps from it. The hold repair found more to do than
in E13 (976 endpoints against 669, 214 buffers against 4) after the setup
repair's 381 Vt swaps, and the 838 delay cells and 214 buffers were
legalized among the paths that setup repair had just mended.

The stage's worst endpoint is not named in its log. Both stage databases
were routed afresh in a diagnostic session to find it, which reads them
differently from the stage's own route, as section 2.2 shows.

.. table:: Fresh global route of each stage's database

   ==================================  =======================  ====================================
   Figure                              E13                      H2
   ==================================  =======================  ====================================
   Setup WNS, SS                       -71.1 ps                 -126.9 ps
   Worst endpoint                      ``u_gate_tx_in`` enable  ``u_gate_tx_in`` enable
   ``busy`` into retry macro 0         -7.6 ps                  -76.9 ps
   Setup endpoints under 0             36                       62
   Hold WNS, FF                        -19.1 ps                 -23.6 ps
   Slew over 0.32 ns, SS               25 pins                  9 pins, ``fab_rx_data[390]`` 435.6 ps
   ==================================  =======================  ====================================

In H2's fresh route the ``busy`` path ends through two buffers in front of
the macro pin (``load_slew8011`` BUFx16f and ``wire8010`` BUFx12f, both
RVT, 32.9 and 107.9 ps), and the clock gate's enable passes ``wire8008``, a
BUFx12f that H2's stage added on ``fab_tx_valid``. Which repair added each
was not traced. The split warned that its length is below the one at which
its buffer gains:

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.

7. Not run and open
===================

- Setup is worse after H2 than after E13 at global routing, on the stage's
  estimate and on a fresh route. The wire split and the 838 delay cells of
  the scan margin are the likely causes, and no run separates them. The
  changes are committed one at a time so that each can be taken or left.
- No part of H2 was taken through detailed routing, extraction or
  ``signoff`` (about 2.5 hours for the route). Every figure in section 6 is
  a global routing estimate.
- The split, the setup margin and the scan margin were not run apart, and
  the slew repair after hold was not run without them. The top was not
  run.
- ``busy`` drives 1,237 pins from one register 40 to 60 um south of most
  of them, and no flow change moves it. A copy of ``upper_valid`` for the CRC byte
  select (and one for the write data select), kept apart in synthesis,
  would take the buffer tree off the path.
- The clock gate enable from ``fab_tx_valid`` is the stage's worst path
  in both fresh routes, and in H2's the gate's clock arrives 183 ps ahead
  of the registers' mean.
- The worst hold misses on a fresh route (-19.1 and -23.6 ps) are scan
  hops inside ``u_rx_stage``, whose gated tree reads 285 ps of clock slew
  at TT in ``signoff`` and 334 ps at its leaf buffer inputs here.
- No baseline run of the committed script was made at three threads. E13's
  stage figures come from its own log.
- ``detail_place.tcl`` and ``flow.sdc`` were not changed.
