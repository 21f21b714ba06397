Fulmar-MUDL integration notes
=============================

Fulmar-MUDL is one flat hard block, ``fulmar_mudl``, of 300.78 x 151.20 um
in ASAP7, with 23 SRAM macros. The SoC places three instances, one per
radio. Revision B adds multiple-RU units to the allocator and keeps
revision A's outline, pins, macro placement and cell name, so the parent
is wired in the same way for either revision and links the views of one
of them.

Supply
------

The block has one supply, VDD at 0.7 V (0.63 V at the slow corner), and
ground VSS. Its grid ends in a mesh of 1.6 um straps every 5.4 um for each
net on M8 (east-west) and M9 (north-south), and every M9 strap is a supply
pin. The block draws about 178 mW in the sustained workload at TT, 254 mA
on each rail.

Feed model. The SoC is flip-chip, and its bumps for each net lie on one
57.6 um grid over the whole die, with the VSS grid offset from the VDD grid
by 25.6 um in x and y. Each bump's pad, about 16 um square, lands through
the pad layer on whatever M9 straps of its net lie under it. The parent
places every instance with its origin on that grid, so that each instance
sees the VDD bumps at x and y = 37.08 + 57.6 k um and the VSS bumps at
x and y = 5.08 + 57.6 k um, from the block's lower-left corner. Every bump
whose pad overlaps the core feeds the block, including the VSS row and
column at 5.08 um and the VDD row at 152.28 um, whose pads reach over the
edge. This is what the parent's grid provides at the boundary: the block
has no other feed, and the feed points follow from the bump grid alone.

======  =========================================  ======================
net     bump centres, x (um)                       rows, y (um)
======  =========================================  ======================
VDD     37.08, 94.68, 152.28, 209.88, 267.48       37.08, 94.68, 152.28
VSS     5.08, 62.68, 120.28, 177.88, 235.48,       5.08, 62.68, 120.28
        293.08
======  =========================================  ======================

The flow's own drop analysis (flow/ir.tcl) feeds each net on the pieces of
M9 strap under these pads. The sign-off configuration lists the same pieces
as points every 2 um along each strap, printed by ``make feed-points`` from
the grid database.

The static drop of the block alone is held to 3% of the supply on each
rail. The parent's own drop up to the bumps adds to it, so the limit is
shared between the two levels.

Clocks
------

``core_clk`` (850 MHz, 1.176 ns) and ``reg_clk`` (100 MHz, 10 ns) enter on
the north edge. They are asynchronous to each other, and the block holds
its only crossing, the register port's handshake, itself. Each clock pin is
timed as driven by a ``BUFx2_ASAP7_75t_R``.

The block's tree was built for a ``core_clk`` insertion delay of 280 ps at
the slow corner. All 39 SRAM clock pins hang on the register tree, so the
macros are clocked with the registers beside them.

The parent balances its own registers that talk to the block against the
mean clock arrival at the block's registers, which sign-off reports as
``clock_arrival_CLOCK_MODE_CORNER_ns``. Sign-off takes each register midway
between its early and late arrival and leaves the clock gates and the
macros out. The DMA, completion, register and scan ports are timed from
that mean, so a parent balanced to it sees the budgets of the next section.
The figures below are those of the delivered final layouts of the current
RTL, the same in both modes, from the plain sign-off runs of both
revisions at c9d89ef (run record "Register port reset edge and scan_en
timing", section "Plain runs of both revisions"). They equal those of the
release runs on the same layouts (revision A at 86173c7, revision B at
bffde0a). Each revision's parent takes the figures of that revision.

==========  ========  ========  ========  ========  ========  ========
\           revision A                    revision B
----------  ----------------------------  ----------------------------
clock       SS (ps)   TT (ps)   FF (ps)   SS (ps)   TT (ps)   FF (ps)
==========  ========  ========  ========  ========  ========  ========
core_clk    272.1     217.8     189.9     282.6     227.7     199.4
reg_clk     147.4     115.2     98.5      145.3     110.2     91.7
==========  ========  ========  ========  ========  ========  ========

For example, at SS a parent register that drives ``dma_tdata`` is clocked
272 ps (revision A) or 283 ps (revision B) after the edge reaches the
block's ``core_clk`` pin, and it then has 530 ps from its own edge to the
pin. The registers of the block on port paths lie within 58.3 ps of the
mean in revision A (at SS) and 49.9 ps in revision B (at FF), the worst
clock and corner of the same runs, against sign-off's bars of 58.8 ps (5%
of the period on ``core_clk``) and 500 ps. Our own clock figures take the
late arrival at every flop and macro clock pin instead, so they read
higher: at SS 294.6 ps on average and 388.6 ps at the latest register in
revision A, and 305.5 ps and 429.5 ps in revision B (``make
clock-figures`` and ``make revb-clock-figures`` on the same layouts; run
record "Register port reset edge and scan_en timing", sections "Revision
A after the port skew ECO" and "Revision B at the release bars").

The PHY ports are timed at the die edge in func mode, from the edge at the
block's ``core_clk`` pin with no latency credit, because the PHY's own clock
is not balanced with the block's tree. Their registers sit by their pins on
the east edge. A PHY output keeps ``1176 - 650 - 35 = 491`` ps inside the
block for the insertion, its register's clock-to-output and the wire to
the pin (specification, section "Margins"). In shift mode the PHY ports
are timed from the mean arrival like every other port.

Port budgets
------------

A budget is the parent's part of a path. For an input it runs from the
parent's clock edge to the block's pin, and for an output from the pin to
the parent's register, setup included. Input and output budgets of an
interface are the same, and the hold side of every budget is 0 ps. Every
input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output as
loaded by 5 fF. "Mean" counts from the mean arrival of the previous
section, and "pin" from the edge at the block's clock pin.

=============================================  =========  ==========  ======  ==========  ======
ports                                          clock      func (ps)   from    shift (ps)  from
=============================================  =========  ==========  ======  ==========  ======
``dma_tvalid``, ``dma_tdata``, ``dma_tkeep``,  core_clk   530         mean    530         mean
``dma_tlast``, ``dma_tuser_group``,
``dma_tuser_ac`` in, ``dma_tready`` out
``phy_plan_req``, ``phy_req_valid``,           core_clk   650         pin     650         mean
``phy_req_user`` in, ``phy_plan_*`` and
``phy_rsp_*`` out
``cpl_ready`` in, ``cpl_valid``,               core_clk   470         mean    470         mean
``cpl_data`` out
``reg_req``, ``reg_we``, ``reg_addr``,         reg_clk    4,000       mean    4,000       mean
``reg_wdata`` in, ``reg_ack``,
``reg_rdata`` out
``scan_in[15:0]`` in, ``scan_out[15:0]`` out   core_clk   352.8       mean    3,000       mean
``scan_in[16]`` in, ``scan_out[16]`` out       reg_clk    3,000       mean    3,000       mean
=============================================  =========  ==========  ======  ==========  ======

The functional budgets are the interface's (section "Ports") and hold in
both modes. The scan ports take 30% of their clock's period in every
mode. Sign-off's ``sdc`` check holds the constraints of both modes to these
figures, and it passed in the sign-off runs of both
revisions' final layouts at c9d89ef.

The test inputs and the resets have no budget in sign-off's modes.
``test_mode`` and ``scan_en`` are constant in each mode, 0 in func and 1 in
shift, and the budget that the flow gives ``scan_en`` is under "Test". A reset
pin is an asynchronous input, and the block bounds only its own path from
the pin to the synchronizer, to one period of the reset's clock (1,176 ps
for ``core_rst_n`` in func mode, 10 ns otherwise) with no hold check.

Resets
------

Both resets are active low, and each serves one clock domain. Each may be
asserted and released at any time, with no relation to either clock,
because the block synchronizes both edges in the reset's own domain.

==============  ==========  ==========================  ==========  ================================
reset           domain      synchronizer                minimum     ports and state follow the pin
==============  ==========  ==========================  ==========  ================================
``core_rst_n``  core_clk    ``u_core_reset_sync``,      100 ns      on the third ``core_clk`` edge,
                            two flops and a reset                   the next one in test mode
                            register
``reg_rst_n``   reg_clk     ``u_reg_reset_sync``,       100 ns      on the third ``reg_clk`` edge,
                            two flops and a reset                   the next one in test mode
                            register
==============  ==========  ==========================  ==========  ================================

The minimum of 100 ns covers both synchronizers and their reset registers
(three cycles of each clock, 30 ns of ``reg_clk``), the register
handshake and the four-cycle wait for a table slot (specification, section
"Clocks and resets"). A domain's clock must run while its reset is held,
because the synchronizer has no asynchronous set and takes the assertion
on a clock edge, like the release. While a reset is in effect every valid
and ready output of its domain is 0, and the PHY's requests are ignored,
so no port takes a transfer while the logic behind it is in reset.

=========================================  ===============================  ==========================
state                                      core reset                       reg_clk reset
=========================================  ===============================  ==========================
buffer pages and MSDU slots                freed                            kept
queues and plans                           emptied                          kept
MSDUs in flight                            lost, with no completion         kept
counters                                   0                                kept
occupancy limits                           32                               kept
acceptance number                          restarts at 0                    kept
CONTROL (revision B)                       0, units off                     kept
station, sequence and bitmap tables        kept                             kept
register access in progress                waits for the reset to end,      abandoned, ``reg_ack``
                                           or completes with its data       is 0, and the core
                                           if ``reg_ack`` has risen         starts no new access
ports held at 0                            ``dma_tready``,                  ``reg_ack``
                                           ``phy_plan_valid``,
                                           ``phy_rsp_valid``,
                                           ``cpl_valid``
=========================================  ===============================  ==========================

The tables are SRAM and no reset clears them, so software loads them after
power-up. That means the bitmap of every group that the DMA will use and
the station and sequence entries of every member of those groups. After a
core reset, software also writes any limit that should not be 32, and on
revision B sets CONTROL again if the units are to be used. How each reset
meets a register access in each phase of the handshake is given in the
interface, section "Resets and the register handshake".

DMA restart after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes the next beat after a core reset as the first beat of an
MSDU, and it reads that beat's group and AC. A DMA that went on with the
rest of an interrupted MSDU would therefore have those beats taken as a
new MSDU of a wrong group. The DMA must instead:

- drop the remaining beats of the MSDU that it was sending when the reset
  came, and lower ``dma_tvalid`` (AXI4-Stream lets a source withdraw an
  offered beat only in its own reset, so the DMA's stream side is best
  reset together with ``core_rst_n``),
- offer the first beat of an MSDU, a new one or the interrupted one from
  its start, as the next beat, which the block takes once ``dma_tready``
  rises after the reset,
- treat every MSDU that had no completion before the reset as lost. The
  first MSDU taken after the reset has acceptance number 0, and the
  numbers count up from there.

``dma_tready`` at 0 is the only sign of the reset on the stream, so the
parent must reset or tell the DMA together with the block. The PHY loses
its plans and the copies behind them in the same way. A PHY request during
the reset gets no answer, and one after it gets ``phy_rsp_underrun`` and
``phy_rsp_last`` together until a plan holds a copy for that user.

Test
----

Full scan has 17 chains, 16 on ``core_clk`` and one on ``reg_clk``, with
their inputs and outputs on the north edge. The chains are stitched after
placement, and the reset synchronizers stay outside them. Every clock gate
is open while ``scan_en`` is 1, so every gated group shifts.

=========  ========  ========================  ===================
chains     clock     ports                     flops per chain
=========  ========  ========================  ===================
0 to 15    core_clk  ``scan_in[15:0]``,        1,078 to 1,079
                     ``scan_out[15:0]``
16         reg_clk   ``scan_in[16]``,          82
                     ``scan_out[16]``
=========  ========  ========================  ===================

The chain lengths are from ``make final-check`` on revision A's final
layout of the current RTL (run record "Register port reset edge and scan_en
timing"). The parent drives the test inputs as follows.

=========================  ====================  ========================================
input                      functional            shift
=========================  ====================  ========================================
``test_mode``              0                     1
``scan_en``                0                     1
``core_clk``, ``reg_clk``  1.176 ns and 10 ns    10 ns each, in phase
``core_rst_n``,            functional resets     1
``reg_rst_n``
``scan_in[16:0]``          may be tied           chain data, within the budgets above
=========================  ====================  ========================================

The shift constraints give both clocks the same 10 ns waveform, so the
parent drives them in phase, for example from one test clock. In test mode
the reset pins bypass the synchronizers and reach their domains at the
next edge, which lets the tester control the resets directly. ``scan_en``
changes only between shift and capture, with the clocks at the shift
period. The flow times it to the loads of both clocks with an input budget
of 3.0 ns (30% of the shift period) from each clock's mean arrival, and
repairs setup and hold on those paths. Its reg_clk loads are chain 16's
scan enables and the test enables of the reg_clk clock gates. Sign-off
holds ``scan_en`` constant in both of its modes and times none of these
paths, so ``make scan-enable-timing`` measures them on the final layout
with sign-off's parasitics, setup at SS and hold at FF, and fails on a
negative slack.

The scan shift simulation shifted through all 17 chains of the final
netlist with these inputs and passed (on the same layout). We
constrain no capture mode of its own. A capture at the shift period has
the func mode's data paths, timed at 1.176 ns, and the shift mode's reset
bypass, so it is covered, but capture at speed with ``test_mode`` at 1 is
not timed. No ATPG patterns were generated and no capture test was run.

Three instances
---------------

The SoC carries three instances of the same cell, one per radio, all of one
revision. They share no state and no signal, so each is clocked, reset,
loaded and tested on its own.

- Each instance is placed as drawn (R0), with its origin on the bump grid
  of the section "Supply". A mirrored or rotated instance would
  see its bumps at offsets that the drop analysis did not cover. Because
  origins lie on the 57.6 um grid, two instances side by side are at least
  345.6 um apart from origin to origin (six pitches), and two stacked
  instances 172.8 um (three pitches).
- Each instance has its own ``core_clk`` and ``reg_clk`` pins. Their clocks
  may come from one source or from each radio's own, and the parent
  balances the registers that talk to an instance against that instance's
  mean arrival.
- Each instance has its own ``core_rst_n`` and ``reg_rst_n``, so one radio
  can be reset while the others run. The DMA channel of that radio is
  reset or told with it.
- Each instance has its own DMA stream, PHY ports, completion link and
  register port, and the parent decodes an address window for each
  register port. The ID register reads the same in all three, so software
  tells them apart by address and loads the tables of each.
- ``test_mode`` and ``scan_en`` may be shared, and each instance brings its
  own 17 chains, 51 in all.
- Each instance draws about 178 mW in the sustained workload at TT (section
  "Supply"), so three radios at full load draw about 533 mW.

Hand-off views
--------------

``make views`` writes the hand-off views of a final database, revision A's
into ``build/`` and revision B's into revision B's own build folder. Each
file is named after the cell, with the corner or the mode in its name where
there is one.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - view
     - file
     - use
   * - GDS
     - ``fulmar_mudl.gds``
     - the parent's stream-out, DRC and LVS
   * - DEF
     - ``fulmar_mudl.def``
     - the placed and routed layout, from which the GDS is streamed, for
       tools that read DEF
   * - LEF abstract
     - ``fulmar_mudl.lef``
     - the parent's floorplan and routing
   * - Liberty, func mode, SS, TT and FF
     - ``fulmar_mudl_func_SS.lib`` (TT, FF)
     - the parent's timing and synthesis at that corner, with the LEF
   * - netlist with physical cells
     - ``fulmar_mudl.v``
     - LVS of the parent against its GDS
   * - netlist without physical cells
     - ``fulmar_mudl_logic.v``
     - simulation, flat timing and equivalence checks in the parent
   * - SPEF, SS, TT and FF
     - ``fulmar_mudl_SS.spef`` (TT, FF)
     - flat timing with the netlist without physical cells
   * - SDC, func and shift modes
     - ``fulmar_mudl_func.sdc``, ``fulmar_mudl_shift.sdc``
     - timing the block alone or flat in the parent, one file a mode

The GDS takes the standard cells from the kit's GDS. The SRAM macros are
empty cells in it, because the kit's SRAM models have no layout.

The abstract gives the outline, the signal pins on their edges and the
supply pins on the M8 and M9 mesh, and blocks the signal layers over the
block.

The Liberty models cover the func mode only, one file a corner. Each was
written in a session of its own from the func constraints with
``set_driving_cell`` taken out, because a driver in the SDC would add its
delay to every arc, and the parent times its own drivers. Their clock arcs
include the block's tree, so the parent's clock tree takes each clock pin
of the block as a sink with the mean arrival of the section "Clocks" as its
insertion delay. Shift-mode timing in the parent uses the netlist, the
SPEF and the shift SDC.

The netlist with physical cells matches the GDS, fill and taps
included (the design has no decaps). The one without them is for simulation with the SRAM models and
for timing. The kit has one set of extraction rules, so the three SPEF
files carry the same parasitics, as in sign-off. The SRAMs have one
typical Liberty view for every corner, so every figure through a macro is
an estimate.

The Liberty models carry no on-chip variation: ``write_timing_model``
sets the derates aside while it measures, so a parent applies its own. On
the first full layout this made input setup up to 47 ps better through the
model than in sign-off (``dma_tvalid`` at SS, 71.1 ps against 23.5 ps). The
model keeps only the late clock-to-output delay, so hold at outputs reads
12 to 38 ps better than flat timing, and its check arcs are single numbers,
which a slower driver slew at the pin does not move (about 10 ps). Shift
mode has no Liberty model.

On Release 1.0's final layouts (``make views`` at commit d1a7f50), the
views check timed ten port paths of the interfaces, setup and hold, through
the LEF and each Liberty model in a fresh session, and each was within
12 ps of the database's own timing at SS, TT and FF, in both revisions.
Given the SS model in the FF model's place (``make views-check-fails``,
tests/cases/views_slow_in_fast.tcl), the same check failed with 19 of its
20 comparisons off at FF on revision A's views. The same check passes at
SS, TT and FF on both revisions' views of the current RTL's final layouts
(run record "Register port reset edge and scan_en timing", section
"Hand-off views").

Each SDC stands alone. It gives the budgets against a register of the block
near the mean arrival (``-reference_pin``) and lists the mean arrivals at
its end. A parent that times the block from its pins with ideal clocks adds
the mean arrival to every input budget and subtracts it from every output
budget.

Known limits
------------

Release 1.0 (commit d1a7f50, run record "Release 1.0 sign-off runs")
passed the sign-off command's plain bars in both revisions, and its
release bars in revision A, on the RTL before the register port's reset
edge was mended. On the current RTL, the layouts of both revisions
pass the sign-off command at its release bars (run record "Register port
reset edge and scan_en timing"). Our own clock figures and placement
density targets are not met. Every miss stands in the pending list of the
sign-off configuration, and every open item is listed in the README.

.. list-table:: Revision A
   :header-rows: 1
   :widths: 18 32 50

   * - item
     - figure
     - cause
   * - core_clk insertion, SS
     - 230.7 to 388.6 ps at the registers, mean 294.6 ps, against 280 ps at
       the latest (236.1 to 343.3 ps on Release 1.0's layout)
     - The routed tree is slower than its estimate at the tree stage, most
       on the branch to the east edge's PHY response registers. Three
       attempts are in the run record "Clock tree closure". Sign-off's
       clock slew passes.
   * - port skew, SS
     - 58.3 ps from the mean arrival against 58.8 ps, on the early side
       (``u_ingress.g_chain[38].following[1]``, behind a chain gate hung on
       a branch net)
     - The eco stage moves the clock buffers of late port registers up the
       tree; it has no move for early ones. The PHY response registers,
       67.3 ps late before those moves, are within the limit.
   * - placement density
     - 73.7% in one 20 um bin, against 70% (72.9% above the payload banks
       on Release 1.0's layout)
     - The tree's clock-gate clones, the repair at global route and the
       hold buffers add 13 points to those bins after placement. Three
       attempts are in the run records "Second closure run" and "Third
       closure run".
   * - SRAM timing
     - every path through a macro is an estimate
     - The kit has typical-only SRAM views, which we take with a 10%
       derate at every corner.
   * - SRAM layout
     - the five SRAM cells, placed 23 times, are empty in the GDS
     - The kit's SRAM models have no layout.
   * - RTL equivalence
     - 7 of 55,592 compare points not proved (RU allocator registers
       ``free_positions``, ``grown_span``, ``user_rank``)
     - Sign-off's rtl check rests them on random cycles and passes, at
       its plain bars and at its release bars run alone. Beside other
       sign-off runs it has gone on to a second reading of the RTL and
       failed; run it alone. The synthesized structure of those
       next-state cones is what the proof does not settle; equivalence
       with the synthesized netlist (equiv) is proved in full.
   * - mutants
     - 1 of 30 survives
     - The survivor inverts the scan enable of the queue-write clock
       gate, which no port shows in functional mode: the registers behind
       the gate reach only the queue macros' write data and a write select
       that ``broadcast_valid`` qualifies.
   * - size
     - 54,744 cells synthesized and 74,799 standard cells, taps included,
       in the final layout of the current RTL (55,019 synthesized and
       67,263 placed on Release 1.0's), against about 48,000 planned
     - The plan's figure was an estimate made before the first synthesis
       (specification, section "Sizes").

.. list-table:: Revision B
   :header-rows: 1
   :widths: 18 32 50

   * - item
     - figure
     - cause
   * - layout
     - final layout of the current RTL with 0 router and 0 DRC violations,
       identical to revision A's in outline, rows, pins, macros, taps and
       supply shapes
     - Built from revision A's grid database (run record "Register port
       reset edge and scan_en timing"). Placement density peaks at 74.8%,
       and the latest register of core_clk at 429.5 ps at SS, for the same
       causes as in revision A.
   * - hold and slew
     - hold at FF +0.89 ps; worst data slew 319.7 ps at FF against 320 ps,
       on a clock gate's test enable
     - The eco stage's port skew moves put nine clock buffers on one trunk
       net, and its hold repair read the changed nets without wires, which
       left 14 hold misses and one slew miss; the eco fix stage put delay
       cells in front of those pins and a stronger driver on the slow net
       (run record "Register port reset edge and scan_en timing", section
       "Revision B's routed fixes"). Both margins are thin.
   * - utilization
     - 54.6% final, against 56%
     - Measured by the floorplan check on revision B's placed and final
       databases.
   * - RTL equivalence
     - 6 of 55,600 compare points not proved (RU allocator registers)
     - The rtl check passes at the plain and the release bars on the
       current RTL's layout, resting those points on random cycles.
   * - CONTROL register
     - address 0x008, bit 0 ``MRU_ENABLE``, reset 0
     - The units are off after every core reset, and every plan is then
       revision A's. Software sets the bit only while the PHY's tone mapper
       for the units is in service and every station in use can take them.
   * - ID register
     - 0x464D0B01, against revision A's 0x464D0A01
     - Software tells the revisions apart by it.
   * - MCS 14 and 15
     - not supported
     - MCS 14 is never used for an OFDMA user, and MCS 15 would need 741
       symbols on RU106, more than ``phy_plan_symbols`` carries. Software
       must not program either. Revision A has the same limit.
   * - multiple-RU units
     - at most one a plan, code 5 only in 6-user plans and code 6 only in
       2-user plans, always at position 3
     - The fit has two passes and three candidates a user, so a unit is
       offered only on an RU242 or RU484 base with two free positions.
   * - symbol count
     - ``N_SYM`` can exceed ``phy_plan_symbols`` by one
     - The count leaves out the LDPC extra symbol, and every user of a
       unit is an LDPC user. The PHY works out ``N_SYM`` itself.
