Evaluator count and the reset path to the ports
===============================================

Cell counts
-----------

The requirements set ``LENGTH_EVALUATORS`` within its allowed range after
trial synthesis, to come nearest the planned 48,000 placed cells. Every count
tried is below. Synthesis is the flow's ORFS step at the SS corner, and
placed cells are counted by the floorplan check (movable cells, taps
included).

=====================  ==========  ===================  =============  ===========
evaluators             allocator   synthesized design   placed design  16-user plan
=====================  ==========  ===================  =============  ===========
4 (commit e251d31)     11,158      57,983               68,353         35 cycles
3 (allocator alone)    9,546       not run              not run        39 cycles
2 (commit 0734467)     8,127       54,737               65,753         47 cycles
=====================  ==========  ===================  =============  ===========

The allocator figures come from synthesizing the allocator on its own with
the flow's settings. Every count leaves the design above the plan, so two
evaluators come nearest, and the count is 2. A 16-user plan then takes 47
cycles against the scaled bound of ``floor(160 / 2) = 80``, and the bench's
goal figure is ``47 * 2 = 94`` against 160. The count at three was not taken
through the whole flow, because it cannot come nearer than two.

Ports from registers
--------------------

With the tree's 280 ps insertion assumed, the trial placement timed
``phy_plan_valid`` at -224 ps. The path ran from the one reset synchronizer
through the port gate to the east edge::

    58.2  u_core_reset_sync.stage2$_DFF_P_/QN
    101.6 _93358_/Y (NOR2x1_ASAP7_75t_R)
    76.2  wire1988/Y (BUFx16f_ASAP7_75t_R)
    52.3  output16368/Y (BUFx2_ASAP7_75t_L)
    -224.4 slack (VIOLATED)

Setup repair brought the worst flow slack to +4.3 ps, but every valid output
still hung on that one flop. The RTL now gives the reset a third register for
the state, and each valid or ready port is a register that loads its next
value gated by the second stage (commit 78fa234). The port keeps its meaning,
low in exactly the cycles in which its state is in reset, and no reset path
reaches a pin through logic. On the same outline the placement of commit
07fa42b gave:

=========================  =========  =========
figure                     0734467    07fa42b
=========================  =========  =========
synthesized cells          54,737     55,002
SLVT share at synthesis    9.4%       10.9%
placed cells, with taps    65,753     65,947
utilization                50.3%      50.3%
peak density (20 um bins)  64.9%      65.9%
worst setup slack, SS      +4.3 ps    +13.5 ps
total negative slack       0          0
=========================  =========  =========

Both are before the clock tree, with placement parasitics, 5% OCV (10% on the
typical-only SRAM views, so the SRAM figures are estimates) and the 280 ps
insertion assumed on the ports timed at the pins. Hold is not repaired before
the tree (about -280 ps, from reg_clk's 300 ps hold uncertainty).
