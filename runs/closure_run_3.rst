Third closure run: the eco route from the guides, and two more density attempts
===============================================================================

Both revisions were taken from the routed databases of the second closure
run (runs/closure_run_2.rst) through the eco stage, the eco route, fill,
GDS and sign-off, with the flow of 22979f9, which changed two scripts:

- ``flow/eco_route.tcl`` destroys the wires of every signal and clock net
  and routes the whole block again from the guides of the eco stage's
  incremental global route (61e881c);
- ``flow/eco.tcl`` routes the nets that the extraction still shows over
  90% of the slew limit at double spacing only, no longer at double width
  (22979f9).

Revision A ran in the second closure run's clone, revision B in its own
build folder beside it, each stage at a fixed thread count: the eco stages
at 6 threads side by side, the routes at 8 threads one after the other
(the machine holds one router: 36.4 GB peak of 47 GB).

Why the route is no longer incremental
--------------------------------------

The second closure run's eco route, with only the changed nets' wires
destroyed, stopped twice on DRT-1231 at pins of untouched cells and once
on DRT-0206 (runs/closure_run_2.rst). Its first pass had not been small:
14,551 markers after 14 minutes, where the first detailed route of the
same block had 33,051 after 15 minutes. The router's first pass works over
every routing window whether or not it holds a changed net, so the
incremental route saved little, and it routed against pin access computed
around wires that the new cells had moved. ``signoff help closing`` gives
the other way, for the same stop: destroy every wire and keep the guides.
``flow/eco_route.tcl`` now does that, and make runs it once.

The first route from the guides, double width
---------------------------------------------

Revision A's route from the guides, with the eco stage's 17 nets at double
width and spacing as in the second closure run, went through these marker
counts, one pass each (``Number of violations``, 8 threads)::

    37029  8178  6844  1158  711  623  567  510  474  437  429  419

The clean first route of the same block had gone 33,051, 6,266, 5,132,
164, 11, 2, 1, 1, 0. After pass 10 the markers were, by type and layer::

    Viol/Layer          M2     M3     M4     M5     M7
    Metal Spacing        2      1      8      0      1
    Rect Only          234      3     19    159      0
    Short                2      0      0      0      0

Rect Only is the kit's rule that a shape on the layer be a single
rectangle. The double-width rule was the one rule that the clean first
route did not have (the tree's root nets carry double spacing alone), and
a wire of twice the width meeting a via or a default-width stub leaves a
shape that is not one rectangle. The run was stopped after pass 11, 1 h 39
min in, since it had lost no more than 10 markers a pass for five passes
and had 52 passes to go. It also explains, as far as we can tell without
rerunning them, the second closure run's third incremental attempt, which
ended at 3,620 markers with a broken connection.

The eco stage now gives those nets double spacing only, which takes the
coupling to their neighbours off most of their wire capacitance and keeps
default-width shapes. Its edits are otherwise the same as in the second
closure run: the stage is deterministic and ran on the same routed
databases and extractions (revision A: 5 Vt swaps, 27 slew buffers in 47
nets, 17 nets at double spacing, 47 hold buffers, test_mode buffered, 75
cells added, 165 nets to reroute; it took 3 minutes).

Results
-------

Both revisions routed clean from their guides at double spacing, one
after the other, at 8 threads::

    revision A   37,029 (pass 0), then 6,768  5,519  276  24  15  14  14  0
                 826,881 um, 934,832 vias, 1 h 15 min 54 s, peak 36.7 GB;
                 0 antenna violations
    revision B   32,312 (pass 0), then 6,025  5,175  163  4  3  3  0
                 820,829 um, 926,394 vias; 0 antenna violations

Fill and GDS followed (``flow/final.tcl``, ``flow/gds.py``). Each final
layout was then run through ``signoff run ... --record`` at -j 4
(revision A, beside revision B's route, paused for an hour while the
router needed the memory) and -j 8 (revision B). The verdicts, with the
pending list of the second closure run::

    SIGNOFF FAIL fulmar_mudl (not signed off): 24 passed; failed: rtl, slack,
        electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
        faults, record
    SIGNOFF FAIL fulmar_mudl-revb (not signed off): 5 passed; failed: gatesim,
        equiv, rtl, structure, crossings, frozen, placement, macros, grid,
        routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks,
        electrical, sdc, constrained, exceptions, goals, record; open: slack

Revision A's electrical check failed only because its pending row now
covers nothing: no data pin is over 320 ps any more, so the second attempt
at the electrical class (slew repair on sign-off's extraction and the
slowest nets at double spacing) closed it. Every failure of revision B
but slack is of the same kind, a pending row written for want of a final
layout under which nothing fails now. Both lists are renewed in
signoff/pending.

What fails in substance is hold at FF, by a few picoseconds on two
endpoints in each revision (``fail hold/func/FF``, the same in shift
mode)::

    A  -3.19 ps  u_user_queues.broadcast_data[17]$_DFF_P_/QN to
                 u_user_queues.g_user[9].u_queue.u_macro/wdata_in[17]
    B  -0.24 ps  u_assembler.g_user[10].u_user.low_words[166]$_DFF_P_/QN to
                 u_assembler.g_user[11].u_user.high_words[174]$_DFF_P_/SI

The eco stage had repaired hold at FF to +2.00 ps (A) and +2.08 ps (B),
with a margin of 2 ps, on sign-off's extraction of the routing that the
route from the guides then replaced. The new routing moved these two
paths by at least 5.2 ps and 2.3 ps. The fix is a hold margin in the eco
stage that covers the reroute, or a swap to a slower flavor on the routed
database, which needs no new wire; neither could be run and put through
sign-off in this session.

Revision A's rtl check failed too: 1,333 of 17,383 registers and 40 inputs
of payload bank 3 "differ from the RTL". The equiv check, final netlist
against synthesis, passed in the same run, as did rtl on the closure run's
netlist of the same synthesis and on revision B's final netlist. In this
run the check read the RTL twice, once at 07:43 and again, as
``read_slang-optimised``, at 08:42, right after the run had been resumed
from its pause. Run again alone on the same final layout (``signoff run ... --only rtl``, -j 8, nothing paused), the check passed::

    PASS  rtl          7 of 7 items passed, 234 s
            note: not a full proof: 7 of 55592 compare points rest on 20000
            random cycles

The failure is therefore taken to belong to the paused run and not to the
netlist; the sign-off of the trimmed layouts below ran rtl again.

Figures of the two runs (``report.json``)::

                                   revision A          revision B
    setup, func, SS / TT / FF      +0.62 / +139.3 /    +8.30 / +135.7 /
                                   +194.0 ps           +190.1 ps
    hold, func, FF / TT / SS       -3.19 / +8.28 /     -0.24 / +7.27 /
                                   +17.31 ps           +17.64 ps
    static IR drop                 2.63% (18.4 mV)     2.63% (18.4 mV)
    power                          179.8 mW            179.5 mW
    clock pin slew, SS / TT        51.6 / 35.4 ps      51.7 / 35.6 ps
    core_clk latency, SS (mean)    266.4 ps            270.8 ps
    utilization                    54.5%               54.4%
    placed cells                   67,263              67,362
    router, DRC violations         0, 0                0, 0
    wire                           826,881 um          820,829 um
    mutants                        29 of 30            29 of 30

Our checks on the same final layouts: the floorplan and scan targets pass
but for density (72.9% in A, 73.6% in B, against 70%), the SLVT share,
four-state and scan shift pass (A), scan shift and the frozen comparison
with revision A's final layout pass (B: 0 differences in 2,935 rows, 614
pins, 23 macros, 7,380 taps, 219,524 supply shapes, 21 vias), and the
clock figures fail on insertion at SS (A 236.1 to 343.3 ps, mean 288.4 ps;
B 238.2 to 339.8 ps, mean 293.0 ps; against 280 ps at the latest
register).

Hold trim on the routed database
--------------------------------

The hold misses above come from the route, after the last repair, so
they are mended on the routed database without a new wire: a new stage,
``flow/hold_trim.tcl`` (ca17d3b), reads sign-off's extraction of the
database that the eco route wrote (``signoff/fulmar_mudl_eco.toml``,
``--only parasitics``), takes every endpoint under +1 ps of hold at any
corner, and swaps cells on its path to the next slower flavor of the same
footprint, nearest the endpoint first. A swap stays only if the
endpoint's hold slack grows and the cell's worst setup slack at SS stays
over 2 ps (or does not fall). Fill and GDS follow as before. Its first
runs found no cell to swap: the timer names registers without the
database's escaped brackets, so the registers were never found. Taken by
object (``sta::sta_to_db_inst``), it swapped the launching register of
each short path from LVT to RVT, which gained these endpoints 7.8 to 10.8 ps of hold
at FF::

    revision A  3 endpoints under +1 ps; 3 SDFHx1 L -> R
                wdata_in[17] of queue 9   -3.19 ps -> +7.59 ps
                waddr_in[5] of queue 12   -0.40 ps -> +9.13 ps
                user_length[8][3] SI      +0.67 ps -> +8.97 ps
    revision B  7 endpoints under +1 ps; 7 SDFHx1 L -> R
                high_words[174] SI of user 11   -0.24 ps -> +7.58 ps
                (the other six from -0.02 to +0.99 ps, to +7.75 to +8.68 ps)
    TRIM: 0 endpoints miss hold after the swaps

In the flow's timing of revision A's trimmed database in a fresh session,
the worst setup slack stayed +0.62 ps (u_assembler.hit[1], as before);
the trim session's own closing report printed -553.35 ps, which a fresh
session did not reproduce. Both trimmed layouts then went through
sign-off again.

A later probe repeated the trim on revision A's eco database in a scratch
folder (the stage's script, with the database write replaced by reports)
and printed -553.35 ps again from ``report_worst_slack -max``. In the same
session, ``find_timing_paths`` for each of SS, TT and FF and for all
scenes together, and ``report_checks -slack_max -0.001``, found no path
under +0.62 ps (u_assembler.hit[1] at SS, as in sign-off). A session that
made one of the three swaps alone, without the trim's path searches,
printed +0.62 ps from ``report_worst_slack``. So the figure is the
worst-slack query's alone, after the trim's searches, and no path backs it;
why the query returns it was not found. The stage's decisions rest on
per-path slacks, not on that query.

The sign-off runs of the trimmed layouts (flow of ca17d3b, ``--record``,
-j 7 each, side by side, nothing paused), with the pending list renewed::

    SIGNOFF PASS fulmar_mudl: 27 passed; not applicable: lock, frozen,
        antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fulmar_mudl-revb: 28 passed; not applicable: lock, antenna,
        rebuilt, levels, faults, record

Lock is not applicable in the run's clone, which has no locked copy beside
it; ``make ci`` compares the lock in the project's checkout. Figures::

                                   revision A          revision B
    setup, func, SS                +0.62 ps            +8.30 ps
    hold, func, FF / TT / SS       +1.60 / +8.28 /     +1.11 / +8.41 /
                                   +17.31 ps           +17.64 ps
    hold, shift, FF                +1.60 ps            +1.11 ps
    static IR drop                 2.63%               2.63%

rtl passed in revision A's run. Our checks on the trimmed layouts:
floorplan check (density 72.9%, open), SLVT share 8.9% and scan shift
(17 chains) for revision A; scan shift and the frozen comparison for
revision B. The clock figures and revision B's floorplan check and SLVT
share ran on the untrimmed layouts; the trim changed only the flavor of 3
and 7 registers.

Placement density: attempts two and three
-----------------------------------------

The final layout's peak bin, 73.0% in the closure run and 72.9% at global
route in the second, lies at x 200 to 220 um, y 86 to 108 um, above the
payload banks. The first attempt (runs/closure_run_2.rst) lowered the
placer's target from 0.60 to 0.55 everywhere. Before two more, the
cells of the two hottest bins were counted by origin on revision A's
databases of the second closure run (area in um2, about 424 um2 of free
area a bin; ``clone`` are clock-gate clones, ``hold`` hold buffers,
``repair`` buffers of repair_design and the port buffers)::

    bin x 200-220   logic   repair   gate clones   hold    clock
    placed          239.6    12.5        -           -       -
    tree            239.9    12.4       21.4       12.9     2.3
    global route    240.7    28.8       21.4       14.7     2.3

    bin x 220-240
    placed          239.0    12.3        -           -       -
    tree            239.1    12.3       27.4        5.2     2.2
    global route    241.1    25.6       27.4        7.0     2.2

The logic does not grow. Of the 13 points that the bins gain after
placement, the clock-gate clones of the tree stage bring 5 to 6.5, the
repair at global route 4, and the hold buffers 1.5 to 3.5. The tree stage
splits each gate's registers into groups of at most 16 within 20 um
(width plus height) and gives each group a clone: 2,316 clones for 261
gates, 70 and 89 of them in these two bins.

Each trial ran in a clone of 61e881c with its own build folder, at 4
threads, beside the route, from revision A's databases of the second
closure run.

Attempt two: a partial blockage over the hot bins. A placement blockage
of 45% maximum density over x 200.16 to 259.88 um, y 86.24 to 107.53 um,
the three bins that reached 68 to 73% at global route, held during global
placement and removed after it, so that the tree and the repairs would
find room there. The density maps of ``flow/check_floorplan.tcl`` (the
blocked bins are the 10th to 12th of the third row)::

    global placement                      tree stage
      1 .  27 .  43 60 51 16 0  0  0  0  0  0  4     2 .  27 .  48 69 51 16 0  0  0  0  0  0  4
      7 .  43 .  44 58 56 47 17 7  4  2  2  5  4    22 .  43 .  53 66 60 49 18 7  5  2  2  5  4
     24 18 50 48 53 53 54 53 31 58 27 26 27 60 21   41 21 54 50 57 59 59 55 32 68 33 31 32 68 23
    peak 60.4%                                      peak 69.5%

    global route
      2 .  28 .  48 70 52 16 0  0  0  0  0  0  4
     22 .  43 .  54 67 61 49 18 7  7  5  3  5  4
     41 21 54 51 57 59 59 56 36 74 38 36 34 70 23
    peak 73.7% (the bin west of the blockage, x 180 to 200 um)

The placer took the blockage harder than its figure (27% instead of 45%,
since it fills the rest to its own target of 60%), and the cells it moved
out crowded the bins beside it, where the tree's clones and buffers
followed them. Timing paid as well: setup -33.91 ps at the tree stage
(+2.95 ps without the blockage), and -10.37 ps setup and -5.71 ps hold
after the repairs at global route (+15.13 and +3.01 ps). The clones and
buffers follow the registers that they drive, so moving the registers
moved the peak.

Attempt three: fewer clock-gate clones. The tree stage's split into
halves leaves many groups far below the limit of 16 (groups of 4 and 8
registers were the most common). In the trial, neighbouring groups of a
gate merged while they stayed within 16 registers, over 30 um instead of
20. On revision A's placed database that gave 1,274 clones instead of
2,316; the clone area in the two hot bins fell from 21.4 and 27.4 um2 to
13.4 and 16.1 um2, and the peak at the tree stage from 68.4% to 66.2%.
At global route the hold buffers took the room back: larger clone groups
spread the registers' arrivals further, hold repair added more buffers in
the same bins (19.8 and 10.8 um2, against 14.7 and 7.0), and repair could
not clear hold (RSZ-0064)::

    global route, third row of bins
     35 19 52 52 52 59 59 55 29 55 72 70 63 58 14
    peak 72.2%; setup +15.05 ps, hold -4.36 ps after repair (+15.13 and +3.01 ps)

At the tree stage the trial also missed hold on reg_clk's scan hops by up
to 165.6 ps, which repair at the tree stage did not mend and global route
did.

Three attempts at the density target, each at a different cause, have now
missed it with timing met: the lower target reached 67.6% at global route
and lost 18 ps of setup, the blockage moved the peak to the next bin, and
fewer clones gave their room to hold buffers. The target stays pending
with its best figure, 67.6% at global route with setup at -3.03 ps (first
attempt), and 72.9% at global route in the flow as it stands. None of the
three is in the flow.
