.. ===========================================================================
.. top_placement.rst  Top-level placement runs T1 to T10
.. ===========================================================================

=============================
Top-level placement T1 to T10
=============================

The top places against the partition's abstract from P1, whose timing views
are written from its placed database, one corner per session, and are
estimates. Slack is read in mode ``func`` at SS with ideal clocks.

1. T1: port buffers that could not be placed
============================================

Detailed placement stopped after timing repair:

.. code-block:: text

   [INFO RSZ-0027] Inserted 4769 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 5336 BUFx2_ASAP7_75t_L output buffers.
   [INFO DPL-0034] Detailed placement failed on the following 65 instances:
   [ERROR DPL-0036] Detailed placement failed.

The failing cells were fabric port buffers of partitions 2 and 3, which are
added after global placement at their pins in the north strip. There they
meet the register block, which is kept in the same strip over the centre
channel, and the strip is 12 um tall. Detailed placement at the top now lets
cells travel up to 2,000 sites and 200 rows. The farthest port buffer then
lies 40 um from its pin.

2. T2: the AHB-Lite read path
=============================

T2 met the link clock and missed the fabric clock:

.. code-block:: text

   slack clk_link  max  worst 47.627846 ps  total       0.0 ps  failing 0
   slack clk_fab   max  worst -131.074158 ps  total   -1749.0 ps  failing 34

Every failing path ran from ``ahb_haddr`` (680 ps of input delay) through the
address decode and the whole read mux into the ``ahb_hrdata`` register. The
read was split at a register (Albireo-D2D Specification, section 5.4): the
address phase registers a one-hot word select and the data phase drives the
selected word to the port.

3. T3: the Gray to binary conversion
====================================

With the split read, the fabric clock missed by 94.8 ps over 14 endpoints.
The worst path started at a counter synchronizer and passed six XOR levels of
Gray to binary conversion before the read mux. The conversion is now
registered in ``status_sync``.

4. T4: repair held up by the scan enable
========================================

T4 missed by 210 ps. The worst fabric path ran from a configuration register
whose output also drives the six partitions' ``cfg_keepalive`` inputs across
the die (171 ps clock to output), through OR gates of 120 to 164 ps. Timing
repair had stopped on a path that no mode times:

.. code-block:: text

       final |      61 |     169 |       38 |     39 |     4 |    -0.0% | -274.983 | ...
             u_port0/scan_en

The flow constraints leave ``scan_en`` free so that shift paths get hold
repair, and time it in one link cycle. The partitions' timing views ask for
nearly all of that cycle for their own ``scan_en`` trees, so the path from the
top's pin cannot meet it, and repair spent its effort there. In the modes of
sign-off both test pins are held by case analysis. The flow constraints now
bound ``scan_en`` and ``test_mode`` by the 10 ns shift period, with the reason
written beside the exception.

5. T5: both clocks within the target
====================================

With ``scan_en`` bounded, repair reached the read path, and T5 met the link
clock with 47.4 ps to spare and missed the fabric clock by 52.3 ps over 8
endpoints, within the 62 ps of the placement target.

6. T6 and T7: mesh stages in their channels
===========================================

T5's picture showed the two mesh stages spread around the die centre. The
mesh stage script had fixed no flop:

.. code-block:: text

   u_mesh_s1: 0 flops
   u_mesh_s2: 0 flops

Its pattern expected ``bus_out[7]`` where the netlist has ``bus_out\[7\]``.
With the pattern mended, three tries of T6 failed legalization or chain
stitching: the flops were oriented after they were located, which flipped
every second one onto its neighbour (488 overlaps); marking them untouchable
stopped chain stitching (ODB-0369) and port buffering (RSZ-3006); and timing
repair grew fixed flops into the next slot. Each stage now stands in the
channel between its partitions, bit by bit beside its ``mesh_in`` pin, with
two bits a row at most, each in a slot wide enough for the largest scan flop.

T7 placed the mesh stages as planned and met the link clock with 45.0 ps to
spare, but the fabric clock now missed by 157.4 ps:

.. code-block:: text

     1  195.6  415.5 v _7779_/Y (OAI22x1_ASAP7_75t_R)
     1  126.9  542.4 v _7783_/Y (OR4x1_ASAP7_75t_SL)
     1   76.8  619.3 v _7784_/Y (OR3x1_ASAP7_75t_R)
     ...
              -157.4   slack (VIOLATED)

The read mux's gates took 80 to 200 ps each, which is wire. The status
synchronizers and configuration registers, which drive the six partitions'
pins, had spread 150 um either way from the centre (``u_status_sync`` from
x = 214 to 522 um), outside the register block's region. Making the region
binding changed nothing (T8 gave the same slack to the picosecond), because
the region held 4 cells: the scan stage rebuilds every flop as a scan flop,
and the new instances had lost their group. The scan stage now puts each
scan flop into its old flop's group.

7. T9: the register block in its region
=======================================

With its 1,457 cells in the region, the register block lies between x = 307
and 425 um, and the read path fits:

.. code-block:: text

   slack clk_link  max  worst 12.532059 ps  total       0.0 ps  failing 0
   slack clk_link  min  worst 25.819191 ps  total       0.0 ps  failing 0
   slack clk_fab   max  worst -51.243176 ps  total    -387.6 ps  failing 21
   slack clk_fab   min  worst 16.477392 ps  total       0.0 ps  failing 0

Both clocks are within 5% of their periods at placement. The fabric clock's
worst paths now run from the second mesh stage to ``mesh_out`` over the
245 um end segment, and the link clock's from the fabric inputs of
partition 3, whose port buffers share the north strip with the register
block. A first T9 run also drew the register block into its region after
global placement, which moved its cells by under 2 um, so that step was
dropped before the run recorded here.

.. table:: Top-level placement figures

   ===============================  ================
   Figure                           T9
   ===============================  ================
   Synthesized cells (own)          7,597
   Placed cells (no taps)           22,147
   Port buffers                     about 10,100
   Die                              731.7 x 181.7 um
   Channels                         11.952 um
   SLVT share                       1.5%
   ===============================  ================

8. T10: the partition of P2
===========================

T10 placed the top against the abstract of P2, whose west receive buffer
column has gaps, with the top itself unchanged:

.. code-block:: text

   slack clk_link  max  worst 7.500112 ps  total       0.0 ps  failing 0
   slack clk_link  min  worst 25.375944 ps  total       0.0 ps  failing 0
   slack clk_fab   max  worst -56.599224 ps  total    -446.5 ps  failing 19
   slack clk_fab   min  worst 16.143167 ps  total       0.0 ps  failing 0

Both clocks stay within 5% of their periods. The worst paths are those of
T9: the fabric inputs of partition 3 on the link clock, and the mesh end
segment and the read mux on the fabric clock.
