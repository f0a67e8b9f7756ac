.. ===========================================================================
.. bist_final.rst  Memory test on the routed netlists of E4 and T21
.. ===========================================================================

===========================================
Memory test on the routed netlists, E4, T21
===========================================

1. Runs
=======

``make bist-final`` ran March C- through the design's own ``port_mbist`` on
the routed netlists of run E4 (``d2d_port``) and run T21 (``albireo_d2d``)
from the clean-checkout ``make signoff`` at commit dcb31fb. Both ``final.v``
files were copied unchanged into ``build/``. At the top, all six partition
instances take E4's netlist, so the simulation holds every gate of the die
and all 60 macros. Both levels pass:

.. table:: Results of ``make bist-final`` (commit 27dd585, one core each)

   ===============  =========================  ======  ============  =======  ==========  =====
   Level            Netlists                   Result  BIST cycles   Compile  Simulation  Total
   ===============  =========================  ======  ============  =======  ==========  =====
   ``d2d_port``     E4                         pass    706           6 s      9 s         16 s
   ``albireo_d2d``  T21, six copies of E4      pass    781 per port  41 s     89 s        129 s
   ===============  =========================  ======  ============  =======  ==========  =====

The whole target took 2 min 26 s. Compile includes the cell mapping of the
netlist copy. The BIST cycles are link cycles. At the partition they are
counted from the start of the reset sequence into BIST (64 cycles of reset,
then the 642-cycle March), and at the top from the write of ``PWR_CTRL`` to
the read of ``BIST_STATUS`` that showed every done bit. The top's summary
(``build/bist/albireo_d2d/summary.rpt``) reads:

.. code-block:: text

   port      done  passed  cycles
   0         1     1       781
   ...
   5         1     1       781

   macros: 60 reported, 60 with the full March C- and no miss
   memory test passed

2. Method
=========

``flow/scripts/bist_sim.py`` simulates in Icarus with four-state values at
zero delay. Every cell flavour maps to the kit's RVT Verilog model. Every
flop is wrapped with a 50 ps clock-to-output delay (``tb/bist/bist_cells.v``),
because a flop on a deep clock leaf would otherwise take the new value of a
flop on a shallow one. Each macro is the project's own model from
``tb/models``, inside a wrapper from ``tb/bist/bist_macros.sv`` whose
checker keeps the last value written to every word.

The partition bench drives the power-state ports as the top's power control
does. It holds ``rst_n`` low for 16 link cycles, advances ``pwr_epoch`` and
``pwr_state``, holds it 48 more cycles, releases it and toggles ``cfg_req``
for the configuration handshake. The bench passes through AUTO, BIST and AUTO
in that order, with every other input low. The top bench uses the register
bus through ``tb/top_ahb_manager.sv``, as software would, with the steps
below.

- Release both resets and read ``PWR_STATUS`` until it shows 0x555, then
  read ``BIST_STATUS`` as 0.
- Write 0xFFF to ``PWR_CTRL`` and poll ``PWR_STATUS`` until it shows
  0xFFF with no port busy.
- Poll ``BIST_STATUS`` until all six done bits are set, then read
  ``LINK_STATUS`` as 0.
- Write 0x555 to ``PWR_CTRL``, wait for ``PWR_STATUS``, and read
  ``BIST_STATUS`` again. It must keep the value that it had in BIST.

A run fails on any of the conditions below. An X never counts as a pass.

.. table:: Failure conditions

   =================================  ==============================================================
   Check                              Fails when
   =================================  ==============================================================
   Result of the design               A port's done or passed bit is 0 or unknown, ``bist_done``
                                      is unknown while the bench waits, the result changes within
                                      64 cycles in BIST, or ``bist_done`` stays set after leaving
   Register reads (top)               Any bit of a read is unknown, the AHB manager sees a protocol
                                      error, or a status does not arrive within its bound
   Macro checker, each instance       Fewer or more than 320 reads and 320 writes, a word never read
                                      or never written, a read that differs from the last write or
                                      holds X, a read of a word that was never written, or an
                                      unknown enable, address or data at a clock edge in BIST
   Run                                The bench does not finish, a report line is missing, the tool
                                      exits with an error or a netlist is missing
   =================================  ==============================================================

The design's compare only reports a verdict per port, so the checker is
what names a macro. With ``--fault MACRO --word W --bit B --value V``, the
read data of that one instance has bit B stuck at V (0, 1 or x) on reads of
word W, as the project's fault package does for every instance of a kind.

3. Self-test
============

``make bist-final-selftest`` passed in 5 min 27 s. Every case fails for its
own reason, and in each planted-fault case exactly one port and one macro
fail:

.. table:: Self-test cases

   =========================================  ==========================================================
   Case                                       Lines in the summary
   =========================================  ==========================================================
   Partition, retry macro 1, word 37 bit      ``FAIL port d2d_port BIST done 1 passed 0``,
   141 stuck at 1                             ``FAIL macro u_retry_buf/g_macro[1].u_sram/u_macro:
                                              3 reads differ, first word 37 bit 141 read 1 expected 0``
   Top, port 3 receive macro 5, word 22       ``FAIL port 3 BIST done 1 passed 0``,
   bit 9 stuck at 0                           ``FAIL macro u_port3.u_rx_buf/g_macro[5].u_ram/u_macro:
                                              2 reads differ, first word 22 bit 9 read 0 expected 1``
   Partition, each of the ten macros in       The port and that macro alone, 2 reads differ in each
   turn, word 63 bit 63 stuck at 0
   Partition, receive macro 5, word 22 bit    ``FAIL bist_pass unknown with bist_done set``, the port
   9 stuck at x                               with passed x, and 5 reads unknown at that macro
   Partition, fault in ``g_macro[8]``         ``FAIL the fault matches 0 macros``
   Partition, empty netlist folder            ``FAIL build/bist/selftest/empty/d2d_port/final.v is
                                              missing``
   =========================================  ==========================================================

The unknown bit reaches ``bist_pass`` as X through the gates of the
compare, which is the case a two-state simulation cannot show.

4. Comparison with the gatesim check of ``signoff``
===================================================

E4's ``signoff`` gatesim (``build/signoff/d2d_port/report.json`` of the
clean-checkout run, 2,067 s) passed ``final/test=bist_pass`` and
``final/test=bist_fail`` from three random starts and from all ones, with
the same macro models. These items cover the same ground as the partition
run here on the same netlist: BIST completes and passes, and fails with a
stuck-at bit. They go further in two ways. ``bist_pass`` enters BIST in
mid-traffic and checks that the link restarts with traffic afterwards, and
both items also run on the synthesized netlist. They do not plant a fault in
a single macro, since the fault acts on every macro of a kind at once (a
known weakness listed in the Albireo-D2D Specification, section 11.1). For
the same reason, a macro whose read data never reached the compare would
still fail the item through the other macros of its kind. Those items also run two
states, so an X cannot reach the verdict, and they enter BIST through the
bench's own 16-cycle reset rather than power control's sequence.

T21's gatesim (546 s) passed ``final/test=bist``, which runs BIST on all six
ports through ``PWR_CTRL`` and ``BIST_STATUS`` without a fault, with a retry
fault on the even ports and with a receive fault on the odd ports. Its
``gatesim/final`` folder shows that the item simulates the top's own cells
only. ``flat.sv`` holds the module ``albireo_d2d`` alone, and the build
command compiles the six partitions from ``rtl/port``. The item therefore
covers the register path, ``pwr_ctrl`` and ``status_sync`` at gate level.
It covers no partition gate and no macro pin of the routed top. No
``signoff`` item runs the memory test of the whole routed die through the
registers, which is what the top run here adds. No gatesim item of either
level compares the data of each macro on its own.

5. Not checked
==============

- Timing. The runs are at zero delay, with the 50 ps flop delay only to
  order the clock tree. No SDF is read and no macro access time is modelled.
- The macros are the project's behavioural models, not the kit's, as in
  ``signoff`` gatesim.
- Only an all-X start is simulated. Random and all-ones starts are left to
  ``signoff`` gatesim.
- No traffic runs before or after BIST, and the PHY inputs are held low, so
  no link comes up after the test.
- At the top, one macro fault (port 3) is planted. Each macro's path to the
  compare is shown on the partition netlist that all six ports share, but
  the wiring of each port's done and passed bits into ``BIST_STATUS`` is
  exercised only for port 3 failing and the others passing.
- The synthesized netlists are not run.
