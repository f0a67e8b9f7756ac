.. ===========================================================================
.. port_placement.rst  Partition placement runs P0 to P2
.. ===========================================================================

==============================
Partition placement P0 to P2
==============================

1. P0: first placement of the full RTL
======================================

The first placement of the whole partition at full size missed the link
clock by 200 ps at SS, with 13.2 ns of total negative slack over about 120
endpoints. Hold with ideal clocks was -0.2 ps. The build folder of this run
was lost, so only these figures, taken from its timing report, remain.

The worst paths ran through the transmit framer's CRC, which was written as a
byte-serial XOR chain and took about 1.45 ns before sizing. The framer's CRC
was rewritten as parity masks, one XOR tree per check bit over the data bits
that reach it, so that each tree is about 0.5 ns deep (commit c029238).

2. P1: placement with STAGE_DEPTH 7
===================================

The first synthesis gave 19,771 cells at ``STAGE_DEPTH`` 6 and 21,057 at 7.
The depth was set to 7, the value in the accepted range of 4 to 7 nearest the
planned 23,000 cells, and the placed partition holds 23,003 standard cells.

.. table:: P1 figures

   ==================================  ===========================
   Figure                              P1 (commit 3438abc)
   ==================================  ===========================
   Synthesized cells                   21,057
   Placed cells (no taps)              23,003
   Utilization (cells, taps, macros)   0.524
   Scan flops, chains                  4,612 in 8 chains
   WNS, TNS at SS in ``func``          +6.6 ps, 0
   Hold, ideal clocks                  -0.3 ps (14 endpoints)
   SLVT share                          21.0%
   ==================================  ===========================

The repair log shows where the time went. Before timing repair the worst
endpoint was a scan enable pin, since ``scan_en`` reaches all 4,612 flops and
the flow constraints time it in one link cycle:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1330.078 |
       1300* |      47 |      53 |       17 |     25 |     0 |    -0.1% |  -28.888 |
       final |      47 |     250 |       17 |     25 |     0 |    -0.1% |    1.659 |

The worst paths left in mode ``func`` end at the credit counters of
``tx_ingress`` (``shared_count``, 6.6 ps) and at the framer's sequence
register (32 ps). The partition meets the placement target of -47 ps.

The early sign-off run on this database (``signoff run --early``) passed
lock, placement (taps), exceptions, constrained and sdc, with 22,476 timed
endpoints and the configuration words timed by ``set_max_delay`` alone.

3. P2: gaps in the west receive buffer column
=============================================

P2 placed the partition with the west receive buffer column's banks 4.32 um
apart (Albireo-D2D Specification, section 7.3), which global routing needed
(run G3). Nothing else changed.

.. table:: P1 and P2 figures

   ==================================  ============  ============
   Figure                              P1            P2
   ==================================  ============  ============
   Placed cells (no taps)              23,003        22,995
   Cell area (um2)                     3,564         3,570
   Utilization                         0.524         0.524
   WNS, TNS at SS in ``func``          +6.6 ps, 0    +9.2 ps, 0
   Hold, ideal clocks                  -0.3 ps       -0.3 ps
   SLVT share                          21.0%         20.8%
   ==================================  ============  ============
