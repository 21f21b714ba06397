Fulmar-MUDL interface
=====================

This is what the block shows at its ports and registers. Everything here is
observable from the pins, so a testbench can be written from it. Formats and
the operation behind them are in the specification, whose sections are named
below.

Ports
-----

All ports but the register port and ``reg_clk`` are on ``core_clk``. Inputs
are sampled on the rising edge, and outputs change only right after a rising
edge of their clock.

DMA stream (west edge)
~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ============================================
port                    dir    bits   meaning
======================  =====  =====  ============================================
``dma_tvalid``          in     1      beat offered
``dma_tready``          out    1      beat taken in a cycle where both are 1
``dma_tdata``           in     256    byte ``i`` in bits ``8i+7:8i``
``dma_tkeep``           in     32     read on the last beat only, 1 to 32 ones from
                                      bit 0, never 0
``dma_tlast``           in     1      last beat of the MSDU
``dma_tuser_group``     in     6      group, read on the first beat
``dma_tuser_ac``        in     2      access category, read on the first beat
======================  =====  =====  ============================================

Input and output budget 530 ps from the mean clock arrival at the registers.

Register port (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ============================================
port                    dir    bits   meaning
======================  =====  =====  ============================================
``reg_req``             in     1      request level, four-phase
``reg_we``              in     1      1 for a write
``reg_addr``            in     12     register address
``reg_wdata``           in     32     write data
``reg_ack``             out    1      acknowledge level
``reg_rdata``           out    32     read data, valid while ``reg_ack`` is 1
======================  =====  =====  ============================================

All on ``reg_clk``, with a budget of 4.0 ns in and out.

PHY plan (east edge)
~~~~~~~~~~~~~~~~~~~~

==========================  =====  =====  ========================================
port                        dir    bits   meaning
==========================  =====  =====  ========================================
``phy_plan_req``            in     1      one request in every cycle it is 1
``phy_plan_valid``          out    1      a record beat
``phy_plan_last``           out    1      last beat of the plan
``phy_plan_symbols``        out    9      padded symbol count of the plan
``phy_plan_user_valid``     out    2      lanes in use
``phy_plan_user``           out    2x4    user slot per lane
``phy_plan_sta``            out    2x8    station per lane
``phy_plan_ru``             out    2x7    size code 6:4, position 3:0, per lane
``phy_plan_mcs``            out    2x4    MCS per lane
``phy_plan_length``         out    2x12   MSDU length in bytes per lane
==========================  =====  =====  ========================================

PHY data (east edge)
~~~~~~~~~~~~~~~~~~~~

==========================  =====  =====  ========================================
port                        dir    bits   meaning
==========================  =====  =====  ========================================
``phy_req_valid``           in     1      one word requested
``phy_req_user``            in     4      for this user slot
``phy_rsp_valid``           out    1      answer, four cycles after the request
``phy_rsp_user``            out    4      the requested user slot
``phy_rsp_data``            out    64     header or payload word
``phy_rsp_last``            out    1      last word of the copy, or nothing planned
``phy_rsp_underrun``        out    1      no word in this answer
==========================  =====  =====  ========================================

Both PHY interfaces have a budget of 650 ps in and out, counted at the pins.

Completions (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ============================================
port                    dir    bits   meaning
======================  =====  =====  ============================================
``cpl_valid``           out    1      completion offered, held with ``cpl_data``
                                      unchanged until taken
``cpl_ready``           in     1      taken in a cycle where both are 1
``cpl_data``            out    32     completion word
======================  =====  =====  ============================================

Budget 470 ps in and out.

Clocks, resets and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ============================================
port                    dir    bits   meaning
======================  =====  =====  ============================================
``core_clk``            in     1      850 MHz
``reg_clk``             in     1      100 MHz, asynchronous to ``core_clk``
``core_rst_n``          in     1      core reset, active low, at least 100 ns
``reg_rst_n``           in     1      register port reset, active low, at least
                                      100 ns
``test_mode``           in     1      0 in functional operation
``scan_en``             in     1      0 in functional operation
``scan_in``             in     17     chain inputs, 16 on core_clk, bit 16 on
                                      reg_clk
``scan_out``            out    17     chain outputs
======================  =====  =====  ============================================

Scan ports have 3.0 ns in and out of the 10 ns shift period. Every input is
timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded by 5 fF.

Registers
---------

The register map, field by field, is in the specification, section "Register
port". Reads and writes of one register port access are performed on
``core_clk`` after the request has crossed, and the port takes one access at
a time.

Where requests meet
-------------------

Several requests can reach one address or one resource in the same cycle.
The outcome of each case is fixed below.

====================================================  ======================================================
case                                                  outcome
====================================================  ======================================================
register write to the station or sequence table       The write takes the next two-cycle member slot of the
while a walk reads it                                 walk. Members visited before that slot see the old
                                                      entry, later members the new one. A station entry
                                                      changes in one slot, all 64 bits at once.
register read of the station or sequence table        The read takes the next member slot and returns the
during a walk                                         entry after every write-back of earlier slots.
register write to a bitmap word while MSDUs wait      The read-modify-write runs between two bitmap fetches.
                                                      An MSDU whose bitmap was fetched earlier keeps the old
                                                      membership, later MSDUs use the new one.
limit write while copies are admitted                 The new limit holds from the cycle after the write.
                                                      Lowering a limit below the occupancy removes no copy,
                                                      it only defers new ones.
counter read while the counter counts                 The value is sampled in one core_clk cycle and counts
                                                      every event before that cycle.
plan request while a plan is in flight                The request is held and starts the next plan in the
                                                      cycle after the current plan's last beat. Further
                                                      requests merge with the held one. A request in the
                                                      cycle in which a held request takes its snapshot is
                                                      held for the plan after it.
PHY request in a plan's snapshot cycle                A copy counts as planned from its plan's snapshot
                                                      cycle, so a PHY request on the pins in that cycle or
                                                      later finds it.
PHY request for a user with nothing planned           Answered with ``phy_rsp_underrun`` and ``phy_rsp_last``
                                                      set and data 0. Nothing changes.
PHY request before the next word is staged            Answered with ``phy_rsp_underrun`` set and
                                                      ``phy_rsp_last`` clear. The word is still to come, so
                                                      the PHY repeats the request.
PHY requests for one user in consecutive cycles       Each takes the next word, in request order.
ingress write and assembler read on one bank          The read has the bank. The write waits in ingress, and
                                                      ``dma_tready`` stays 0 until it is done.
release and admission for one user in one cycle       Admission sees the occupancy before the release, which
                                                      reaches the counter one cycle later.
walk end and copy release of one MSDU in one cycle    Both count. Whichever way the count reaches zero, the
                                                      pages are freed once and the completion is queued once.
====================================================  ======================================================

Resets and the register handshake
---------------------------------

A register access passes through five phases. The table gives the outcome of
each reset alone in each phase. When both resets are in effect, the access is
abandoned and neither side performs it later.

================================  ===========================================  ===========================================
phase                             core reset alone                             reg_clk reset alone
================================  ===========================================  ===========================================
request raised, not yet seen by   The core side sees the request after its     The request is withdrawn. The core side
the core side                     reset ends and performs the access.          never sees it, and nothing is performed.
core side performing the access   The access is dropped and started again      The access is completed on the core side
                                  after the reset, from the held request.      and its acknowledge is withdrawn when the
                                  Table writes may or may not have happened.   request is seen low. ``reg_ack`` stays 0.
acknowledge crossing back         The acknowledge level and the read data      The acknowledge is ignored, and ``reg_ack``
                                  have no reset, so ``reg_ack`` rises and the  stays 0.
                                  access completes with its data, within
                                  three reg_clk edges of the core reset
                                  taking effect, even while the core reset
                                  is in effect.
``reg_ack`` high                  The access completes with its data.          ``reg_ack`` falls with the reset.
request low, acknowledge falling  The handshake closes after the reset.        The handshake closes.
================================  ===========================================  ===========================================

While a reset is in effect the outputs ``dma_tready``, ``phy_plan_valid``,
``phy_rsp_valid``, ``cpl_valid`` (core reset) and ``reg_ack`` (reg_clk reset)
are 0. They change with the reset on a clock edge of their own domain, the
third after the reset pin changes (the next one in test mode). A PHY request made while the core reset is
in effect gets no answer. A PHY request in the first cycle after the core
reset ends is answered four cycles later, with ``phy_rsp_underrun`` and
``phy_rsp_last`` set, because nothing is planned.

Protocol rules for the host side
--------------------------------

The DMA restarts at an MSDU boundary after a core reset. The PHY repeats a
word request until it sees ``phy_rsp_last``, also for a PPDU it abandons, and
takes the byte count of each copy from ``phy_plan_length``. The register host
keeps ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is
1, and starts a new access only after ``reg_ack`` has fallen. Software never
writes MCS 14 or 15 into a station entry, because the allocator does not
support them (specification, section "Symbol counts").

Revision B
----------

Revision B (``fulmar_mudl_revb``) has the same ports, budgets, reset
behaviour and protocol rules as revision A. What a PHY or a testbench sees
differs in four ways. ``phy_plan_ru`` can carry the multiple-RU codes 5 and
6, the plans of 2 and 6 users can differ from revision A's as the
specification's fit describes, the ID register reads 0x464D0B01 instead of
0x464D0A01, and the CONTROL register (0x008) turns the units on. Its bit 0,
MRU_ENABLE, is 0 after a core reset, and while it is 0 every plan is
exactly revision A's.

====  ===========  ===============  ===============================================
code  unit         positions        parts at position ``p``
====  ===========  ===============  ===============================================
0     RU106        0 to 15          RU106 ``p``
1     RU242        0 to 7           RU242 ``p``
2     RU484        0 to 3           RU484 ``p``
3     RU996        0 to 1           RU996 ``p``
4     2xRU996      0                the whole 160 MHz
5     RU484+RU242  0 to 7           RU484 ``(p div 2) xor 1`` and RU242 ``p xor 1``
                   (revision B)
6     RU996+RU484  0 to 3           RU996 ``(p div 2) xor 1`` and RU484 ``p xor 1``
                   (revision B)
====  ===========  ===============  ===============================================

For codes 0 to 4 the position names the RU that the user holds. For codes 5
and 6 it names the RU242 or RU484 that the unit leaves out, so the unit
consists of the two parts in the table. For example, code 5 at position 3
is RU484 0 with RU242 2 (RU106 positions 0 to 5), and code 6 at position 3
is RU996 0 with RU484 2 (RU106 positions 0 to 11). A check that two users do
not overlap must use these parts. The numbering is the project's own, and
the PHY maps it to the standard's MRU index.

Revision A sends codes 0 to 4 only, and neither revision sends code 7. A
plan of revision B holds at most one multiple-RU unit. Code 5 appears only
in a 6-user plan and code 6 only in a 2-user plan, always at position 3,
and the user laid out after it holds that position at the base size (RU242
3 or RU484 3), so two records of the plan carry position 3 with different
codes. With the units enabled a 2-user plan has one of two forms, both users at
RU996 as in revision A, or one user at code 6 and the other at RU484
position 3. A 6-user plan either holds a code 5 user with the other five at
RU242 positions 3 to 7, or is revision A's plan. Records keep ascending user
slot order, so the unit can be in either lane. ``phy_plan_symbols`` is the
padded count of the whole plan, as before, and plan latency follows the
same formula as in revision A. The specification's section "Revision B"
gives the fit that chooses the unit, with worked plans.

A PHY attached to revision B takes codes 5 and 6 and encodes the unit as one
RU of 702 or 1448 data tones. ``phy_plan_symbols`` is the allocator's count,
not the PHY's ``N_SYM``, and an LDPC user, as every multiple-RU user is, can
need one symbol more (specification, section "Symbol counts").

=================================================  ======================================================
case                                               outcome
=================================================  ======================================================
CONTROL write while a plan is in flight            The plan in flight keeps the value at its snapshot.
                                                   Plans whose snapshot follows the write use the new
                                                   value.
=================================================  ======================================================
