.. ===========================================================================
.. port_signoff.rst  Partition ECO and sign-off runs E1, P3, G6, R3 and E2
.. ===========================================================================

========================================
Partition ECO and sign-off, E1 and after
========================================

1. Sign-off on the routed partition R2
======================================

``signoff run signoff/d2d_port.toml`` with every check of the groups logic,
layout, decks and timing and the check gatesim, on the database and GDS of
R2 (configuration at commit bc81804, four to six cores beside other runs):

.. code-block:: text

   PASS  placement, grid, size, structure, lvs, equiv, parasitics, corners,
         macros, crossings, routing, exceptions, clocks, constrained, sdc,
         drc, rtl
   ERROR power, ir      the workload fails on the final netlist: scan_out ff,
                        expected tied low
   FAIL  gatesim        12 of 24: every run on the final netlist, same cause
   FAIL  electrical     slew over 0.32 ns: 7 pins at SS, 28 at TT, 47 at FF
   FAIL  slack          setup -29.93 ps at SS (44 endpoints), hold -2.31 ps
                        at FF (24 endpoints)

The partition scoreboard checked ``scan_out`` low, which holds in the RTL but
not in a netlist whose chains end there. The check was taken out (commit
f4fb15a, listed among the benches' weaknesses in the Albireo-D2D
Specification, section 11.1); with it gone, gatesim passed 24 of 24 and power
3 of 3 on the same netlist, and ir failed on VSS alone:

.. code-block:: text

   fail drop/VSS: 1.9393 % (at most 0.5), 13.6 mV at u_retry_buf/wire6023 (1.782, 70.2)

The worst node is a repair buffer in the 2.88 um gap between the two retry
macros. The gap's rows lie inside both macros' 1.08 um halos but for 0.72
um, so their rails get no vias to the M5 straps over the macros and hang on
33 um of M2 rail from the logic east of the macros. The buffer came there
from global placement, which left it over the lower retry macro. VDD passed,
since its rail in the gap happens to get vias; VSS's does not.

2. ECO E1
=========

``flow/scripts/eco.tcl`` on the routed database of R2, in three attempts:

- At commit bc81804 the ECO timed the design with ``extract_parasitics``
  alone, which annotates one corner: it read +68.1 ps setup and -58.9 ps
  hold, against -29.9 and -3.6 with the extraction read into each corner.
  It was stopped, and now writes the extraction and reads it back per
  corner.
- Its setup repair then stopped with RSZ-0074 (no global route for a new
  buffer's net). Setup is now repaired by sizing, Vt swap and pin swap alone
  (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``).
- Detailed routing with the untouched nets' wires kept re-routed every net
  from its guide, left 76 nets open (``checkConnectivity break``) and ended
  in a segmentation fault 13 minutes in. Every signal wire is now removed
  and the whole partition routed again from the incremental global route.

The run that completed (E1, commit 0d06829, eight threads) repaired 9 slew
violations with 7 buffers, resized 15 cells and swapped pins on 8 for setup
(-29.9 to -4.5 ps estimated), inserted 32 hold buffers, and changed 218 nets.
Detailed routing took 78 minutes (11,111, 2,260, 1,582, 94, 19, 13, 13, 3,
3, 2, 0 violations) and placed 42,346 fill cells. ``flow/scripts/final.tcl``
and the GDS recipe of the Makefile, run by hand on it because the Makefile
saw later flow edits, gave:

.. code-block:: text

   worst slack max -30.87
   worst slack min -1.26
   tns max -226.36

The routing from scratch undid most of the estimated gain: the 12 remaining
misses are other paths, led by ``fab_tx_vc[1]`` into
``u_tx_ingress/shared_count[7]``.

3. Full sign-off on E1
======================

``signoff run signoff/d2d_port.toml`` (every check, configuration at commit
9876a44, four cores; run outside the project folder, so lock was not
compared there), on the database and GDS of E1:

.. code-block:: text

   PASS  placement, grid, size, structure, design, equiv, lvs, power, macros,
         crossings, routing, parasitics, corners, bench, coverage, exceptions,
         clocks, constrained, sdc, gatesim, drc, mutants, rtl, goals
   FAIL  electrical   slew over 0.32 ns: 1 pin at SS and TT, 16 at FF, worst
                      u_rx_buf/fab_rx_data[213]$_DFFE_PP_/D 0.3603 ns at SS
   FAIL  slack        setup -28.08 ps at SS (12 endpoints, -193.4 ps in all),
                      hold -1.26 ps at FF (13 endpoints, -5.7 ps in all)
   FAIL  ir           drop/VSS 1.9667 % (at most 0.5), 13.8 mV at
                      u_retry_buf/wire6023
   ERROR record       runs/signoff.csv has no row for d2d_port
   figures: cell_area_um2=3933.3 wire_length_um=3.2107e+05 power_mw=78.799
            setup_slack_ns=-0.02808 hold_slack_ns=-0.001256

The same run from the project folder with ``--record`` (configuration at
commit 824cef0, six cores) passed lock as well, 25 checks in all, failed
the same three with the same figures, and wrote the 16 figures of
``runs/signoff.csv``. Its verdict was FAIL, since ``signoff/pending`` did not
exist when it started; the three misses are listed there now.

DRC ran on 36 of the die's 176 windows, as the check draws them, and left
19,173 markers in 11 rules that the kit's own blocks break too. The rtl check
rests 128 of 16,218 compare points (retry macro write data) on 20,000 random
cycles instead of a proof. Both mutants that survive are those listed in the
specification.

4. Rebuild P3, G6, R3 and E2
============================

The fixes of sections 1 and 2 change the partition from its macros on:
rows keep 1.44 um from macros above and below, which removes the gap's rows
(a hard blockage over the gap at commit 8aa47c5 left the rows' end caps and
taps inside it, DPL-0033); legalization is no longer bounded at the default
27 um (its bounds, 1,000 by 200, are in microns, not sites as the commit
084ec84 took them), since the buffer that global placement leaves over a
retry macro found no room within 27 um once the gap was closed (DPL-0036);
and flops, latches and
clock gates stay LVT from detailed placement on (2 flops swapped back at
placement). The rebuild ran from the synthesized netlist of P2 at commit
df83265, eight threads, in a folder of its own.

At global routing (G6) it has no overflow, -44.76 ps setup (33 endpoints,
led again by the enable of the clock gate ``u_tx_ingress/_1980_``) and
-4.29 ps hold, 12 ps worse in setup than G5.

Detailed routing (R3) took 69 minutes (10,773, 2,132, 1,744, 100, 10, 10, 0
violations); extracted, it read -51.56 ps setup (TNS -2,380 ps) and -4.73 ps
hold. Its ECO (E2, same commit) repaired 6 slew violations with 5 buffers,
resized 10 cells and swapped pins on 8 for setup (-10.2 ps estimated),
inserted 54 hold buffers, changed 1,018 nets, routed again in 67 minutes to
0 violations and placed 41,737 fill cells. ``make build/d2d_port/final.gds``
in the rebuild's folder then gave:

.. code-block:: text

   worst slack max -30.78
   worst slack min -0.63
   tns max -334.32

``signoff run signoff/d2d_port.toml`` (every check, configuration at commit
5f5c683, six cores, outside the project folder so lock was not compared) on
the database and GDS of E2:

.. code-block:: text

   PASS  placement, grid, size, structure, design, equiv, parasitics, corners,
         crossings, lvs, macros, routing, exceptions, clocks, constrained,
         sdc, coverage, bench, power, gatesim, drc, mutants, rtl, goals,
         record
   open  slack        setup -24.00 ps at SS (22 endpoints, fab_tx_vc[1] to
                      u_tx_ingress/flit_seq[7]), hold -0.63 ps at FF
                      (11 endpoints)
   open  electrical   slew: 3 pins at SS, 2 at TT and FF; worst
                      u_rx_buf/fab_rx_data[194]$_DFFE_PP_/D 0.4514 ns at SS
   FAIL  ir           the VDD and VSS drops pass; the pending row for the
                      VSS drop of E1 had nothing left to fail under it

The rows between the retry macros are gone (the picture in README shows the
hatched gap), and with them the drop. The IR row has been removed from
``signoff/pending``; with it gone the misses are all pending, which makes
the partition OPEN. Its figures lie within 2% of those that E1 recorded
(record passes).

The E2 figures of ``runs/signoff.csv`` come from ``signoff run
signoff/d2d_port.toml --only slack,placement,routing,power,ir,electrical
--record`` in the project folder on E2's files (commit 5f5c683 with the IR
row still pending, four cores): placement, power and routing passed, slack
and electrical were open as above, and ir failed only on the stale row.

The project's scan shift simulation on E2's routed netlist
(``python3 flow/scripts/scan_sim.py d2d_port --stage final``, commit 8361f63)
shifted a pattern through each of the 8 chains (576 or 577 flops each, 4,612
in all) and out unchanged, in 176 seconds.

A full ``signoff run signoff/d2d_port.toml -j 5`` on E2's files at commit
edbb14a (same partition files and pending list as above) ended:

.. code-block:: text

   SIGNOFF OPEN d2d_port (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

It took 27 minutes. ``ir`` now passes with no pending row, and the two open
checks give the figures above.

E3: E2 with every clock cell in LVT
-----------------------------------

``make figures`` on E2 failed because 115 of the partition's 678 cells on
clock nets were RVT or SLVT: the tree builder's dummy loads (``clkload*``,
inverters that only load a clock net), which it takes from the whole
library. The final stage (``flow/scripts/final.tcl``, commit b161dd5) now
swaps every cell that drives a clock net for its LVT twin, which has the
same footprint and pins, so no wire moves. E3 is E2's ECO database through
that final stage, its views and its GDS. Stages 11 to 14 were not run
again: the script changes since E2 (the top's trunk roots, the top's
allowed congestion, the antenna step that found nothing in G6) do not act on
the partition.

The final stage's log: ``clock cells swapped to LVT: 115``; the flow's own
extraction then read -30.3 ps setup, -0.58 ps hold and -324.9 ps TNS.

``signoff run signoff/d2d_port.toml -j 4 --record`` on E3's files (commit
b161dd5, 28 minutes):

.. code-block:: text

   SIGNOFF OPEN d2d_port (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

   fail setup/func/SS: -0.024144 ns (at least 0), fab_tx_vc[1] to
        u_tx_ingress/flit_seq[7]$_SDFFE_PP0P_/D; 23 of 10399 endpoints miss
   fail hold/func/FF: -0.000576 ns (at least 0),
        u_rx_stage/low_entry[0][180]$_DFFE_PP_/QN to
        u_rx_stage/low_entry[1][180]$_DFFE_PP_/SI; 10 of 10398 endpoints miss
   fail slew/func/SS: 3 pins over; worst u_rx_buf/fab_rx_data[194]$_DFFE_PP_/D
        0.4514 ns (at most 0.32)

Slack and slew are E2's within 0.2 ps; coverage, mutants, clocks, lvs, drc,
equivalence and the RTL match pass as they did. ``record`` is not
applicable here because the run itself wrote the figures.

E4: the partition of the clean-checkout ``make signoff``
--------------------------------------------------------

``make -k -j3 signoff THREADS=14`` ran on a fresh clone of commit dcb31fb
with an empty build folder (25 December, from 11:20). The partition took
2 hours 19 minutes from synthesis to its views: floorplan to detailed
placement 9 minutes, tree 4, global routing 9, detailed routing 52 (0
violations), ECO 62 (162 nets changed, every net routed again; three
violations held from the 17th to the 41st iteration and the last was gone
by the 64th), final stage, GDS and the four views 3. Its ``signoff`` run
went beside the top's layout at ``-j 2`` and took 38 minutes:

.. code-block:: text

   SIGNOFF FAIL d2d_port (not signed off): 25 passed; failed: clocks; open:
   slack, electrical; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults

   fail setup/func/SS: -0.012201 ns (at least 0), fab_tx_vc[1] to
        u_tx_ingress/flit_seq[7]$_SDFFE_PP0P_/D; 5 of 10399 endpoints miss
   fail hold/func/FF: -0.002102 ns (at least 0),
        u_rx_ingress.beat_data[234]$_DFF_P_/QN to
        u_rx_stage/high_entry[0][234]$_DFFE_PP_/D; 25 of 10398 endpoints miss
   fail slew/func/TT: 60.016 ps (at most 60),
        u_link_ctrl/advertised_shared[7]$_SDFFE_PP0P_/CLK; 1 of 4612 pins over
   fail slew/func/SS: 67 pins over; worst u_retry_buf/_771_/B2 0.3564 ns
        (at most 0.32)

``lock`` is not applicable because the clone stood outside the project's
folder, where the locked limits are not found; ``signoff run --only lock``
passes at both levels in the project's checkout, whose limits files are
those of dcb31fb. The run was not recorded
(``--record``), so ``runs/signoff.csv`` keeps E3's figures.

Against E3 (eight threads), setup improved from -24.1 to -12.2 ps (5
endpoints instead of 23, the same fabric input path), hold went from -0.6
to -2.1 ps, and the clock slew limit failed by 0.016 ps at one register of
``clknet_leaf_12_clk_ctrl_regs`` (21 sinks). The 67 slew misses are the
loads of one net: a BUFx10 from placement repair drives 132 select inputs
of AO22 cells in ``u_retry_buf`` (``u_retry_buf/net2633``, 58 to 84 fF);
no stage sets a fanout limit, and the ECO stage only sizes cells. Utilization
is 54.8%, cell area 3,954 um2, IR 0.49% (limit 0.5%), power 78.8 mW.
