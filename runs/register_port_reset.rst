Register port reset edge and scan_en timing
===========================================

Two faults changed what is laid out, so both revisions get a new layout
from synthesis on. The runs here were made on 2026-12-27 in the project's
checkout: revision A's layout from an empty build folder at ebf82b2 (RTL
of a8c029c, constraints and checks of ebf82b2), revision B's stages at
e134291, whose bench and model change only revision B's source stamp.
All runs use 8 threads.

The write that a reg_clk reset withdrew
---------------------------------------

A host raised a write to SEQUENCE of station 9 right after the second
reg_clk edge after ``reg_rst_n`` fell, and its reset dropped the request
at the third. ``reg_ack`` stayed 0, which is right, but a read after the
reset returned the new value. The interface's table says that a request
not yet seen by the core side is withdrawn under a reg_clk reset alone.

``request_start`` was gated by ``reg_rst``, the synchronizer's third
stage, which is still 0 at the flops' inputs on the edge at which the
reset takes effect. So ``request_level`` rose on that edge and the access
words were loaded, and the level was cleared one reg_clk cycle (10 ns)
later. That was long enough for ``u_request_sync`` to pass it to the core
side, which is not in reset, and ``access_start`` performed the write.

The fix gates ``request_start`` by ``reg_rst_next`` (the second stage) as
well. The core side had the same pattern towards reg_clk: an access could
start, and the acknowledge level could rise, on the edge at which a core
reset takes effect, and both cross to logic that the core reset does not
hold. ``access_start`` and ``access_done`` are now gated by
``core_rst_next`` too (a8c029c).

The model had accepted either outcome for a write abandoned by a reset,
so no bench run could fail on this. It now gives the table's outcome for
each phase, and the bench run ``+test=reset_edge`` raises sequence writes
after the first and after the second edge, with and without a core
reset, and reads each back in the first cycle after the reset (e134291).
On the RTL before a8c029c::

    FAIL  bench        14 of 15 items passed, 49 s
      fail run/test=reset_edge: BENCH FAIL cycle 488: register 409 read d28449e5,
      expected d08449e5 (the write of d28449e5 abandoned by the last reg_clk reset
      was not performed)

On a8c029c every bench run passes, 15 of 15 in revision A and 16 of 16 in
revision B (``signoff run ... --only bench``). The random reset runs did
not hit the fault on the old RTL with seeds 1 and 2; only the directed run
does.

scan_en to reg_clk loads
------------------------

The flow's constraints cut every path from ``scan_en`` to reg_clk, with a
comment saying that sign-off timed them. Sign-off holds ``scan_en``
constant in both of its modes, so no run bounded these 84 endpoints (the
scan enables of chain 16's 82 flops and the test enables of two reg_clk
clock gates). They now get the shift budget against reg_clk, as the
core_clk loads do against core_clk: an input delay of 3.0 ns in the 10 ns
cycle, hold from 0 with reg_clk's 300 ps of uncertainty. Each clock's
arrival is cut only from the other clock's loads.

``make scan-enable-timing`` measures both groups on a database. On the
placed database of this run, with placement parasitics and ideal
clocks::

    SS core_clk setup: 17514 endpoints, worst slack 5453.9 ps
    SS reg_clk setup: 84 endpoints, worst slack 6132.7 ps
    FF core_clk hold: 17514 endpoints, worst slack 26.9 ps
    FF reg_clk hold: 84 endpoints, worst slack -177.0 ps at u_reg_port.u_acknowledge_sync.sync_out$_DFF_P_/SE

The reg_clk hold miss is repaired at the tree stage, which repairs hold at
SS and FF. With ``scan_en`` arriving at 9.8 ns instead
(``tests/cases/scan_enable_late.sdc``) the check fails, as ``make ci``
shows::

    SCAN ENABLE FAIL SS reg_clk setup slack -667.3 ps at u_reg_port.u_request_gate.u_icg/SE

Revision A's new layout
-----------------------

Synthesis gave 54,744 cells (55,019 before; LVT 33.2%, RVT 56.8%, SLVT
10.0%) in 80 s. The stages through detailed placement took 6 minutes.
The tree stage's setup repair reached +2.3 ps, and its hold repair
(2,882 buffers) left -61.8 ps of setup for global route to mend.

The first global route needed 49 extra iterations and 46 minutes to clear
its overflow, against about ten iterations in earlier runs; revision B's
took 20 iterations and 10 minutes. A probe on the tree database, stopped
after five iterations, still had 243 overflowed edges, 214 of them on M6,
spread over the core in ones and twos rather than in one hot spot. The
final usage, with a quarter of every layer held back::

    M2              823965        295044           35.81%             0 /  0 /  0
    M3             1099495        429480           39.06%             0 /  0 /  0
    M4              868021        259418           29.89%             0 /  0 /  0
    M5              870916        204622           23.50%             0 /  0 /  0
    M6              727025        186510           25.65%             0 /  0 /  0
    M7              674103         66559            9.87%             0 /  0 /  0
    Total          5063525       1441633           28.47%             0 /  0 /  0

On the routed wires setup read -119.6 ps and hold -44.8 ps. The two repair
rounds left::

    tns max -74.83
    wns max -8.60
    worst slack min 1.14

The 29 failing endpoints are PHY response outputs (``phy_rsp_data``),
which the third closure run's global route had met by 15.1 ps. With
timing this close, detailed routing went ahead: 48 min 55 s, peak 36.3 GB,
markers 32,394 at pass 0, then 5,978, 4,955, 162, 3, 1, 1, 0 (926,732
vias). On sign-off's extraction of the routed layout the eco stage read
setup -15.07 ps and hold -6.66 ps, and after its repair (31 buffers, 33
hold buffers) its estimate was +12.31 ps and +2.01 ps.

The route from the guides took 1 h 4 min (peak 36.4 GB; markers 34,094
at pass 0, then 6,619, 5,149, 187, 14, 4, 2, 2, 0), and the hold trim
swapped two cells to a slower flavor (hold -0.74 ps at FF to +2.91 ps).

Sign-off of revision A
----------------------

The first sign-off run (``--record``, stopped after 17 checks once it had
shown this) failed electrical on three pins of one net at SS::

    fail slew/func/SS: 3 pins over; worst u_assembler.g_user[9].u_user.low_words[249]$_DFF_P_/SI
         0.3447 ns (at most 0.32), place13978/A 0.3446 ns (at most 0.32)

The net is a scan flop's QN (SDFHx1, LVT) with 24 fF of load after the
route from the guides. The trim stage now also swaps the driver of a pin
over its slew limit to the next faster flavor, which has the same
footprint, and keeps the swap only if the slew falls and no endpoint newly
misses hold (52f4a28). On this layout it swapped that flop to SLVT and no
pin was left over. The trim's closing ``report_worst_slack -max`` printed
-4003.92 ps, as it printed -553.35 ps in the third closure run; a fresh
session on the trimmed database with the same parasitics read +13.50 ps,
and sign-off read +13.5 ps.

``signoff run signoff/fulmar_mudl.toml -j 8 --out build/signoff/full
--record`` on the trimmed layout, 13:56 to 14:22, beside bench runs of
the testbench (four simulations at a time)::

    FAIL  routing      4 of 5 items passed, 1529 s
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: net16199 and net20125 at 230.118 102.324 um
    PASS  slack        36 of 36 items passed, 401 s
    FAIL  clocks       13 of 16 items passed, 1013 s
            fail port_skew/func/SS/core_clk: 0.067295 ns (at most 0.0588), u_assembler.phy_rsp_data[42]$_DFF_P_/CLK
                 at 0.3396, mean 0.2723; 28 of 1146 port registers over
    PASS  rtl          7 of 7 items passed, 1148 s
            note: not a full proof: 7 of 55592 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1106 s
            note: survivor 96 (control): rtl/fm_reg_port.sv:147: '~core_rst_next' stuck at 1, in the logic of u_reg_port.access_done
    SIGNOFF FAIL fulmar_mudl (not signed off): 26 passed; failed: routing, clocks

Timing passes in both modes at every corner: setup +18.5 ps at SS
(+13.5 ps on the PHY response outputs), hold +1.12 ps at FF, power
179.8 mW, drop 2.63% on VDD. The new figures were recorded in
runs/signoff.csv. Two failures remain, and both now stand in
``signoff/pending`` with their figures. The port registers of
``phy_rsp_data`` on the east edge are clocked up to 67.3 ps after the mean
at SS (58.8 ps allowed): their branch runs through two trunk buffers with
79 and 65 ps of wire delay, and every buffer on it is already SLVT, so a
Vt swap cannot mend it. The Corner_Spacing marker is one corner of two M4
wires that the router left with no marker of its own. Both need an ECO on
the final database that changes wires, which was not begun. The run was
not repeated with the new pending rows, and no release-bars run was made
on this layout.

The surviving mutant 96 got a better test: the reset_edge run now sweeps
a core reset across a SCRATCH read (29cd796), and fails on the mutated RTL
with "SCRATCH read 0c17cf27, the value from before a core reset that took
effect 4 core edges after the reg_clk edge that took the read, expected
00000000". ``signoff run signoff/fulmar_mudl.toml --only mutants``
afterwards caught 29 of 30 and 20 of 20 in the control group, with only
survivor 9 left.

Our own checks on the trimmed layout::

    peak density 73.7% (limit 70.0%)          FAIL, pending as before
    utilization 54.5% (limit 56.0%)
    SLVT 8.7% of 74,773 cells
    FOUR-STATE PASS at 1455.2 ns
    SCAN SHIFT PASS: 17 chains, 1239 cycles
    core_clk insertion at SS 230.2 to 388.9 ps, mean 294.7 ps   FAIL, pending as before
    SS core_clk setup: 19712 endpoints, worst slack 5074.6 ps
    SS reg_clk setup: 88 endpoints, worst slack 5518.3 ps
    FF core_clk hold: 19712 endpoints, worst slack 124.9 ps
    FF reg_clk hold: 88 endpoints, worst slack 33.0 ps at u_reg_port.u_acknowledge_sync.sync_out$_DFF_P_/SE

The scan_en paths meet the shift budget on the final layout with sign-off's
parasitics (88 reg_clk endpoints now, as the tree stage cloned two of the
reg_clk gates).

Revision B
----------

Revision B's synthesis gave 55,370 cells (55,245 before), and its stages
ran through global route beside revision A's. After the two repair rounds
at global route setup stood at -72.48 ps (TNS -1,992 ps, the PHY response
outputs again, -39.5 ps after the first round's setup repair) and hold at
+5.03 ps. Its detailed route and eco stage were not run in this session:
each of the two routes needs about 36 GB of the machine's 47 GB, so they
run one at a time after revision A's. A fresh global route of its
database in a probe read -12.8 ps, so the stage's -72.48 ps rests on the
incremental route of the repair rounds. Revision B on the current RTL is
therefore not signed off, and its figures in the README are still Release
1.0's, on the RTL before a8c029c.

Revision B's synthesis stamp held the stamp of its whole patched copy,
bench and model included, so the bench change of 29cd796 sent its layout
back to synthesis. The stamp now holds revision A's RTL and
``eco/revb_rtl.patch`` only (6038c01), and revision B's stages through
global route were run again from synthesis at that commit, with the same
figures (setup -72.48 ps, TNS -1,992 ps, hold +5.03 ps).

Port skew: the eco stage moves late clock buffers up the tree
--------------------------------------------------------------

Runs of 2026-12-27, 8 threads. Sign-off's port skew check holds each
register on a port path within 5% of the period (58.8 ps) of the clock's
mean arrival at every corner. On revision A's layout above, 28 of 1,146
core_clk port registers failed it, the PHY response registers on the east
edge. Their free-register group buffers hang on leaves below
``clkbuf_5_21__f``, which stands 45 um from its parent; the wire to it and
its ten leaf buffers took about 65 ps at SS, and the registers came 59 to
67 ps after the mean (sign-off's figures). Every buffer on that branch was
SLVT already, so no Vt swap could mend it.

The eco stage now mends it before its timing repair (cc0c376, 9c015d6). It
takes the registers that have a path from a functional input (scan and
reset ports left out) to a D pin, or to a functional output, and their
midway clock latency from the SDC's own ``clock_arrival`` procedures, as
the port budgets use. Each group or leaf buffer that drives such a
register more than 60% of the limit after the mean at any corner has its
input taken from an ancestor buffer's input net: the first level (two at
most) at which its registers come within 75% of the limit at every
corner, judged on the extracted wires before any move. Both nets of each
moved input are routed again with the stage's other changes.

The first version (cc0c376) moved every such buffer one level. Revision B's
routed database needed more (below), and a version that judged a second
and third round after the first went wrong: a net whose pins change loses
its extracted wire, the tree below it then reads tens of ps early, and the
third round put ``phy_rsp_data[53]`` 115.9 ps before the mean (estimate).
9c015d6 chooses the level once, on the extracted wires.

What the stage printed (``build/logs/eco.out``, ``build/revb/logs/eco.out``;
"after" reads the changed nets without wires, so it is early by their
wire delay)::

    revision A (detail_route.odb of ebf82b2's layout)
    ECO port skew before core_clk SS: 1121 port registers, widest 66.5 ps from the mean at u_assembler.phy_rsp_data[42]$_DFF_P_/CLK
    ECO port skew before core_clk FF: 1121 port registers, widest 61.5 ps ...
    8 group buffers up 1 level (clock_group_buffer_76, 97 to 100, 102 to 104)
    ECO port skew after  core_clk SS: 1121 port registers, widest -43.9 ps from the mean at u_ingress.buf_wr_data[95]$_DFF_P_/CLK
    91 cells added, 204 nets to reroute, estimate setup +12.31 ps, hold +2.01 ps

    revision B (its detail_route.odb of the current RTL)
    ECO port skew before core_clk SS: 1121 port registers, widest 97.3 ps from the mean at u_assembler.phy_rsp_data[17]$_DFF_P_/CLK
    14 group buffers up 2 levels (clock_group_buffer_77 to 79, 83 to 88, 101 to 103, 105, 106)
    ECO port skew after  core_clk SS: 1121 port registers, widest -45.0 ps from the mean at u_ingress.g_slot[20].group[5]$_DFF_P_/CLK
    168 cells added, 361 nets to reroute, estimate setup +5.98 ps, hold +2.08 ps

Revision A's eco stage ran with cc0c376's script, and its route from the
guides followed. 9c015d6's script, run on the same routed database in a
scratch folder, wrote an edited database byte-identical to it (``cmp``),
so revision A's layout is also 9c015d6's. Its stamps were recomputed at
9c015d6 and the dates of the stage outputs after it set once they were
written, so that ``make`` does not route it again.

Revision A after the port skew ECO
----------------------------------

``make gds`` from revision A's routed database (8 threads): the eco stage
(above, 10 min), the route from the guides 1 h 7 min 58 s (peak 36.1 GB;
markers 34,237 at pass 0, then 6,476, 5,189, 212, 10, 1, 1, 0; 831,870 um),
sign-off's extraction, the trim (hold: 3 swaps to slower twins, no
endpoint under 0 after them; slew: 3 pins at 345.5 ps, one scan flop L to
SL) and the final database: flow's own timing +14.08 ps setup, +1.07 ps
hold.

``signoff run signoff/fulmar_mudl.toml --record -j 7 --out
build/signoff/full``, beside the tail of revision B's stages::

    PASS  slack        36 of 36 items passed, 549 s
    FAIL  clocks       16 of 17 items passed, 1239 s
            fail pending/port_skew/func/*/core_clk: nothing fails under the pending row
            fulmar_mudl:clocks:port_skew/func/*/core_clk: remove the row
    FAIL  routing      5 of 6 items passed, 1359 s
            fail pending/rules/Corner_Spacing/M4: nothing fails under the pending row
            fulmar_mudl:routing:rules/Corner_Spacing/M4: remove the row
    PASS  drc          3 of 3 items passed, 1450 s
    PASS  mutants      2 of 2 items passed, 1469 s
    PASS  rtl          7 of 7 items passed, 1565 s
            note: not a full proof: 7 of 55592 compare points rest on 20000 random cycles
    figures: ... cell_area_um2=12082 wire_length_um=8.3187e+05 power_mw=179.85 period_ns=1.176
             setup_slack_ns=0.014079 hold_slack_ns=0.001074 ...
    SIGNOFF FAIL fulmar_mudl (not signed off): 26 passed; failed: routing, clocks

Every check passed; the two failures are the pending rows of the port skew
and the spacing marker, under which nothing fails any more, and both rows
were removed. The route from the guides left no Corner_Spacing marker in
sign-off's deck this time; the mend of that marker is the new route, not a
change aimed at it. runs/signoff.csv holds the run's figures.

Our checks on the same layout: density 73.7% (FAIL, pending as before),
utilization 54.5%, SLVT 8.7% of 74,799 cells, FOUR-STATE PASS at 1455.2
ns, SCAN SHIFT PASS (17 chains), clock figures 230.7 to 388.6 ps at SS,
mean 294.6 ps (FAIL, pending as before), and the scan_en check (setup
+5,067.9 ps core_clk, +5,519.6 ps reg_clk; hold +153.0 ps, +32.4 ps: PASS).

Revision A at the release bars
------------------------------

``signoff run signoff/fulmar_mudl.toml --release -j 8 --out
build/signoff/release`` at 86173c7 (the pending rows removed), 20:07 to
20:31, alone on the machine::

    PASS  slack        36 of 36 items passed, 390 s
    PASS  clocks       16 of 16 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1224 s
    PASS  mutants      2 of 2 items passed, 1224 s
            note: survivor 9 (all): rtl/fm_clock_gate.sv:9: ... scan_en inverted at pin SE of u_user_queues.u_broadcast_gate.u_icg
    PASS  rtl          7 of 7 items passed, 1356 s
            note: not a full proof: 7 of 55592 compare points rest on 20000 random cycles
    PASS  routing      5 of 5 items passed, 1422 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fulmar_mudl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

**Revision A of the current RTL passes the sign-off command at the
release bars.** The
port skew check's widest register is now on the early side,
``u_ingress.g_chain[38].following[1]``, 58.3 ps before the mean at SS
against 58.8 ps; the ECO did not touch its branch (a chain gate hung
straight on a branch net). The run before the ECO reported only its widest
register, a late one, so this register's offset then was not read.

Revision B's layout of the current RTL
--------------------------------------

Detailed route from its global-route database, 8 threads: 49 min 31 s,
peak 36.2 GB, markers 32,407, 5,950, 5,124, 137, 0. Its eco stage was run
with the commands of make's rule but outside make, beside revision A's
route (each eco session is about 4 GB, the router 36 GB), its stamp
computed first, and its route from the guides started when revision A's
ended: 1 h 6 min 45 s, peak 36.7 GB, markers 33,397, 6,346, 5,154, 190,
12, 2, 1, 1, 0 (835,035 um). ``make revb-final`` then ran the extraction,
trim and final stages.

The stage's own timing on the final database read setup -3.40 ps and hold
-21.19 ps, and the trim had reported hold misses of up to -31 ps at the
completion outputs (``cpl_data``) and swapped 132 cells to slower twins,
47 endpoints still missing after them. A probe on the final database gave
the cause of the output figures: ``flow/load.tcl`` reads the SDC before
the SPEF, so ``at_mean_arrival`` picks its reference register on timing
without wires. In revision B that register,
``u_assembler.g_user[0].u_user.low_words[10]``, hangs below
``clkbuf_4_11_0``, whose routed stage takes 88 ps at FF, and with the
wires it is clocked 70 ps after the mean; every output's hold then reads
about 70 ps worse than sign-off's, which reads the SDC after the wires.
Sign-off found no output hold miss. The same holds for the eco stage's
and the trim's port paths in both revisions: it is a fault of the flow,
not mended, and listed in the README.

``signoff run signoff/fulmar_mudl_revb.toml -D build=build --record -j 7
--out build/signoff/revb``, beside revision A's run::

    FAIL  electrical   11 of 13 items passed, 647 s
            fail slew/func/SS: 1 pins over; worst place14257/A 0.3372 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst place14257/A 0.3372 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 652 s
            fail hold/func/FF: -0.006342 ns (at least 0), u_assembler.g_user[9].u_user.high_words[84]$_DFF_P_/QN
                 to u_assembler.g_user[10].u_user.low_words[212]$_DFF_P_/SI; 14 of 39192 endpoints miss, by 0.05848 ns in all
            fail hold/shift/FF: (the same)
    PASS  clocks       16 of 16 items passed, 1293 s
    PASS  drc          3 of 3 items passed, 1422 s
    PASS  mutants      2 of 2 items passed, 1461 s
    PASS  routing      5 of 5 items passed, 1534 s
    PASS  rtl          7 of 7 items passed, 1568 s
            note: not a full proof: 6 of 55600 compare points rest on 20000 random cycles
    figures: synth_cells=55370 cell_area_um2=12126 wire_length_um=8.3504e+05 power_mw=179.79
             setup_slack_ns=0.008229 hold_slack_ns=-0.006342 ...
    SIGNOFF FAIL fulmar_mudl-revb (not signed off): 27 passed; failed: slack, electrical

Port skew passes in revision B too. Setup is +8.23 ps at SS. Two checks
fail:

- Hold at FF, 14 scan-input endpoints of user 10's low words, worst
  -6.34 ps, 58.5 ps in all. Launch and capture both hang below
  ``clkbuf_4_11_0``; the capture side runs through ``clkbuf_5_23__f``
  (65 ps at FF with 12 loads) and the launch side through
  ``clkbuf_5_22__f`` (35 ps). The eco stage moved nine group buffers onto
  ``clkbuf_4_11_0``'s output net (11 loads now), and it judged its hold
  repair with that net and the others it changed read without wires, so
  those subtrees read tens of ps early and the repair saw no miss here
  (its estimate after repair: hold +2.08 ps). The trim's slower twins took
  the worst from -14.68 to -6.34 ps; a scan hop from QN to SI has no cell
  between, so only the launching flop could change, and it is RVT already.
- Slew at SS on ``place14257/A``, 337.2 ps against 320: the net
  ``net22509`` from ``wire22526``, a BUFx2 that is SLVT already, to five
  buffers. The trim had no faster twin for it.

Both need new cells and wires: delay cells at the 14 endpoints and a
stronger driver, through a routed ECO on the final database, or an eco
stage that estimates the changed nets' wires before it repairs hold.

Our checks on revision B's final layout: density 74.8% (FAIL, pending),
utilization 54.6%, SLVT 11.4% of 75,358 cells, the frozen comparison with
revision A's final layout 0 differences, SCAN SHIFT PASS (17 chains),
clock figures 234.2 to 429.0 ps at SS, mean 305.3 ps (FAIL, pending), and
the scan_en check (setup +4,739.2 ps core_clk, +5,336.7 ps reg_clk; hold
+260.0 ps, +35.5 ps: PASS).

A routed ECO was tried as a stage between the trim and the final stage,
not committed: on sign-off's extraction it found the same 14 register pins
(-6.34 ps worst) and the one slew pin, put an HB1 or HB2 delay cell in
front of each pin, ran ``repair_design`` for the slew, legalized the 21
new and resized cells alone and routed the 41 changed nets incrementally,
the other wires kept. The router stopped 6 minutes into its first pass
with ``[ERROR DRT-1231] Pin u_ru_allocator.result_chain\[1\]\[165\]$_DFF_P_/SE
does not have access point``, a flop that the stage did not change, as the
second closure run's incremental routes did (runs/closure_run_2.rst). On
revision A the same stage found nothing to mend and copied the trimmed
database, and the final database written from the copy was byte-identical
to the signed-off one. The stage was taken out again, and revision A's
and B's final stages were run once more from their trimmed databases.

Both misses were added to signoff/pending with these figures; the run was
not repeated with them. Revision B is therefore not signed off on the
current RTL. What is left to try: destroying the wires of the nets at the
pins that the router reports and routing again (a retry per report), or
the eco stage's route from the guides after the delay cells (about 70
minutes and 36 GB), and in the eco stage an estimate of the changed nets'
wires before its hold repair.

Revision B's routed fixes (eco_fix stage)
-----------------------------------------

Runs of 2026-12-27 and 28, 8 threads, flow of bffde0a. The stage
``flow/eco_fix.tcl`` now runs between the trim and the final stage in
both revisions. It times the trimmed database on sign-off's extraction of
the routed one, puts a delay cell in front of each register pin that
misses hold at any corner (HB1 above -12 ps, HB2 below) as long as the
pin keeps 40 ps of setup at SS, gives the driver of each pin over its
slew limit the next stronger size of its own flavor that brings the pin
10 ps under the limit on those wires, legalizes the new and resized cells
alone, destroys the wires of every net on them and routes incrementally.
When the router stops on DRT-1231, the make recipe runs the script again
from the first try's edited and globally routed database, with the wires
of the nets on every reported pin destroyed as well.

Revision B (``make revb-final``, 22:32 to 23:46)::

    FIX: 14 register pins miss hold, 1 pins over their slew limit
    FIX slew place14257/A: wire22526 as BUFx3_ASAP7_75t_SL gives 275.54 ps
    FIX: 14 delay cells inserted
    FIX hold u_assembler.g_user[10].u_user.low_words[212]$_DFF_P_/SI: 6.86 ps after, ...
    FIX hold u_assembler.g_user[9].u_user.high_words[208]$_DFF_P_/D: 4.42 ps after, setup 471.04 ps ...
    FIX: 15 cells added or resized
    FIX: 30 nets to reroute

The 14 pins are the 12 scan inputs of user 10's low words that sign-off
had reported, one more scan input (user 14) at -0.75 ps and one D pin
(user 9) at -0.48 ps on the stage's reading; the hold figures after the
insertion read the new nets without wires. Legalization moved cells by
0.7 um at most.

- Try 1 (22:32 to 22:48): DRT-1231 at 30% of the router's first pass,
  ``u_ru_allocator.result_chain\[1\]\[165\]$_DFF_P_/SE`` (net16492), a
  flop that the stage did not change, the same pin as in the uncommitted
  try before.
- Try 2 (22:48 to 23:08): the same pass went on to 90% and stopped on
  ``u_assembler.g_user\[2\].u_user.low_words\[129\]$_DFF_P_/SE``
  (net16287).
- Try 3 (23:08 to 23:44): with both nets' wires destroyed as well, the
  route ended with 0 violations after six passes (152, 62, 62, 8, 8, 0),
  31 min 44 s, peak 37.3 GB, 835,059 um of wire; check_antennas 0 net
  and 0 pin violations.

Each pass of the incremental route covers the whole block, so a try costs
about what the router's first passes do on a full route; the three tries
took 71 minutes in all, about as long as the route from the guides, and
kept every other wire.

Revision A: ``make gds`` after the change ran the stage, which found 0
register pins short of hold and 0 pins over their slew limit and copied
the trimmed database; the final stage and the GDS ran again. The final
odb, DEF and netlist are byte-identical (cmp) to the ones that passed the
sign-off command at 86173c7, and the GDS differs from the one streamed
before only in the dates of its library and structure records (a record-by-record
comparison: 196 date records, no other difference).

``signoff run signoff/fulmar_mudl_revb.toml -D build=build --record -j 7
--out build/signoff/revb``, 23:47 to 00:12, beside revision A's final and
GDS stages::

    FAIL  electrical   13 of 14 items passed, 482 s
            fail pending/slew/*/SS: nothing fails under the pending row ...: remove the row
    FAIL  slack        36 of 37 items passed, 490 s
            fail pending/hold/*/FF: nothing fails under the pending row ...: remove the row
    PASS  drc          3 of 3 items passed, 1372 s
    PASS  mutants      2 of 2 items passed, 1397 s
    PASS  routing      5 of 5 items passed, 1421 s
    PASS  rtl          7 of 7 items passed, 1492 s
            note: not a full proof: 6 of 55600 compare points rest on 20000 random cycles
    figures: ... setup_slack_ns=0.008305 hold_slack_ns=0.000889 ...
    SIGNOFF FAIL fulmar_mudl-revb (not signed off): 27 passed; failed: slack, electrical; ...

Every check passed; the only failures were the two pending rows of the
hold and slew misses, under which nothing failed any more, and both rows
were removed (bffde0a). Figures: setup +8.31 ps SS, +119.6 TT, +163.4 FF;
hold +0.89 ps FF (``u_payload_buffer.rd_data[14]`` to user 9's
``low_words[14]`` D), +8.72 TT, +17.83 SS; worst data slew 319.7 ps at FF
against 320 (``u_assembler.g_user[1].u_user.u_gate_high.u_icg_clone_32/SE``,
a clock gate's test enable), 301.7 ps at SS; port skew 49.9 ps at FF
against 58.8 (44.7 ps at SS); clock slew 36.0 ps at TT; IR drop 2.63%;
179.79 mW; 835,060 um of wire.

Revision B at the release bars
------------------------------

``signoff run signoff/fulmar_mudl_revb.toml -D build=build --release -j 8
--out build/signoff/revb_release`` at bffde0a (the pending rows removed),
00:12 to 00:33, alone on the machine::

    PASS  electrical   13 of 13 items passed, 376 s
    PASS  slack        36 of 36 items passed, 380 s
    PASS  routing      5 of 5 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 1122 s
    PASS  mutants      2 of 2 items passed, 1138 s
            note: survivor 9 (all): ... scan_en inverted at pin SE of u_user_queues.u_broadcast_gate.u_icg
    PASS  rtl          7 of 7 items passed, 1233 s
            note: not a full proof: 6 of 55600 compare points rest on 20000 random cycles
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fulmar_mudl-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

**Revision B of the current RTL passes the sign-off command at the
release bars.** Its
figures line equals that of the ``--record`` run above.

Our checks on revision B's final layout after the eco fix stage (``make
revb-final-check`` and, with ``-k``, the other five): standard cells
75,372 (14 delay cells more), utilization 54.6%, density 74.8% (FAIL,
pending), scan and pin targets pass; the frozen comparison with revision A's
final layout 0 differences in rows, pins, macros, taps, supply shapes and
vias; SLVT 11.4% (8,584 of 75,372); SCAN SHIFT PASS (17 chains, 1,239
cycles); clock figures 234.2 to 429.5 ps at SS, mean 305.5 ps (FAIL,
pending, updated); the scan_en check PASS (setup +4,738.6 ps core_clk,
+5,336.7 ps reg_clk; hold +260.5 ps, +35.4 ps).

The frozen check's rule names revision A's final database as an
order-only input, so ``make`` ran revision A's eco fix stage once more
there: the stage copies the trimmed database when it has nothing to
mend, the copy kept the original's date, which is older than the stage's
stamp. The copy was the same (cmp) and the final stage did not run. The
recipe now touches the stage's database after it.

Hand-off views
--------------

``make views`` with c9d89ef's flow, 00:45 to 01:00 (partly beside the CI
run of that commit), wrote both revisions' views from their final databases, one
session a corner for the timing models, and ran the views check on each:
``VIEWS CHECK PASS`` at SS, TT and FF in both revisions, 20 port checks a
corner. On the rows with no early-to-late spread, view and database
differ by 6.0 ps at most in revision A and 7.0 ps in revision B, against
the check's 12 ps.

Plain runs of both revisions
----------------------------

At c9d89ef, on the same final layouts, one after the other and beside no
other run: ``signoff run signoff/fulmar_mudl.toml -j 8 --out
build/signoff/plain`` (01:04 to 01:23) and ``signoff run
signoff/fulmar_mudl_revb.toml -D build=build -j 8 --out
build/signoff/revb_plain`` (01:23 to 01:53)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fulmar_mudl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fulmar_mudl-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures equal the recorded ones (setup +14.08 ps and +8.31 ps at
SS, hold +1.07 ps and +0.89 ps at FF).
