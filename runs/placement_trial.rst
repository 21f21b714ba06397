Trial placement of revision A
=============================

The first runs of the full RTL through detailed placement, at 1.176 ns. The
figures come from the flow's own timing report (func mode, SS corner, 5% OCV
and 10% on the SRAMs, placement parasitics, ideal clocks) and from the
floorplan check. Every figure that passes through an SRAM arc rests on the
typical-only macro views and is an estimate.

Outline
-------

On the trial core of 284 x 142 um the placed design came to 57%, over
revision B's ceiling of 56%, so the check failed::

    standard cells 68353, 11029 um2; macros 23, 11973 um2
    utilization 57.0% (limit 56.0%)
    FAIL utilization 57.0% is over 56.0%

Synthesis gives about 58,000 cells against the plan's 48,000, and scan, taps
and repair buffers add another 10,000. We grew the core to 300.02 x 150.12 um
(2:1), which is the 51% rule applied to the present RTL. The outline is sized
again at RTL freeze.

Long buffer chains on scan_en
-----------------------------

The first placement reported a worst slack of -2227 ps from scan_en, which
the flow times within one core_clk cycle. Slew repair had strung about 50
buffers into one chain across the die (``load_slew4213`` to ``load_slew4089``,
each driving 15 loads). A fanout limit of 24 during repair builds trees
instead, and the path then met (by 4 ps in the last run).

PHY ports and the clock tree
----------------------------

With ideal clocks the PHY outputs met by 55 ps, but those ports are timed at
the die edge, where the tree's insertion delay (at most 280 ps at SS) counts
against them. Assuming that latency in the flow showed ``phy_plan_valid`` at
-224 ps. Its path starts at the single core reset synchronizer, which gates
the valid outputs on three edges, and crosses the die::

    58.2  u_core_reset_sync.stage2$_DFF_P_/QN
    101.6 _93358_/Y (NOR2x1_ASAP7_75t_R)
    76.2  wire1988/Y (BUFx16f_ASAP7_75t_R)
    52.3  output16368/Y (BUFx2_ASAP7_75t_L)
    -224.4 slack (VIOLATED)

The flow now assumes the 280 ps insertion delay until the tree is built and
repairs setup after detailed placement. The worst flow-mode slack went from
-224 ps to -49 ps (52 endpoints left, all PHY outputs). A copy of the reset
synchronizer's last stage at each edge would remove most of the rest.

Results
-------

.. list-table::
   :header-rows: 1

   * - core
     - setup repair
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
     - peak density
   * - 284 x 142
     - none
     - +50.1
     - 0
     - -279.8
     - 57.0%
     - 59.1%
   * - 300 x 150
     - none
     - -49.9
     - -731
     - -280.6
     - 51.1%
     - 63.3%
   * - 300 x 150
     - after placement, 280 ps insertion assumed
     - +1.4
     - 0
     - -280.5
     - 51.1%
     - 64.6%
   * - 300 x 150, two length evaluators
     - after placement, 280 ps insertion assumed
     - +4.3
     - 0
     - -280.8
     - 50.3%
     - 64.9%

The last row is the RTL with two length evaluators: 54,737 cells from
synthesis (9.4% SLVT) and 58,315 placed cells, with 17,335 scan flops in 17
chains. The flow took 7 minutes 48 seconds from synthesis to the density
picture on 8 threads. With the assumed insertion delay, 44 PHY plan outputs
still miss by up to 52 ps. The north-east corner above the banks stays
almost empty, which leaves revision B's room but also shows where the
outline could shrink at RTL freeze.

The worst setup path in the last run runs from the allocator's step counter
to ``phy_plan_ru``, whose register sits by the PHY pins, and the next ones are
the per-user deferred counters of the replicator (a 32-bit increment behind a
16-way select). The hold figures are before the clock tree: the reg_clk
domain needs 280 ps on its shortest paths because of its 300 ps hold
uncertainty, while core_clk misses by at most 4 ps on scan hops.

Not run: the clock tree, routing and sign-off timing with extracted
parasitics.
