.. ===========================================================================
.. top_electrical.rst  Top slew, capacitance and scan hold after T23b
.. ===========================================================================

=================================================
Top slew, capacitance and scan hold after T23b
=================================================

1. Misses
=========

``signoff`` on T23b (T23's detailed route through the final stage without
the ECO) read these electrical and hold items in mode ``func``:

.. code-block:: text

   slew/func/SS         92 pins over; worst _7488_/Y 0.5577 ns (at most 0.32), _7497_/Y 0.5321 ns (at most 0.32)
   slew/func/TT         5 pins over; worst _7488_/Y 0.3458 ns (at most 0.32), _7497_/Y 0.3294 ns (at most 0.32)
   capacitance/func/SS  1 pins over; worst _7178_/Y 28.41 fF (at most 23.04)
   capacitance/func/TT  1 pins over; worst _7178_/Y 28.51 fF (at most 23.04)
   capacitance/func/FF  1 pins over; worst _7178_/Y 28.67 fF (at most 23.04)
   hold/func/SS         -0.016128 ns (at least 0), u_status_sync.gen_port[3].u_sync.q[22]$_DFF_P_/QN to
                        u_pwr_ctrl.cfg_keepalive[42]$_DFFE_PP_/SI; 8 of 9694 endpoints miss, by 0.07016 ns in all
   hold/func/TT         -0.009896 ns (at least 0), same path; 5 of 9694 endpoints miss, by 0.03324 ns in all
   hold/func/FF         -0.007102 ns (at least 0), same path; 12 of 9694 endpoints miss, by 0.03136 ns in all

T23b's ``final.odb`` and ``final.spef`` were read again in OpenROAD with
``func.sdc`` at SS and FF, and gave the same slew and capacitance lists
(92 pins at SS on 67 nets, the one capacitance pin at both corners) and the
same worst hold path. Every figure below comes from such sessions, run
beside the flow and not committed. Slew and capacitance limits are the
Liberty ones that ``signoff`` applies (320 ps on every cell pin at every
corner, and each pin's ``max_capacitance``).

2. Slew and capacitance
=======================

2.1 The nets
------------

The 67 nets are all long wires on a weak driver. They fall into five
groups.

.. table:: Nets over the slew limit in T23b, SS

   ==========================================  ====  =================  ===========  ============
   Group                                       Nets  Driver             Routed (um)  Net cap (fF)
   ==========================================  ====  =================  ===========  ============
   Configuration words to ports 0 and 5        39    INVx2, one INVx3   194 to 243   41.0 to 67.7
   ``pwr_state`` to ports 0 and 5              3     BUFx2              251 to 254   53.4 to 68.0
   Mesh bus                                    16    INVx1              80 to 111    19.2 to 27.3
   ``keepalive_setting``                       3     INVx1              82 to 96     21.2 to 23.8
   Scan hops of ``u_status_sync`` and others   6     SDFHx1, AOI21x1    74 to 193    19.4 to 46.9
   ==========================================  ====  =================  ===========  ============

Each configuration word leaves ``u_pwr_ctrl`` in the north strip through
one inverter and runs to a partition pin, 33 of them on M6 and 6 on M4. The
inverters are INVx1 in synthesis and INVx2 after placement repair. None is
``dont_touch``, and with one load each the fanout limit of 20 does not
apply. The worst is ``port_cfg_replay_timeout[3]``:

.. code-block:: text

   Driver pins
    _7488_/Y output (INVx2_ASAP7_75t_R) (294, 171)
   Load pins
    u_port0/cfg_replay_timeout[3] input (d2d_port) 1.47 (64, 169)
   routed 239 um (M4 1, M5 8, M6 230), wire 66.2 fF (53.8 fF of it coupling), 3.1 kOhm

2.2 Cause
---------

Two things left these nets over the limit.

The global routing estimate takes the kit's layer capacitance (M2 0.185,
M4 0.189, M6 0.176 fF/um), which is right on average but low for long wires
packed side by side. Over the whole of T23's extraction, wires of more than
50 um with most of their length on one layer read as follows.

.. table:: Extracted wire capacitance of long nets in T23 (fF/um)

   =====  ====  ======  ================  ======  =====
   Layer  Nets  Median  90th percentile   99th    Most
   =====  ====  ======  ================  ======  =====
   M2     319   0.173   0.213             0.239   0.258
   M4     165   0.191   0.237             0.263   0.267
   M6     2676  0.112   0.194             0.264   0.277
   =====  ====  ======  ================  ======  =====

Most of the mesh bus over the partitions sits near the M6 median, while
the 67 nets of the misses extract at 0.18 to 0.28 fF/um. So
``port_cfg_replay_timeout[3]`` was estimated at 43.7 fF and extracted at
67.7 fF.

Global routing's ``repair_design`` also stopped short of the limit on its
own estimate. The stage was run again from T23's tree database, and the
slew was read before and after the repair. The repair reported

.. code-block:: text

   [INFO RSZ-0034] Found 58 slew violations.
   [INFO RSZ-0039] Resized 11 instances.
   [INFO RSZ-0038] Inserted 54 buffers in 53 nets.

and sized four configuration inverters up to INVx3, but left 23 of them
where they were, between 321.0 ps (``_7570_/Y``) and 356.9 ps
(``_7491_/Y``). Called a second time on the same state, it found them and
changed nothing:

.. code-block:: text

       final |     +0.0% |       0 |       0 |            23 |         0
   [INFO RSZ-0034] Found 23 slew violations.

Timing and hold repair, the incremental routes and the detailed route left
those drivers as they were, and T23b had no ECO.

2.3 The ECO
-----------

The ECO's ``repair_design`` reads the extraction, and it was run alone on
T23's route and extraction (``14_eco_start.spef``). It found what T23's own
ECO had found, 67 slew and 1 capacitance violations, resized 42 cells and
inserted 30 buffers in 48 nets. By its own reading, with the new nets
unannotated (EST-0027), 37 pins stayed over the slew limit at SS, and
``_7178_/Y`` stayed at 26.66 fF. A second pass with 20% margins left 3
pins and the capacitance miss. The ECO alone would not have closed the
misses.

3. Fix
======

The repair belongs to global routing, the last stage before the wires are
fixed and the first that knows their layers.

- In ``flow/scripts/global_route.tcl`` the top's ``repair_design``
  estimates M2, M4 and M6 at 0.28 fF/um, about the most that the long wires
  of T23 extracted at, with the kit's resistance. It works to a 20% slew
  and capacitance margin. The kit's RC returns before timing repair, and
  the partition is unchanged.
- In ``flow/scripts/eco.tcl`` the top's ECO ``repair_design`` works to the
  same margins.

Note that ``set_layer_rc`` with ``-capacitance`` alone sets the layer's
resistance to zero (``report_layer_rc``), so the resistance is given with
it.

4. Results at global routing
============================

Both runs start from T23's ``11_cts.odb`` with E4's partition views. T23c
is the stage as committed before the fix (one thread), and T23d the stage
with it (two threads). After the stage, the same session holds ``scan_en``
and ``test_mode`` at 0 as ``func.sdc`` does and reports slew and
capacitance against the Liberty limits at SS and FF, once with the kit's
estimate and once with the bundle estimate (M2, M4 and M6 at 0.28 fF/um).

The bundle estimate is checked first against ``signoff``. On T23c it flags
all 92 of T23b's pins at SS, and 202 more, and reads the signed-off pins at
0.97 to 1.47 times ``signoff``'s slew (median 1.12).

.. table:: Bundle estimate on T23c against ``signoff`` on T23b, SS

   ===============  ======================  ===================
   Pin              T23c, bundle estimate   T23b, ``signoff``
   ===============  ======================  ===================
   ``_7488_/Y``     541.4 ps                557.7 ps
   ``_7497_/Y``     514.9 ps                532.1 ps
   ``_7483_/Y``     534.3 ps                531.9 ps
   ``place4358/Y``  456.2 ps                452.5 ps
   ``_6001_/Y``     449.0 ps                423.9 ps
   ``_7178_/Y``     29.73 fF                28.41 fF
   ===============  ======================  ===================

The fix is compared in the next table.

.. table:: Global routing stage, T23c and T23d

   ===================================  ===============================  =========================
   Figure                               T23c (as committed)              T23d (fix)
   ===================================  ===============================  =========================
   Slew over 0.32 ns, SS, kit           23 pins, ``_7491_/Y`` 356.9 ps   none
   Slew over 0.32 ns, SS, bundle        294 pins, ``_7491_/Y`` 551.6 ps  none
   Capacitance, SS and FF, bundle       ``_7178_/Y`` 29.73 fF            none
   Slew, FF, both estimates             none                             none
   Slew repair                          54 buffers in 53 nets,           476 buffers in 330 nets,
                                        11 cells resized                 222 cells resized
   Hold cells                           14                               13
   Setup WNS, ``flow.sdc``, kit         -74.33 ps                        -74.82 ps
   Hold WNS, kit                        +0.19 ps                         +0.19 ps
   First route overflow                 190                              190
   ===================================  ===============================  =========================

In T23d the configuration inverters are INVx4 (39 of them), the
``pwr_state`` drivers BUFx4, and ``_3693_`` and the mesh bits are buffered
near their drivers. The setup figure is the old ``fab_tx_vc`` arc of E4's
views in both runs.

An earlier form of the fix raised M6 alone (213 buffers in 144 nets, 136
cells resized, none over on its own estimates). It left the six
configuration words that the router took along M4 at the kit's figure,
though ``port_cfg_replay_timeout[10]`` extracted at 0.254 fF/um there, so M2
and M4 were added.

5. Scan hold
============

The hold misses at SS are scan hops from ``u_status_sync`` into the
configuration registers of ``u_pwr_ctrl`` (7 of 8, the eighth from
``u_pwr_ctrl.gen_port[3].cfg_resend``). At FF the same session also reads
the mesh inputs into ``u_mesh_s1`` (9 endpoints, ``mesh_in[497]`` -5.9 ps),
two scan hops inside ``u_mesh_s2`` and ``ahb_hsize[2]`` (-0.35 ps). The
worst hop's launch register hangs on the ungated register tree of
``clk_fab``, and its capture register sits below clock gate ``_8983_``,
whose tree follows 15 BUFx12f delay buffers. The extraction speeds the
two branches by different amounts, as the next table shows.

.. table:: Worst scan hop at SS, global routing estimate and extraction

   ==============================  ==================  =================
   Figure                          T23c, estimate      T23b, extraction
   ==============================  ==================  =================
   Launch clock (``q[22]`` CLK)    387.2 ps            344.8 ps
   Capture clock                   444.1 ps            418.3 ps
   Clock to SI                     71.6 ps             70.7 ps
   Hold time                       5.8 ps              5.4 ps
   Slack                           +0.95 ps            -16.1 ps
   ==============================  ==================  =================

Global routing's hold repair works to the constraints' own uncertainty on
its estimate (14 endpoints from -13.5 ps, ending at +0.19 ps), so a skew
that grows by 16.6 ps once extracted is left to the ECO, the only stage that
reads the extraction. T23's own ECO did so:

.. code-block:: text

   [INFO RSZ-0046] Found 23 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -16.199 | -70.473 | u_pwr_ctrl.cfg_keepalive[42]$_DFFE_PP_/SI
       final |       0 |      22 |            0 |    +0.0% |   0.006 |   0.000 | u_pwr_ctrl.cfg_keepalive[9]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 22 hold buffers.

That is the ECO's own reading, with the new nets unannotated. Its detailed
route was 70% through the first optimization pass when its log ends, so no
extraction or ``signoff`` has confirmed it. The flow is left as it is for
hold. A hold margin on scan-in pins at global routing was considered and
not adopted, because T23c has 34 scan-in endpoints under 20 ps of hold
slack at SS but 1,050 at FF, and the hold repair works at every corner.

6. Not run and open
===================

- T23d was not taken through detailed routing, extraction or ``signoff``
  (about 1 hour 40 minutes for the route at eight threads). Its figures are
  global routing estimates.
- TT was not read in the flow sessions. In T23b every pin over the limit at
  TT was over it at SS too.
- The ECO change was tested in its repair step alone on T23's route, not
  through its detailed route.
- The 476 buffers of T23d may crowd the north strip in detailed routing.
  The incremental routes' overflow is not reported by the tool.
- The partition pins have no slew limit in the partition's timing views,
  so ``signoff`` checks the configuration words at the inverter only. In
  T23d they still arrive at the partition pins with up to 0.50 ns of slew
  at SS on the bundle estimate (``port_cfg_replay_timeout[10]``, INVx4,
  226 um), where the inverters themselves meet 0.32 ns.
- The partition's own global routing keeps the kit's estimate and no
  margin, and was not measured.
- T23c and T23d are not yet in the table of runs.
