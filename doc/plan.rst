.. ===========================================================================
.. plan.rst  Units, budgets, floorplan, clocking and verification
.. ===========================================================================

=========================
Albireo-D2D Specification
=========================

1. Design
=========

Albireo-D2D is the six-port die-to-die flit adapter of a chiplet compute die,
built in ASAP7 for a 1.0625 GHz link clock. Each port partition takes 256-byte
flits from the on-die fabric, fills in their header and CRCs, keeps the beats
for replay and drives its PHY with one 256-bit beat per link cycle. In the
receive direction it checks each 64-byte chunk as it lands, forwards good
chunks to the fabric before the rest of the flit arrives and naks a flit that
fails. The top level holds the six partitions, the AHB-Lite registers, the
power-state control and two register stages of the chiplet mesh bus that
crosses the strip. Ports, flit format, link protocol and registers are
specified in Albireo-D2D Interface.

1.1 Levels
----------

The design is built and signed off at two levels. The level names are also
those of the locked limits.

.. table:: Levels

   =========  ================  ==========================  =============
   Level      Module            Instances                   Planned cells
   =========  ================  ==========================  =============
   Partition  ``d2d_port``      ``u_port0`` to ``u_port5``  23,000
   Top        ``albireo_d2d``   1                           21,600
   =========  ================  ==========================  =============

The top's figure counts its cells outside the partitions. Each partition holds
two ``fakeram7_64x256`` and eight ``fakeregfile_64x64`` macros, and the die
holds 60. A partition moves 256 bits per link cycle in each
direction, which is 272.05 Gb/s at 0.941 ns.

The depth of the receive staging FIFO is the parameter ``STAGE_DEPTH`` in
beats. It was planned at 6, and any value from 4 to 7 is accepted (section 4).
The first synthesis gave 19,771 partition cells at a depth of 6 and 21,057 at
7, about 1,300 cells a beat, so the depth is set to 7, the accepted value
nearest the planned 23,000 cells. Placed with scan flops, port buffers and
timing repair, the partition holds 23,003 cells (Albireo-D2D Runs, P1). The
top was first planned at 15,000 cells of its own, counting a buffer on each
signal pin and the mesh flops. It synthesizes to 7,375 cells and is routed
with 21,637 (run T21, taps and fill aside), most of them buffers on its ports
and on the mesh bus, so the plan now follows the routed count (section 2.2).

1.2 Clocks and modes
--------------------

The two clocks are asynchronous to each other.

.. table:: Clocks

   ============  =================  ===========  ===========  ===========  ==========
   Clock         Period in          Period in    Setup        Hold         Levels
                 ``func``           ``shift``    uncertainty  uncertainty
   ============  =================  ===========  ===========  ===========  ==========
   ``clk_link``  0.941 ns           10 ns        28 ps        8 ps         both
   ``clk_fab``   1.25 ns            10 ns        38 ps        8 ps         top only
   ============  =================  ===========  ===========  ===========  ==========

The partition runs on ``clk_link`` alone, and this includes its fabric flit
ports. The fabric presents them on the link clock at the block boundary and
crosses to 800 MHz outside the block. The crossings inside the
design are therefore all between the top's ``clk_fab`` logic and the link
domain (section 8.4). In mode ``shift`` both clocks run at 10 ns with ``scan_en``
high, and the setup uncertainty is 28 ps in the partition and 38 ps at the
top.

1.3 Corners
-----------

Timing and power are computed at the corners below, with 5% OCV on cells and
nets in each timing corner.

.. table:: Corners

   ======  ===============  ================================================
   Corner  Conditions       Used for
   ======  ===============  ================================================
   SS      0.63 V, 100 C    Setup and hold in both modes
   FF      0.77 V, 0 C      Hold in both modes
   TT      0.70 V, 25 C     Power of the three workloads (section 10)
   ======  ===============  ================================================

The macros have a typical view only. Their timing at SS is handled in
section 5.2.

2. Units and pipelines
======================

2.1 Partition units
-------------------

The partition is divided into the units below, one module per file. Transmit
runs from the fabric pins in the north to the PHY pins in the south, and
receive runs the other way.

.. table:: Partition units

   ================  ==========================================================  ==================================
   Unit              Function                                                    Storage
   ================  ==========================================================  ==================================
   ``tx_ingress``    Fabric chunk register behind a separate clock gate,         512-bit register, 13 boundary
                     boundary registers of the fabric controls, flit assembly,   flops
                     credit check per channel, discard of malformed flits
                     (Albireo-D2D Interface, section 5.6)
   ``tx_framer``     Header fill, CRC pair of each chunk beat by beat with the   CRC state
                     refreshable fields at zero, retry buffer write
   ``retry_buf``     Retry buffer, flits interleaved over two macros by          2 ``sram_sp_64x256``
                     sequence parity
   ``tx_egress``     Retry buffer read, credit-only and init flits, header       258-bit output register
                     refresh, CRC patch, PHY output register, replay cut
   ``rx_ingress``    PHY input register behind a separate clock gate, framing    258-bit register
                     by ``phy_rx_sof``, beat count
   ``rx_check``      CRC pair of each chunk in two stages, header decode,        CRC state
                     chunk verdict
   ``rx_stage``      Staging FIFO that holds beats until their chunk's verdict   ``STAGE_DEPTH`` x 256 flops
                     and pairs them into chunks
   ``rx_buf``        Receive buffer queued by channel, bypass to the fabric      8 ``sram_1r1w_64x64``,
                     output register, abort flag beside the 64 entries           512-bit register
   ``link_ctrl``     Link state, sessions and init, sequence, acknowledge and
                     nak state, credit limits and counts, credit-only flit
                     requests, keep-alive and replay timers
   ``port_clkgate``  Root and ingress clock gates and their enables
   ``port_mbist``    March C- over the ten macros through the wrappers' test
                     ports
   ``port_csr``      Configuration handshake, Gray-coded event counters and
                     status
   ================  ==========================================================  ==================================

Kit cells and macros are instanced only inside the wrappers ``sram_sp_64x256``,
``sram_1r1w_64x64``, ``clkgate`` (ICG cell), ``sync2`` (two-flop synchronizer)
and ``rst_sync`` (reset synchronizer).

2.2 Top-level units
-------------------

The top contains the six partitions and the units below.

.. table:: Top-level units

   ===============  ==========================================================  ========================
   Unit             Function                                                    Clock
   ===============  ==========================================================  ========================
   ``ahb_regs``     AHB-Lite subordinate and the registers of Albireo-D2D       ``clk_fab``
                    Interface, section 9
   ``pwr_ctrl``     Power state of each port, port reset sequence,              ``clk_fab``, ``clk_link``
                    ``pwr_epoch``, configuration handshake
   ``status_sync``  Synchronizers for each port's Gray counters and status      ``clk_fab``
                    levels
   ``mesh_stage``   One 576-bit register stage of the mesh bus, instanced as    ``clk_fab``
                    ``u_mesh_s1`` and ``u_mesh_s2``
   ===============  ==========================================================  ========================

The top's cells outside the partitions are planned at about 21,600. The
table below counts them on the routed top of run T21 (commit dcb31fb) by the
step that placed them. Synthesis gives about 30% of them, and buffers on the
ports and on the mesh bus make up most of the rest.

.. table:: Top-level cells (run T21)

   =================  ======  ====================================================
   Class              Cells   Contents
   =================  ======  ====================================================
   Own logic          6,491   3,850 gates, 6 clock gates, 2,633 registers (1,152
                              of them mesh flops) and 2 tie cells
   Port buffers       10,105  One on each signal port. 9,440 join a port to a
                              partition pin, 665 serve the top's own logic
   Repair buffers     4,168   Design repair (wire length, slew, load) from
                              global placement on. 3,754 lie on the mesh bus,
                              85 at partition pins, 329 elsewhere
   Hold buffers       233     Hold repair after clock tree synthesis and routing
   Clock tree         640     Trunk, leaf and delay stages to the partitions'
                              clock pins (40), tree and delay buffers (243),
                              latency padding (230) and dummy loads (127)
   Total              21,637  Besides 9,532 tap cells and 88,040 fill and decap
                              cells
   =================  ======  ====================================================

2.3 Receive pipeline
--------------------

The receive latency is counted from a chunk's last beat at the PHY inputs to
its first beat at the fabric outputs, with the fabric ready, and is bounded by
13 link cycles. The pipeline below reaches the fabric in 4.

.. table:: Receive pipeline

   =====  ===============  ====================================================
   Cycle  Unit             Step
   =====  ===============  ====================================================
   0                       Last beat of the chunk on ``phy_rx_data``
   1      ``rx_ingress``   Beat in the PHY input register. It is written into
                           ``rx_stage`` and enters ``rx_check`` at the end of
                           the cycle.
   2      ``rx_check``     Stage 1 registers the CRC terms of the beat's data
   3      ``rx_check``     Stage 2 adds the first beat's CRC, compares with the
                           received CRCs and registers the verdict
   4      ``rx_buf``       Chunk in the fabric output register through the
                           bypass, first beat on ``fab_rx_data``
   =====  ===============  ====================================================

The 9 spare cycles may be spent on stages that timing needs, within the limit
on ``rx_check`` stages set by section 4. A chunk goes into the receive buffer
instead of the bypass when the fabric is not ready for its channel, when that
channel's queue is not empty, or when the output register is delivering
another flit.

2.4 Transmit pipeline
---------------------

A flit is written into one retry macro while the previous flit is read from
the other, and each beat reaches the PHY through the retry buffer's read port.
Chunks arrive from the fabric every second cycle at line rate, and flits
stream back to back without a gap. The table follows the first chunk of a
flit.

.. table:: Transmit pipeline

   =====  ===============  ====================================================
   Cycle  Unit             Step
   =====  ===============  ====================================================
   0                       First chunk of the flit taken at the fabric port
   1      ``tx_ingress``   Chunk in the fabric chunk register and its controls
                           in the boundary registers. The transfer is decided
                           from them and the chunk goes to the framer.
   1      ``tx_framer``    Stage 1 registers the CRC terms of beat 0
   2      ``tx_framer``    Stage 2 fills the header and writes beat 0 into the
                           retry macro
   9      ``tx_framer``    Beat 7 written, with the CRCs of chunk 3
   10     ``tx_egress``    Read of beat 0 issued, header fields snapshot taken
   11     ``tx_egress``    Header refresh, PHY output register loaded
   12                      Beat 0 on ``phy_tx_data`` with ``phy_tx_sof``
   =====  ===============  ====================================================

The fabric controls ``fab_tx_valid``, ``fab_tx_vc`` and ``fab_tx_last`` arrive
late in the cycle (section 5.5) and are registered at the partition boundary.
The boundary registers load at the edge at which the chunk register loads the
data. ``fab_tx_valid`` passes one gate and ``fab_tx_vc`` two on their way to
a register, and ``fab_tx_last`` none.
``tx_ingress`` decides the transfer from these registers in cycle 1 and hands
the chunk to the framer in the same cycle, so the boundary registers add no
cycle to the pipeline. The flit position, the discard state and the sequence
and credit counts advance at the end of cycle 1, one edge after the transfer.
While the framer holds a chunk off, a copy of its tags keeps it and the chunk
register's gate stays closed.

The boundary registers are listed below.

.. table:: Transmit boundary registers

   =================  ===========================================  ===================================
   Register           Loaded from                                  Used for
   =================  ===========================================  ===================================
   ``offer_hit``      ``fab_tx_valid``, the ready bits shown and   Transfer, one bit a channel
                      the decoded ``fab_tx_vc``
   ``offer_vc``       ``fab_tx_vc``                                Channel of a new flit
   ``offer_last``     ``fab_tx_last``                              End of flit, discard
   ``offer_shared``   Reserved credit used up, one bit a channel   ``shared`` bit of a new flit
   ``offer_link_up``  ``link_up``, 0 in the cycle of               Commit and discard
                      ``link_restart``
   =================  ===========================================  ===================================

``offer_hit`` holds a 1 for the channel of a transfer, that is where
``fab_tx_valid`` was 1 with the ready bit of the offered channel shown. The
ready register holds the next offer for a cycle that follows no transfer,
because the transfer itself is known only a cycle later. A second register,
the end register, holds the offer for the next flit in case the current
cycle takes a flit's fourth chunk. It is loaded only while the chunk
register is empty, the flit is not being discarded and the framer will take
that chunk in the next cycle, because a first chunk can load into the chunk
register behind it only then. It counts the credit and sequence number of
the flit that the fourth chunk completes. In the cycle after a transfer
``fab_tx_ready`` shows the end register if the chunk carried
``fab_tx_last`` and 0 otherwise, so at a flit boundary no cycle is closed to
an offer. No fabric input reaches either register, and ``offer_hit`` and
``offer_last`` only select. An offer on a channel without a ready bit leaves
the ready bits as they are. A chunk offered in the cycle of ``link_restart``
counts as taken with the link down, so it is dropped and commits nothing in
the new session. The chunk register's gate stays open in a cycle in which the
framer takes the chunk that the register holds.
In the cycle after a transfer the next ready bits are selected between two
offers formed from registers in parallel, one for the state before the
transfer and one for the state after it. The second counts the next chunk
position, and the credit and sequence number of a flit that the transfer
completes. At line rate the handshake runs as below.

.. table:: Fabric transmit handshake at line rate

   =====  ================  =======================  ============================================
   Cycle  ``fab_tx_ready``  Fabric                   ``tx_ingress``
   =====  ================  =======================  ============================================
   0      offered           Chunk *n* taken          Chunk and controls loaded at the end of the
                                                     cycle
   1      0                 Chunk *n* + 1 offered    Transfer of chunk *n* decided, chunk *n* to
                                                     the framer, chunk register held
   2      offered           Chunk *n* + 1 taken      Position and counts include chunk *n*
   =====  ================  =======================  ============================================

When chunk *n* is the last of its flit, cycle 1 shows the end register
instead of 0. A first chunk taken in cycle 1 loads as the framer takes
chunk *n*, and the framer holds it off in cycle 2 while it writes the upper
beat of chunk *n*, so the flit rate stays at one chunk in two cycles.

2.5 Replay pipeline
-------------------

The replay latency is counted from the first beat of a flit carrying a new
``nak_id`` at the PHY inputs to the first replayed beat at the PHY outputs,
and is bounded by 11 link cycles. The nak is acted on only once chunk 0's CRCs
pass, and the count therefore includes the chunk's second beat. The pipeline below
replays in 7.

.. table:: Replay pipeline

   =====  ===============  ====================================================
   Cycle  Unit             Step
   =====  ===============  ====================================================
   0                       Beat 0 of the flit with the new ``nak_id`` on
                           ``phy_rx_data``
   1                       Beat 1 on ``phy_rx_data``
   2      ``rx_ingress``   Beat 1 in the PHY input register
   3      ``rx_check``     Stage 1
   4      ``rx_check``     Chunk 0 verdict and header fields registered.
                           ``link_ctrl`` sees the new ``nak_id`` and registers
                           the replay pointer (``ack`` + 1).
   5      ``tx_egress``    Flit in flight cut, read of the first replayed beat
                           issued to its retry macro
   6      ``tx_egress``    Read data refreshed and patched, PHY output register
                           loaded
   7                       First replayed beat on ``phy_tx_data``
   =====  ===============  ====================================================

The read wins when the framer is writing the same macro, and the framer waits
(Albireo-D2D Interface, section 10). The 4 spare cycles allow a register after
the macro read if the path of section 5.2 fails timing.

3. Credit loop
==============

3.1 Loop count
--------------

Line rate needs a data beat in each link cycle. At full load the
acknowledges and credit limits therefore ride in data flit headers. A flit of channel
*v* holds one credit from the cycle its first chunk is taken at the sender S
until its credit is back at S and usable for a new flit. The loop is counted
below with *L* the one-way PHY latency (``phy_tx_data`` at one end to
``phy_rx_data`` at the other) and *w* the wait for the receiver R's next flit
boundary, from 0 to 7 cycles.

.. table:: Credit loop of one flit

   ======================  ======================  ============================================
   Cycle                   Place                   Step
   ======================  ======================  ============================================
   0                       S, ``tx_ingress``       First chunk taken, credit of *v* in use
   12                      S, ``tx_egress``        Beat 0 on ``phy_tx_data`` (section 2.4)
   19                      S, ``tx_egress``        Beat 7 on ``phy_tx_data``
   19 + *L*                R, ``rx_ingress``       Beat 7 on ``phy_rx_data``
   23 + *L*                R, ``rx_buf``           Chunk 3 taken by the fabric, credit
                                                   returned (section 2.3)
   24 + *L*                R, ``link_ctrl``        Limit of the flit's pool raised
   24 + *L* + *w*          R, ``tx_egress``        Next header read issued with the new
                                                   limit in its snapshot
   26 + *L* + *w*          R, ``tx_egress``        Header beat on ``phy_tx_data``
   26 + 2\ *L* + *w*       S, ``rx_ingress``       Header beat on ``phy_rx_data``
   30 + 2\ *L* + *w*       S, ``rx_check``         Chunk 0 verdict, limit applied
   31 + 2\ *L* + *w*       S, ``link_ctrl``        Credit of *v* free
   32 + 2\ *L* + *w*       S, ``tx_ingress``       ``fab_tx_ready[v]`` raised for a new flit
   ======================  ======================  ============================================

The loop takes 32 + 2\ *L* + *w* cycles. One channel can hold 13 flits (its
reserved credit and the 12 shared), and 13 flits of 8 beats cover 104 cycles.
One channel alone therefore runs at line rate while 32 + 2\ *L* + 7 is at most
104, which holds for a one-way PHY latency of up to 32 cycles. With all four
channels sending, 16 flits cover 128 cycles and the bound on *L* rises to 44.

The acknowledge loop that frees a retry buffer slot is two cycles shorter,
because a flit is accepted at its last chunk's verdict rather than when the
chunk leaves to the fabric. Against the 16 flits of the retry buffer (128
cycles) it allows *L* up to 45, and the credits remain the tighter bound.

3.2 Shared pool
---------------

Each channel has one reserved credit under a cumulative limit per channel,
and the 12 shared credits are under one common cumulative limit (Albireo-D2D
Interface, section 5.5). A flit takes its channel's reserved credit if it has
one and a shared credit otherwise, and its header's ``shared`` bit tells the
receiver which limit to raise when the flit leaves to the fabric. The 4
reserved and 12 shared credits equal the 16 flits of the receive buffer, and
an accepted flit always has room.

A single channel reaches line rate because it can draw the whole pool and
hold 13 flits in flight. A shared credit belongs to the pool and not to a
channel, and it returns to the pool when its flit leaves the receiver. A
channel that goes idle keeps no shared credit once its last flits have left,
and the next channel to send can use all 12. Note that a channel blocked at
the receiver's fabric can still gather shared credits while its flits wait in
the receive buffer. The other channels then keep only their reserved credits,
one flit per loop each, until the blocked channel drains.

4. Staging FIFO depth
=====================

``rx_stage`` holds each beat from the cycle after it leaves the PHY input
register until its chunk's verdict, and the chunk leaves the FIFO in the
verdict cycle through the bypass or into the receive buffer. The table follows
back-to-back beats, with beat *k* on ``phy_rx_data`` in cycle *k*.

.. table:: Staging FIFO occupancy

   =====  ===================  ==============  ==========  ==================================
   Cycle  PHY input register   Held in FIFO    Verdict     At the end of the cycle
   =====  ===================  ==============  ==========  ==================================
   1      beat 0                                           beat 0 written
   2      beat 1               0                           beat 1 written
   3      beat 2               0, 1                        beat 2 written
   4      beat 3               0, 1, 2         chunk 0     beat 3 written, chunk 0 leaves
   5      beat 4               2, 3                        beat 4 written
   6      beat 5               2, 3, 4         chunk 1     beat 5 written, chunk 1 leaves
   =====  ===================  ==============  ==========  ==================================

The FIFO is two banks, one for the low beats of each chunk (beats 0, 2, 4
and 6) and one for the high beats. The low bank has (``STAGE_DEPTH`` + 1) / 2
entries and at least three, and the high bank ``STAGE_DEPTH`` / 2. A bank
may be written at the edge at which its head leaves, into the head's entry,
so it needs as many entries as the beats it holds after an edge, which are
counted below.

.. table:: Staging FIFO beats per bank

   ==============================================  =========  ==========
   Case                                            Low beats  High beats
   ==============================================  =========  ==========
   Back-to-back beats, chunk leaving at its                2           1
   verdict
   A cut after an odd number of beats, then a              3           1
   flit cut after one beat, then a new flit
   ==============================================  =========  ==========

A high beat always completes its chunk, so it waits only for that chunk's
verdict. The low beat of a chunk that a cut leaves without its high beat is
discarded in the cycle in which the next first beat reaches the verdict,
three cycles after it was written. Two such beats and the next chunk 0 are
then held in the low bank together, and a new ``phy_rx_sof`` in every cycle
holds no more. The low bank therefore needs three entries and the high bank
one, which every accepted depth from 4 to 7 provides.

This figure rests on three assumptions about the pipeline. ``rx_stage`` is
written from the PHY input register at the same edge as the first stage of
``rx_check``. ``rx_check`` registers its verdict after exactly two stages.
Each chunk leaves the FIFO in its verdict cycle, which holds because the
fabric output register and the receive buffer's write port can each take a
chunk in each cycle while the PHY delivers at most one chunk every second
cycle, and the credits guarantee room in the buffer. Bad and dropped
chunks are discarded in their verdict cycle. A stage added to ``rx_check``
for timing lengthens every wait by one cycle and raises each count in the
table.

5. Critical paths
=================

5.1 CRC trees
-------------

Each beat carries 16 bytes of each interleave. Over one beat, each check bit
of a CRC-16 is the parity of 52 to 70 of the interleave's 128 data bits (59 on
average), and each data bit feeds 3 to 11 of the 16 check bits. The second
beat of a chunk carries 14 bytes of each interleave, and its check bits take
44 to 64 data bits and 6 to 11 bits of the running CRC. The widest parity
needs 7 levels of two-input XOR. At SS an ``XOR2xp5`` with 20 ps input slew
and 1.44 fF load takes about 35 ps in LVT and 45 ps in RVT.

The first stage of ``rx_check`` and of ``tx_framer`` registers the data terms
of the beat. Its budget at SS is given below.

.. table:: CRC tree stage at SS

   ==========================================================  ========  ========
   Item                                                        RVT (ps)  LVT (ps)
   ==========================================================  ========  ========
   Clock to output of the source register (LVT flop)           70        70
   Buffer for the fan-out of up to 11 XOR inputs               30        25
   Seven XOR levels                                            315       245
   Wire within the tree                                        40        40
   Setup of the stage register                                 15        15
   Setup uncertainty                                           28        28
   OCV of 5% on the data path                                  24        19
   Total                                                       522       442
   Slack against 941 ps                                        419       499
   ==========================================================  ========  ========

The trees fit in one cycle without SLVT cells. The second stage adds the
running CRC (up to 11 terms, 4 levels), compares 32 bits with the received
CRCs and combines the result with the header checks that stage 1 made on
beat 0, about 10 levels in all. Merging both stages into one cycle would need
about 20 levels and does not fit, which is why ``rx_check`` has two stages.

5.2 Retry buffer read
---------------------

The retry read launches from the macro's clock pin and ends at the PHY output
register after the header refresh or CRC patch and the source select. The
macros are characterized at TT only (218 ps clock to output at 0.7 V, 25 C),
while the kit's standard cells are 1.39 to 1.46 times slower at SS than at TT. The
SDC therefore derates the macros' arcs late by 45% (316 ps) and early by 10%
(196 ps) in place of the 5% OCV. Figures that rest on the macro views are
estimates.

Header fields are written from a snapshot register loaded when the read of
beat 0 is issued. The CRC patch of chunk 0 is computed from the snapshot while
beat 0 passes, so beat 1 meets a registered patch value. The path is budgeted
below, with up to about 130 um of wire from the upper macro's pins to the
output register.

.. table:: Retry read path at SS

   ==========================================================  ========
   Item                                                        ps
   ==========================================================  ========
   Macro clock to output, 218 ps derated by 45%                316
   Wire and one repeater to the output register                60
   Header refresh multiplexer or CRC patch XOR                 40
   Source select (retry data, credit-only or init flit, idle)  30
   Setup of the output register                                15
   Setup uncertainty                                           28
   OCV of 5% on the cells and wire after the macro             7
   Clock skew from the macro's clock pin to the register       20
   Total                                                       516
   Slack against 941 ps                                        425
   ==========================================================  ========

The read therefore reaches the PHY output register in the cycle after it is
issued. The receive buffer read into the fabric output register has the same
macro figure and a shorter wire. The macros' inputs need a 50 ps hold time,
while a flop's clock to output at FF is about 30 ps. Hold buffers are
therefore expected on the macro inputs. Room for them is kept at each pin edge
(section 7.2).

5.3 Clock gate enables
----------------------

A gate's clock pin sees the clock earlier than the registers below it by the
delay of the tree under the gate, while port budgets are counted from the
registers' mean clock arrival. An enable that comes from an input port loses
that tree delay. For the root gates beside the clock pin at the north centre
this leaves too little, and the ingress registers of ``rx_ingress`` and
``tx_ingress`` get separate gates beside their pins, enabled directly by
``phy_rx_valid`` and ``fab_tx_valid``.

.. table:: Enable from an input port at SS

   ========================================  ========  ========  ========  ========
   Item (ps)                                 PHY to    PHY to    Fabric    Fabric
                                             root      ingress   to root   to ingress
   ========================================  ========  ========  ========  ========
   Input delay at the partition pin          436       436       530       530
   Wire from the pin to the gate             150       20        40        20
   Enable logic (OR with reset and ON)       0         30        0         30
   ICG enable setup (``ICGx2``)              50        50        50        50
   Setup uncertainty                         28        28        28        28
   OCV of 5%                                 30        25        30        30
   Clock tree below the gate (estimate)      220       70        220       90
   Slack against 941 ps                      27        282       43        163
   ========================================  ========  ========  ========  ========

The ingress gate enables meet timing while the tree below the gate stays under
about 350 ps (PHY) and 250 ps (fabric), and these are the bounds for the skew
and insertion check. The receive and transmit root gates open one cycle later
from the ingress registers' valid bits or from work in flight, which adds no
cycle to either latency because the stage after an ingress register captures
one cycle after it. Their enables start at a register. With a flop's clock to
output (70 ps), up to 110 ps of wire and 60 ps of logic before the gate, the
path keeps about 390 ps of slack with the same 220 ps tree. The transmit
gate's chunk-valid term starts at the boundary registers of section 2.4 and
passes about five gates before the enable logic. It reaches the gate at 369 ps
in the placement of section 5.5, which leaves about 290 ps with the same tree.
The fabric ingress gate's enable keeps ``fab_tx_valid`` straight from the
port, because an enable from the boundary register would open the gate one
cycle after the chunk has passed.

5.4 AHB-Lite reads
------------------

The AHB-Lite ports take 680 ps of the 1,250 ps fabric cycle on each side, so
neither a read that decodes the address and selects the data in the address
phase nor one that does both in the data phase fits. A read is therefore split
at a register. The address phase decodes the address into a one-hot select of
the 28 readable words and registers it, and the data phase drives the selected
word onto ``ahb_hrdata`` through an AND-OR tree. The counters reach that tree
already converted from Gray code, because the conversion is registered in
``status_sync``. This adds one fabric cycle between a counter's change at the
port and its value in the registers, which the interface allows. A write
reaches its register at the end of its data phase, before the data phase of
the next transfer, so a read that follows a write returns the new value
without a bypass.

.. table:: AHB-Lite read budget in the data phase at SS

   ===========================================  ========
   Item                                         ps
   ===========================================  ========
   Fabric period                                1,250
   Output delay                                 680
   Setup uncertainty                            38
   Select register clock to output              65
   Left for the AND-OR tree, wire and buffer    467
   ===========================================  ========

5.5 Fabric transmit inputs
--------------------------

The fabric ports leave 383 ps of the link cycle to the partition's logic
(section 6). In runs E4 and T21 the transfer was still decided in the cycle
of the offer. ``fab_tx_vc`` selected its channel's ready bit, formed the
transfer and the flit commit in ``tx_ingress`` and drove the enables of the
three 8-bit counters and the flit state. Setup at SS in ``func`` failed by
12.2 ps at 5 endpoints of the partition, all from ``fab_tx_vc[1]`` into
``flit_seq`` and ``shared_count``. It failed by 60.2 ps at 48 endpoints of the
top on the same input of every partition, and by 13.8 ps in flat timing at
``fab0_tx_vc[1]`` into ``flit_seq[7]``.

The fabric transmit controls are now registered at the boundary (section
2.4). Their paths into the partition are listed below, as placed at commit
15410c7 (``make build/d2d_port/10_detail_place.timing``, SS, ideal clocks).
That commit kept ``fab_tx_ready`` registered and cleared each ready register
through one ``AOI21x1`` from ``fab_tx_valid``. Commit 4a517fa masked the
registered ready bits instead, after any offer made while a ready bit was
shown, and commit 8c68ed4 masked them after a transfer only. The design now
shows the end register after the transfer of a last chunk and nothing after
any other transfer (section 2.4), selected by ``offer_hit``, which
``fab_tx_valid`` reaches through one gate and ``fab_tx_vc`` through two, and
by ``offer_last``. The worst slack of the placement of 15410c7 is 11.5 ps,
and no endpoint fails.

.. table:: Fabric transmit inputs

   ================  ============================  ==========================  ===========
   Input             Ends at                       Logic after the input       Slack (ps)
                                                   buffer
   ================  ============================  ==========================  ===========
   ``fab_tx_vc[0]``  ``offer_vc[0]``               none                        236.7
   ``fab_tx_vc[1]``  ``offer_vc[1]``               none                        295.5
   ``fab_tx_last``   ``offer_last``                none                        296.1
   ``fab_tx_valid``  ``offer_valid``               none                        187.1
                     (``offer_hit`` at 8c68ed4)
   ``fab_tx_valid``  ``fab_tx_ready`` registers    one ``AOI21x1`` at 15410c7  196.1
                                                   none since 4a517fa
   ``fab_tx_valid``  Fabric ingress gate enable    ``AO21x1``, ``AND2x2``      40.7 at
                                                   (section 5.3)               15410c7,
                                                                               71.8 at
                                                                               4a517fa
   ================  ============================  ==========================  ===========

With the mask of 4a517fa, the path from ``offer_valid`` through the mask to
the ``fab_tx_ready`` outputs kept 16.3 ps at placement, the worst of that
placement, because the ready registers sit some way from the pins. The
registered outputs of commit 15410c7 load the input buffer of
``fab_tx_valid`` with six pins instead of two, and leave the ingress gate
enable 40.7 ps. The selection after a transfer is kept, as the better of
the two at placement. The end register adds one gate ahead of the output
multiplexer.

``fab_rx_ready`` stays unregistered. Registering it would change the
receive handshake, in which a chunk is taken in the cycle in which
``fab_rx_valid`` and ``fab_rx_ready[fab_rx_vc]`` are both 1 (Albireo-D2D
Interface, section 5.7), or would need a 512-bit skid register and a cycle of
receive latency. In ``rx_buf`` it meets a one-hot mask prepared from
registers, but synthesis merges it into the queue updates. It sets the worst
slack of the placement above, 11.5 ps from ``fab_rx_ready[3]`` through eight
cells into ``queue_count[3][2]``. Its paths are therefore of the same kind
as those of ``fab_tx_vc`` before this change, and the receive queue's next
head and count would have to be formed for both outcomes and selected by the
ready bits to shorten them. That change is not made yet.

6. Port budgets
===============

The top's budgets apply in mode ``func`` to input and output alike and are
counted from the mean clock arrival at the registers behind the ports. A port
register's deviation from that mean counts against its port. The top keeps at
most 60 ps of each partition-facing budget for its port buffer and the wire
through the strip, and the partition receives the rest.

.. table:: Port budgets

   ==============  ============  =========  ===========  ===========  ===============
   Ports           Clock         Top (ps)   Kept by top  Partition    Left for logic
                                                         (ps)         (ps)
   ==============  ============  =========  ===========  ===========  ===============
   ``phy*``        ``clk_link``  376        60           436          477
   ``fab*``        ``clk_link``  470        60           530          383
   ``mesh_*``      ``clk_fab``   560                                  652
   ``ahb_*``       ``clk_fab``   680                                  532
   ==============  ============  =========  ===========  ===========  ===============

The last column is the period less the budget and the setup uncertainty, which
is what remains for the path between the pin and its register at the level
that owns the register. The partition's other ports face only the top. The
synchronous control inputs (``rst_n``, ``pwr_state``, ``pwr_epoch``) carry
470 ps, because they come from ``pwr_ctrl`` in the north strip over up to
about 300 um of wire. The configuration, status and BIST ports cross clock
domains (section 8.4). Their paths are bounded to one link period between the
launching and capturing flops. The scan ports carry 376 ps at the top and
436 ps at the partition, in both modes.

The top's 60 ps follow from how its check of a partition pin differs from
the partition's own. The two differ only between the top's reference
register and the partition's clock pin. The top's link registers are padded
to the partitions' mean clock pin arrival *C* plus the partition's own mean
latency inside (section 8.1), so without derates the top's reference
launches when the partition's own does. With the 5% derates the top takes
its reference late by 5% of *C* and of the inside latency, and the
partition's pin early by 5% of *C*, while the partition's own check takes
5% of the inside latency on its reference and on its register alike. At a
partition's fabric input the top's setup slack is therefore the partition's
own plus 60 ps, less the top's port buffer and wire *d*, less 10% of *C*,
less what the padding lands over its target at SS, and less what the
partition's own pin lies under the pins' mean (section 8.1). In runs T26 and T27 (one
placement) at SS, after the tree, *C* is 278 ps and *d* is 24 ps
(``fab5_rx_ready[1]``: port 3.1, buffer 19.6, wire 1.4 ps), which leaves
8 ps for the padding, whose error in T27 is 1.8 ps. The padding is built to meet its target at SS first, and
the partition must meet its 530 ps at these pins. For hold at FF the same
sum runs the other way: the partition's 25 ps input margin, plus the port
buffer at FF, less 10% of *C* at FF (17 ps), leaves about 20 ps for the
padding landing under its target at FF (5.3 ps in T27).

The partition's PHY, fabric and scan inputs also carry a hold margin: they
may change 25 ps ahead of the mean clock arrival (a minimum input delay of
-25 ps). The partition's views time its input pins against its own
registers, but at the top the data reaches those pins after the top's port
buffer at the top's mean arrival, which in the flat timing of runs E4 and
T21 lay up to 21.5 ps at SS (18.3 ps at FF) too late for the partition's
input registers (``phy3_rx_valid`` into ``u_rx_ingress.beat_index[0]``,
``fab3_tx_last`` into ``u_tx_ingress``). The margin is that miss with 3.5 ps
to spare. The scan inputs take the same margin, since at the top they
reach the first chain flop through the top's port buffer in the same way.
The partition's layout repairs
hold against the margin at SS and FF, and its ``signoff`` configuration
holds the constraints to it. The synchronous control inputs keep a margin
of 0, as no flat path from them missed.

7. Floorplan
============

7.1 Partition outline
---------------------

The partition outline follows from its area at 52% utilization, counted as
cell area and macro area over the outline area, and from the die's 4:1 aspect.
With *A* the synthesized cell area, the outline area is (*A* + 4,985 um2) /
0.52, where 4,985 um2 is the two retry macros (3,112 um2) and the eight
receive buffer macros (1,873 um2). The die places six partitions of width *W*
and height *H* in a row with 12 um channels, margins and strips. It is then
6\ *W* + 84 um wide and *H* + 24 um tall, and the aspect of 4 gives
*W* = (4\ *H* + 12) / 6.

The planned 23,000 cells of about 4,000 um2 give an area of 17,280 um2, with
*H* about 160 um and *W* about 108 um. The first synthesis replaces *A*, and the
outline is recomputed from these two relations on the row (0.27 um) and site
grid. The floorplan check accepts a utilization from 51.5% to 52.5%.

7.2 Placement in the partition
------------------------------

Transmit occupies the west half and receive the east half, so that each path
runs straight between its fabric pins in the north and its PHY pins in the
south. The macros are placed as below.

.. table:: Macro placement

   =====================  =====  ===============  ============  ==================================
   Macro                  Count  Size (um)        Orientation   Position
   =====================  =====  ===============  ============  ==================================
   ``fakeram7_64x256``    2      33.25 x 46.80    MY, pins      Stacked at the west edge, lower
                                                  facing east   edge about 20 um above the south
                                                                edge, top near 117 um
   ``fakeregfile_64x64``  8      8.36 x 28.00     R0, pins      Two columns of four in the upper
                                                  facing west   east half, the east column at the
                                                                east edge, a channel of at least
                                                                10 um between the columns, 4.32 um
                                                                gaps in the west column
   =====================  =====  ===============  ============  ==================================

Both macro types have all signal pins on M4 along one long edge. Raising the
retry stack leaves the whole 54 um of the west half below it for ``tx_egress``
and the 258 PHY transmit pins. With the stack at the south edge the pins would
have had 21 um, a spacing of 0.08 um. Each column of receive buffer macros is
112 um tall and ends about 15 um below the north edge, which leaves that strip
for ``rx_buf``'s fabric output register beside the fabric receive pins.

The units fill the regions below.

.. table:: Placement regions

   ===========================  ==========================================================
   Region                       Contents
   ===========================  ==========================================================
   North centre                 Clock pin, root clock gates, ``port_csr``
   North-west                   ``tx_ingress`` with its gate beside the fabric transmit
                                pins, ``tx_framer``
   West edge                    Retry buffer stack
   South-west                   ``tx_egress`` and the PHY output register
   Centre                       ``link_ctrl``, ``port_mbist``
   Upper east half              Receive buffer columns, ``rx_buf`` control
   North-east                   Fabric output register
   South-east                   ``rx_ingress`` with its gate beside the PHY receive pins,
                                ``rx_check``, ``rx_stage``
   ===========================  ==========================================================

Rows stop about 1 um (four rows) short of each macro. Global placement keeps a
band of about 4 um along each macro pin edge and the whole receive buffer
channel free of logic, so that hold and repair buffers find room there later.
It also keeps the four rows (10.8 um) under the fabric transmit pins free,
from the west edge to 47% of the width. The chunk register's 512 flops then
stand below that band, and their port buffers and the delay cells of the
input hold margin (section 6) fill it. Placed beside their pins, the flops,
buffers and delay cells filled those rows to 90 to 100% and the corner did
not route.
The kit needs a tap cell every 25 um in each row, and the short rows beside the
macros get their taps by script.

7.3 Receive buffer channel
--------------------------

Both receive buffer columns face west, and the east column's pins face the
back of the west column. Its write data (256 wires) and addresses and enables
(16) come from the south and its read data leaves to the north. About 272
wires therefore run north or south through the gap between the columns at its
busiest cut.
They run on M3 (pitch 0.036 um) and M5 (pitch 0.048 um), which together give
48.6 tracks per um of channel. The global router keeps 75% of each layer, so
the 272 wires need 363 tracks, or 7.5 um. A 2 um keep-out alone would leave
about 96 tracks. The channel is set to at least 10 um, which gives 485 tracks
(364 after the router's reduction) and leaves room for the M5 straps and for
hold buffers at the east column's pins.

The channel alone did not serve. At both ends of the columns the wires must
turn west past the west column, whose banks block M1 to M4 over their whole
area, and global routing of the placed partition left 822 of its 854
overflow over that column (Albireo-D2D Runs, G2). The west column's banks
therefore stand 4.32 um apart, a multiple of the row height and the M4 pitch,
and each of the three gaps gives about 90 M4 and 110 M2 tracks to the east
column's wires. The column then reaches 125.3 um down from 15 um below the
north edge, and global routing of the placed partition has no overflow
(Albireo-D2D Runs, G3).

7.4 Partition pins
------------------

The partition has pins on its south and north edges only, on the vertical
layers M3 and M5.

.. table:: Partition pins by edge

   ======  ====================================  =====  ==========  ================
   Edge    Group                                 Pins   Span (um)   Pitch (um)
   ======  ====================================  =====  ==========  ================
   South   PHY transmit, west half               258    49.5        0.192 on M5
   South   PHY receive, east half                258    49.5        0.192 on M5
   North   Fabric transmit, west                 520    49.1        0.094 on M3, M5
   North   Control, status and test, centre      103    9.7         0.094 on M3, M5
   North   Fabric receive, east                  521    49.2        0.094 on M3, M5
   ======  ====================================  =====  ==========  ================

The fabric groups include the four ready bits of each direction. On the north
edge the pins alternate between M3 and M5, and each layer carries a pin about
every 0.19 um (about every fourth M5 track and every fifth M3 track). On the
south edge every fourth M5 track carries a pin.

7.5 Top level
-------------

The six partitions stand in one row in identical orientation, partition *p*
with its lower-left corner at x = 12 + *p* (*W* + 12) um and y = 12 um. The die
is about 734 by 184 um. The 12 um channels between partitions, the 12 um
margins at the west and east and the 12 um strips at the north and south hold
the top's cells.

.. table:: Top-level placement

   ===============================  ==============================================
   Cells                            Position
   ===============================  ==============================================
   ``u_mesh_s1``                    Channel between partitions 1 and 2
   ``u_mesh_s2``                    Channel between partitions 3 and 4
   ``ahb_regs``, ``pwr_ctrl``,      Placed without a region, along the north
   ``status_sync``                  strip between the AHB-Lite pins and each
                                    partition's control pins
   PHY and fabric port buffers      South and north strips under their pins
   Mesh port buffers                West and east margins
   ===============================  ==============================================

The mesh bus passes two register stages inside the outline. At about one third
and two thirds of the die width, which fall on the channels between partitions
1 and 2 and between 3 and 4, they cut the bus into three segments of about
245 um that each cross two partitions. The two end segments share their cycle
with the 560 ps outside the die and have 652 ps for the wire and one buffer
(a 245 um M6 wire has about 60 ps of RC delay). Stage flops are placed in bit
order along the channel so that each bit's wire runs straight, and they are
fixed before global placement so that the bus's buffers are placed on its
straight path. The bus shares M6 with the top's straps by tracks. The M6
pairs of the grid repeat every 84 tracks (5.376 um) and each blocks 13 of
them (section 9). Between two pairs the bus takes every third track, 18 bits
a period, so that its 576 bits span 32 periods from 5.1 to 175.1 um of the
die height and no strap lies on a bus track anywhere across the die. The
global router counts only four M6 tracks in a 0.57 um gcell over the
partitions, half of the layer's, and the bus at three tracks a bit fills
about three quarters of that in its rows. At every other track it would
fill all of it.

The top's pins are placed by edge as below.

.. table:: Top-level pins by edge

   ======  ==================================================  =====  ===========
   Edge    Group                                               Pins   Pitch (um)
   ======  ==================================================  =====  ===========
   South   PHY ports, under each partition's PHY pins          3,096  0.192
   North   Fabric ports, above each partition's fabric pins    6,246  0.094
   North   Scan inputs and outputs of each partition, above    96     0.6
           its control group
   North   AHB-Lite (86), clocks and resets (4), ``scan_en``,  108    0.11
           ``test_mode`` and the top's scan pins (16),     
           above the centre channel
   West    ``mesh_in``                                         576    0.192
   East    ``mesh_out``                                        576    0.192
   ======  ==================================================  =====  ===========

The PHY and fabric pins keep the partitions' pitches so that their wires run
straight through the strips. The centre group alternates between M5 and M7.
The mesh pins stand in groups of 18 on every third M6 track, one group
every 5.376 um between the grid's M6 pairs (``tracks 84 23 18 3`` in the
pin order).

7.6 Routing layers
------------------

Signal and power layers are divided between the levels as follows.

.. table:: Layers

   ===========  ==============================  ===================================
   Level        Signals                         Power
   ===========  ==============================  ===================================
   Partition    M1 to M5                        M1 and M2 rails, M5 straps
   Top          M1 to M7, mesh bus on M6 over   M6 and M7 straps, M8 and M9 under
                the partitions                  the bumps
   ===========  ==============================  ===================================

M8 and M9 carry power only.

8. Clocking, gating, resets and test
====================================

8.1 Clock distribution
----------------------

``clk_link`` enters the top at the north centre and is balanced to the six
partitions' clock pins, allowing for each partition's internal insertion delay
from its timing model, so that the registers of all six partitions share one
mean arrival. The partition pins stand 60, 180 and 300 um either side of the
clock pin. Each is driven through the same number of BUFx12f stages, a trunk
stage every 60 um along the north strip and delay stages ahead of the nearer
pins, and BUFx4 trim the rest from both corners' arrivals, because a tree
balanced by cells alone can't match wire delay at both SS and FF. The top's
own ``clk_link`` registers hang on a separate tap, padded to the partitions'
pin arrival plus their internal latency. Each leaf of that tap takes a
chain of BUFx4 and BUFx12f stages ahead of its leaf buffer, mixed to meet
the target at SS and at FF together: a BUFx4 stage slows 1.9 times from FF
to SS, a BUFx12f stage 1.6 times after legalizing and the partitions' paths
1.6 to 1.7 times, so a chain of one cell meets one corner only (section 6). ``clk_fab`` also enters at the north centre and serves
``ahb_regs``, ``status_sync``, the fabric side of ``pwr_ctrl`` and the two mesh
stages, each about 120 um from the centre. The tree builder's H-tree ends
in the channels beside the centre ports and reaches the ends of the north
strip, where each port's synchronizers sit, only through long repaired
wires. Every leaf of a top tree that arrives more than 20 ps after its
tree's mean leaf at SS on the tree stage's estimate is driven instead by a
chain of BUFx12f, one stage at the tree node and one for each 60 um up its
channel and along the strip, from the node whose arrival with the chain
comes nearest that mean; sign-off holds the registers on port paths to 5%
of the period of their mean. In each partition the clock pin is at the
north centre with the root clock gates beside it.

The final ECO may delay the clock of a register that sizing leaves within
20 ps of its setup limit, by one or two BUFx2 stages (about 15 ps each at
SS) at its clock pin, where the register's own launches keep 20 ps and its
clock stays within 30 ps of the mean arrival over the registers on port
paths of its clock; sign-off holds those registers to 5% of the period of
that mean. Run E16e took 26 such stages at 14 registers: ``bist_pass`` and
``failed`` in ``u_port_mbist``, which capture the receive buffer macros'
read data through the BIST comparison, and eleven ``replay_count``
registers of ``u_link_ctrl`` behind ``rst_n``. At the top the same holds
for a partition's clock pin, with one or two BUFx12f stages (about 20 ps
each at SS) and at most 5 ps after the latest partition pin of that clock, so
that the pins' spread hardly grows. The tree balances the six pins within
about 30 ps, and a pin under the pins' mean takes that much from the top's
share of its inputs' budget (section 6): in run T30e the pins of
``u_port0`` and ``u_port5``, at the ends of the row, arrived 15 and 18 ps
under the mean at SS, and ``u_port5``'s fabric inputs missed setup by
3.7 ps.

8.2 Clock gating
----------------

Inside the partition, ``clk_link`` feeds a few ungated flops (the enable
registers) and the four root gates. The ingress gates hang off the control
branch beside their pins.

.. table:: Partition clock gates

   ================  ================================  ==================================================
   Gate              Clocks                            Open when
   ================  ================================  ==================================================
   Control (root)    ``link_ctrl``, ``port_csr``,      Power state not OFF
                     ``tx_ingress`` but its chunk
                     register, ingress gates
   Receive (root)    ``rx_check``, ``rx_stage``,       PHY input register valid, work in the receive
                     ``rx_buf``                        path, state ON or BIST
   Transmit (root)   ``tx_framer``, ``retry_buf``,     Fabric chunk register valid, flits to send or
                     ``tx_egress``                     replay, credit-only or init flit due, state ON
                                                       or BIST
   BIST (root)       ``port_mbist``                    State BIST
   PHY ingress       PHY input register                ``phy_rx_valid``
   Fabric ingress    Fabric chunk register             ``fab_tx_valid`` while the framer holds no
                                                       chunk (``tx_in_hold`` 0)
   ================  ================================  ==================================================

Beyond these enables, the partition reset (``rst_n`` low) opens all gates
unless the state is OFF, so that the synchronous resets take effect, and
``test_mode`` holds all gates open through the ICG's test enable. In BIST the
receive and transmit gates stay open because the macros are on those branches,
and the data path units are held in synchronous reset by the state. Synthesis
adds fine-grained gates for register enables below the root gates.

8.3 Resets
----------

The two top-level resets are asserted asynchronously and released through
``rst_sync``, each in its domain, and each also in the other domain for
``pwr_ctrl``, whose port epochs and handshake toggles clear only while both
resets are asserted. All other flops are reset synchronously or
hold only data (Albireo-D2D Interface, section 2), because the kit's scan
flops have no asynchronous reset. The minimum lengths given there follow from
what each reset must clear.

``rst_link_n`` (4 link cycles) clears the link side of ``pwr_ctrl`` but the
port epochs and, through it, all six ports. The epochs clear only while
both resets are asserted, which ``pwr_ctrl`` sees through a synchronizer
of ``rst_fab_n`` on ``clk_link``. It need not cover the partition minimum,
because
``pwr_ctrl`` asserts the six port resets within two edges and then runs the
full port reset sequence after the link reset ends. Before the link side acts
on a request after the reset, its synchronizers must pass the fabric side's
current request levels (2 cycles) and the register that compares request and
acknowledge must see them (1 cycle). One more cycle covers an assertion that
begins just after an edge.

``rst_fab_n`` (4 fabric cycles) clears ``ahb_regs`` and the fabric side of
``pwr_ctrl`` but its request and configuration toggles, so that a request
that the link side has taken is never withdrawn. Before the fabric side sends its first request after the reset, its
synchronizers must pass the link side's current acknowledge levels and the
comparing register must see them, with one cycle for the start of the
assertion.

The port ``rst_n`` (16 link cycles) must be long enough for the root gates to
open (2 cycles) and then for the deepest pipeline to empty (up to 7 stages
between the PHY input register and the fabric output register, of which
section 2.3 uses 4). The configuration handshake settles alongside in 6 link
cycles, 2 for the port's ``cfg_req`` synchronizer and 3 fabric cycles (4 link
cycles) for the reset ``cfg_ack`` to reach ``pwr_ctrl``. The longer chain is 9
cycles, and 16 leave a margin of 7. ``pwr_ctrl`` holds the reset 16 cycles
with the gates open before the state changes, and for any state but OFF 48
more before release, which also covers the PHY round trip (Albireo-D2D
Interface, section 7).

``pwr_state`` and ``pwr_epoch`` come from the link side of ``pwr_ctrl`` on
``clk_link``, so the partition registers them without synchronizers. They
change only while the port's ``rst_n`` is held, except a change between AUTO
and ON (Albireo-D2D Interface, section 7).
The port takes its session number from ``pwr_epoch`` at the end of its reset
(Albireo-D2D Interface, section 5.9). State BIST keeps the data path units in
synchronous reset for as long as it lasts, and leaving it passes a new port
reset sequence.

No port accepts a transfer while the logic behind it is in reset, and the
values in reset are listed in Albireo-D2D Interface, section 2.2. Because
``rst_n`` is synchronous, a partition is in reset from the first ``clk_link``
edge at which ``rst_n`` is sampled low until the first edge at which it is
sampled high. The outputs of the list are registered and take their reset
values at the first of these edges, except ``fab_rx_abort``. Its register is
behind the receive root gate, and where that gate was closed the reset opens
it first, so the abort rises at the second edge. The fabric can take no chunk
in between, because ``fab_rx_valid`` is 0 whenever the receive gate is
closed. A chunk taken at that same edge is lost with the other flits in the
partition. From power-up every output of the list, ``fab_rx_abort``
included, may take its reset value only at the second edge. Gating
``fab_tx_ready`` with ``rst_n`` instead would make a path from ``rst_n``
(470 ps) through the partition to a fabric output (530 ps), which is longer
than the period. The PHY input
register's valid bit is held clear from the first edge, and beats are dropped
from then on. ``ahb_hreadyout`` and ``ahb_hresp`` come from registers that take
their reset values at the first ``clk_fab`` edge after the fabric reset
synchronizer's output falls, which follows ``rst_fab_n`` asynchronously. In
the first cycle after a reset ends, ``fab_tx_ready`` is still 0 because the
ready register is reset, and a transfer offered then waits a cycle.

8.4 Clock-domain crossings
--------------------------

The crossings use the schemes below.

.. table:: Crossings

   ==========================================  ================  ==========================================
   Signals                                     Direction         Scheme
   ==========================================  ================  ==========================================
   ``cfg_req`` with ``cfg_keepalive``,         fabric to link    Toggle request through ``sync2`` in the
   ``cfg_replay_timeout``                                        port, data held until the acknowledge
   ``cfg_ack``                                 link to fabric    Toggle through ``sync2`` in the top
   Power-state request and acknowledge         both, inside      Toggle handshake with held data through
                                               ``pwr_ctrl``      ``sync2``
   ``sts_crc_err_gray``, ``sts_nak_gray``,     link to fabric    Gray code through ``sync2`` in
   ``sts_replay_gray``                                           ``status_sync``
   ``sts_link_up``, ``bist_done``              link to fabric    Levels through ``sync2``
   ``bist_pass``                               link to fabric    Held data, sampled once the synchronized
                                                                 ``bist_done`` is seen
   ``rst_link_n``, ``rst_fab_n``               external          Asynchronous assertion, release through
                                                                 ``rst_sync``
   ==========================================  ================  ==========================================

A Gray-coded counter jumps to zero when its port is reset, and a read during
the port reset sequence can return a value that is neither the old count nor
zero. It reads zero once the sequence has ended.

8.5 Scan
--------

Both levels have full scan, stitched in the layout, except the eight flops
of the top's four ``rst_sync`` instances. Each partition has 8 chains, and the
top brings them out as ``scan_in`` and ``scan_out`` bits 8\ *p* to
8\ *p* + 7 beside 8 chains of the top's logic on bits 48 to 55 (Albireo-D2D
Interface, section 6). The top keeps ``clk_fab`` and ``clk_link`` flops in
separate chains. Where a chain passes a synchronizer it goes from the first
stage straight to the second, and no chain ends on a first stage. The first
stage then still drives only the second. In test mode ``rst_sync`` passes its reset
pin through so that scan controls the resets, and all clock gates are held
open. Shift runs at 100 MHz in mode ``shift``.

The ``rst_sync`` flops (``u_rst_link``, ``u_rst_fab``, ``u_rst_fab_link``
and ``u_rst_link_fab``) keep their
asynchronous clear and map to ``DFFASRHQNx1``. The kit has no scan flop with
an asynchronous reset, and scan insertion swaps only ``DFFHQN`` cells, so
they are on no chain. With the reset pin passed through in test mode, scan
sees neither these flops nor the functional input of the ``rst_sync`` output
multiplexer, and a stuck-at fault on one of these stages is not detected by
the scan test (Albireo-D2D Integration Notes, section 8.1, gives what each
stuck stage does). They are covered by simulation only: the four-state reset
simulation of the top RTL, the top testbench's ``resets`` run, the top
crossing testbench's ``epochs`` run and the memory test simulation of the
routed top netlist.

9. Power grid and IR drop
=========================

The static drop is limited to 3% per rail at 1.25 times full-load power. The
drop is linear in current, which makes this 2.4% at full-load power. A cell sees the
bump voltage less the top's drop down to the partition's M5 straps above it and
less the partition's drop from those straps to its rail. Both are largest over
the same busy cells, and the two drops add. The 2.4% is shared as 0.5% inside the
partition and 1.9% at the top, and each level is signed off against its part.

At the top each partition is a single load of 43.2 mW drawn through its M5
supply pins. This is the partition's standard-cell power from its own
sign-off run (17.2 mW in run E4, its 78.8 mW less 61.6 mW of macro Liberty
power) with all ten macros enabled at the figures of section 10 (2 x 5 mW
and 8 x 2 mW, 26 mW). No workload draws more from a partition, as every
macro is taken as enabled in every cycle.

The grid is built as follows.

.. table:: Power grid

   ===========  ======  ==========  ==========  ==========  ==========================================
   Level        Layer   Direction   Width (um)  Pitch (um)  Use
   ===========  ======  ==========  ==========  ==========  ==========================================
   Partition    M1, M2  horizontal  0.018       0.54        Rails along the cell rows
   Partition    M5      vertical    0.12        2.7         Straps and supply pins, crossing the macros
                                                            and joining their M4 supply pins
   Partition    M5      vertical    0.12        n/a         One pair one site inside each row end beside
                                                            a macro, also supply pins
   Top          M6      horizontal  0.288       5.376       Straps over the whole die between the mesh
                                                            bus tracks, a via array on each crossing
                                                            with a pin of the same net
   Top          M7      vertical    0.544       1.35        Straps over the partitions
   Top          M7      vertical    0.544       10.8        Straps over the channels and strips
   Top          M8      horizontal  2.0         6.0         Straps over the whole die
   Top          M9      vertical    2.0         8.0         Straps over the whole die, one pair under
                                                            each bump column
   ===========  ======  ==========  ==========  ==========  ==========================================

Pitches are those of one net, and VDD and VSS alternate. In the partition
each M2 rail meets every M5 strap of its net through one stack of V2 to V4
vias (about 46 ohm). A row that ends beside a macro would meet the
2.7 um pattern from one side only, up to 1.8 um in from its end, and a busy
cell there then reads about twice the drop of one between two stacks. Each
such row end therefore has a pair of its own. The four pairs (east of the
retry stack, on both sides of the west receive buffer column and west of
the east column) block 26 M5 and 32 M3 tracks, 12 and 16 of them
in the receive buffer channel, whose 272 wires then keep 435 free tracks
against the 363 of section 7.3. They bring the partition's drop from 0.54%
(VDD) and 0.51% (VSS) to 0.39% and 0.36% on run E13's placement, where the
receive buffer macros now bind (Albireo-D2D Runs, E13g).

M8 and M9 are at
their largest width (M8's MAXWIDTH and the KLayout deck's M9.W.5), and
because they carry no signals they are dense everywhere. M8 stands at the
1 um spacing that the deck asks between wide M8 edges (M8.S.8). M9 keeps 8 um,
the densest pitch that divides the 40 um bump pitch, so that a pair stands
under every bump column. The deck limits M6 and M7 to 0.64 um, and both take
at most the widest entry of their width table. M7 is dense only over the
partitions, where it carries no signals, and stays sparse in the strips,
where the pins' wires run straight through.

The M6 pairs are narrow and sparse because the mesh bus crosses the die
straight on M6, one track a bit. Each pair stands 0.048 um clear of a track
and blocks exactly 13 tracks. The IR analysis draws a partition's current at
one node on its centre row and runs along its M5 pins from the nearest M6
straps of its net, so the drop at its terminal depends most on how close the
nearest pair lies to that row (0.4 um for VDD with this grid). The pairs are
therefore as many as the bus allows, rather than wide. Track use over a
partition, where 2,464 M6 and 1,688 M7 tracks cross it, is given in the
table below (counted on the grid built on the tap stage of run T23).

.. table:: Tracks over a partition

   =====  ======  =======  ===================  ======
   Layer  Tracks  Blocked  Mesh bus             Free
   =====  ======  =======  ===================  ======
   M6     2,464   377      576, 18 every 84     1,511
   M7     1,688   1,677    none                 11
   =====  ======  =======  ===================  ======

Wider M6 pairs every 2.688 um over the partitions, with the same M7 and M8
and the bus on every other track between them, would bring the drop to 5.8
and 7.6 mV, but the global router sees only half of M6's tracks over the
partitions, and its first route on such a grid overflowed on M6 along the
bus.

Microbumps sit at a 40 um pitch over the whole outline, VDD and VSS in a
checkerboard. Their grid is computed by script from the outline, with
floor(width / 40) columns and floor(height / 40) rows centred on the die. For
about 734 by 184 um this gives 18 columns and 4 rows, 72 bumps with 36 on each
rail, or about 5 per rail over each partition. These bump positions are the
top's feed points for the IR check, seven points along 12 um of the M9
strap of the bump's net under each 16 um pad.

With this grid the top's drop at the partitions' terminals is 9.1 mV (VDD)
and 10.5 mV (VSS) at 43.2 mW a partition, and at most 4.6 mV at the top's
own taps (grid study on run T23's tap stage, without the top's own cells),
against a limit of 13.3 mV. Routed, ``signoff`` read 0.6 mV more than the
study on run T23b and 1.9 mV more on run T21, which puts VSS at 11.1 to
12.4 mV.

10. Power
=========

Power is computed at TT from testbench activity on the routed netlists, for
the three workloads below. The mesh bus holds its value in idle and partial
load, because its traffic is defined only for full load, and the power report
also gives both ratios with the mesh toggling half its bits in all three workloads.

.. table:: Workloads

   ============  ============  ==========  ============  =========================
   Workload      Line rate     Idle        Mesh bus      Bound
                 ports         ports
   ============  ============  ==========  ============  =========================
   Full load     6             0           half toggles  reference
   Partial load  2             4           holds         45% of full load at most
   Idle          0             6           holds         15% of full load at most
   ============  ============  ==========  ============  =========================

A macro counts as enabled in each cycle in which one of its enables is
asserted. Each ``fakeram7_64x256`` is taken as 5 mW enabled and 0.2 mW
disabled, and each ``fakeregfile_64x64`` as 2 mW and 0.1 mW. At full load both
retry macros are enabled in each cycle (one writes, one reads). The full-load
run keeps all ``fab_rx_ready`` bits high. The receive buffer then stays empty
and its macros count as disabled. This is the lower full-load figure and so
the harder case for both ratios. An idle port stores nothing, since credit-only
flits are neither kept for replay nor buffered.

.. table:: Macro power

   ===================  ==============  ==============  ==============
   State                Retry (mW)      Receive (mW)    Port (mW)
   ===================  ==============  ==============  ==============
   Port at line rate    2 x 5 = 10      8 x 0.1 = 0.8   10.8
   Idle port            2 x 0.2 = 0.4   8 x 0.1 = 0.8   1.2
   ===================  ==============  ==============  ==============

The macros alone give 64.8 mW at full load, 26.4 mW (41%) at partial load and
7.2 mW (11%) in idle. With *P*\ :sub:`a` the power of a port at line rate,
*P*\ :sub:`i` that of an idle port and *T* the power of the top's logic
without the mesh toggling, the two bounds read as follows when the top's full-load share is
left out of the reference, which is the safe side.

* In idle, 6\ *P*\ :sub:`i` + *T* must be at most 0.9\ *P*\ :sub:`a`.
* At partial load, 4\ *P*\ :sub:`i` + *T* must be at most 0.7\ *P*\ :sub:`a`.

The power budget keeps an idle port below about 8% of an active port and the
top's idle power below about a quarter of one active port. In units of
*P*\ :sub:`a` this gives 0.73 against 0.9 in idle and 0.57 against 0.7 at
partial load. An idle port's macros draw 11% of an active port's macro
power, and its standard cells must do better than 8% to make up for them. In
idle the receive and transmit branches run for about 12 cycles in 256, and
most of the 8% goes to the control branch and leakage.

SLVT cells are limited to 35% of the cells at each level. Flops and clock
buffers are LVT.

10.1 Measured power and static drop
-----------------------------------

``make power`` and ``make ir`` at commit 8441896 were run on the routed
netlists of runs E16c (the partition) and T28 (the top, routed with grid e2
and finished with E16c's views). The table gives each workload's power at
TT with the mesh holding in partial load and idle, as the workloads above
are defined, and with the mesh toggling half its bits in all three. Each
ratio is taken to full load. Each static drop is the top's drop at a
partition's supply terminals plus that partition's own drop, at the
partition where the sum is largest, with the mesh holding.

.. table:: Measured power and static drop (runs E16c and T28, commit 8441896)

   ============  =========  =========  =========  =========  ===================  ====================
   Workload      Mesh       Ratio      Mesh       Ratio      VDD drop, top +      VSS drop, top +
                 holds                 toggles               partition (mV)       partition (mV)
                 (mW)                  (mW)
   ============  =========  =========  =========  =========  ===================  ====================
   Full load     207.1      reference  207.1      reference  6.42 + 2.94 = 9.36   7.37 + 2.78 = 10.14
   Partial load  81.3       39.3%      91.1       44.0%      6.34 + 2.94 = 9.28   7.23 + 2.78 = 10.01
   Idle          23.3       11.2%      33.1       16.0%      0.60 + 0.85 = 1.45   0.68 + 1.00 = 1.68
   ============  =========  =========  =========  =========  ===================  ====================

Both ratios meet their bounds with the mesh holding. With the mesh toggling,
idle comes to 16.0%, which no bound judges. A port at line rate draws
*P*\ :sub:`a` = 31.4 mW and an idle port *P*\ :sub:`i` = 2.8 mW, so
6\ *P*\ :sub:`i` + *T* is 23.3 mW against 28.3 mW in idle and
4\ *P*\ :sub:`i` + *T* is 18.4 mW against 22.0 mW at partial load. The
macros of a port at line rate draw 12.7 mW rather than the 10.8 mW above,
because each receive buffer macro is enabled in 250 of 2,000 cycles.

The summed drop meets 2.4% (16.8 mV) on both rails in all three workloads,
the worst being 10.14 mV on VSS at full load (``u_port3``). At partial load
the worst partition is ``u_port0``, one of the two at line rate. In idle the
top's own cells see more than the partitions' terminals, at most 4.31 mV on
VDD and 4.67 mV on VSS. The analysis draws a partition's whole current
through one node per rail, so the top's share is pessimistic. Runs E4 and T21
(commit dcb31fb, with the top's first grid) had summed 31.7 mV and 29.9 mV
at full load; the top's grid (section 9) is what changed.

The sign-off ir check judges full load only. It gives 0.386% on VDD and
0.365% on VSS for the partition against its 0.5% (run E16c), and 1.30% on
VDD and 1.48% on VSS at the top's partition terminals against 1.9% (run T28,
with each partition at 43.2 mW, section 10.2). Runs E4 and T21 had read
0.49% and 10.49% (VDD).

10.2 Partition load at the top
------------------------------

The top's sign-off ir check takes each partition as one load at its supply
terminals. The load is derived below from the partition's own sign-off run
(E4). In that run the macros' Liberty power under the partition bench is
61.6 mW, far above the 12.7 mW that the macro figures of this section give a
port at line rate, so only the standard cells are taken from it, and all ten
macros are added as enabled.

.. table:: Partition load at the top

   ==============================  ==========  ==========================================
   Part                            Power (mW)  Source
   ==============================  ==========  ==========================================
   Partition, total                78.8        Sign-off power of run E4
   Macros' Liberty power           -61.6       Sign-off power of run E4
   Standard cells                  17.2        Difference
   Ten macros, enabled             26.0        2 x 5 + 8 x 2, from the figures above
   Partition load                  43.2        Estimate
   ==============================  ==========  ==========================================

The load is an estimate that rests on the macro figures of this section, not
on the macros' own views. It bounds every workload from above, because no run
enables all ten macros in every cycle. A port at line rate draws 31.0 mW, and
although its standard cells draw 18.3 mW in ``make power``, 1.1 mW more than
in the sign-off run, its macros draw 13.3 mW less than the 26 mW taken here.

11. Verification
================

11.1 Reference model and benches
--------------------------------

A Python reference model (``model/d2d_ref.py``) is written from this
specification and Albireo-D2D Interface before the RTL. It writes the test
vectors into ``tests/cases/``, including CRCs of refreshed headers. The replay
rules are checked in two Murphi models before the RTL of ``link_ctrl``,
``tx_egress`` and ``rx_check``. ``link_messages`` covers the messages of two
ends over a channel that corrupts, cuts and delays flits, with a reset of
either end, and ``tx_pipeline`` covers the transmit pipeline cycle by cycle
with the retry macros' port conflicts, credit-only flits and the replay cut.
Both run with ``make model`` outside CI.

Each level has a self-checking testbench written from the specification by
someone other than the RTL's author. The runs of one bench take under 40
seconds together. The macro models flag a read and a write of one single-port
macro in the same cycle as an error in all runs. The benches run ``clk_link``
at 941 ps and ``clk_fab`` at 1.25 ns.

The partition bench loops its PHY transmit port to its PHY receive port through
a channel model that delays, corrupts and cuts beats. It has the runs below.

.. table:: Partition bench runs

   =======================  ==================================================================
   Run                      Checks
   =======================  ==================================================================
   ``workload``             Sustained traffic on all channels with the fabric ready, measured
                            throughput and receive latency, activity for power
   ``errors``               Corrupted beats in each chunk position and cut flits, with the
                            fabric stalled and ready, replays, aborts, credit conservation,
                            replay latency, chunks offered while the framer holds one
   ``one_vc``               All traffic on one channel at line rate in state ON, then replays
                            at line rate with chunks offered while the framer holds one
   ``vc_switch``            Traffic moving between channels, shared credits returning to the
                            pool from a channel that goes idle, then line rate on four
                            channels with the offer moved to another channel every cycle at a
                            flit boundary
   ``blocked_vc``           One channel held not ready at the fabric while the others flow,
                            then that channel, without credit, offered in alternate cycles
                            with a channel that has credit
   ``idle``                 Link up without payload, one credit-only flit every 256 cycles
   ``backpressure``         Receive ready toggling per channel, buffer filling and draining,
                            order within each channel
   ``malformed``            Flits with ``fab_tx_last`` early or missing discarded without a
                            credit or sequence number
   ``reset``                Port reset at its minimum length in mid-flit and in each cycle of
                            a transfer, outputs in reset, an access in the first cycle after,
                            link restarts with the fabric inside a flit
   ``bist_pass``            BIST entered in mid-traffic, pass, link restarting through init
   ``bist_fail``            BIST with a stuck-at fault in a macro model
   ``config``               Configuration handshake, keep-alive interval and replay timeout,
                            keep-alive disabled
   ``stage_cuts``           A flit of 1, 3, 5 or 7 beats cut by a flit of one beat that is
                            cut in turn, on consecutive cycles, with the fabric ready
   ``restart_in_replay``    The partner's new session arriving during a replay by the
                            timer, at each of eight phases of the port's flit: the first
                            data flit after the restart is seq 0 with ``ack`` 255
   ``bad_init_chunk``       An init flit with one bad chunk, in INIT (the link stays down)
                            and in UP (the link stays up)
   ``lost_answer``          The port's init answers lost at bring-up and the partner left
                            in INIT, at a keep-alive of 8 and at full load with a replay
                            timeout of 40: an answer within 2,000 cycles
   ``rotating_offers``      The offer moved to the next channel every cycle at a flit
                            boundary, ready ignored: at least 40 flits a channel in 4,000
                            cycles
   ``lowered_timeout``      The replay timeout lowered below the cycles already waited:
                            a replay within 40 cycles of the handshake
   ``restart_nak``          A scripted far end restarts with a new session after 46 flits
                            of its old one, and its echoing init flits are damaged, so the
                            port comes UP on its answer. Seq 0 follows the answer after 0
                            to 4 idle cycles with chunk 0 bad: the port's headers carry
                            ``ack`` 255 and the first nak ``nak_id`` 1, one nak starts, and
                            the far end's replay of seq 0 to 2 is delivered in order
   ``init_then_data``       A scripted far end's echoing init flits cut or damaged, then
                            its answer with data flits seq 0 and 1 right behind it, at
                            four phases of the port's init flit: both delivered in order
                            with no nak in the headers or ``sts_nak_gray``
   =======================  ==================================================================

The sign-off bench allows twelve runs, so ``bist_pass`` and ``bist_fail``
share one run, as do ``idle``, ``config`` and ``stage_cuts``, then
``restart_in_replay``, ``bad_init_chunk``, ``restart_nak`` and
``init_then_data``, and ``lost_answer``,
``rotating_offers`` and ``lowered_timeout``, each test from its own reset. ``make
bench-depth4`` builds the same bench at ``STAGE_DEPTH`` 4 from a copy of the
partition's RTL and runs every run there, because the bench itself may not
set a parameter.

In every run the partition scoreboard also checks that a ready channel
passed over at a flit boundary is ready again within two cycles (section
2.4), and that every channel is ready once every flit is delivered and every
credit is back.

The bench watches the fabric transmit port for the cases below, all at the
pins. A channel counts as having credit from a flit-boundary cycle in which
its ready bit is shown until it is taken, unless its ready bit is 0 in two
boundary cycles in a row.

.. table:: Fabric transmit cases

   ================  ==================================  ==========================================
   Run               Source                              Check
   ================  ==================================  ==========================================
   ``vc_switch``     Offer moved to a random other       Line rate over 2,000 cycles, every
                     channel every cycle at a flit       channel with credit taken within 96
                     boundary, ready ignored             boundary cycles
   ``blocked_vc``    The channel without credit and a    The channel with credit taken within 8
                     channel with credit offered in      boundary cycles, at least 8 flits
                     alternate cycles, the one with      delivered in 1,200 cycles
                     credit first after each flit
   ``one_vc``,       Next chunk offered in the cycle     At least one such hold seen, every chunk
   ``errors``        after a transfer that the framer    sent and delivered once by the
                     then holds (ready still 0 a cycle   scoreboard
                     later)
   ``reset``         Eight link restarts with 95% gaps   At least one restart with a flit in
                     between the chunks of a flit        progress as the link goes down and one as
                                                         it comes up, every flit taken after the
                                                         restart delivered
   ================  ==================================  ==========================================

The ``blocked_vc`` case is the offer pattern that starves a channel when
ready is withheld after an untaken offer, as it was at commit 4a517fa. With
that ``tx_ingress`` the run fails: channel 1 waits 1,155 boundary cycles and
delivers one flit in 1,200 cycles. The ``reset`` case fails with an ingress
that keeps a flit in progress across a restart instead of discarding it
(sequence numbers of the old session sent again, no traffic after the
restart), which no other run sees. An ingress gate that opens on
``fab_tx_valid`` while the framer holds a chunk fails every run.

The top bench connects the ports in pairs (0 with 1, 2 with 3, 4 with 5)
through channel models, so that one end of a link can be reset or turned OFF
alone and traffic can flow one way. It drives the AHB-Lite port and the mesh
bus and has the runs below.

.. table:: Top bench runs

   ================  ==================================================================
   Run               Checks
   ================  ==================================================================
   ``workload``      All six ports full duplex at line rate with the mesh toggling half
                     its bits, throughput of the slowest port, full-load activity
   ``errors``        Corrupted and cut flits, a lost flit replayed by the timer and a
                     lost nak, on every link at once, replays, counters, replay latency
   ``partial``       Two ports at line rate and four idle, partial-load activity
   ``idle``          All links up without payload, idle activity
   ``one_way``       Line rate in one direction of a pair, with acknowledges and
                     credits in credit-only flits
   ``off_on``        One port of a pair turned OFF and ON in mid-traffic
   ``resets``        ``rst_link_n`` and ``rst_fab_n`` alone and together at minimum
                     length, from random states, in mid-traffic and in each cycle of a
                     crossing, with an access in the first cycle after each, each
                     port reset 64 to 80 cycles long, and a new session on every port
                     after each ``rst_link_n`` alone
   ``bist``          BIST on all six ports through ``PWR_CTRL``, first without a
                     fault, then with a retry macro fault on the even ports and a
                     receive macro fault on the odd ports, ``BIST_STATUS``
   ``credits``       Every receiving fabric blocked, each sender fills its partner's
                     buffer with exactly 16 flits over all channels, shared limits,
                     keep-alive spacing on idle ports
   ``registers``     Register map, ERROR responses, writes to read-only registers,
                     counter reads, configuration writes during a power-state sequence
   ``session``       A 20-cycle PHY each way with late init flits, a reset of one
                     end alone, and port 2 restarted from UP by an init flit of a
                     new session that already echoes it, which must bring it up
   ================  ==================================================================

A second top bench (``albireo_d2d_cdc_tb``) wraps the first and watches the
toggle crossings out of ``pwr_ctrl`` from inside the design, which the
sign-off bench may not do, so ``make bench-crossings`` runs it on the RTL,
in CI too. It has the runs below.

.. table:: Top crossing bench runs

   ==================  ================================================================
   Run                 Checks
   ==================  ================================================================
   ``fab_reset_hold``  ``rst_fab_n`` at nine phases after a ``PWR_CTRL`` write and a
                       configuration write: the held power request and configuration
                       words stay still from each toggle until its acknowledge
                       returns, and the links that were up lose no flit
   ``epochs``          ``rst_link_n`` twice after power-up: each port's session differs
                       from the one before
   ==================  ================================================================

The mutant check of each level passes, and the mutants below survive its
draw, the top's after the checks added to its ``resets`` and ``session``
runs. The survivors differed between the CI runs of commits 631a1b7 and
29d4771, whose RTL and benches are the same (port 4's BIST row showed in
the second only), so a row may be missing from one run. They are kept as open points of the benches,
with the reason why no port-level test sees them.

.. table:: Surviving mutants

   ===========  ==============================================  ==============================================
   Level        Mutant                                          Reason
   ===========  ==============================================  ==============================================
   Partition    Receive root gate held open by its test enable  The gate's state is not visible at the ports,
                                                                and the benches may not reach inside the
                                                                design. The open gate raises ``fab_rx_abort``
                                                                one edge earlier in reset (section 8.3) and
                                                                costs idle power only.
   Partition    ``rx_buf_empty`` without ``!fab_rx_valid``      Equivalent: a chunk in the output register
                                                                always holds a buffer slot until the edge at
                                                                which ``fab_rx_valid`` falls.
   Top          ``phy_tx_sof`` of port 2 not cleared in reset   Seen only while ``phy_tx_valid`` is 0, where
                                                                ``phy_tx_sof`` has no meaning.
   Top          Reset value of a receive queue's tail in port   The tail is rewritten before its queue holds a
                4 written to another channel                    flit, so its reset value is never read.
   Top          ``flit_cut`` of port 4 taken in an idle cycle   Matters only in an idle cycle right after a
                                                                cutting first beat while the receiver is in
                                                                the nak state, where the flit is dropped
                                                                anyway. The top channel puts no idle cycles
                                                                inside a flit.
   Top          BIST of port 4 kept running                     The top latches ``BIST_STATUS`` when it sees
                                                                done, so the extra reads change nothing at
                                                                the top's ports.
   ===========  ==============================================  ==============================================

These weaknesses of the benches are known and not yet mended:

- The partition channel model lets its random gaps build a backlog of up to
  about 47 cycles in ``backpressure`` and ``errors``, beyond the 24-cycle PHY
  latency of Albireo-D2D Interface, section 5.1.
- The top channel never leaves idle cycles inside a flit, which the receiver
  must accept.
- Port reset lengths are measured only after ``rst_link_n``. Through OFF or
  BIST the abort output stays high, so the 16 and 48 cycle parts of a
  ``PWR_CTRL`` sequence are not checked directly.
- A macro fault is injected into every macro of a kind at once, so a fault
  cannot be confined to one port, and traffic must stop while it is on.
- The partition bench does not judge ``scan_out``. The RTL ties it low, and
  in the stitched netlist each bit is the end of a chain, which the bench
  run on the final netlist must accept. The scan shift simulation checks the
  chains, so a fault that drives ``scan_out`` in the RTL is not seen.
- The two copies of ``upper_valid`` in ``tx_framer`` can lose their reset
  unseen. After a link restart no chunk writes, so a wrong select only moves
  the write data pins of an idle retry macro (Albireo-D2D Design Review,
  row L1).
- In ``lost_answer`` the partner in INIT drops both init flits of the port
  that echo it, the answer and the one it sends as the link comes up, since
  one lost flit alone does not keep the partner in INIT.
- The scoreboard counts a nak that restarts a replay by the timer as the
  cause of that replay, and then fails the restart, which Albireo-D2D
  Interface, section 5.3, rule 3 allows. ``lost_answer`` therefore sets the
  timers back to 256 and 512 before it lets the partner come up.
- ``restart_in_replay`` checks the sequence number and ``ack`` of the first
  data flit after the restart. Its credit limits are checked only by the
  scoreboard's credit accounting.
- ``restart_nak`` and ``init_then_data`` replace the loop by a scripted far
  end and switch the partition scoreboard off after each reset's first
  cycle, so only their own checks of headers, naks and deliveries apply.
  The bench cannot see the restart cycle, so ``restart_nak`` sweeps the idle
  gap from 0 to 4 cycles and checks every step. The bad chunk 0 is judged in
  the restart cycle at a gap of *d* - 2 when the port comes UP *d* cycles
  after the answer's last verdict, so a port that comes UP sooner than 2 or
  later than 6 cycles after it is not met in that cycle.
- ``stage_cuts`` sees the fault of a low bank that is too small only through
  the assertion in ``rx_stage``. Every flit is still delivered intact if
  the overwritten entry holds a beat whose discard is pending.
- The top bench's ``bring_up`` waits for the pairs from cycle 0, so a second
  bring-up in one simulation does not wait, and the next ``rst_link_n`` then
  lands inside the port reset sequence still running. The port reset length
  is measured from the rise of ``fab_rx_abort``, which then belongs to the
  earlier reset, and reads 81 cycles against 64 to 80 when tests run back
  to back. Every run starts its own simulation, so no run meets this.
- The ``session`` run holds port 2 in INIT through rule 5.9.5 (a receive
  buffer kept full) to reach rule 5.9.7's echo, and checks that the port
  comes up within 64 cycles of that init flit, not on exactly that flit.
- In ``fab_reset_hold`` the configuration words are caught changing in one of
  the nine phases, and the check of the held words starts again six fabric
  cycles after any reset on the link side, since such a reset may move an
  acknowledge without a request.

11.2 Figures
------------

The benches print the figures below, which are locked as goals at both levels.

.. table:: Bench figures

   ===========================  ============  ==================================================  ========
   Figure                       Printed by    Measured as                                         Goal
   ===========================  ============  ==================================================  ========
   ``port_gbps``                ``workload``  Data-flit beats in one direction times 256 bits     272.0 at
                                              over the window's length in ns, lowest port and     least
                                              direction, in a window after the link is up
   ``rx_latency_cycles``        ``workload``  Link cycles from a chunk's last beat on             13 at
                                              ``phy_rx_data`` to its first beat on                most
                                              ``fab_rx_data``, largest over the run
   ``replay_latency_cycles``    ``errors``    Link cycles from the first beat of a flit with a    11 at
                                              new ``nak_id`` on ``phy_rx_data`` to the first      most
                                              replayed beat on ``phy_tx_data``, largest over
                                              the run
   ===========================  ============  ==================================================  ========

Line rate at 941 ps is 272.05 Gb/s. A window of *n* cycles with one idle cycle
gives 272.05 (1 - 1/\ *n*), which is below 272.0 for *n* under 5,334, so the
workload window must hold no idle cycle.

11.3 Project checks and sign-off
--------------------------------

The project's scripts check the items below at the levels shown.

.. table:: Project checks

   ======================================  ===========  ==========================================
   Check                                   Level        Bound
   ======================================  ===========  ==========================================
   Scan shift simulation                   both         A pattern passes through each chain
   Four-state reset simulation (Icarus)    both         No control output unknown after reset
   Flat timing                             top          Setup and hold met across the hierarchy
   Power workloads and ratios              top          Section 10
   IR sum                                  top          Section 9
   SLVT share                              both         Section 10
   Utilization                             partition    Section 7.1
   Channel widths                          both         Top channels at most 12 um, receive
                                                        buffer channel at least 10 um
   Skew and insertion                      both         Trees below the ingress gates within the
                                                        bounds of section 5.3
   Floorplan                               both         Utilization, keep-outs, pin sides, macro
                                                        orientation, chains, routing layers
   ======================================  ===========  ==========================================

Sign-off is the installed ``signoff`` command, run with the configuration of
each level (``signoff run signoff/d2d_port.toml`` and ``signoff run
signoff/albireo_d2d.toml``). The design is signed off when one full run gives
SIGNOFF PASS at both levels and the project checks pass.

12. Protocol models
===================

The replay, acknowledge, credit and bring-up rules of Albireo-D2D Interface, section 5 are checked
by two Murphi models in ``model/``. ``make -C model`` builds them with Rumur
and a C compiler (``-O2 -mcx16``) and runs them outside CI. A run fails when
a property breaks or when it takes more than five minutes.

12.1 Link message model
-----------------------

``link_messages.m`` holds two ports, each with a transmitter, a receiver and
the link states of Albireo-D2D Interface, section 5.9. Each direction of the PHY is an ordered queue
of flits. Delay is the interleaving of the rules. A fault corrupts chunk 0 of
a flit, corrupts a later chunk or cuts the flit, or loses a flit whose start
was not seen. A reset moves a port to DOWN with a session it has not used
before, and flits already on their way to it are ignored. The keep-alive and
the replay timer may expire whenever their conditions hold.

Data flows from port 0 to port 1. Port 1 returns its acknowledges, naks and
limits in credit-only and init flits. The sizes are the smallest at which the
cases of Albireo-D2D Interface, section 10 still meet, and are listed in the table below.

.. table:: Link message model sizes

   ====================================  ===========  ==========
   Item                                  Model        Design
   ====================================  ===========  ==========
   Sequence numbers                      modulo 4     modulo 256
   Unacknowledged flits                  2            16
   Virtual channels                      1            4
   Reserved slots per channel            1            1
   Shared slots                          1            12
   Credit counters                       modulo 2     modulo 256
   ``nak_id``                            modulo 4     modulo 4
   Sessions                              3            16
   Flits in flight in each direction     1            several
   Faults or resets in one run           1            any
   ====================================  ===========  ==========

The model checks the properties in the next table in every reachable state.

.. table:: Link message model properties

   ========================  ====================================================
   Property                  Check
   ========================  ====================================================
   Order                     Two marked flits, given one after the other by the
                             fabric, reach the far fabric once each and in order
   No loss                   The second marked flit reaches the fabric only if
                             the first one did, or if a reset or restart
                             discarded the first from a retry or receive buffer
   Credits                   An accepted flit always finds a free slot in the
                             pool that its ``shared`` bit names
   Expected messages         Every ``ack``, limit and data ``seq`` received in
                             UP lies inside the window the sender can have
   No deadlock               Every reachable state has a move to another state
   ========================  ====================================================

12.2 Transmit pipeline model
----------------------------

``tx_pipeline.m`` follows the transmit side of one port cycle by cycle. The
framer writes each flit beat by beat into the retry buffer, with even
sequence numbers in macro 0 and odd ones in macro 1. Egress reads flits beat
by beat, inserts credit-only flits at flit boundaries, cuts the flit in
flight at the next beat on a new ``nak_id`` and replays from ``ack`` + 1. The
replay timer replays from the oldest unacknowledged flit at a boundary. The
framer stalls in every cycle in which egress reads the macro that it would
write. A receiver at the far end takes or rejects each whole flit and returns
acknowledges. Naks, the timer and credit-only requests are free inputs in
every cycle.

The model runs at eight beats a flit with two flits in each macro, so the
framer can meet a read of flit N while it writes flit N + 2. Sequence numbers
are modulo 16. The properties are listed below.

.. table:: Transmit pipeline model properties

   ==========================  ================================================
   Property                    Check
   ==========================  ================================================
   Single-port macros          No read and write of one macro in one cycle
   Data                        Every beat read is the right beat of the right
                               flit and has been written
   Retry buffer                The framer never overwrites an unacknowledged
                               flit
   Order                       A whole flit ahead of the expected number
                               reaches the receiver only after an error
   Send pointer                The send pointer stays inside the window
   Progress                    From every state a new flit can be accepted
   ==========================  ================================================

12.3 Results
------------

Both models pass with the rules of Albireo-D2D Interface, section 5 and the decisions of
section 12.4. The figures below were measured with four threads.

.. table:: Model runs

   =================  ========  ==========  ===========  ======
   Model              Result    States      Rules fired  Time
   =================  ========  ==========  ===========  ======
   Link messages      pass      14,910,494  61,181,796   106 s
   Transmit pipeline  pass      121,064     7,334,464    29 s
   =================  ========  ==========  ===========  ======

Each run reports its cover points as reached: both ports up, a marked flit
delivered, the receiver in the nak state and a marked flit lost by a reset
in the link model, and the framer stalled by a read and a credit-only flit
sent in the pipeline model.

Two rules were found wrong and have been changed. With the keep-alive
disabled, one lost credit-only flit that carries the only copy of a credit
return stops the link for good. The sender has nothing to replay, and the
receiver has no header change left to send. Albireo-D2D Interface, section 5.4 therefore gives a
value of 0 the longest interval. Resending the header on a duplicate or on a
nak does not help, because neither occurs. In the pipeline, an ack that
arrives during a replay can pass the send pointer, which then names a flit
whose slot is free. Albireo-D2D Interface, section 5.3 now moves the send pointer to ``ack`` + 1
when an ack covers it.

12.4 Decisions
--------------

The models fix the points below, which Albireo-D2D Interface, section 5 leaves open.

* Egress starts a data flit only when all eight beats are in the retry
  buffer. A flit started earlier is read faster than the stalled framer can
  write it.
* The nak of a header is acted on after the ``ack`` of the same header. A cut
  flit is followed by flit ``ack`` + 1 if it is ready, else by a credit-only
  flit if one is due, else by idle cycles.
* The replay timer acts only at a flit boundary. A nak and the timer in one
  cycle give one replay.
* A port in INIT that sees a new partner session forgets the echoes sent and
  received so far.
* A port in UP answers every init that echoes it with one init, until it has
  received a good data or credit-only flit since going UP.
* A restart from UP keeps the receive buffer draining and returns no credit
  for those flits.
* In UP a bad chunk of any flit type is an error. A credit-only flit whose
  chunk 0 is good has its header applied even if a later chunk fails.
* A new ``nak_id`` with nothing unacknowledged only records the identifier.

Two assumptions are kept by the design rather than checked. A port reset
lasts longer than the PHY latency, so flits already on their way to a port in
reset are ignored. A session value is not reused while its partner still
holds a stale copy of it. With a free choice of session on each reset, the
model found bring-up traces in which a port goes UP on a stale echo and a
flit of the old UP period is accepted. The 4-bit epoch needs 16 resets of one
port for that, while its partner stays in INIT or UP the whole time, and a
reset of both domains, which returns the epoch to zero, can bring a value
back sooner.

12.5 Limits of the models
-------------------------

The link model has one virtual channel, one flit in flight in each
direction, data in one direction only and either one PHY fault or one reset
in a run. It does not model chunks, ``fab_rx_abort`` or naks of the return
direction. No deadlock is checked as a move out of every state. The stronger
check that a new flit can always be delivered was written as a liveness
property, but its final pass ran far beyond five minutes and was removed.

The pipeline model has one port and no credits, fabric chunk assembly,
header contents or CRC patch. The far receiver is a stand-in that takes or
rejects whole flits. The read and write check holds by construction of the
stall, and a model without the stall fails it.

12.6 Testbench cases
--------------------

Each counterexample gives a partition testbench case, listed below.

.. table:: Testbench cases from the models

   ====================  ==========================================  ================================
   Case                  Testbench                                   Check
   ====================  ==========================================  ================================
   Keep-alive at 0       Sets ``cfg_keepalive`` to 0, sends two      The lost limits arrive within
                         flits, drops the next credit-only flit by   4095 cycles and traffic resumes
                         corrupting its ``phy_rx_sof``
   Ack during replay     Lets the replay timer expire with two       No acknowledged flit is sent
                         flits sent, then returns an ack for both    again and the next new flit
                         in the first replayed flit's header         starts at once
   Framer meets replay   Forces a nak while the framer writes a      No beat on the PHY differs from
                         flit of the same parity as ``ack`` + 1      the flit it names
   Stale init echo       Cycles one port of a pair through 16        Both ports come up and no flit
                         OFF/ON sequences while every init it sends  is lost or duplicated
                         is corrupted, then lets the inits through
   ====================  ==========================================  ================================
