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

Not run
-------

- Revision B's detailed route, eco stage, trim, final layout and sign-off.
- A release-bars run of either revision on the current RTL.
- The ECOs for the port skew and the Corner_Spacing marker.
