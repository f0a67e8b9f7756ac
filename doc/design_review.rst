.. ===========================================================================
.. design_review.rst  Review findings, fixes and covering runs
.. ===========================================================================

==========================
Albireo-D2D Design Review
==========================

1. Plan review
==============

The plan was reviewed against the requirements by readers who had no part in
it. They worked concrete cases through it and reported only faults that they
could show with a failing case. A finding is high when a target or an
acceptance criterion fails, and medium when it would force a rebuild or a late
redesign. Every finding below was accepted and fixed, and no requirement was
eased. The last column names the testbench run or flow run that shows the fix
holds.

.. table:: Plan review findings

   ====  ========  ==============================================  ============================================  ==================================
   No.   Severity  Failing case                                    Fix                                           Covered by
   ====  ========  ==============================================  ============================================  ==================================
   R1    high      One port sends at line rate while its partner   A credit-only flit goes out at the next flit  Top bench run ``one_way``
                   has no data. Acknowledges and credits then      boundary when the acknowledge, nak or a
                   come back only in the keep-alive every 256      limit has changed and no data flit is ready.
                   cycles, the 16-flit retry buffer fills in 128   Idle traffic is unchanged (Albireo-D2D
                   cycles and the port runs at 136 Gb/s (34 Gb/s   Interface, section 5.4).
                   on one channel).
   R2    high      Four credits per channel cover 32 cycles of a   One reserved credit per channel and 12        Partition bench run ``one_vc``
                   credit loop of about 30 + 2L + w cycles (L the  shared, so one channel holds 13 flits (104
                   one-way PHY latency, w up to 7). With L = 4     cycles). The loop is counted in Albireo-D2D
                   and w = 4 one channel reaches 207 Gb/s.         Specification, section 3.
   R3    high      In reset no work is pending, so the root clock  The partition reset opens all gates unless    Four-state reset simulation,
                   gates stay closed and no synchronous reset      the state is OFF. ``pwr_ctrl`` holds the      partition bench run ``reset``, top
                   sees an edge. Outputs remain unknown after      reset for its minimum length with the gates   bench run ``off_on``
                   reset, and OFF has the same fault.              open before they close for OFF and before
                                                                   release (Albireo-D2D Specification, section
                                                                   8.2).
   R4    high      A flit aborted at chunk 3 with the fabric       An aborted or cut flit returns no credit,     Partition bench runs ``errors``
                   stalled leaves its chunks in the buffer beside  and its chunks that have not left are         and ``backpressure``, Murphi model
                   its replay and overflows the channel's share.   discarded. The abort is a flag beside the 64  ``link_messages``
                   With the fabric ready, the abort and the        entries, and the fabric sees it when any
                   replayed copy each return a credit. A cut copy  chunk of the flit has left (Albireo-D2D
                   whose first chunks have left reaches the        Interface, section 5.2).
                   fabric twice.
   R5    high      One end is reset or turned OFF while its        Init flits. After a reset or OFF a port       Murphi model ``link_messages``,
                   partner stays up. The 8-bit cumulative          sends init flits and accepts no data until    top bench run ``off_on``
                   sequence and credit counts no longer agree (a   it has seen its partner's, and both ends
                   limit of 4 read against 200 used gives 60 free  restart their counts (Albireo-D2D Interface,
                   credits), and neither end can restart the       section 5.9).
                   link.
   R6    medium    An enable from ``phy_rx_valid`` to a root gate  The ingress registers get separate gates      Placed timing of ``d2d_port``
                   at the north centre uses 714 of the 941 ps      beside their pins, enabled by the valid       (run P1); signoff slack of E3 at
                   (input delay, top share, wire, gate setup,      inputs. The root gates open one cycle later   SS: ``phy_rx_valid`` to its gate
                   uncertainty, OCV) and leaves 227 ps for the     from those registers, which adds no latency   +103.1 ps, the receive root gate
                   tree below the gate, about what the tree        (Albireo-D2D Specification, section 5.3).     +13.2 ps, ``fab_tx_valid`` to its
                   takes. ``fab_tx_valid`` ends near zero slack.                                                 gate +36.1 ps
   R7    medium    The keep-alive fires while flit N waits in      The framer stalls on any conflict with a      Murphi model ``tx_pipeline``,
                   macro A, so N is read one flit late. The        read of the same macro, and the read wins.    partition bench runs ``idle`` and
                   framer then writes N+2 into macro A during the  Credit-only flits are part of the transmit    ``errors``
                   read of N with no replay running, a read and a  pipeline model.
                   write on one single-port macro.
   R8    medium    The CRC with initial value 0xFFFF is affine.    The framer computes chunk 0's CRCs with the   Partition bench runs ``workload``
                   Patching chunk 0 by the CRC of the changed      refreshable fields at zero, and egress adds   and ``errors``
                   header bits leaves an error of CRC(0), 0x2A45   the zero-initial CRC of the fields it writes
                   over a 30-byte interleave, so each refreshed    (Albireo-D2D Interface, section 4.3).
                   flit fails its check.
   R9    medium    With both receive buffer columns facing west,   A channel of at least 10 um between the       Floorplan check script (10.8 um,
                   the east column's pins face the back of the     columns, which gives 485 tracks, and 4.32 um  run P2); global routing G2 showed
                   west column. About 272 wires must run north or  gaps in the west column for the wires that    the channel alone overflowing,
                   south through a gap that a 2 um keep-out        cross it (Albireo-D2D Specification, section  G3 with the gaps has none; E3
                   leaves with about 96 M3 and M5 tracks.          7.3).                                         routed with no violation
   R10   medium    With the retry stack at the south edge, the     The stack starts about 20 um above the south  Floorplan check script (pin
                   258 PHY transmit pins share 21 um of the 54 um  edge, and ``tx_egress`` and the pins spread   sides, run P1); global routing
                   west half, a spacing of 0.08 um, which is       over the whole west half below it             run G2, no overflow at the PHY
                   tighter than every second M5 track.             (Albireo-D2D Specification, section 7.2).     transmit pins; E3 routed with no
                                                                                                                 violation
   R11   medium    The macros' 218 ps clock to output is a         The SDC derates the macro arcs late by 45%    The SDC, placed timing of
                   typical figure, and the kit's cells are 1.39    and early by 10%, and the macro paths are     ``d2d_port`` (run P1); signoff
                   to 1.46 times slower at SS. The read then       budgeted at those figures (Albireo-D2D        slack of E3 at SS: macro reads
                   takes 300 to 320 ps, 60 to 80 ps more than a    Specification, section 5.2).                  +4.0 ps at worst, the derates
                   10% derate allows.                                                                            applied (sdc passes)
   ====  ========  ==============================================  ============================================  ==================================

2. Second review
================

A second reading of the plan with the interface, made the same way and by
reading only, found the cases below. Their fixes are now part of Albireo-D2D
Interface.

.. table:: Second review findings

   ====  ========  ==============================================  ============================================  ==================================
   No.   Severity  Failing case                                    Fix                                           Covered by
   ====  ========  ==============================================  ============================================  ==================================
   S1    high      The init handshake cannot tell a late init      4-bit sessions taken from ``pwr_epoch``, and  Murphi model ``link_messages``,
                   flit from a new reset. With a 20-cycle PHY      an echo of the partner's session in init      top bench run ``session``
                   each way, late init flits make both ends        flits (Albireo-D2D Interface, section 5.9).
                   restart without end, and a reset of one end
                   alone can hang the link.
   S2    high      One fabric ready bit for four channels lets a   ``fab_tx_ready`` and ``fab_rx_ready`` carry   Partition bench run ``blocked_vc``
                   channel that the fabric blocks stall the other  one bit per channel, meaning room for a
                   three on both fabric ports, and traffic that    whole flit, and ``rx_buf`` queues by channel
                   waits on them deadlocks.                        (Albireo-D2D Interface, section 5.6 and
                                                                   5.7).
   S3    high      Shared credits granted through per-channel      A reserved limit per channel, one shared      Partition bench run ``vc_switch``
                   cumulative limits stay with a channel that has  limit, and a shared bit in the header
                   gone idle, because a cumulative limit cannot    (Albireo-D2D Interface, section 4.2 and
                   be lowered. Another channel then runs at about  5.5).
                   27% of line rate.
   S4    medium    A port reset in mid-flit joins the parts of     ``fab_rx_abort`` is held through the reset,   Partition bench runs ``reset`` and
                   two flits under valid CRCs, and the fabric is   and ``tx_ingress`` discards a flit whose      ``malformed``, top bench run
                   not told.                                       last marker is not on its fourth chunk        ``resets``
                                                                   (Albireo-D2D Interface, section 2.2 and
                                                                   5.6).
   S5    medium    BIST on a live port overwrites the buffered     Power state BIST holds the data path in       Partition bench run ``bist_pass``,
                   flits, and the link then replays zeros.         reset with the link down, and leaving it      top bench run ``bist``
                                                                   passes a port reset and a new init handshake
                                                                   (Albireo-D2D Interface, section 7 and 8).
   ====  ========  ==============================================  ============================================  ==================================

3. Registered fabric transmit controls
======================================

The change that registers ``fab_tx_valid``, ``fab_tx_vc`` and ``fab_tx_last``
at the partition boundary (commit 4a517fa), with the removal of a branch of
``rx_check``, was read as a design against the requirements, Albireo-D2D
Specification and Albireo-D2D Interface alone. A finding is an error when the
change breaks the Interface, a risk when it is safe only under a condition that
neither document states, and a remark otherwise. The answers and the tests
that cover them are listed below.

.. table:: Findings on the registered fabric transmit controls

   ====  ========  ==============================================  ============================================  ==================================
   No.   Severity  Finding                                         Answer                                        Covered by
   ====  ========  ==============================================  ============================================  ==================================
   F1    error     With only channel 0 ready, a fabric that        Ready is withheld only in the cycle after a   Partition bench runs
                   offers channel 2 (no credit) and channel 0 in   transfer. The boundary register               ``blocked_vc`` (channel without
                   alternate cycles at a flit boundary, as         ``offer_hit`` holds the channel of a          credit offered in alternate
                   Albireo-D2D Interface, section 5.6 allows,      transfer, so an offer on a channel without    cycles, fails with the ingress of
                   never transfers. Ready was withheld for a       ready leaves ready as it was (commit          4a517fa) and ``vc_switch`` (offers
                   cycle after any offer made while a ready bit    8c68ed4).                                     moved every cycle, line rate)
                   was shown, so every offer of channel 0 met a
                   withheld cycle.
   F2    risk      ``rx_check`` no longer aborts a flit when       No change. ``link_up`` falls only in reset    Partition bench run ``reset``
                   ``link_up`` falls after its chunks have gone    and when a good init flit is received, and    (restarts by init flits in
                   to the fabric. The abort then never comes, and  the first beat of that flit has already       mid-traffic). No run can drop the
                   ``rx_buf`` waits for the rest of the flit.      cleared ``flit_accept`` (``link_ctrl``,       link inside an accepted data flit,
                                                                   ``rx_check``). So ``flit_accept`` and a low   for the reason given.
                                                                   ``link_up`` never meet.
   F3    risk      A chunk taken in the ``link_restart`` cycle is  The boundary copy of the link state reads     Partition bench run ``reset``,
                   committed with sequence number 0 of the new     low in the ``link_restart`` cycle, so such a  restarts with the fabric inside a
                   session, behind three chunks of the old one.    chunk is dropped and commits nothing (commit  flit (one chunk taken in the
                                                                   8c68ed4). A flit in progress across a         restart cycle). An ingress that
                                                                   restart is discarded in any case, because     keeps such a flit fails the run.
                                                                   the link is down for some cycles before the
                                                                   restart.
   F4    risk      A chunk offered while the framer holds the      No change. The gate opens on                  Partition bench runs ``one_vc``
                   previous one would overwrite the chunk          ``fab_tx_valid`` only while ``tx_in_hold``    (state ON) and ``errors``: 10 and
                   register if the ingress gate opened on          is 0, and ``tx_in_hold`` is ``chunk_valid``   45 chunks offered while the framer
                   ``fab_tx_valid`` alone or in state ON, as       (``port_clkgate``, ``d2d_port``). State ON    holds one, every chunk checked by
                   section 8.2 of the specification said.          does not open this gate. Section 8.2 now      the scoreboard
                                                                   says so.
   F5    risk      ``fab_tx_ready`` is a combinational output of   Open. The routed slack with propagated        None until that run
                   three register groups (16.3 ps at placement     clocks at SS of the next partition run
                   with ideal clocks), and the fix of F1 adds a    answers it, and the registered ready of
                   decode to that path.                            commit 15410c7 is the fall-back.
   F6    risk      ``fab_rx_ready`` still reaches ``queue_count``  ``fab_rx_ready`` stays unregistered           None. A timing matter, shown by
                   through eight cells (11.5 ps at placement), so  (Albireo-D2D Specification, section 5.5).     the slack of the next partition
                   not every fabric input meets a register after   The one-gate rule applies to the transmit     run
                   one gate.                                       controls only.
   F7    remark    The Interface does not state that ready is      After F1, ready is withheld only for the      Partition scoreboard, every run:
                   withheld after an offer, and section 5.6 says   cycle after each transfer, and for as long    ready again within two cycles of
                   that ready inside a flit drops only while the   as the framer holds a chunk (Albireo-D2D      an offer not taken
                   retry buffer is busy.                           Specification, section 2.4). Albireo-D2D
                                                                   Interface, section 5.6 is to state both. A
                                                                   fabric whose offer moves round the channels
                                                                   in order in the withheld cycle still starves
                                                                   two of four (open, Albireo-D2D
                                                                   Specification, section 11.1).
   F8    remark    ``offer_vc``, ``offer_last``, ``offer_shared``  They act only through a transfer, which the   Four-state reset simulation,
                   and ``offer_link_up`` have no reset, although   reset ``offer_hit`` gates, and                partition bench run ``reset``
                   they steer control.                             ``offer_link_up`` is loaded from the reset
                                                                   ``link_up`` at every edge of the reset. They
                                                                   hold data in the sense of Albireo-D2D
                                                                   Interface, section 2.
   F9    remark    Section 8.3 gave the registered                 Text corrected: the ready register is reset.  Partition scoreboard, every run:
                   ``fab_tx_ready`` as the reason why it is 0 in                                                 ``fab_tx_ready`` 0 in the first 8
                   the first cycle after reset.                                                                  cycles after reset
   F10   remark    Section 8.2 placed ``tx_ingress`` under no      ``tx_ingress`` runs on the control root,      Partition bench, every run with
                   root gate. On the transmit root an offer after  open in every state but OFF, and its chunk    traffic: the first flit follows an
                   an idle spell would not be captured.            register on the fabric ingress gate. The      idle spell in state AUTO
                                                                   table in section 8.2 now names it.
   F11   remark    The comment on ``link_seen`` in ``rx_check``    By F2 no link drop needs ``rx_check``. The    Partition bench run ``reset``
                   still says that a link drop must be seen while  term keeps the receive clock for the edge of  (restarts by init flits)
                   the receive path is idle.                       the restart pulse, and the comment is to say
                                                                   so with the next change to ``rx_check``.
   F12   remark    No partition run drove offers that change       Bench cases added for the first three         Partition bench runs
                   every cycle at a flit boundary, a transfer in   (Albireo-D2D Specification, section 11.1).    ``vc_switch``, ``blocked_vc``,
                   the restart cycle, a framer hold with an offer  The fourth cannot occur (F2).                 ``one_vc``, ``errors`` and
                   in ON, or a link drop inside an accepted                                                      ``reset``
                   receive flit.
   ====  ========  ==============================================  ============================================  ==================================

4. Changes from layout reports
==============================

RTL changes made to close a layout report keep the behaviour at every port of
the partition. Each is listed with the report that called for it and the runs
that show the behaviour unchanged.

.. table:: RTL changes from layout reports

   ====  ==============================================  ============================================  ==================================
   No.   Report                                          Change                                        Covered by
   ====  ==============================================  ============================================  ==================================
   L1    ``signoff`` on run E14 reads setup -101.99 ps   ``tx_framer`` loads two copies of             Partition and top bench runs pass
         at SS from ``u_tx_framer/busy`` into the retry  ``upper_valid`` with its next state and       with unchanged figures. Mutants at
         macro's write data (162 of 10,423 endpoints,    reset. ``upper_valid_tree`` selects the       both levels catch a stuck
         E13 -43.9 ps), and slew over the limit at 19    byte lanes of the CRC tree and                ``upper_valid_tree`` and an
         pins of its buffer tree. The flop               ``upper_valid_data`` the write data, while    inverted ``upper_next``. Coverage
         ``upper_valid`` (``busy``) drove 1,237 pins     ``upper_valid`` keeps the write address,      stays at 100% of lines. The
         through 95 buffers, 40 to 60 um from most of    macro, take and flit logic and ``busy``.      synthesized netlist has three
         them.                                           Keep on the ``always_ff`` block holds three   flops, the copies with 637 and 513
                                                         flops through synthesis.                      logic pins and ``busy`` with 17.
   ====  ==============================================  ============================================  ==================================

A copy whose reset is taken out still passes the partition bench (tried by
hand for each copy). After a link restart no chunk writes and the write
enable is low, so the wrong select only moves the write data pins of an idle
macro, which no port can see. This is listed as a weakness and not as a
missing test.
