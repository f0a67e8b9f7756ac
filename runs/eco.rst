.. ===========================================================================
.. eco.rst  Partition ECO with the routing kept, run E13a
.. ===========================================================================

=============================================
Partition ECO with the routing kept (E13a)
=============================================

The ECO stage (``flow/scripts/eco.tcl``) times the routed partition on its
own extraction, repairs slew, setup and hold, and routes the nets that the
repair changed. Up to commit b8f3767 it removed every signal wire and
routed the whole partition again. On E13 that reroute read 12,740
violations after its first iteration (E13's own detailed route: 12,664, and
2 hours 29 minutes at 14 threads in all), so a clean-checkout ``make
signoff`` could not afford it. This record gives what the detailed router
of OpenROAD 26Q2 does with wires already in the database, the stage that
follows from it, and its run on E13's routed database (E13a). E13a stopped
with a router error at the end of its first iteration, and the stage is not
yet usable on E13 (section 4). The flow keeps the skip of section 2 and,
for a repair, the reroute of every net, until that error is mended.

1. The detailed router and existing wires
=========================================

``detailed_route`` has no incremental option in this release (its help
lists none), and ``global_route`` has ``-start_incremental`` and
``-end_incremental``, which the ECO already places around its repair. The
router reads every net's wires and every net's guides from the database.
Detailed routing leaves the guides in place: E13's routed database still
holds guides for all 29,984 of its routed nets.

Four trials were run on E13's routed database with fill removed, at 3
threads (A) or 5. In each, the nets named in the table lost their wires and
every other wire was kept. E13's own first route is given for comparison.

.. table:: Trials on E13's routed database

   ======  ================================  ==============  ==========  ===================  ================================
   Trial   Wires removed                     Guides kept     Extraction  Track assignment     First iteration
                                                                         (wires, V / H)
   ======  ================================  ==============  ==========  ===================  ================================
   E13     every net (first route)           every net       none        136,728 / 102,092    3,103 at 30%, 12,664 at the end
   A       20 nets (5 cells swapped to LVT)  every net       none        136,728 / 102,092    61 at 30% after 6 min, stopped
   B       630 nets changed by the repair    those 630 only  in session  2,540 / 1,747        615,444 at 30%, stopped
   C       630 nets changed by the repair    every net       in session  136,745 / 102,083    616,504 at 30%, stopped
   E13a    630 nets changed by the repair    every net       own process 136,745 / 102,083    632 at 30%, 1,452 at 90%, then
                                                                                              DRT-1231 (section 4)
   ======  ================================  ==============  ==========  ===================  ================================

The findings are as follows:

- The router keeps the wires that it reads. With the guides of every net
  in place, A's first iteration stood at 61 violations at 30% and E13a's
  at 632, where E13's first route stood at 3,103.
- It still assigns tracks to every net that has guides, and its first
  iteration visits every routing window of the partition. That iteration
  costs about as much as a first iteration from scratch: E13a took 14.6
  minutes to 90% of it at 5 threads, with 13.8 GB of memory.
- Extraction in the same session spoils the kept wires. C and E13a differ
  only in where the extraction ran, and read 616,504 and 632 violations at
  30%. ``flow/scripts/final.tcl`` notes that extraction drops the router's
  patches, which fits: the markers that B's log printed (25) each had one
  net as source and lay on M2 and M3. The ECO had extracted in the
  session, and so had the try with the other nets' wires kept (E1, which
  left 76 nets open and crashed).
- The ECO's list of changed nets named a cell, its place and orientation,
  but not its master, so a cell sized up in place kept the old wires on its
  pins. On E13 the list now holds 630 nets, where the ECO before this
  change counted 604 after the same repair.
- ``global_route -end_incremental`` gave guides to every changed net (none
  of the 630 was without). Removing the guides of the nets kept (B) did not
  help, but B also extracted in the session, and it was not repeated
  without that.

A trial with a moved and a resized cell whose wires were kept was stopped
before routing, so what the router does with a wire that no longer reaches
its pin was not seen.

2. The ECO stage
================

The stage reads the routed database and times it with the extraction of a
separate OpenROAD process, read into each corner as SPEF. It then decides
from five figures whether there is anything to repair.

.. table:: Figures that start a repair

   ============  ==========================================  ==============
   Figure        Read as                                     Repair when
   ============  ==========================================  ==============
   Setup         ``sta::worst_slack -max``                   below 0
   Hold          ``sta::worst_slack -min``                   below 0
   Slew          ``sta::max_slew_violation_count``           above 0
   Capacitance   ``sta::max_capacitance_violation_count``    above 0
   Fanout        ``sta::max_fanout_check_slack``             below 0
   ============  ==========================================  ==============

Fanout is read as a slack, because ``sta::max_fanout_violation_count``
ends OpenROAD 26Q2 with a segmentation fault in ``CheckFanouts`` on this
partition. When no figure calls for a repair, the stage logs ``no setup,
hold, slew, capacitance or fanout miss: routed database passed on
unchanged``, copies the routed database to ``14_eco.odb`` and stops.

Otherwise it repairs as before (the same commands, the top's margins and
congestion settings). The committed stage then removes every signal wire
and routes the partition again, as before this record. The partial reroute
below was run as E13a from a trial version of the stage and is not in the
flow. Each net is recorded before and after the repair by
its pins, with each pin's cell (without its Vt suffix), place and
orientation. A new net, or one whose record changed, loses its wires.
Vt twins in the kit share one footprint and pin layout (all 212 cells of
the L, R and SL LEFs compared), so a Vt swap keeps the wires. Every other
net keeps its wires and its guides, and the router then runs with the
stage's usual 64 iterations. The stage fails unless the router ends with
zero violations, and after writing ``14_eco.odb`` it extracts that database
in a separate process and reports setup, hold and TNS again.

3. E13a: the ECO on E13
=======================

The trial version of ``flow/scripts/eco.tcl`` (partial reroute, extraction
in a separate process) ran on a copy of
E13's ``13_detail_route.odb`` at 5 threads, from 06:03 on 26 December, on
a machine shared with other jobs.

.. code-block:: text

   worst slack max -43.67
   worst slack min -4.73
   tns max -977.95
   misses: setup -43.67, hold -4.73, slew 8 pins, capacitance 0 pins, fanout slack 0.0

The repair was that of the ECO before this change, to the cell: slew
repair resized 1 cell and inserted 2 buffers in 4 nets, setup repair
resized 59 cells (10 up, 49 to another Vt) and swapped pins on 4 for an
estimated -1.24 ps, and hold repair left ``u_rx_buf/fab_rx_last`` at
-15.5 ps (7.0 ps of setup) after 2 delay cells. Legal placement moved cells
by 76.8 um in all, 1.6 um at most. 630 nets lost their wires.

The ECO before this change had run on the same database earlier, with the
same repair. Its log gives no thread count, and it ended in its second
iteration. The table compares the two routers.

.. table:: Router of E13a against the ECO before this change on E13

   ==============================  ======================  ======================
   Step                            Before (every wire      E13a (630 nets
                                   removed)                rerouted, 5 threads)
   ==============================  ======================  ======================
   Guides read                     317,004                 317,004
   Pin access, CPU time            16.9 min                19.6 min
   First iteration, at 30%         3,079                   632
   First iteration, at 90%         7,994                   1,452
   First iteration, at the end     12,740 (96 min CPU,     DRT-1231, 23.6 min
                                   8.0 min elapsed)        after the stage began
   ==============================  ======================  ======================

The router then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx_stage/high_entry\[0\]\[729\]$_DFFE_PP_/SE does not have access point

So neither the router's later iterations, the zero-violation check nor the
timing after the ECO were reached, and E13a has no setup or hold figure
after its repair. The stage's timing before the repair agrees with
``signoff``'s reading of E13 (setup -43.9 ps at SS, hold -4.7 ps at FF).

4. What is open
===============

The cause of DRT-1231 was not found. The same repair and placement passed
the router's first iteration when every wire had been removed, so the
error comes with the kept wires. The stage was run again on E13 up to the
router, to look at the pin: the flop (``SDFHx1_ASAP7_75t_L`` at 95.526,
4.860 um, R0) was neither moved nor resized, and none of its five nets
(its SE net ``net325`` with 17 pins among them) is among the 630. The
router therefore tore up a kept net in its first iteration, most likely
where it crossed a violation of a rerouted one, and found no access point
on a pin that pin access had not served. That reading is not confirmed.
Until it is mended the stage stops on E13, where the ECO before this
change would have routed the partition again in about the time of a
first route.

The skip path was run on E13 in a separate folder with setup, hold and
slew forced to pass (capacitance and fanout already pass on E13). It logged
the line of section 2 and wrote, in 2 minutes, a ``14_eco.odb`` identical
byte for byte to the routed database. It was not run on a database that
has nothing to repair, since no such database exists. Neither the final
stage nor ``signoff`` ran on any database of this record, and the top
level was not run.
