.. ===========================================================================
.. interface.rst  Ports, flit format, link protocol and registers
.. ===========================================================================

=============================
Albireo-D2D Interface
=============================

1. Overview
===========

Albireo-D2D connects six on-die fabric ports to six die-to-die PHYs. Each
port partition (``d2d_port``) frames 256-byte flits from its fabric port,
keeps them for replay and sends them to its PHY one 256-bit beat per link
cycle. In the receive direction it checks each 64-byte chunk as it lands,
forwards good chunks to the fabric and naks flits that fail. The top level
(``albireo_d2d``) holds the six partitions, the AHB-Lite registers, the
power-state control and two register stages of the chiplet mesh bus.

Every behaviour that a testbench must check is stated in this document.
Timing and floorplan figures are in the Albireo-D2D Specification.

2. Clocks and resets
====================

The two clocks are asynchronous to each other.

.. table:: Clocks

   ============  ===========  ======================================================
   Clock         Period       Domain
   ============  ===========  ======================================================
   ``clk_link``  0.941 ns     Every port partition, the link side of power control
   ``clk_fab``   1.25 ns      AHB-Lite registers, status synchronizers, mesh stages
   ============  ===========  ======================================================

Both top-level resets are active low. Each is asserted asynchronously and
released synchronously to its own clock by a reset synchronizer, so a domain
leaves reset two cycles of its own clock after its pin rises. The logic of
that domain is in reset until then, and the first transfer can start in the
following cycle. Every other flip-flop is reset synchronously, or not at all
where it holds only data.

.. table:: Resets

   ===============  =========================  =============================
   Reset            Minimum length             Clears
   ===============  =========================  =============================
   ``rst_link_n``   4 ``clk_link`` cycles      All six ports, link side of
                                               power control but the port
                                               epochs
   ``rst_fab_n``    4 ``clk_fab`` cycles       Registers, fabric side of
                                               power control
   port ``rst_n``   16 ``clk_link`` cycles,    One partition (driven by
                    and longer than the PHY    power control, which holds
                    round trip plus one flit   it 64 cycles)
   ===============  =========================  =============================

The partition reset length covers the two cycles that the root clock gates
need to open, the deepest pipeline of the partition and the clearing of the
configuration handshake, with margin. A partition is in reset from the first
``clk_link`` edge at which ``rst_n`` is sampled low, so a chunk taken at that
edge is lost with the other flits in the partition.

2.1 Reset of one domain alone
-----------------------------

A reset of ``rst_link_n`` alone resets all six ports, each within three
link cycles of the pin falling. A transfer taken by a port before its own
reset starts is lost with the port's other flits. Their links go down and
restart with the init handshake of section 5.9, event counters read zero
afterwards, and flits held in the retry and receive buffers are lost. The
registers and the port epochs keep their values. Power control applies the
registered power states again and resends each port's configuration once
the reset ends.

A reset of ``rst_fab_n`` alone returns every register to its reset value
except LINK_STATUS and the counters. The status synchronizers have no reset,
so these keep showing the ports through a fabric reset. The ports see the
reset as register writes. Each port receives the default configuration, and
each power state returns to AUTO. A port that was ON stays up, since AUTO
and ON differ only in clock gating. A port that was OFF or in BIST leaves it
through the port reset sequence of section 7. PWR_STATUS then reads 0x555 at
once, with no busy bit, even for a port that is still leaving OFF or BIST.
Links that stay up carry traffic through the fabric reset without loss.

A partition reset (port ``rst_n``) clears everything in that partition.
``pwr_state`` changes only while ``rst_n`` is low, except a change between
AUTO and ON (section 7). OFF is entered only after 16 cycles of reset in
another state, so every flip-flop has been cleared before the clocks stop.

2.2 Behaviour in reset
----------------------

No port accepts a transfer while the logic behind it is in reset.

.. table:: Outputs and inputs in reset

   ==========================  ===============================================
   Signal                      In reset
   ==========================  ===============================================
   ``fab_tx_ready``            0 on every channel
   ``phy_rx_*``                ignored
   ``phy_tx_valid``            0
   ``fab_rx_valid``            0
   ``fab_rx_abort``            1, so that the fabric discards any flit whose
                               chunks it took before the reset
   ``cfg_ack``                 0
   ``ahb_hreadyout``           1 with ``ahb_hresp`` 0; the transfer is ignored
   ==========================  ===============================================

3. Partition ports
==================

Every port of ``d2d_port`` is synchronous to ``clk_link`` except
``cfg_req``, which comes from the fabric clock domain through a two-flop
synchronizer, and ``cfg_keepalive`` and ``cfg_replay_timeout``, which are
held stable while ``cfg_req`` differs from ``cfg_ack``. Until its first
configuration handshake after a reset the port uses a keep-alive interval of
256 and a replay timeout of 512 link cycles.

.. table:: d2d_port ports

   ===========================  ====  =====  ===========================================
   Port                         Dir   Width  Description
   ===========================  ====  =====  ===========================================
   ``clk_link``                 in    1      Link clock
   ``rst_n``                    in    1      Partition reset, synchronous, active low
   ``pwr_state``                in    2      Power state: 0 OFF, 1 AUTO, 2 ON, 3 BIST
   ``pwr_epoch``                in    4      Reset count from power control
   ``phy_tx_data``              out   256    Transmit beat
   ``phy_tx_valid``             out   1      Transmit beat valid
   ``phy_tx_sof``               out   1      First beat of a flit
   ``phy_rx_data``              in    256    Receive beat
   ``phy_rx_valid``             in    1      Receive beat valid
   ``phy_rx_sof``               in    1      First beat of a flit
   ``fab_tx_data``              in    512    Chunk from the fabric
   ``fab_tx_valid``             in    1      Chunk valid
   ``fab_tx_ready``             out   4      Channel may transfer, one bit per channel
   ``fab_tx_vc``                in    2      Virtual channel of the flit
   ``fab_tx_last``              in    1      Last chunk of the flit
   ``fab_rx_data``              out   512    Chunk to the fabric
   ``fab_rx_valid``             out   1      Chunk valid
   ``fab_rx_ready``             in    4      Fabric has room for a flit, per channel
   ``fab_rx_vc``                out   2      Virtual channel of the flit
   ``fab_rx_last``              out   1      Last chunk of the flit
   ``fab_rx_abort``             out   1      Discard the flit in progress
   ``cfg_req``                  in    1      Configuration request (toggle)
   ``cfg_ack``                  out   1      Configuration acknowledge (toggle)
   ``cfg_keepalive``            in    12     Keep-alive interval in link cycles
   ``cfg_replay_timeout``       in    12     Replay timeout in link cycles
   ``sts_link_up``              out   1      Link is up
   ``sts_crc_err_gray``         out   16     Bad chunks received (section 9), Gray
                                             code
   ``sts_nak_gray``             out   16     Naks started, Gray code
   ``sts_replay_gray``          out   16     Replays started, Gray code
   ``bist_done``                out   1      Memory test finished
   ``bist_pass``                out   1      Memory test passed, valid with
                                             ``bist_done``
   ``scan_en``                  in    1      Scan shift enable
   ``test_mode``                in    1      Test mode, holds clock gates open
   ``scan_in``                  in    8      Scan chain inputs
   ``scan_out``                 out   8      Scan chain outputs
   ===========================  ====  =====  ===========================================

The RTL ties ``scan_out`` low. Chains are stitched in the layout.

4. Flit format
==============

4.1 Beats and chunks
--------------------

A flit is 256 bytes in four 64-byte chunks. A chunk travels as one 512-bit
transfer on the fabric ports and as two 256-bit beats on the PHY ports. Byte
*i* of a chunk is on fabric data bits 8\ *i*\ +7 to 8\ *i*. Beat 2\ *c* of a
flit holds bytes 0 to 31 of chunk *c*, and beat 2\ *c*\ +1 holds bytes 32 to
63, each byte *j* of the beat on bits 8\ *j*\ +7 to 8\ *j*.

.. table:: Reserved bytes of a chunk

   ========  ==============  =================================================
   Chunk     Bytes           Content
   ========  ==============  =================================================
   0         0 to 7          Header (section 4.2)
   0 to 3    60, 62          CRC-E, high byte in 60
   0 to 3    61, 63          CRC-O, high byte in 61
   ========  ==============  =================================================

The fabric writes zero into the reserved bytes of ``fab_tx_data``. The
transmitter ignores what it finds there. On ``fab_rx_data`` the reserved
bytes carry the header and CRCs as received. The payload is 232 bytes a flit.

4.2 Header
----------

The header is bytes 0 to 7 of chunk 0, read as a 64-bit little-endian word
(bit *b* of the word is bit *b* % 8 of byte *b* / 8).

.. table:: Header fields

   =======  =================  ========================================================
   Bits     Field              Meaning
   =======  =================  ========================================================
   1:0      ``type``           0 data, 1 credit-only, 2 init, 3 not used (flit dropped)
   3:2      ``vc``             Virtual channel of a data flit
   4        ``shared``         The data flit used a shared credit
   5        ``nak``            The sender's receiver is in the nak state
   7:6      ``nak_id``         Identifier of the current nak
   15:8     ``seq``            Sequence number of a data flit
   23:16    ``ack``            Last data flit accepted in order
   31:24    ``limit0``         Cumulative reserved-credit limit, channel 0
   39:32    ``limit1``         Cumulative reserved-credit limit, channel 1
   47:40    ``limit2``         Cumulative reserved-credit limit, channel 2
   55:48    ``limit3``         Cumulative reserved-credit limit, channel 3
   63:56    ``shared_limit``   Cumulative shared-credit limit
   =======  =================  ========================================================

Credit-only flits carry ``vc``, ``shared`` and ``seq`` as zero. In an init
flit the ``seq`` field carries the sender's session number in bits 11:8
(bits 15:12 zero), bits 19:16 carry the echo of the partner's session, bit 23
is 1 when the echo is valid, and bits 22:20 and 63:24 are zero. A credit-only
or init flit has zero payload.

The refreshable fields are ``nak``, ``nak_id``, ``ack``, the four limits and
``shared_limit`` (bits 7:5 and 63:16). They are written when a flit is sent,
replays included.

4.3 CRCs
--------

Each chunk carries two CRC-16s with the polynomial 0x1021, an initial value
of 0xFFFF, no reflection and no final inversion. Bytes enter most significant
bit first. CRC-E covers the 30 even bytes 0, 2, ... 58 and CRC-O covers the
30 odd bytes 1, 3, ... 59. A chunk is good when both received CRCs equal the
CRCs computed over its received bytes.

Because the CRC with a nonzero initial value is affine, the transmitter
computes chunk 0's CRCs with the refreshable fields at zero, and adds the
zero-initial-value CRC of those fields when it writes them. The reference
model (``model/d2d_ref.py``) gives vectors for both steps.

5. Link protocol
================

5.1 Flits and sequence numbers
------------------------------

Data flits carry an 8-bit sequence number that starts at 0 when the link
comes up and advances by one for each new data flit. At most 16 data flits
are unacknowledged. The retry buffer keeps each one until it is
acknowledged. The ``ack`` field gives the last sequence number accepted in
order, 255 before the first.

On the PHY, ``phy_tx_sof`` marks a flit's first beat and the other seven
beats follow in consecutive cycles. The receiver also takes beats separated
by idle cycles. A new ``phy_rx_sof`` before the eighth beat cuts the flit in
progress, which is then treated as bad. The PHY's latency from ``phy_tx_*``
of one end to ``phy_rx_*`` of the other must be at most 24 link cycles.

5.2 Receive rules
-----------------

1. A data flit is accepted when all four chunks are good, the receiver's link
   is up and its ``seq`` is the expected number (the last accepted plus one).
   Its chunks are forwarded to the fabric as each is judged good, before the
   rest of the flit arrives.
2. A good data flit whose ``seq`` is behind the expected number
   (``seq - expected`` modulo 256 of 128 or more) is a duplicate and is
   dropped silently.
3. A bad chunk, a cut flit, or a data flit ahead of the expected number
   (``seq - expected`` modulo 256 from 1 to 127) is an error. A flit ahead
   is an error as soon as its chunk 0 is judged good. If the receiver is not
   in the nak state, it enters it with a new ``nak_id`` (the previous one
   plus 1, modulo 4). In the nak state, a data flit whose chunk 0 is good
   and carries the expected ``seq`` but which then fails also starts a new
   nak identifier. Every other error in the nak state is dropped silently.
4. The receiver leaves the nak state when it accepts the expected flit. While
   in it, every header it sends has ``nak`` set with the current ``nak_id``.
5. The ``ack``, ``nak``, ``nak_id`` and limit fields of every data or
   credit-only chunk 0 whose CRCs pass are applied, whatever its sequence
   number or the receiver's nak state, once the link is up. They are
   cumulative.
6. A flit that is aborted, cut, dropped or received while the link is not up
   returns no credit. Its chunks that have not left to the fabric are
   discarded. If at least one of its chunks has left, ``fab_rx_abort`` is
   asserted for one cycle once the last of them has left.

5.3 Transmit rules
------------------

1. The transmitter acts once on each new ``nak_id`` that arrives with
   ``nak`` set, after applying the ``ack`` of the same header. If it is
   inside a flit, it cuts that flit at the next beat, and that beat is the
   first beat of flit ``ack`` + 1 if that flit is ready, else of a
   credit-only flit if one is due, else an idle cycle. A new ``nak_id`` with
   nothing unacknowledged is only recorded.
2. If acknowledge progress stops for ``cfg_replay_timeout`` link cycles with
   flits unacknowledged, the transmitter replays from the oldest
   unacknowledged flit at the next flit boundary, unless rule 5 sends an init
   answer there first. The timer restarts at each replay, at each
   acknowledge progress, and while nothing is unacknowledged. A timeout
   that a configuration handshake lowers below the cycles already waited
   expires two cycles after it is in force, and the replay starts at the
   next flit boundary after that. A nak and the
   timer in one cycle cause one replay. A timeout of 0 selects the longest,
   4095 link cycles.
3. A replay sends every unacknowledged flit again in order, then goes on
   with new flits. A new nak during a replay starts the replay again from the
   acknowledged number plus one. An ``ack`` that covers the flit at the send
   pointer moves the send pointer to ``ack`` + 1, and a flit in flight that
   it covers is finished, not cut, unless the same header carries a new
   ``nak_id`` (rule 1).
4. The refreshable header fields are written into every flit sent,
   replays included.
5. A data flit is sent only once all eight of its beats are in the retry
   buffer. At a flit boundary in UP the transmitter sends the data flit at
   the send pointer if it is ready, else a credit-only flit if one is due,
   else an init answer (rule 5.9.6) if one is pending, else nothing. An init
   answer that was already pending when the last flit started goes ahead of
   all of these and of a replay by the timer. A pending answer therefore
   leaves after at most one flit besides the one in flight, and between two
   answers a port in UP sends a data or credit-only flit whenever one is due.
6. The framer starts flit *N* only when *N* - (``ack`` + 1) modulo 256 is
   less than 16.

5.4 Credit-only flits and keep-alive
------------------------------------

A credit-only flit is sent at the next flit boundary when the ``ack``,
``nak``, ``nak_id`` or a credit limit to be sent differs from the last header
sent and no data flit is ready to carry it. Otherwise one is sent when
``cfg_keepalive`` link cycles have passed since the start of the last flit
sent of any type. An idle link with nothing changing therefore carries one
credit-only flit every 256 cycles at the default setting. A value of 0
selects the longest interval, 4095 link cycles. The keep-alive cannot be
turned off, because a credit-only flit lost on the PHY is sent again only by
the keep-alive. Credit-only flits are not stored and never replayed.
When a data flit and a credit-only flit are both due at a boundary, the data
flit goes first, and rule 5.3.5 can put an init answer ahead of both.

5.5 Credits
-----------

The receive buffer holds 16 flits. One slot is reserved for each virtual
channel and 12 are shared. Each channel has a cumulative reserved-credit
limit and the channels share one cumulative shared-credit limit, all 8 bits
and counted modulo 256.

When the link comes up both ends take the limits as 1 for each channel and
12 for the shared pool, and their counts of credits used as 0. A flit of
channel *v* may start when the channel's reserved limit exceeds its reserved
count, using a reserved credit, or else when the shared limit exceeds the
shared count, using a shared credit and setting the header's ``shared``
bit. The credit is counted when the flit's last chunk is taken from the
fabric. A credit returns when an accepted flit's last chunk leaves to the
fabric. The receiver then raises the limit of the pool that the flit's
``shared`` bit names.

5.6 Fabric transmit port
------------------------

A chunk is taken in a cycle in which ``fab_tx_valid`` and
``fab_tx_ready[fab_tx_vc]`` are both 1. ``fab_tx_ready[v]`` is 1 at a flit
boundary only if channel *v* has a credit and the port has room for a whole
flit. Every ready bit is 0 in the cycle after a transfer, except after a
flit's last chunk, where the bits of the next flit may be 1 at once. A port
therefore takes at most one chunk in two cycles inside a flit and can take a
flit's first chunk in any cycle at a flit boundary. Inside a flit only the
bit of that flit's channel can be 1, and it stays 0 while the retry buffer
is busy. The fabric may withdraw or change an offer that has not been taken
only at a flit's first chunk, so a channel without credit never blocks
another. After a flit's first chunk is
taken, the fabric offers the rest of that flit in order on the same channel.

While the link is not UP every ready bit is 0 at a flit boundary, and the
rest of a flit in progress is taken and discarded.

A flit must end with ``fab_tx_last`` on its fourth chunk. A flit whose
``fab_tx_last`` comes on an earlier chunk is discarded. A fourth chunk
without ``fab_tx_last`` is discarded with its flit, and so is every chunk up
to and including the next one with ``fab_tx_last``. A discarded flit uses no
credit and no sequence number.

5.7 Fabric receive port
-----------------------

A chunk is taken in a cycle in which ``fab_rx_valid`` and
``fab_rx_ready[fab_rx_vc]`` are both 1. The fabric raises
``fab_rx_ready[v]`` only when it has room for a whole flit of channel *v*.
Inside a flit the fabric may hold ``fab_rx_ready[v]`` low for a time, but
never until another transfer of this port has taken place. The port
delivers one flit at a time, its chunks in order and ``fab_rx_last`` on the
fourth. Flits of one channel leave in the order accepted. Flits of
different channels may leave in any order, and the port offers a flit of
another channel when the offered channel is not ready. An offer that has not
been taken may be withdrawn only at a flit's first chunk.

``fab_rx_abort`` is not qualified by ``fab_rx_valid`` or ``fab_rx_ready``. It
is 1 for one cycle after the taken chunks of a flit that has been aborted,
and throughout any reset of the partition, and it tells the fabric to
discard the flit in progress. A flit's chunks never leave after its abort.
``fab_rx_valid`` is 0 in every cycle in which ``fab_rx_abort`` is 1.

5.8 Receive buffer and the link restart
---------------------------------------

A flit's chunks enter the receive buffer only when the fabric cannot take
them at once. With the fabric ready and the buffer empty for that channel,
a chunk goes straight to the fabric output register.

5.9 Link bring-up
-----------------

Each port has a 4-bit session number, equal to ``pwr_epoch`` at the end of
its reset. Power control gives each port reset a new epoch and keeps the
epoch through a reset of either domain alone, so two consecutive sessions of
a port differ. A reset of both domains at once returns every epoch to zero.

.. table:: Link states

   =========  ====================================================================
   State      Behaviour
   =========  ====================================================================
   DOWN       In reset, or in power state BIST. Nothing is sent.
   INIT       Init flits are sent back to back. Data and credit-only flits
              received are dropped.
   UP         Data and credit-only flits are sent. Init flits are sent only as
              answers (below).
   =========  ====================================================================

1. Every beat that arrives while a port is DOWN is ignored. A port stays
   DOWN for longer than the PHY round trip plus one flit, so no init flit
   sent in answer to an earlier session lands after the port leaves DOWN.
   Power control holds each port reset 64 link cycles for this.
2. A port leaves DOWN for INIT. Its init flits carry its session and, once it
   has received an init flit, the partner's session as the echo.
3. A port in INIT that receives a good init flit whose session differs from
   the recorded partner session records it and forgets both the echo it has
   received and the echo it has sent. The same flit counts as an echo
   received if its echo is valid and equal to the port's session.
4. A port in INIT goes UP when it has received a good init flit whose echo
   is its own session and has sent one complete init flit that echoes the
   partner's session. The port goes UP when the last beat of that init flit is
   issued, two cycles before it is on ``phy_tx_data``. Both ends then
   restart sequence numbers, ``ack``, ``nak``, ``nak_id`` and credit limits
   from their initial values. ``nak_id`` restarts at 0, so the first nak
   carries 1.
5. A port in INIT sends no init flit with a valid echo while its receive
   buffer holds a flit, so that the partner's new credits are all free.
   After a reset the buffer is empty. Flits left in the buffer by a restart
   keep draining to the fabric and return no credit.
6. A port in UP that receives a good init flit with the recorded partner
   session and its own session as the echo answers each such flit with one
   init flit, until it has received a good data or credit-only flit from the
   partner since going UP. Later such init flits are stale and are ignored.
7. A port in UP that receives a good init flit with any other session, or
   with an echo that is invalid or not its own session, records the new
   partner session and restarts in INIT. The flits in its retry buffer are
   discarded. That init flit counts as an echo received if its echo is valid
   and equal to the port's session.
8. On going UP a port sends a credit-only flit at the next flit boundary
   unless a data flit goes first.
9. Headers are applied only in UP. In INIT, data and credit-only flits are
   dropped without an error, and a bad flit is dropped without a nak. In UP a
   bad chunk of a flit of any type is an error under rule 5.2.3, and a
   credit-only flit whose chunk 0 is good has its header applied even if a
   later chunk fails. A flit that fails after the port has gone UP is an
   error under rule 5.2.3, even if its chunk 0 arrived in INIT. A good flit
   in rules 3, 4, 6 and 7 has all four chunks good.

6. Top-level ports
==================

The top repeats each partition's PHY and fabric ports with the port number
*p* (0 to 5) after the prefix, for example ``phy3_tx_data`` and
``fab3_rx_ready``.

.. table:: albireo_d2d ports besides the PHY and fabric ports

   ===================  ====  =====  ===========  ======================================
   Port                 Dir   Width  Clock        Description
   ===================  ====  =====  ===========  ======================================
   ``clk_link``         in    1                   Link clock
   ``clk_fab``          in    1                   Fabric clock
   ``rst_link_n``       in    1      async        Link domain reset, active low
   ``rst_fab_n``        in    1      async        Fabric domain reset, active low
   ``mesh_in``          in    576    ``clk_fab``  Mesh bus from the west
   ``mesh_out``         out   576    ``clk_fab``  Mesh bus to the east, two cycles later
   ``ahb_hsel``         in    1      ``clk_fab``  AHB-Lite select
   ``ahb_haddr``        in    12     ``clk_fab``  Byte address
   ``ahb_htrans``       in    2      ``clk_fab``  Transfer type
   ``ahb_hwrite``       in    1      ``clk_fab``  Write
   ``ahb_hsize``        in    3      ``clk_fab``  Transfer size, must be 2
   ``ahb_hwdata``       in    32     ``clk_fab``  Write data
   ``ahb_hready``       in    1      ``clk_fab``  Bus ready
   ``ahb_hrdata``       out   32     ``clk_fab``  Read data
   ``ahb_hreadyout``    out   1      ``clk_fab``  Subordinate ready
   ``ahb_hresp``        out   1      ``clk_fab``  Error response
   ``scan_en``          in    1                   Scan shift enable
   ``test_mode``        in    1                   Test mode
   ``scan_in``          in    56                  Scan inputs, 8\ *p* to 8\ *p*\ +7 for
                                                  port *p*, 48 to 55 for the top
   ``scan_out``         out   56                  Scan outputs, same order
   ===================  ====  =====  ===========  ======================================

The mesh bus passes through two register stages on ``clk_fab`` with no reset
and no enable, so ``mesh_out`` equals ``mesh_in`` of two cycles before.

The RTL ties ``scan_out`` low. The chains are stitched in the layout.

7. Power states
===============

Each port has a requested power state in PWR_CTRL and an applied state in
PWR_STATUS.

.. table:: Power states

   =======  ====  =================================================================
   State    Code  Port behaviour
   =======  ====  =================================================================
   OFF      0     Partition reset held, clocks gated, link down
   AUTO     1     Link up, root clocks gated when a unit has no work
   ON       2     Link up, root clocks always running
   BIST     3     Link down, data path held in reset, memory test runs once
   =======  ====  =================================================================

A change between AUTO and ON is applied at once with no reset. Every other
change passes through the port reset sequence. Power control asserts the
port's ``rst_n``, holds it 16 link cycles, advances ``pwr_epoch`` and sets
``pwr_state`` to the new state. The clocks run in the first hold unless the
port is leaving OFF. For OFF it then stops the clocks and holds the reset.
For the other states it holds the reset 48 more link cycles with the clocks
running and releases it. After each release it resends the port's
configuration. PWR_STATUS shows the port busy from the register write. Busy
clears a few fabric cycles after the sequence ends (at the release, or for
OFF once the state is applied), before the configuration is resent, and the
applied state then equals the requested one. A change between AUTO and ON
also shows busy, from the write until the link side has applied it.

A write to PWR_CTRL during a sequence changes the request. The sequence in
progress completes, and a new one starts if the request still differs from
the applied state. A write to a port's CFG register is applied to the port
once its current handshake ends, and is resent after every port reset.

8. Memory test
==============

A port in BIST runs March C- once over its two retry buffer macros and both
ports of its eight receive buffer macros, then sets ``bist_done`` with
``bist_pass``. Both hold until the port leaves BIST. BIST_STATUS keeps the
last result of each port after it leaves BIST, and clears the port's done
and passed bits when the port enters BIST again. The link is down throughout, so no flit
in the buffers can reach the fabric or the PHY, and leaving BIST passes a
port reset and a new init handshake.

9. Registers
============

All registers are 32 bits wide at word addresses. A transfer with
``ahb_hsize`` other than 2 or an address not listed below gets the two-cycle
ERROR response. Writes to read-only registers are ignored with an OKAY
response. The subordinate adds no wait states. Bits not listed read zero.

.. table:: Register map

   ===================  ===========  ====  ===========  ============================================
   Register             Offset       Type  Reset        Fields
   ===================  ===========  ====  ===========  ============================================
   ``PWR_CTRL``         0x000        RW    0x555        Bits 2\ *p*\ +1:2\ *p*: requested state of
                                                        port *p*
   ``PWR_STATUS``       0x004        RO    0x555        Bits 2\ *p*\ +1:2\ *p*: applied state;
                                                        bit 16+\ *p*: sequence in progress
   ``BIST_STATUS``      0x008        RO    0            Bit *p*: done; bit 8+\ *p*: passed
   ``LINK_STATUS``      0x00C        RO    0            Bit *p*: link up
   ``PORTp_CFG``        0x100+0x20p  RW    0x0200_0100  Bits 11:0 keep-alive interval, bits 27:16
                                                        replay timeout, in link cycles
   ``PORTp_CRC_ERR``    0x104+0x20p  RO    0            Bits 15:0: bad chunks received
   ``PORTp_NAK``        0x108+0x20p  RO    0            Bits 15:0: naks started
   ``PORTp_REPLAY``     0x10C+0x20p  RO    0            Bits 15:0: replays started
   ===================  ===========  ====  ===========  ============================================

The counters count from the port's last reset and wrap at 65,536. A counter
read in the cycle of an increment returns either value. A counter read while
its port's reset sequence is in progress (PWR_STATUS bit 16+\ *p*) may return
any value, and it reads 0 once the sequence ends. PWR_STATUS reads 0x555
after reset because the ports come up in AUTO.

A chunk counts in PORTp_CRC_ERR when both its beats arrive and its CRCs
fail, in INIT as in UP. An incomplete chunk does not count. A replay counts
in PORTp_REPLAY whenever a new nak or the timer restarts sending from the
oldest unacknowledged flit, whether that flit has been sent or not.

10. Requests that meet
======================

.. table:: Outcomes

   ==================================================  ===========================================
   Case                                                Outcome
   ==================================================  ===========================================
   Counter read while it increments                    Old or new value
   Nak during a replay                                 Replay restarts from ``ack`` + 1 if the
                                                       ``nak_id`` is new, else no effect
   Nak during a cut flit                               The cut happens once; the replay starts at
                                                       the next beat
   Credit-only and data flit due together              Data flit first
   Replay timer and nak in one cycle                   One replay
   Framer write and egress read on one retry macro     The read goes first, the framer waits
   Configuration write during a power-state sequence   Applied after the port's reset ends
   PWR_CTRL write during a sequence                    Section 7
   Fabric stall in the cycle of an abort               The abort is signalled after the taken
                                                       chunks; untaken chunks are discarded
   Credit return and credit use in one cycle           Both counted
   Receive flit on a channel the fabric blocks         Other channels' flits pass it
   ==================================================  ===========================================
