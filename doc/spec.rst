Fulmar-MUDL specification
=========================

Fulmar-MUDL takes group-addressed MSDUs from the TX DMA, stores each payload
once, and turns it into one unicast copy for every associated station of the
group. Copies wait in sixteen per-user queues. When the PHY asks for a PPDU,
the RU allocator packs the head copy of every queue that has one into a single
160 MHz OFDMA plan, and the assembler then streams each user's words to the
PHY on request. A completion for each MSDU goes back to the DMA once its last
copy has left.

The block is one flat level, ``fulmar_mudl``, on ``core_clk`` at 850 MHz with
a register port on ``reg_clk``. Revision B is a second configuration,
``fulmar_mudl_revb``, that adds multiple-RU units to the allocator and keeps
every port.

Sizes
-----

=================================  =========================================
item                               size
=================================  =========================================
user slots (queues)                16
stations                           256
groups                             64
MSDU slots                         32
payload buffer                     16 KB: 1024 lines of 16 bytes, 4 banks
pages                              64 pages of 256 bytes (16 lines)
MSDU length                        1 to 2304 bytes (at most 9 pages)
queue                              64 words, 32 copies of two words
occupancy limit                    0 to 32 copies per user
staging                            4 lines (8 words) per user
length evaluators                  ``LENGTH_EVALUATORS`` in ``fm_pkg``, 2
=================================  =========================================

``LENGTH_EVALUATORS`` may be set from 2 to 4. Only the evaluation issue
stage scales with it, and the other stages of a 16-user plan take 23 cycles,
so five or more evaluators would miss the scaled latency bound of
``floor(160 / LENGTH_EVALUATORS)`` cycles (five take 33 cycles against 32,
eight take 29 against 20). A larger count needs shorter fixed stages first.
The count is set to come nearest the planned 48,000 placed cells. The first
synthesis at four evaluators gave 57,983 cells and the trial placement
68,353, both above the plan, so the count is 2, the smallest allowed. A
16-user plan then takes 47 cycles against a bound of 80.

The planned size is corrected to what the design is at that count: 55,042
cells synthesized and 66,017 placed before the clock tree (7,380 of them
taps and end caps, 23 macros), from ``make place`` of commit 14b477f. The
plan's 48,000 was an estimate made before the first synthesis, and the
design is neither padded nor cut to meet it.

Memories
--------

======================  ==========  ====================  ====================
memory                  macro       word                  owner
======================  ==========  ====================  ====================
payload bank 0 to 3     256x128     one 16-byte line      payload buffer
group bitmap            64x256      one group             replicator
station table           256x64      one station           replicator
sequence table          256x32      one station           replicator
user queue 0 to 15      64x64       one descriptor word   user queues
======================  ==========  ====================  ====================

Every memory is behind a wrapper (``fm_sram_payload``, ``fm_sram_bitmap``,
``fm_sram_station``, ``fm_sram_sequence``, ``fm_sram_queue``). Read data
appear in the cycle after the access. The macros have typical timing views
only, so every timing figure that rests on them is an estimate. The tables
are not cleared by a reset. Software loads them after power-up.

Data flow
---------

Ingress
~~~~~~~

A beat is taken when ``dma_tvalid`` and ``dma_tready`` are both 1. The first
beat after a reset, and the first beat after a beat with ``dma_tlast``, starts
an MSDU. Group and AC are taken from the first beat. ``dma_tkeep`` is read on
the last beat only, where it must hold 1 to 32 ones from bit 0, and 0 is not
allowed. The MSDU length is 32 bytes for every beat but the last plus the
number of ones in the last beat's ``dma_tkeep``. Byte ``i`` of a beat is ``dma_tdata[8i+7:8i]``.

Each MSDU takes an MSDU slot and an acceptance number at its first beat. Slots
are handed out in ring order (0, 1, ..., 31, 0, ...) and come back in the same
order, when their completions leave. The acceptance number is the count of
MSDUs started since the last core reset, modulo 256, so the first MSDU after a
reset gets 0.

Space is handed out in pages. Each MSDU starts on a page boundary, and beat
``k`` of an MSDU (from 0) goes into page ``k div 8`` of the MSDU, lines
``2(k mod 8)`` and ``2(k mod 8) + 1`` of that page. Page ``p`` holds lines
``16p`` to ``16p + 15``, and line ``L`` is stored in bank ``L mod 4`` at row
``L div 4``, so one beat fills two banks and consecutive beats alternate
between the bank pairs 0-1 and 2-3. A page chain (64 entries of 6 bits)
links the pages of an MSDU.

``dma_tready`` is 0 while:

- the next beat starts an MSDU and all 32 slots are in use,
- the next beat starts a page and no page is free,
- the write of the previous beat is still waiting for its banks,
- the core reset is in effect.

An MSDU longer than 2304 bytes is oversize. Its beats are taken up to its last
beat as usual, nothing past 2304 bytes is written, its pages are freed, it is
not replicated, and its completion carries the error bit with sent and
deferred counts of 0.

Replication
~~~~~~~~~~~

Once the last beat of an MSDU has been written, the MSDU is replicated.
MSDUs are replicated one at a time in acceptance order. The replicator reads
the group's bitmap and visits its members in ascending station order, one
member every two cycles. Stations that are not members cost no time. For a
member ``s`` it reads the station entry (receiver address, user slot ``u``,
MCS) and the sequence entry (next sequence number ``n``, deferred count
``d``), and decides:

- **admit** when the occupancy of ``u`` is below the limit of ``u``. The copy
  is enqueued to queue ``u``, the occupancy of ``u`` rises by one in the same
  cycle, and the sequence entry becomes ``(d, n + 1 mod 4096)``.
- **defer** otherwise. No copy is made. The user's deferred counter, the
  block's deferred counter and the MSDU's deferred count rise by one, and the
  sequence entry becomes ``(d + 1 mod 2^20, n)``.

The sequence entry is written back in the second cycle of the member's slot,
so the next member's read always sees it. Occupancy counts copies that have
been admitted and not yet released. A release lowers the occupancy one cycle
after the assembler reports it, so a copy can be deferred one cycle early but
a queue never holds more copies than its limit.

A register access to the station or sequence table takes the next member slot
of a walk, so it waits at most four cycles.

Reference counts
~~~~~~~~~~~~~~~~

Every MSDU has a reference count. It is set to 1, the walk's own reference,
when the MSDU is handed to the replicator. Each admitted copy adds one, the
end of the walk takes one away, and each copy's release takes one away. The
MSDU is done when the count reaches zero, on whichever of these events takes
it there. Its pages then return to the free list, and its completion can
leave. A walk over an empty group, or one in which every copy is deferred,
still ends, so such an MSDU is done as soon as its walk ends.

Descriptors
~~~~~~~~~~~

A copy is two words in its user's queue, the header word first.

==================  =========  ============================================
word                bits       field
==================  =========  ============================================
header              47:0       receiver address, from the station entry
header              59:48      sequence number
header              61:60      AC
header              63:62      0
pointer             4:0        MSDU slot
pointer             10:5       first page
pointer             22:11      MSDU length in bytes
pointer             30:23      station index
pointer             34:31      MCS, from the station entry
pointer             63:35      0
==================  =========  ============================================

Each queue has a write pointer, a plan pointer and a release pointer, each
seven bits so that a full queue is told from an empty one. Copies between the
plan and write pointers are unplanned, and those between the release and plan
pointers are planned and not yet released.

RU allocation
~~~~~~~~~~~~~

The allocator serves ``phy_plan_req``. Every cycle in which it is 1 is one
request. A request that arrives while the allocator is idle starts a plan at
once. A request that arrives while a plan is in flight is held and starts the
next plan in the cycle after the current plan's last beat. Requests that
arrive while one is already held are merged with it and answered once.

A plan starts with a snapshot of the unplanned head copy of every queue that
has one. These ``n`` users are the plan, and their plan pointers move past the
copy at once, so the assembler can start staging them. With ``n = 0`` the
answer is a single beat marked last with no user valid and
``phy_plan_symbols`` 0.

**Base size.** The plan starts from the largest RU size of which ``n`` fit in
160 MHz. The 160 MHz RU tree is used at five sizes, each numbered from the
lowest frequency:

==============  ===========  ================  ======================
size            data tones   positions         code in ``phy_plan_ru``
==============  ===========  ================  ======================
RU106           102          16                0
RU242           234          8                 1
RU484           468          4                 2
RU996           980          2                 3
2xRU996         1960         1                 4
==============  ===========  ================  ======================

The RU at size ``z`` and position ``p`` covers positions ``2p`` and ``2p + 1``
at size ``z - 1``. Revision B adds code 5 (RU484+RU242, 702 tones) and code 6
(RU996+RU484, 1448 tones), so the port carries them from revision A on.

============  ===========  ===================  ===================
users ``n``   base size    base positions C     free positions f
============  ===========  ===================  ===================
1             2xRU996      1                    0
2             RU996        2                    0
3 to 4        RU484        4                    4 - n
5 to 8        RU242        8                    8 - n
9 to 16       RU106        16                   16 - n
============  ===========  ===================  ===================

**Symbol counts.** For user ``u`` at size ``z`` the symbol count is

``S(u, z) = ceil((8 * (length_u + 8) + 16) / N_DBPS(z, MCS_u))``

with 8 bytes for the header word and 16 bits for the service field, and
``N_DBPS(z, m) = floor(N_SD(z) * N_BPSCS(m) * R(m))`` for one spatial stream.

=====  ==========  =====  =====  ==========  =====
MCS    N_BPSCS     R      MCS    N_BPSCS     R
=====  ==========  =====  =====  ==========  =====
0      1           1/2    7      6           5/6
1      2           1/2    8      8           3/4
2      2           3/4    9      8           5/6
3      4           1/2    10     10          3/4
4      4           3/4    11     10          5/6
5      6           2/3    12     12          3/4
6      6           3/4    13     12          5/6
=====  ==========  =====  =====  ==========  =====

For example, a 1500-byte MSDU at MCS 7 on RU106 needs ``ceil(12080 / 510)
= 24`` symbols. The longest possible plan, 2304 bytes at MCS 0 on RU106,
needs 363 symbols, so ``phy_plan_symbols`` is 9 bits wide.

MCS 14 and 15 are not supported, and software must not program them in a
station entry. MCS 14 is the standard's duplicate mode, which an OFDMA user
never gets. MCS 15 is BPSK with dual carrier modulation at rate 1/2, so its
``N_DBPS`` is about ``N_SD / 4``, half that of MCS 0, and 2304 bytes on
RU106 would need 741 symbols, more than ``phy_plan_symbols`` can carry. The
allocator still gives such a user a count, with the rate of MCS 0, but that
count is too short for MCS 15 and the PHY must not use it.

The count is the allocator's measure for the fit and the padding. It is not
the standard's ``N_SYM``, because it leaves out the LDPC extra symbol, the
packet extension, and the MPDU delimiter and FCS that the MAC adds. The PHY
works out ``N_SYM`` and its own padding from ``phy_plan_symbols`` and
``phy_plan_length``. For an LDPC user, and every multiple-RU user of
revision B is one, ``N_SYM`` can exceed the count by one symbol.

**Candidate sizes.** Every user of a plan is evaluated at its base size
``L`` and at the next two sizes up, ``L + 1`` and ``L + 2``, where they exist
(2xRU996 is the largest). That is at most three evaluations a user and 48 for
a 16-user plan. Sizes above what ``f`` allows are evaluated but never chosen.

**Fit.** All users start at the base size. The fit then runs exactly two
passes. In each pass the longest user, the one with the largest ``S`` at its
current size (the lowest user slot on a tie), grows one size if the free base
positions allow it: growing from size ``z`` to ``z + 1`` takes ``2^(z - L)``
more base positions, and ``f`` falls by that much. Otherwise the pass changes
nothing. A user can therefore grow twice (it needs ``f >= 3``), or two users
once each (``f >= 2``).

**Positions.** Users are laid out from the lowest frequency, largest size
first, and in ascending user slot within a size. Because every size is a power
of two of base positions and sizes decrease along the layout, every user lands
on an aligned position of its own size, and the plan is a legal tiling of the
RU tree. A user that starts at base offset ``o`` (counted in base positions)
and ends at size ``z`` gets position ``(o * 2^L) / 2^z``, with sizes counted
as the codes above.

**Padding.** Every user is padded to the longest symbol count after the fit,
and that count is sent on every beat as ``phy_plan_symbols``.

Example: nine users, all with 1500 bytes at MCS 7 except user 3 with 2304
bytes at MCS 0. The base size is RU106 with ``f = 7``. Users other than 3
need ``ceil(12080 / 510) = 24`` symbols. Pass one finds user 3 longest
(``ceil(18512 / 51) = 363``) and grows it to RU242 (159 symbols, ``f = 6``).
Pass two finds it longest again and grows it to RU484 (80 symbols, ``f =
4``). User 3 then holds RU484 position 0, users 0, 1, 2 and 4 to 8 hold RU106
positions 4 to 11, and every user is padded to 80 symbols.

**Records.** The answer is ``ceil(n / 2)`` beats (one for ``n = 0``), sent on
consecutive cycles with ``phy_plan_valid``. Each beat carries two users, lane
0 and lane 1, in ascending user slot order, so the first beat carries the two
lowest planned slots. ``phy_plan_user_valid[i]`` marks a used lane, and the
last beat is marked by ``phy_plan_last``. Lane ``i`` fields are
``phy_plan_user[4i+3:4i]``, ``phy_plan_sta[8i+7:8i]``,
``phy_plan_ru[7i+6:7i]`` (size code in bits 6:4, position in 3:0),
``phy_plan_mcs[4i+3:4i]`` and ``phy_plan_length[12i+11:12i]`` (the MSDU length
in bytes). Unused lanes carry zeros.

**Latency.** A request that finds the allocator idle and is 1 on the pins in
cycle ``t`` gives its last beat on the pins in cycle ``t`` plus the plan
latency. The latency is the difference of the two cycle numbers. It is at most
``floor(160 / LENGTH_EVALUATORS)`` cycles, 40 at four evaluators. Every
plan runs the same schedule whatever ``n`` is, and only the number of beats
depends on ``n``, so the latency is ``ceil(48 / LENGTH_EVALUATORS) + 15 +
max(1, ceil(n / 2))`` cycles. At four evaluators a 16-user plan takes 35.
At the chosen two it takes 47, and a plan of 0 to 2 users takes 40. The
budget at four evaluators is below.

=================================================  ======
stage                                              cycles
=================================================  ======
request register and snapshot                      3
issue 48 evaluations on 4 evaluators               12
evaluator pipeline (lookup, multiply, correction)  4
compare tree                                       2
two fit passes, padding and record format          6
eight record beats                                 8
total                                              35
=================================================  ======

The compare tree runs three times over one set of registers: twice for the
fit passes and once more for the padded symbol count. An idle request takes
its snapshot in the cycle after it is on the pin, and a held request in the
cycle after the last beat of the plan before it. The record fields are only
meaningful while ``phy_plan_valid`` is 1.

Assembly
~~~~~~~~

For every user with a planned copy, the assembler fetches the copy's two
queue words and stages its payload, four lines (eight words) deep, refilling
two lines at a time. Payload lines are read from the banks with priority over
ingress writes on each bank. The chain is followed at each page boundary.

The PHY asks for one word at a time with ``phy_req_valid`` and
``phy_req_user``, and may ask in every cycle, for any user. A request on the
pins in cycle ``t`` is answered on the pins in cycle ``t + 4``, with
``phy_rsp_valid`` and ``phy_rsp_user`` equal to the requested user. Every
request is answered exactly once, in request order. The answer is the next
word of the user's oldest planned copy that is not yet released:

- word 0 is the header word, and words 1 to ``ceil(length / 8)`` carry the
  payload, bytes ``8(k - 1)`` to ``8k - 1`` in word ``k``, byte ``8(k - 1)``
  in bits 7:0. Bytes past the MSDU's length in the last word are 0.
- ``phy_rsp_last`` marks the last word of the copy. The copy is then released:
  its queue's release pointer moves past it, its user's occupancy falls one
  cycle later, and its MSDU loses a reference.
- If the next word is not yet staged, the answer has ``phy_rsp_underrun`` set,
  ``phy_rsp_last`` clear and data 0, and it uses no word. The PHY repeats its
  request until it sees ``phy_rsp_last``, also for a PPDU it abandons.
- If the user has no planned copy, the answer has both ``phy_rsp_underrun``
  and ``phy_rsp_last`` set and data 0, and nothing changes.

The PHY takes the byte count from the plan record's ``phy_plan_length``. For
example, a 64-byte MSDU has nine words, the header and eight payload words.
The assembler sustains one word per cycle on the PHY port, whatever the order
of the requests, as long as every requested user has a planned copy whose
first words are staged. A user's next copy is fetched only after its current
one is released, so a PHY that asks one user for two copies back to back sees
underruns for about 10 to 16 cycles between them.

Completions
~~~~~~~~~~~

A completion leaves on ``cpl_valid`` and ``cpl_ready`` for every MSDU,
oversize ones included, in acceptance order. The completion of an MSDU waits
until the MSDU is done and every earlier completion has left. Its slot is
free once the completion has been taken.

=======  ==============================================================
bits     field
=======  ==============================================================
7:0      acceptance number
16:8     sent: copies admitted
25:17    deferred: copies deferred
26       error: the MSDU was oversize and was dropped
31:27    0
=======  ==============================================================

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` rises. For a read,
``reg_rdata`` is valid while ``reg_ack`` is 1 (0 for a write). The host then
lowers ``reg_req``, the block lowers ``reg_ack``, and the host may start the
next access once ``reg_ack`` is 0. Addresses count 32-bit registers.

================  ==========  ====  ==================================================
address           name        type  content
================  ==========  ====  ==================================================
0x000             ID          RO    0x464D0A01
0x001             SCRATCH     RW    32 bits, for the host's own use, 0 after a core
                                    reset
0x002             STATUS      RO    free pages in 6:0, free MSDU slots in 13:8
0x003             ACCEPTED    RO    MSDUs started
0x004             DROPPED     RO    oversize MSDUs
0x005             COPIES      RO    copies admitted
0x006             DEFERRED    RO    copies deferred
0x007             COMPLETED   RO    completions taken by the DMA
0x010 + u         LIMIT       RW    occupancy limit of user ``u`` in 5:0, reset 32
0x020 + u         USER_DEFER  RO    copies deferred for user ``u``
0x030 + u         OCCUPANCY   RO    occupancy of user ``u`` in 5:0
0x200 + 2s        STATION_LO  RW    receiver address 31:0 of station ``s``
0x201 + 2s        STATION_HI  RW    receiver address 47:32 in 15:0, user slot in
                                    19:16, MCS in 23:20
0x400 + s         SEQUENCE    RW    next sequence number in 11:0, deferred count in
                                    31:12
0x800 + 8g + w    BITMAP      RW    stations ``32w`` to ``32w + 31`` of group ``g``,
                                    station ``32w + i`` in bit ``i``
================  ==========  ====  ==================================================

Bits that the table does not name read 0. A write to them is ignored, except
that a LIMIT write compares its whole value.

Counters are 32 bits, count from 0 after a core reset and wrap. A limit write
whose 32-bit value is above 32 is stored as 32. Writes to read-only or unused
addresses are acknowledged and ignored, and reads of unused addresses return 0.
Table reads return the table's content at the time of the access.

A station entry is written as two registers, low word first. The low word is
held, and the write of the high word writes all 64 bits of the entry in one
member slot, so a walk never sees half an entry. The held low word is kept
through both resets. A read of either word reads
the entry as it stands. A write to a bitmap register reads the group's entry,
replaces one word and writes it back, between bitmap fetches of the walk.

Clocks and resets
-----------------

==========  ==========  =======================  ==============================
clock       period      uncertainty setup, hold  domain
==========  ==========  =======================  ==============================
core_clk    1.176 ns    35 ps, 8 ps              all units and the 39 macro
                                                 clock pins
reg_clk     10 ns       300 ps, 300 ps           register port front end
==========  ==========  =======================  ==============================

The clocks are asynchronous. The only crossing is the register port: a request
level crosses into core_clk and an acknowledge level crosses back, each through
a two-flop synchronizer, while address, write data and read data sit in
holding registers that do not change while the handshake is open. The holding
registers have no reset. The core side copies address and write data when it
sees the request, and the reg_clk side captures the read data when it sees the
acknowledge.

Each reset pin is synchronized by two flops in its own domain, on both edges,
and registered once more to give the synchronous reset of every register of
that domain. Every valid and ready output comes from a register that loads its
next value gated by the reset's next value, so it is 0 in exactly the cycles
in which the state behind it is in reset, and no reset path reaches a pin
through logic. Ports and state therefore enter and leave reset on the same
clock edge, the third after the pin changes. On that edge neither side of the
register port starts an access or raises an acknowledge, because the other
clock's side, which this reset does not hold, would act on it. ``test_mode`` bypasses the
synchronizers, and ports and state then follow the pin at the next edge. Test
mode is not a functional mode: a transfer in the cycle in which the reset pin
falls under ``test_mode`` is lost.

=====================  =====================================================
event                  effect
=====================  =====================================================
core reset alone       Buffer, queues, plans, MSDU slots, counters and
                       limits return to their reset state. The tables keep
                       their contents. MSDUs in flight are lost without
                       completions, and acceptance numbers restart at 0, so
                       the DMA can tell which were lost. The next beat taken
                       starts an MSDU, so the DMA must restart at an MSDU
                       boundary. A register access waits without ``reg_ack``
                       until the reset ends. An access whose acknowledge had
                       already risen completes with its data.
reg_clk reset alone    The open access is abandoned and ``reg_ack`` is 0.
                       The core side closes its half of the handshake, and
                       does not perform an access that it has not started.
both                   Both of the above.
=====================  =====================================================

A reset must be held for at least 100 ns. That covers both synchronizers and
their reset registers (3 cycles of ``reg_clk``, 30 ns, and 3 of
``core_clk``), the handshake and the four-cycle wait for a table slot. While a reset is in effect, ``dma_tready``,
``phy_plan_valid``, ``phy_rsp_valid``, ``cpl_valid`` and ``reg_ack`` are 0, and
requests on the PHY ports are ignored.

Floorplan
---------

The die is 300.78 x 151.20 um (45,478 um2) with a core of 298.62 x 149.04 um
(44,506 um2, 2:1) and a 1.08 um margin, fixed at RTL freeze for 51%
utilization of the placed, scan-swapped revision A. Utilization counts the placed standard cells (scan flops,
taps, clock gates and buffers included, fill excluded) and the macros over
the core area. The macros take 11,973 um2, so their placement sets the
routing. Every macro has its signal pins on its west edge on M4, so macros
face each other in pairs across a logic channel of 14.04 um, the left one
mirrored (MY) and the right one as drawn (R0). A bank channel carries about
530 nets, which 14 um of M2 to M7 tracks hold with room for repair.

============================  =============================================
region                        content
============================  =============================================
west strip, 16.2 um           ingress and the register port, DMA and
                              register pins
north-west, flush north       bitmap and station table facing each other,
                              sequence table back to back with the station
                              table and facing east toward the replicator
south, from the west strip    queue cluster: eight columns of two
                              ``fakeregfile_64x64``, paired across four
                              channels
south, east of the queues     payload banks, two facing pairs
east strip, 36.18 um          staging and the PHY response pipeline, full
                              height, PHY pins on the east edge
middle and north              replicator, admission, allocator, crossbar
============================  =============================================

Completions, clocks, resets and test pins are on the north edge. Every macro
has a 1.08 um keep-out, and taps stand at most 25 um apart, with one at each
end of the short rows in the channels.

Revision B keeps this outline, the pins and the macro placement. Its
utilization is estimated in section "Revision B".

Margins
~~~~~~~

At the die edge a PHY output has ``1176 - 650 - 35 = 491`` ps for the clock
insertion, the clock-to-output of its register and the wire to the pin.
PHY outputs come straight from registers placed by their pins, so the
tree's insertion at the slow corner must stay at or below 280 ps. PHY inputs
gain the insertion on setup and need about 180 ps of delay for hold at the
fast corner. DMA inputs have ``1176 - 530 - 35 = 611`` ps after the mean
clock arrival and go straight into a register.

Power grid
~~~~~~~~~~

Signals use M1 to M7, and the grid takes M8 and M9 for itself. The
sustained workload draws 177.8 mW at TT (sign-off's power run of the first
full layout), so each rail carries 254 mA at 0.7 V, and the 3% limit leaves
21 mV from a bump to the worst cell or macro pin. The load is uneven. The
sixteen queues draw 6.7 mW each (9.6 mA on 8.4 x 28 um, seven times the
block's mean current density), the payload banks 8.4 mW each, and the queue
cluster in the south-west draws about 150 mA of each rail's 254 mA.

The technology LEF gives no resistance, so the grid is sized with the
platform's RC table, taken at minimum width:

=========  ===============  =========  ==============
layer      ohm per square   via        ohm per cut
=========  ===============  =========  ==============
M1         1.27             V1 to V3   17.2
M2         0.83             V4, V5     11.8
M5         0.46             V6, V7     8.2
M6         0.38             V8         6.3
M7 to M9   0.40
=========  ===============  =========  ==============

M8 and M9 have no figure there and take M7's, as they are drawn as thick.
The 21 mV are shared out as follows.

===============================  ========  ====================================
part                             budget    what sets it
===============================  ========  ====================================
M8 and M9 mesh, bump to region   9 mV      strap width and pitch
via stacks M9 to M5              2 mV      cut arrays at each crossing
M5 to M7 straps                  4 mV      M7 pitch, macro straps
rails and macro pins             3 mV      M5 pitch, M4 pin contacts
reserve                          3 mV
===============================  ========  ====================================

Mesh. A bump feeds the straps under its 16 um pad and serves a disc of
about ``57.6 / sqrt(pi) = 32.5`` um radius. For a current I spread over the
disc, the drop from the pad's edge (8 um) outward is about
``I * Rs * (2 ln(32.5 / 8) - 1) / (4 pi) = 0.14 * I * Rs``. At the queue
cluster five or six bumps of each net share 150 mA, about 30 mA each, so the
mesh must keep ``Rs`` under about 2 ohm per square for 9 mV. Straps wider than
1 um need 1 um of spacing, so 1.6 um straps every 5.4 um (1.1 um between
VDD and VSS) are the densest pattern, at 30% of each layer for each net and
1.34 ohm per square. M8 and M9 both use it, which gives about 5.6 mV.

Straps. M7 joins M6 to the mesh every 5.4 um with 0.544 um straps, the
widest in the kit's width table, so a current on M6 travels at most 2.7 um
before it goes up. Over the macros, M5 straps every 1.08 um meet each of a
queue's 36 M4 supply pins per net seven or eight times (about 270 cuts,
36 uA and 0.4 mV each), M6 runs every 2.7 um and M7 every 5.4 um.

Rails. The M1 and M2 rails reach M5 through single-cut stacks of about
46 ohm. With M5 every 2.7 um, a rail in the 14 um channels between the
macros reaches at least two straps. In the grid trial (runs/power_grid.rst)
a channel rail with one stack, 5 um from a clock buffer of the SRAMs, was
the worst pin of the block at 25 mV.

The parent's bumps and how the block is fed are in the integration notes.
Measured on the last full layout with this grid drawn in, the drop was
15.8 mV (2.26%) on VDD and 12.5 mV (1.79%) on VSS (runs/power_grid.rst).

Test
----

Full scan uses 16 chains on core_clk and one on reg_clk, with
``scan_in[16:0]`` and ``scan_out[16:0]``. Chains are stitched after
placement, and ``scan_out`` is tied low in the RTL. The reset synchronizers
stay outside the chains and no chain ends on a synchronizer's first stage.
In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` and
``test_mode`` are 1. Clock gates are ``fm_clock_gate`` instances with the test
enable on ``scan_en``, so every gated group shifts. A gated group that has a
reset is enabled by its reset too.

Unit interfaces
---------------

The units talk over the signals of the top level, ``fulmar_mudl``. The rules
below hold for every unit. Every unit has the synchronous reset ``rst``
(``core_rst``), which has priority over every other input, and gates each of
its valid and ready outputs to ports with it (``output = register & ~rst``).
Outputs to other units come straight from registers unless a rule below says
otherwise.

Register bus
~~~~~~~~~~~~

``fm_reg_port`` starts a core-side access with a one-cycle ``cfg_valid`` and
holds ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` until the access is
acknowledged. The unit that ``fm_pkg::register_owner`` names answers with a
one-cycle ``cfg_ack`` at least one cycle and at most 16 cycles later, with
``cfg_rdata`` valid in that cycle and 0 in every other cycle. The register
port answers its own and unused addresses itself.

Payload buffer
~~~~~~~~~~~~~~

======================  ==============================================================
signal                  rule
======================  ==============================================================
``buf_wr_valid``        from ingress; writes line ``buf_wr_line`` (even) from bits
                        127:0 of ``buf_wr_data`` and the next line from 255:128
``buf_wr_ready``        combinational; 1 when no read uses either bank in this cycle.
                        The write happens in the cycle in which both are 1
``buf_rd_valid[b]``     from the assembler; reads row ``buf_rd_row[8b+7:8b]`` of
                        bank ``b``. Reads always have the bank
``buf_rd_data``         bank ``b``'s line in bits ``128b+127:128b``, valid exactly two
                        cycles after the read
======================  ==============================================================

Ingress and replicator
~~~~~~~~~~~~~~~~~~~~~~

``msdu_valid`` and ``msdu_ready`` hand one MSDU to the replicator, with slot,
group, AC, length and first page stable while valid. Ingress offers an MSDU
only after its last beat is in the banks, and offers MSDUs in acceptance
order. ``copy_admit_valid`` pulses once for each admitted copy with its slot,
no later than the cycle in which the copy's pointer word is written to its
queue. ``walk_end_valid`` pulses once per walk, with the slot, sent and
deferred counts, no earlier than the walk's last ``copy_admit_valid``. Ingress
accepts an admission, a walk end and a release in the same cycle, on the same
or on different slots.

Queues
~~~~~~

``queue_write_valid`` writes a copy as two words to queue ``queue_write_user``,
the header word in one cycle and the pointer word in the next. The occupancy
check keeps every queue within 32 copies, so a write is never refused.

``head_valid[u]`` is 1 when queue ``u`` has an unplanned copy whose pointer
word fields are on ``head_length``, ``head_mcs`` and ``head_sta`` (lane ``u``
at bits ``12u``, ``4u`` and ``8u``); the fields are stable while it is 1. The
allocator may pulse ``plan_take[u]`` only while ``head_valid[u]`` is 1. That
copy is then planned, ``head_valid[u]`` is 0 from the next cycle until the
next head is loaded, and ``copy_planned[u]`` is 1 from the next cycle.

``copy_planned[u]`` is 1 while user ``u`` has a planned copy that is not yet
released. The assembler reads the header word (``read_word = 0``) or the
pointer word (``1``) of that user's oldest such copy with ``read_valid``,
``read_user`` and ``read_word``; the read is taken in a cycle in which
``read_ready`` is 1. The queue unit returns the words in request order with
``data_valid``, ``data_user``, ``data_word`` and ``data`` a fixed number of
cycles later, at least two. ``release_valid`` pulses once when the last word
of a copy has been answered, with the copy's user and MSDU slot. The queue's
release pointer moves past the copy, ``copy_planned`` follows in the next
cycle, and the assembler reads nothing for that user in the cycle of its
release.

Page chain
~~~~~~~~~~

``chain_next`` is the page that follows ``chain_page`` in its MSDU, from
ingress registers through a combinational select. It is valid for every page
of an MSDU that is not yet done.

Retirement
~~~~~~~~~~

``fm_completion`` drives ``retire_slot``, the oldest slot whose completion
has not yet been loaded into its output register, from a register. Ingress
answers combinationally with ``retire_done`` (the MSDU in that slot is done
and its pages are being returned) and the completion fields. The slot
pointer moves on when a completion is loaded, so completions can leave one a
cycle. ``retire_free`` pulses when a completion has been taken, and ingress
frees the oldest slot in use from the next cycle.

Revision B
----------

Revision B (``fulmar_mudl_revb``) lets one user of a plan hold a multiple-RU
unit (MRU), two RUs of the 160 MHz tree that carry one encoded stream. Its
changes are confined to the allocator and two registers, ID and CONTROL, and
every rule of the sections above that this section does not replace holds
for it unchanged.

MRU units
~~~~~~~~~

We use the two large MRUs that IEEE Std 802.11be-2024 (36.3.2, Subcarrier
and resource allocation) allows in a 160 MHz OFDMA PPDU. An RU484+RU242 joins
an RU484 with one RU242 from the other half of the same 80 MHz segment, and it
never spans the two segments. Any of the four RU242 of a segment can be the
one left out, so 160 MHz holds eight of them. An RU996+RU484 joins one 80 MHz
segment with an RU484 of the other segment, and any of the four RU484 can be
the one left out, so there are four. The position of an MRU is the RU242 or
RU484 that it leaves out, numbered from the lowest frequency as for the
single RUs.

====  ============  ==========  =========  ==============================================
code  unit          data tones  positions  RU106 positions covered at position ``p``
====  ============  ==========  =========  ==============================================
5     RU484+RU242   702         0 to 7     ``8 * (p div 4)`` to ``8 * (p div 4) + 7``,
                                           except ``2p`` and ``2p + 1``
6     RU996+RU484   1448        0 to 3     0 to 15, except ``4p`` to ``4p + 3``
====  ============  ==========  =========  ==============================================

For example, code 5 at position 3 is RU484 0 with RU242 2 (RU106 positions 0
to 5), and code 6 at position 3 is RU996 0 with RU484 2 (RU106 positions 0
to 11). The standard's other MRUs are not used. The 52+26 and 106+26 units
are built from RU26 and RU52, which lie below RU106, the smallest size of
the allocator's tree, so the tree cannot express them. RU996+RU484+RU242 is
defined for non-OFDMA transmissions only.

The two parts of a unit follow from its code and position ``p``. Code 5 is
RU484 ``(p div 2) xor 1`` with RU242 ``p xor 1``, and code 6 is RU996
``(p div 2) xor 1`` with RU484 ``p xor 1``. A check that two users of a plan
do not overlap must use these parts. The numbering is the project's own. It
is not the MRU index of the standard's EHT-SIG, to which the PHY maps it.

Base size and candidates
~~~~~~~~~~~~~~~~~~~~~~~~

Revision B makes two changes to the fit of revision A while the units are
enabled (register CONTROL below). A 2-user plan starts from RU484 (``C =
4``, ``f = 2``) instead of RU996, and the third candidate of a user (``L +
2`` in revision A) becomes an MRU when the base size is RU242 or RU484 and
``f = 2``. A user can only reach ``L + 2`` by growing twice with ``f >= 3``,
so in a 6-user plan revision A evaluates that size and never chooses it,
and the MRU takes its evaluation slot. A plan still needs at most 48
evaluations. While the units are disabled, every plan is revision A's, with
revision A's base sizes and candidates.

The standard would also allow an RU484+RU242 beside RU106 users, in plans
of up to 11 users, or an RU996+RU484 beside up to four. We leave those out
by design. From an RU106 base the unit is three growths away (RU242, RU484,
then the unit), and the fit has two passes and three candidates a user, so
the unit is offered only where ``f = 2`` on an RU242 or RU484 base, which
are the 2- and 6-user plans.

=========  ===========  ==========  ========================================
users n    base size    f           candidates
=========  ===========  ==========  ========================================
1          2xRU996      0           2xRU996
2          RU484        2           RU484, RU996, RU996+RU484
3 to 4     RU484        1 or 0      RU484, RU996, 2xRU996
5          RU242        3           RU242, RU484, RU996
6          RU242        2           RU242, RU484, RU484+RU242
7 to 8     RU242        1 or 0      RU242, RU484, RU996
9 to 16    RU106        7 to 0      RU106, RU242, RU484
=========  ===========  ==========  ========================================

Fit and layout
~~~~~~~~~~~~~~

The fit runs the same two passes as revision A and picks the longest user in
the same way. Each candidate spans a number of base positions, 1 for ``L``,
2 for ``L + 1``, 4 for ``L + 2`` and 3 for an MRU, and the longest user moves
to its next candidate when ``f`` is at least the difference between the two
spans, if it has a next candidate. Growing to an MRU therefore takes one
base position.

Codes 5 and 6 enter in exactly one place, as the second growth of a user that
was longest in both passes. Code 5 follows RU484 in a 6-user plan, and code 6
follows RU996 in a 2-user plan. The first pass leaves ``f = 1`` in both, and
the MRU takes that last position, so a plan holds at most one MRU. If the
second pass picks another user instead, that user grows to ``L + 1`` and the
plan is the same as revision A's. A plan of revision B thus differs from
revision A's only when it holds an MRU, and its padded symbol count is then
never larger. In a 6-user plan revision A leaves the longest user at RU484
and one RU242 unused. In a 2-user plan revision A gives both users RU996.
Revision B gives the user grown in pass one RU996+RU484 and leaves the other
at RU484 only when pass two finds that user longest again, at RU996 against
the other's RU484.

The layout order by size is 2xRU996, RU996+RU484, RU996, RU484+RU242, RU484,
RU242 and RU106, and within a size users go in ascending slot order as
before. An MRU is the largest unit of its plan, so it is laid out first over
base offsets 0 to 2. Its position is 3, the base position that it leaves
out, and the next user in the layout takes that position.

Example 1: six users in slots 0 to 5, all with 1500 bytes at MCS 7 except
user 2 with 2304 bytes at MCS 0. The base size is RU242 with ``f = 2``, so the
third candidate is RU484+RU242. Users other than 2 need ``ceil(12080 / 1170)
= 11`` symbols. Pass one grows user 2 from RU242 (``ceil(18512 / 117) = 159``
symbols) to RU484 (80 symbols, ``f = 1``). Pass two finds it longest again
and moves it to RU484+RU242 (``ceil(18512 / 351) = 53`` symbols, ``f = 0``).
User 2's record carries code 5 at position 3, users 0, 1, 3, 4 and 5 hold
RU242 positions 3 to 7, and every user is padded to 53 symbols. Revision A
stops at 80 symbols and leaves RU242 7 unused.

Example 2: user 0 with 2304 bytes at MCS 0 and user 5 with 100 bytes at
MCS 7. The base size is RU484 with ``f = 2``. Pass one grows user 0 from 80
to 38 symbols at RU996, and pass two finds it still longest (38 against 1)
and moves it to RU996+RU484 (``ceil(18512 / 724) = 26`` symbols). The single
beat carries user 0 with code 6 at position 3 in lane 0 and user 5 with
code 2 at position 3 in lane 1, and ``phy_plan_symbols`` is 26. Revision A
gives both users RU996 and 38 symbols. Two users with 1500 bytes each at
MCS 7 need 6 symbols at RU484 and 3 at RU996, so pass two grows the second
user, and both end at RU996 with 3 symbols, as in revision A.

Symbol counts and padding
~~~~~~~~~~~~~~~~~~~~~~~~~

An MRU is one RU to the encoder. An MRU user's symbol count is therefore
``S(u, z)`` as in revision A with ``N_DBPS`` taken from the MRU's total of
702 or 1448 data tones, never from its parts. After the fit the MRU user is
padded to the longest count like every other user, and that count is
``phy_plan_symbols``.

The rate table is indexed by size code and MCS (entry ``16 * code + MCS``),
and revision A leaves the entries of codes 5 and 6 at zero. Revision B fills
them with ``N_DBPS = floor(N_SD * N_BPSCS * R)`` for one spatial stream, as
for the single RUs, and the unsupported MCS 14 and 15 again take the entry
of MCS 0. An entry
holds the reciprocal ``ceil(2^(15 + s) / N_DBPS)`` and the shift
``s = ceil(log2(N_DBPS))``. Only MCS 9 and 11 at 1448 tones are rounded down
(from 9653.3 and 12066.7).

=====  =============  ==========  =====  ==============  ==========  =====
MCS    N_DBPS, 702    reciprocal  s      N_DBPS, 1448    reciprocal  s
=====  =============  ==========  =====  ==============  ==========  =====
0      351            47799       9      724             46346       10
1      702            47799       10     1448            46346       11
2      1053           63732       11     2172            61795       12
3      1404           47799       11     2896            46346       12
4      2106           63732       12     4344            61795       13
5      2808           47799       12     5792            46346       13
6      3159           42488       12     6516            41197       13
7      3510           38239       12     7240            37077       13
8      4212           63732       13     8688            61795       14
9      4680           57359       13     9653            55618       14
10     5265           50985       13     10860           49436       14
11     5850           45887       13     12066           44495       14
12     6318           42488       13     13032           41197       14
13     7020           38239       13     14480           37077       14
=====  =============  ==========  =====  ==============  ==========  =====

The evaluator's error bound depends only on the shift and on ``length + 10``
staying below 2^12, so these entries give the exact count for every length up
to 2304 bytes, as the entries of revision A do. The largest ``N_DBPS`` is
14480, which needs a shift of 14 and fits the table's 4-bit shift field.

Plan latency
~~~~~~~~~~~~

The schedule of revision A is kept, with no added stage, so revision B's
latency is exactly the formula of section "RU allocation", ``ceil(48 /
LENGTH_EVALUATORS) + 15 + max(1, ceil(n / 2))`` cycles, and the testbench
holds every plan to that figure. Every plan issues 48 evaluations whatever
``n`` is and whatever its candidates are. In a 6-user plan the MRU takes the
slot of RU996, which revision A evaluates and cannot choose. In a 2-user
plan the base moves down to RU484, so the user's three slots carry RU484,
RU996 and the MRU instead of RU996, 2xRU996 and an unused slot. At the
chosen ``LENGTH_EVALUATORS = 2`` a 16-user plan takes 47 cycles against the
bound of ``floor(160 / 2) = 80``. The plans that can hold an MRU are
shorter, 40 cycles with 2 users and 42 with 6.

=================================================  ======
stage, 16 users at 2 evaluators                    cycles
=================================================  ======
request register and snapshot                      3
issue 48 evaluations on 2 evaluators               24
evaluator pipeline (lookup, multiply, correction)  4
compare tree                                       2
two fit passes, padding and record format          6
eight record beats                                 8
total                                              47
=================================================  ======

The added logic lies on the candidate select at issue, the rate lookup, the
growth decision of the fit passes and the layout, each of which must still
close in its one cycle at 850 MHz. The workload run prints the 16-user
figure, and the ``mru`` run checks the 2- and 6-user figures of plans that
hold a unit.

Utilization
~~~~~~~~~~~

Revision B keeps revision A's core of 298.62 x 149.04 um (44,506 um2), its
pins and its macro placement. Its limit of 56% utilization is counted on
the basis on which revision A's outline was sized (section "Floorplan"):
the placed, scan-swapped standard cells, taps, clock gates and buffers
included and fill excluded, together with the macros, over the core. It is
measured by the floorplan check on revision B's placed database. At 56% the
core holds 24,923 um2, which leaves 12,950 um2 for placed standard cells
next to the 11,973 um2 of macros. That budget is 2,269 um2, or 21%, above
revision A's placed cells.

The final layout adds the clock tree and repair buffers, so its figure is
higher. Sign-off reports it for revision B (``utilisation_pct``), but it is
an estimate to watch, not the limit. Revision A grew by a factor of 1.139
from placement to the final layout, and we scale revision B's final figure
by the same factor, because the added logic lies on the allocator's
critical paths, where repair buffers gather.

=================================  ===========  ==============  ==============
figure                             revision A   revision B,     revision B,
                                                plus 8%         synthesized
=================================  ===========  ==============  ==============
standard cells, synthesized        20,627 um2   22,277 um2      20,646 um2
standard cells, placed             10,681 um2   11,535 um2      10,691 um2
utilization, placed (the limit)    50.9%        52.8%           50.9%
standard cells, final layout       12,167 um2   13,140 um2      12,178 um2
utilization, final layout          54.2%        56.4%           54.3%
=================================  ===========  ==============  ==============

Revision A's placed figures are from ``make ci`` of aa3ca5b, and its final
figures from ``make final-check`` of e7c9e7f on the final database of the
sign-off run (d31c77c). The synthesized areas are from ``make synth`` of
9f6cfbf, revision A from its own sources and revision B from the copy that
``make revb-src`` builds, and give revision B 55,268 cells against 55,042.
The middle column takes the requirements' 8% more standard-cell area, and
the right one scales revision A's placed and final cells by the
synthesized ratio. Revision B's MRU logic is a few rate entries, a select
on the third candidate and a position rule, so it comes to far less than
8%, and both estimates on the binding basis are well inside the limit.

If revision B's placed cells nevertheless exceed 12,950 um2, we recover area
before anything else moves, first by downsizing cells on the allocator's
paths that have positive slack, then by a smaller setup margin in the
flow's timing repair. The outline, pins and macros stay frozen in every
case.

The density limit of 70% in every bin of the floorplan check applies to
revision B too. Revision A's final layout reaches it in two adjacent bins
(69% and 70%) of the middle band, at x = 199 to 239 um and y = 85 to 106 um,
above the payload banks. The two northern bin rows east of x = 159 um are
at most 14% full and keep about 5,700 um2 free. Revision B's placement is to
keep the flow's density target of 60%, and the floorplan check fails a bin
above 70% on its placed and on its final database. Should a bin go over,
the allocator's cells get a placement region in that northern band.

Register
~~~~~~~~

The ID register reads 0x464D0B01 in revision B, so that software can tell
the two revisions apart. Revision B adds one register at an address that
revision A leaves unused, so revision A reads it as 0 and ignores writes.

=======  ==========  ====  ====================================================
address  name        type  content
=======  ==========  ====  ====================================================
0x008    CONTROL     RW    bit 0 MRU_ENABLE, reset 0; bits 31:1 read 0
=======  ==========  ====  ====================================================

While MRU_ENABLE is 0 the allocator plans exactly as revision A does. While
it is 1 every station of a plan is taken to receive a multiple-RU unit, so
software keeps it 0 while the PHY's tone mapper for the units is not in
service or while any station in use cannot take them. A plan uses the value
at its snapshot, so a write changes the plans whose snapshot comes after
the write and never the plan in flight. A core reset clears the bit, like
the limits. Every other register is as in revision A.
