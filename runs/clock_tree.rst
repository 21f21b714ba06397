Clock tree
==========

The first trees were built on the placed database of the trial RTL (ports
gated by the reset), the last on the RTL with registered ports. Figures are
the register arrivals of ``core_clk`` from the flow's own timing (placement
parasitics, clock wires at M5's resistance, 5% OCV), taken as sign-off takes
them: the midpoint of early and late arrival at each register's clock pin.

Stock tree
----------

The builder's default puts every sink that is not a register on a tree of
its own and then delays the register tree to match it. Here the 261 clock
gates of core_clk landed on that tree, with a gated subtree below each, so
the deepest gated branch set the insertion delay for the whole design. The
register branch was padded with nine buffers in a row::

    42.29  105.95 ^ delaybuf_75_core_clk/Y (BUFx16f_ASAP7_75t_L)
    ...
    21.22  277.58 ^ delaybuf_83_core_clk/Y (BUFx16f_ASAP7_75t_L)
    20.63  298.22 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_L)

The mean arrival at SS was 448 ps, with registers from 376 to 513 ps. Hold
repair with a 15 ps margin then added 12,665 buffers, reached the resizer's
buffer limit and still left -260 ps on the reg_clk input paths::

    [INFO RSZ-0046] Found 13838 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12665 hold buffers.

Clock gates as leaves
---------------------

Most of the insertion delay sat below the gates: a gate such as the
allocator's result gate clocks 433 registers spread over its unit and got a
subtree of three levels. We now split every gate before the tree is built
into clones of at most 24 registers that lie together (262 gates became
930), build one tree for gates and registers alike, and take the builder's
buffers off each gated net, so a gate drives its own registers as a leaf
buffer would. Gates are sized up to ``ICGx3`` in SLVT for that load. The
tree's buffers are SLVT too, which shortened each of its six levels by
about a fifth. The SRAM clock pins hang on the register tree through one
buffer for each macro, fed from the nearest leaf net.

.. list-table::
   :header-rows: 1

   * - tree
     - mean at SS (ps)
     - registers at SS (ps)
     - mean at FF (ps)
   * - stock
     - 448
     - 376 to 513
     - 261
   * - gate clones, separate gate tree
     - 590
     - 383 to 869
     - 372
   * - gate clones, one tree, LVT
     - 383
     - 262 to 490
     - 225
   * - gates as leaves, SLVT
     - 297
     - 219 to 393
     - 194
   * - the same on the RTL with registered ports
     - 293
     - 217 to 370
     - 190

A separate tree for the clones made things worse, because every clone net
still got a root buffer and a level, and the register tree was then padded
to match. The last tree is 13 ps over the 280 ps target. About 60 ps of it
is the port's assumed driver (``BUFx2_ASAP7_75t_R``) driving the wire to the
first buffer in the middle of the die, and 45 to 70 ps is the leaf stage.
A buffer at the pin, ahead of the builder, did not help: the builder still
rooted its tree in the middle and strung three repeaters along the way.

Hold repair at SS and FF with a 5 ps margin then needed 5,967 buffers.

PHY outputs
-----------

With the tree built, the PHY outputs, which are timed at the die edge,
missed by up to 132 ps. The allocator's output registers sat in the middle
of the die, and the wire to the east edge cost 170 ps::

    335.0 u_ru_allocator.phy_plan_length[3]$_DFF_P_/CLK
     40.6 fF place13296/Y (BUFx16f_ASAP7_75t_SL)
    171.7 output16002/Y (BUFx12f_ASAP7_75t_SL)
   -131.7 slack (VIOLATED)

Global placement now moves every register that drives a PHY output (154 of
them, each with the inverter behind its QN) next to its pin, before the
chains are stitched, so the wire across the die falls inside the cycle
ahead of the register. Detailed placement then met setup (+1 ps, flow
timing with the assumed 280 ps insertion), and after the tree the worst PHY
output missed by 17 ps.
