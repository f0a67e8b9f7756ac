.. ===========================================================================
.. port_grid.rst  Partition grid at row ends beside macros
.. ===========================================================================

========================================
Partition grid at row ends beside macros
========================================

1. Cause
========

``signoff`` ir on run E13 failed on both rails of the partition:

.. code-block:: text

   fail drop/VDD: 0.54186 % (at most 0.5), 3.79 mV at clkbuf_leaf_5_clk_rx (89.478, 53.19)
   fail drop/VSS: 0.505 % (at most 0.5), 3.54 mV at clkbuf_leaf_3_clk_rx (96.876, 97.2)

The average drop was 0.08 mV, and the worst points were single cells. Two
BUFx12f leaf buffers of the receive clock (49.4 and 57.7 uW in the workload)
and a delay buffer of 45.1 uW stood at the ends of row segments in the
receive buffer channel, whose rows run from x 88.884 to 97.47 um between the
west column (to 87.76 um) and the east column (from 98.56 um). Each M2 rail
meets every M5 strap of its net through one stack of V2 to V4 vias, and the
2.7 um pattern puts straps over the macros and their halos too, where no
rail lies under them. The last stacks on a channel row therefore stood 1.6
(VSS) and 1.8 um (VDD) in from its west end and 1.6 and 1.4 um from its east
end, and a cell at an end drew its current from one side only.

With the sign-off resistances of ``ir/VDD.tcl`` (V2 and V3 17.2 ohm, V4
11.8 ohm, M1 1.268 and M2 0.832 ohm per square), a stack is about 46 ohm
and the M1 and M2 rails together about 28 ohm/um. The two nearest stacks
on one side then give about 52 ohm for ``clkbuf_leaf_5_clk_rx`` (70.5 uA,
3.7 mV estimated, 3.79 mV solved), against about 27 ohm for a cell midway
between two stacks.

The row ends beside macros were these, with the worst standard cell within
1.5 um of each end in E13:

.. table:: Row ends beside macros, E13

   =========================  ========  ====================  ==============
   Row end                    x (um)    First stack in from   Worst cell
                                        the end, VDD / VSS    VDD / VSS
                                        (um)                  (mV)
   =========================  ========  ====================  ==============
   East of the retry stack    35.424    1.25 / 1.06           1.09 / 0.89
   West of the west column    78.300    1.13 / 1.32           1.24 / 1.37
   East of the west column    88.884    1.79 / 1.60           3.79 / 3.37
   West of the east column    97.470    1.40 / 1.59           3.04 / 3.54
   =========================  ========  ====================  ==============

The other two ends are as weak but held no busy cell in E13.

2. Fix
======

``flow/d2d_port/pdn.tcl`` reads the rows that the tap stage cut and gives
each row end inside the core a VSS and VDD pair of its own, 0.12 um wide
and 0.072 um apart like the pattern's, one site (0.054 um) inside the end
and with its edges on the 24 nm grid of the pattern's straps. A pair of the
pattern that already stands within 0.6 um of that place makes the new one
unnecessary, and none does in this floorplan. The four pairs run the full
height like the pattern's and are supply pins as well (44 a net in place of
40), so the top's M6 straps put a via array on each and the top's grid is
unchanged. The rows and taps are unchanged.

.. table:: Row end pairs

   =========================  ================  ================
   Row end                    VSS strap (um)    VDD strap (um)
   =========================  ================  ================
   East of the retry stack    35.472 - 35.592   35.664 - 35.784
   West of the west column    77.928 - 78.048   78.120 - 78.240
   East of the west column    88.944 - 89.064   89.136 - 89.256
   West of the east column    97.104 - 97.224   97.296 - 97.416
   =========================  ================  ================

On E13's tap stage the pdn stage adds 1,152 VDD and 1,156 VSS via stacks,
and ``check_power_grid`` passes on both nets. Its log has the same 72
PDN-0110 warnings as E13's (M4 to M5 vias not placed on the east column's
VDD pins under the strap at 106.812 um).

3. Track cost
=============

The cost was counted on the stage's tracks, taking a track as blocked when
a wire on it would come within minimum spacing of a strap (M5) or of the
stacks' M3 pads under it (M3).

.. table:: Tracks blocked by the straps

   =====  ======  ============  ============  ========  ===============
   Layer  Tracks  Blocked, E13  Blocked now   Channel   Channel blocked,
                                              tracks    E13 / now
   =====  ======  ============  ============  ========  ===============
   M5     2,250   310           336           225       30 / 42
   M3     3,000   320           352           300       32 / 48
   =====  ======  ============  ============  ========  ===============

The pairs cost 1.2% of M5 and 1.1% of M3. In the receive buffer channel
(87.76 to 98.56 um) the free M3 and M5 tracks fall from 463 to 435, against
the 363 that its 272 wires need at the global router's 75%. Every new pair
also lies in a pin band on both edges, where a pin under a strap has to
step aside on M4, and the pair east of the retry stack stands 1.1 um from
the retry macros' pin edge.

4. Result
=========

The fix was evaluated on E13's placement (E13g). E13's ``final.odb`` had its
VDD and VSS wires and pins removed and the grid rebuilt by
``flow/d2d_port/pdn.tcl``, with the signal wires left in place, which the ir
item does not read. Rebuilt the same way with the previous ``pdn.tcl``, the
database has exactly E13's 66,243 supply wires and vias, so the rebuild
changes nothing but the grid. ``signoff run signoff/d2d_port.toml --only ir``
with E13's files and the rebuilt database then read (7 minutes):

.. code-block:: text

   drop/VDD pass 0.38571 % (at most 0.5), 2.7 mV at u_rx_buf/g_macro[7].u_ram/u_macro (102.74, 43.104)
   drop/VSS pass 0.36457 % (at most 0.5), 2.55 mV at u_rx_buf/g_macro[7].u_ram/u_macro (102.74, 43.104)
   note: static, with ideal supplies: VDD over its 44 pin shapes on M5; VSS over its 44 pin shapes on M5

Both runs read 79.7 mW. The table below gives the drops of both runs.

.. table:: Drop before and after, mV

   ================================  =========  =========  =========  =========
   Point                             VDD E13    VDD E13g   VSS E13    VSS E13g
   ================================  =========  =========  =========  =========
   Worst, % of 0.7 V                 0.54186    0.38571    0.505      0.36457
   ``clkbuf_leaf_5_clk_rx``          3.79       1.31       3.37       1.42
   ``clkbuf_leaf_3_clk_rx``          3.04       1.44       3.54       1.40
   ``u_rx_buf/delaybuf_9_clk_link``  2.99       1.29       2.69       1.34
   Worst standard cell               3.79       1.44       3.54       1.42
   Receive buffer macros             2.70       2.70       2.55       2.55
   Cells over 2.5 mV                 16         0          14         0
   ================================  =========  =========  =========  =========

The receive buffer macros now bind. Each draws 5.59 mW in the workload, and
their drop at the M4 supply pins did not move.

5. Layout check
===============

The router's checker (``drt::check_drc``) cannot judge the grid, as it left
a planted VSS bar 12 nm from a new VDD strap unreported. The kit's KLayout
deck (``platforms/asap7/drc/asap7.lydrc``) was run instead on E13g and on
E13 without their signal wires, streamed as ``make`` streams ``final.gds``,
in four windows of 4.3 um by the full height around the new pairs. The
planted bar gave two M5.S.1 markers.

In each window the deck gave E13 and E13g the same number of markers in
every rule (3,502 to 7,431 a window, from the kit's cells and the windows'
edges), and none of E13g's lies within 0.1 um of a new pair. The deck's
off-grid rules (M5.AUX.1 among them) are off by default and were not run.

6. Not run
==========

No layout run has used this grid. E13's placement, clock tree and route
were made on the old grid, so the new straps' effect on detailed routing
(E13 ended with 2 violations at a retry macro pin), timing and the
sign-off's drc is not known. The drop was solved at E13's workload power
on E13's placement, and a new placement moves the busy cells. The top was not rebuilt with the partition's
new abstract. The pending row ``d2d_port:ir`` now makes the ir check fail
with nothing under it (``remove the row``) and should go once a layout run
with this grid passes ir.
