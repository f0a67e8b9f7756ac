.. ===========================================================================
.. README.rst  Table of implementation runs
.. ===========================================================================

==================
Albireo-D2D Runs
==================

Each row is one run of the layout flow, with the commit that it ran from. Slack
is at the slow corner in mode ``func`` with 5% OCV, the 45% late macro derate
and the clock uncertainty, read by ``flow/scripts/report_timing.tcl`` with
placement parasitics and ideal clocks unless the stage says otherwise. Hold at
placement is read with ideal clocks and says little. Cells count standard
cells without taps and fill. The records that explain each run follow the
table.

.. table:: Runs

   =====  ===========  ========  =============  ========  ==========  ========  ========  ========  ========  =========
   Run    Level        Commit    Stage reached  WNS link  WNS fabric  TNS       Hold      Overflow  Cells     Cell area
                                                (ps)      (ps)        (ps)      (ps)                          (um2)
   =====  ===========  ========  =============  ========  ==========  ========  ========  ========  ========  =========
   P0     d2d_port     8504e0e+  detail place   -200                  -13,200   -0.2      n/a       n/k       n/k
   P1     d2d_port     3438abc   detail place   +6.6                  0         -0.3      n/a       23,003    3,564
   P2     d2d_port     bc27122   detail place   +9.2                  0         -0.3      n/a       22,995    3,570
   C1     d2d_port     6683e98   clock tree     stopped                                   n/a
   C2     d2d_port     6e556b6   clock tree     -28.2                           -0.1      n/a
   C3     d2d_port     6e556b6+  clock tree     n/m                                       n/a
   G1     d2d_port     6e556b6   global route   failed                                    4,984
   G2     d2d_port     fe6c122+  global route   failed                                    854
   G3     d2d_port     bc27122   global route   n/a                                       0
   C4     d2d_port     604164c   clock tree     -37.5                           0         n/a
   G4     d2d_port     604164c   global route   -130.0                          +4.9      0
   G5     d2d_port     b1c6ab2   global route   -32.3                 -93.9     -0.9      0
   R1     d2d_port     c8564ea   detail route   failed                                    0         n/m
   R2     d2d_port     0de3153   detail route   -29.9                 -547.4    -3.6      0         n/m
   E1     d2d_port     0d06829   ECO            -28.1                 -193.4    -1.3      0         n/m
   P3     d2d_port     df83265   detail place   n/m                                       n/a
   G6     d2d_port     df83265   global route   -44.8                 -602.3    -4.3      0
   R3     d2d_port     df83265   detail route   -51.6                 -2,380    -4.7      0         n/m
   E2     d2d_port     df83265   ECO            -30.8                 -334.3    -0.6      0         n/m
   E3     d2d_port     b161dd5   final          -24.1                 -182.7    -0.6      0         n/m
   E4     d2d_port     dcb31fb   final          -12.2                 -31.4     -2.1      0         19,659    3,954
   G7     d2d_port     dcb31fb+  global route   +2.9                            -1.6      0
   T1     albireo_d2d  3438abc   detail place   failed                                    n/a
   T2     albireo_d2d  6683e98   detail place   +47.6     -131.1      -1,749    +15.3     n/a       21,307    2,672
   T3     albireo_d2d  6683e98+  detail place   +45.3     -94.8       -569      +8.0      n/a
   T4     albireo_d2d  6683e98+  detail place   +47.5     -210.1      -780      +14.4     n/a
   T5     albireo_d2d  ac64794   detail place   +47.4     -52.3       -210      +13.5     n/a
   T6     albireo_d2d  6e556b6+  detail place   failed                                    n/a
   T7     albireo_d2d  6e556b6+  detail place   +45.0     -157.4      -908      +11.1     n/a
   T8     albireo_d2d  6e556b6+  detail place   +45.0     -157.4      -908      +11.1     n/a
   T9     albireo_d2d  a5d5f31   detail place   +12.5     -51.2       -388      +16.5     n/a       22,147    2,991
   T10    albireo_d2d  bc27122   detail place   +7.5      -56.6       -447      +16.1     n/a       22,141    2,988
   T11    albireo_d2d  604164c   detail place   n/m       n/m                                 n/a
   T12    albireo_d2d  8aa47c5   clock tree     -434.6                          -16.7     n/a
   T13    albireo_d2d  e46b05b   clock tree     -139.0                          -50.1     n/a
   T14    albireo_d2d  9876a44   global route   -115.3                          -63.7     448,849
   T15    albireo_d2d  2378fce   global route   -87.8                           -97.0     693,966
   T16    albireo_d2d  30eaadb   clock tree     n/m                                       190,388
   T17    albireo_d2d  f4633e3   final          -66.7     -33.6       -857.4    -14.0     2,789     21,551    n/m
   T20    albireo_d2d  b161dd5   final          -77.1     n/m         -1,423    -6.0      2,538     21,653    2,848
   T21    albireo_d2d  dcb31fb   final          -60.2     n/m         -1,181    -8.3      2,351     21,637    2,847
   T22a   albireo_d2d  daf83b9+  global route   -64.4     n/m         n/m       +0.2      189
   T22b   albireo_d2d  daf83b9+  global route   -71.7     n/m         n/m       +0.1      189
   T22c   albireo_d2d  1ee36dc   global route   n/m       n/m         n/m       n/m       18,799
   T22d   albireo_d2d  1ee36dc+  global route   n/m       n/m         n/m       n/m       1,271
   E5     d2d_port     3b0e085   global route   -9.7                  -276.7    -1.1      0
   E6     d2d_port     821c8bc   detail route   -22.2                 -178.2    -18.9     n/m       n/m
   E7     d2d_port     3864af7+  detail route   +0.1                  0         -4.4      n/m       n/m
   T23    albireo_d2d  768fb8c   ECO            -58.1     n/m         -932.2    -16.1     190       n/m
   T23b   albireo_d2d  6277532   final          -44.0     n/m         n/m       -7.1      190       n/m
   T23c   albireo_d2d  2a953b0   global route   -74.3     n/m         n/m       +0.2      190
   T23d   albireo_d2d  2a953b0+  global route   -74.8     n/m         n/m       +0.2      190
   b1     albireo_d2d  2a953b0+  global route   n/m       n/m         n/m       n/m       28,906
   e1     albireo_d2d  2a953b0+  global route   n/m       n/m         n/m       n/m       190
   e2     albireo_d2d  2a953b0+  global route   n/m       n/m         n/m       n/m       5
   E9     d2d_port     26a707a   global route   -115.0                n/m       -32.6     0
   E10    d2d_port     ab237ac   global route   -120.6                n/m       -0.4      0
   E11    d2d_port     36e23bf   final          -131.6                -4,429    -5.1      0
   E12    d2d_port     241305e+  global route   -85.5                 n/m       -0.5      0
   E13    d2d_port     5ac7c42   final          -43.9                 -1,006    -4.7      0
   T24    albireo_d2d  476c02b   detail route   -74.3     n/m         n/m       +0.2      5
   H2     d2d_port     b8f3767+  global route   -75.6                 n/m       +0.05     0
   E13a   d2d_port     b8f3767+  ECO            stopped                                   0
   E14    d2d_port     fd4cba0   final          -102.0                -4,716    -4.4      0         20,674    4,153
   E15    d2d_port     fd4cba0   ECO            stopped                                   0
   T25    albireo_d2d  b8f3767   final          -39.8     n/m         -2,957    -9.0      3         n/m
   E16    d2d_port     621660e   final          -145.0                -165.3    -4.0      0         19,947    4,078
   T26    albireo_d2d  ad8084e   global route   stopped                                   327
   T27    albireo_d2d  6eb6fa2   global route   stopped                                   301
   E16b   d2d_port     6ae15c1   final          -20.6                 -29.7     +0.07     0         19,947    4,108
   T28    albireo_d2d  6ae15c1   final          -30.7     -27.1       -2,462    -1.2      777
   E16c   d2d_port     77ae076   final          -8.8                  -25.8     -1.3      0         19,947    4,112
   E16d   d2d_port     ac5b867   final          -8.7                  -33.2     +0.7      0         19,947    4,115
   E16e   d2d_port     9c3d330   final          +17.7                 0         +0.1      0         19,947    4,119
   E16f   d2d_port     302143a   final          +16.6                 0         +2.2      0         19,947    4,123
   T30    albireo_d2d  d1b7fae   final          -9.6      -6.7        -33.7     -5.5      415
   T30e   albireo_d2d  9c3d330   final          met       -3.7        -4.5      +2.9      415
   E16g   d2d_port     dd26066   final          +11.5                 0         +4.4      0         19,947    4,126
   T30f   albireo_d2d  201f38a   final          +13.0     met         0         +7.3      415
   E17    d2d_port     55d8786   ECO            +14.9                           +1.1      0
   E17b   d2d_port     55d8786+  ECO            stopped                                   0
   E18    d2d_port     4831345   final          +10.6                 0         -4.0      0         19,947    4,151
   T31    albireo_d2d  4831345   global route   failed                                    389
   E18b   d2d_port     23f6b27   final          +10.4                 0         +4.6      0         19,947    4,153
   T31b   albireo_d2d  933eb2c   global route   -39.0     n/m         n/m       0.0       389
   E19    d2d_port     4ec7ac8   final          +8.9                  0         +1.6      0         19,947    4,119
   T32    albireo_d2d  4ec7ac8   final          +2.6      met         0         -4.9
   E19a   d2d_port     4ec7ac8+  ECO reroute    stopped
   E19b   d2d_port     4ec7ac8+  ECO reroute    n/m
   E20    d2d_port     4a80322   final          n/m                             -0.001    0
   T33    albireo_d2d  4a80322   global route   lost
   E20k   d2d_port     f2818d6+  ECO reroute    stopped
   E21    d2d_port     ffd4223   final          -11.8                 -38.6     -0.7      0         21,481    4,163
   T34    albireo_d2d  ffd4223   placement      stopped
   E21a   d2d_port     ffd4223+  ECO reroute    stopped
   E21b   d2d_port     631a1b7   global route   -12.5
   E22    d2d_port     631a1b7   ECO            +2.4                            -5.6
   T35    albireo_d2d  631a1b7   lost
   E23    d2d_port     76f9e81   final          +6.6                  0         +1.9      0         20,092    4,127
   T36    albireo_d2d  76f9e81   final          -2.8      met         -5.6      +0.8      214
   E24    d2d_port     da4434e   final          met                   0         -2.4      0
   E24b   d2d_port     372ed1e   final          +14.3                 0         +6.4      0         20,067    4,187
   T37    albireo_d2d  372ed1e   final          +4.9      met         0         +3.2      8
   T38a   albireo_d2d  441f206   tree trial
   T38    albireo_d2d  441f206   draft stopped                                             380
   E25    d2d_port     405e5ea   final          +2.0                  0         +5.2      0         20,067    4,174
   T39    albireo_d2d  711a10c   lost in ECO                                               19
   E26    d2d_port     55f4a1c   final          +2.0                  0         +5.2      0         20,067    4,174
   T40    albireo_d2d  55f4a1c   lost in ECO                                               19
   E27    d2d_port     c340cd9   final          +2.0                  0         +5.2      0         20,067    4,174
   T41    albireo_d2d  c340cd9   lost in ECO
   E28    d2d_port     caf8dfc   views
   T42    albireo_d2d  caf8dfc   ECO stopped                                               19
   =====  ===========  ========  =============  ========  ==========  ========  ========  ========  ========  =========

E1, E3 and E4 are signoff's own timing of the extracted database (SS setup, FF hold,
TNS as signoff's sum of misses; E4's cells and area are signoff's logic cells
and cell area); G7 is the flow's estimate after global routing in ``flow.sdc``; R3 and E2 are the flow's own extraction. T12 to T15 give the slack after the tree
stage's repair, with placement parasitics and both links' and the fabric's
endpoints in one figure; T14's to T16's overflow is from a diagnostic
global route with two extra iterations (T16's of its detailed placement).
T17's, T20's and T21's setup WNS and hold are signoff's (SS setup, FF hold, T20's
and T21's TNS signoff's sum of misses, T21's cells signoff's placed cells), T17's fabric WNS
is the placement estimate after global routing, its TNS the flow's own
extraction, and its overflow that of the first global route.

T22a to T22d and E5 give the flow's estimate after global routing in
``flow.sdc`` (T22's setup with E4's partition views, whose fabric arcs still
miss), and the overflow of the first global route; E5's is the flow's figure
after its timing repair, before a route that did not converge; E6's and E7's
are the flow's after global routing, both stopped in detailed routing. T23's
figures are the flow's own extraction of its detailed route, T23b's setup and
hold ``signoff``'s (SS setup, FF hold) on that route without the ECO.

E9, E10, E12 and T24 give the flow's estimate after the global routing
stage (after its last incremental route) and the overflow of the first
global route; T24 was stopped in detailed routing. E11's and E13's setup,
TNS and hold are ``signoff``'s (SS setup, FF hold) on their detailed routes
taken through the final stage without the ECO (``runs/closure.rst``,
section 8), as are E14's, with its cells and cell area (section 9). E14
ran from E13's synthesis, since the RTL is unchanged between them. E15 is
E14's ECO, stopped in its reroute to give the machine to T25. T25's setup,
TNS and hold are ``signoff``'s (SS setup, FF hold) on its detailed route
capped at 6 iterations (74 router violations) through the final stage
without the ECO, and its overflow that of the first global route. E16 runs
the partition from synthesis with the copies of ``upper_valid`` (commit
621660e); its setup, TNS, hold, cells and cell area are ``signoff``'s (SS
setup, FF hold, signoff's logic cells) after the detailed route and the
ECO of that commit. E16b is E16's detailed route with the ECO of commit
6ae15c1, and E16c E16b's routed database with the ECO of commit 77ae076,
both read the same way. T26 to T28 take the top from T26's placement
(commit ad8084e, E14's views) with the link register padding and the
constraint reading of ``runs/closure.rst``, section 10, each under the
commit named; their overflow is that of the first global route. T28's
setup, fabric WNS, TNS and hold are ``signoff``'s (SS setup, FF hold) on
its detailed route (no violation) through the final stage without the ECO,
with E16c's views in place of E14's; its global routing stage's own
estimate had read -56.5 ps and +0.10 ps.

E16d, E16e and E16f are the ECOs of commits ac5b867, 9c3d330 and 302143a
on the routed database before each (E16c's, E16d's, E16e's), read as E16c
(``runs/closure.rst``, section 11). T30 takes T26's placement from the tree
stage with E16c's views and the endpoint hold cells of commit d1b7fae; its
setup (an AHB output), fabric WNS, TNS and hold (FF; -7.4 ps at SS) are
``signoff``'s on its detailed route (no violation) through the final stage
without the ECO, with E16e's views. T30e is T30's route with the ECO of
commit 9c3d330, read the same way; every endpoint other than the fabric
pins meets setup. E16g is E16f's routed database with the ECO of commit
dd26066, read as E16c, and T30f T30e's routed database with the ECO of
commit 201f38a (E16f's views), read as T30 with E16g's views
(``runs/closure.rst``, section 12). E17 and E17b take E16's global routing
database through a detailed route stopped after two iterations and after
one, then the ECO (``runs/closure.rst``, section 13). E18 and T31 are the
clean-checkout ``make -k -j3 signoff`` of commit 4831345: E18's figures
are ``signoff``'s, read as E16; T31 stopped in its global routing stage
on an output port that its hold repair could not take, with the overflow
of its first global route (section 14). E18b takes E18's global routing
database through the draft route and ECO of commit 23f6b27, read as E16;
T31b takes T31's tree database through the global routing stage of commit
933eb2c, with the stage's own estimate after its last incremental route
and the overflow of its first global route.
E19 and T32 are the clean-checkout ``make -k -j3 signoff`` of commit
4ec7ac8: E19's figures are ``signoff``'s, read as E16, and its two
router violations fail routing and lvs; T32's are its ECO's reading on
the draft's extraction, setup after sizing and hold before the repair
(section 15). E19a and E19b route E19's ECO placement again in sessions of
their own: E19a with another router seed, stopped after two iterations
that gave the ECO's own counts; E19b with M5 obstructions over the memory
macros' pin columns (its router violations in section 15). T32's final
figures are its ``signoff`` run's (section 15). E20 and T33 are the
clean-checkout run of commit 4a80322 (section 16): E20's ``signoff`` run
failed slack alone, and T33 was lost in its global routing stage with the
machine. E21 and T34 are the clean-checkout run of commit ffd4223, the
first layout of the RTL with the eight repairs of README's status; E21's
figures are ``signoff``'s, T34 was stopped in its placement. E20k is the
ECO with kept clock wires on a trial placement of the RTL before the
repairs, stopped by the router (DRT-0206); E21a a second ECO on E21's,
stopped in its reroute; E21b the RTL of commit 631a1b7 through global
routing, with the stage's estimate. E22 and T35 are the clean-checkout run
of commit 631a1b7 (section 17); E22's figures are its ECO's reading on the
draft's extraction, setup after sizing and hold before the repair; their
build was lost in E22's reroute, so T35 has no figures. E23 and T36 are
the clean-checkout run of commit fba68d7, moved to commit 76f9e81 (the
memory pins' ECO hold margin) before the partition's ECO (section 18);
E23's figures are ``signoff``'s, its cells ``signoff``'s logic cells.
T36's figures are ``signoff``'s, its overflow that of its global route.
E24 and T37 are the clean-checkout run of commit da4434e, the RTL with the
two link control repairs of the restart cycle and of the flit that follows
an init flit (section 19). E24's hold is ``signoff``'s at SS, the only miss
of its run. E24b is E24's route after the second ECO round of commit
372ed1e, with ``signoff``'s figures. T37's ECO and final stages ran at that
commit; its figures are ``signoff``'s, its overflow that of its global
route.
T38a is the top's tree stage on T37's placement with E24b's views, run
in two parts to try the late-leaf chains (section 20); T38 the rest of
that layout, stopped in its draft route, with the overflow of its global
route. E25 and T39 are the clean-checkout run of commit 405e5ea, moved to
commit 711a10c before the top's stages; E25's figures are ``signoff``'s,
and T39's build was lost with the machine in its first ECO round. E26 and
T40 are the clean-checkout run of commit 55f4a1c (section 21); E26's
figures are ``signoff``'s, and T40's build was lost with the machine in its
second ECO round's reroute, with the overflow of its global route. E27
and T41 are the clean-checkout run of commit c340cd9 (section 22); E27's
figures are ``signoff``'s, and T41's build was lost with the machine in
its first ECO round's reroute. E28 and T42 are a build in the project's
checkout of the flow of commit caf8dfc (section 23); E28 has no ``signoff`` run, and T42
was stopped in its first ECO round's reroute after 16 iterations (102
violations), with the overflow of its global route.

H2 ran the global routing stage again on E13's tree stage with the changes
of its record (a wire split, setup and scan hold margins, slew repair after
hold repair), of which only the last was kept; its figures are the stage's
estimate after its last incremental route (``runs/port_timing.rst``). E13a
ran a trial ECO with the routing kept on E13's detailed route, which stopped
in the router's first iteration (``runs/eco.rst``). E13g is not a layout
run: E13's routed database with the grid rebuilt by the partition's new
``pdn.tcl``, read by ``signoff`` ir alone (``runs/port_grid.rst``).

T23c and T23d run the global routing stage again on T23's tree stage, before
and with the slew repair against the bundles' capacitance, and give the
flow's estimate in ``flow.sdc`` after it. b1, e1 and e2 are named after
their grid variants, in lower case to keep them apart from the partition's
E runs. Each was rebuilt with its grid and pin plan from T23's macro stage
through the tree stage, and only its first global route was run, whose
overflow is given.

T11 is T10 with the microbumps centred on the die (18 by 4) and the placed
partition's views, placed again for the clock tree; its timing report was
not run.

A commit with a plus is the working tree after that commit, with the change
its record describes. n/a: not applicable at that stage. n/m: not
measured. n/k: not kept (the run's logs were lost with its build folder).
Slack of C2 is at the slow corner with the built tree and hold at the fast
corner, both after repair.

Records:

- :doc:`port_placement` (P0 to P2)
- :doc:`port_clock_tree` (C1 to C3)
- :doc:`port_global_route` (G1 to G3)
- :doc:`port_route` (C4, G4, G5, R1 and R2)
- :doc:`top_placement` (T1 to T10)
- :doc:`port_signoff` (E1, P3, G6 and after)
- :doc:`top_route` (T12 to T21)
- :doc:`top_grid` (the top's grid study after T21, b1, e1 and e2)
- :doc:`closure` (T22a to T22d, E5 and the runs after them, by class of miss)
- :doc:`bist_final` (memory test on E4's and T21's netlists)
- :doc:`top_electrical` (T23c and T23d)
- :doc:`port_timing` (H2), :doc:`eco` (E13a) and :doc:`port_grid` (E13g)
