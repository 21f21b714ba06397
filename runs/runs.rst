Runs
====

Each run that decided something has a record beside this table. Timing is
the flow's own, setup and hold in func mode with 5% OCV: at SS with ideal
clocks before the clock tree, and at SS for setup and SS and FF for hold
with the built tree after it.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - trial placement, 284 x 142 um (placement_trial)
     - detailed placement
     - +50.1
     - 0
     - -279.8
     - not routed
     - not run
     - 11,029 um2 cells, 57.0%
   * - placement, 300 x 150 um (placement_trial)
     - detailed placement
     - -49.9
     - -731
     - -280.6
     - not routed
     - not run
     - 51.1%
   * - placement with setup repair, 300 x 150 um (placement_trial)
     - detailed placement
     - +1.4
     - 0
     - -280.5
     - not routed
     - not run
     - 11,053 um2 cells, 51.1%
   * - placement with two length evaluators, 300 x 150 um (placement_trial)
     - detailed placement
     - +4.3
     - 0
     - -280.8
     - not routed
     - not run
     - 10,669 um2 cells, 50.3%
   * - ports from registers, 300 x 150 um (evaluator_count)
     - detailed placement
     - +13.5
     - 0
     - -280.4
     - not routed
     - not run
     - 10,696 um2 cells, 50.3%
   * - clock tree, gates as leaves (clock_tree)
     - clock tree
     - -61.5
     - -965
     - 0.0
     - not routed
     - not run
     - 73,346 cells, 11,651 um2, 52.5%
   * - first global route (global_route)
     - global route
     - -153.5
     - -14,708
     - -187.2 before repair
     - 0
     - not run
     - 52.5% before repair
   * - PHY pins spread, registers held by them (CI run of f265199)
     - detailed placement
     - +18.7
     - 0
     - -280.8
     - not routed
     - not run
     - 10,691 um2 cells, 50.3%, peak density 61.2%
   * - full run on the present RTL, clock tree (global_route)
     - clock tree
     - -44.7
     - -76
     - -15.1
     - not routed
     - not run
     - 74,028 cells, 11,688 um2, 52.5%
   * - full run on the present RTL, global route (global_route)
     - global route
     - -80.8
     - -2,585
     - -164.1, not repaired
     - 0
     - not run
     - 52.5% before repair
   * - compact gate clones and pin buffer, outline at RTL freeze, clock tree (clock_tree)
     - clock tree
     - +2.5
     - 0
     - +3.0
     - not routed
     - not run
     - 50.9% placed, 4,206 hold buffers
   * - the same, global route (global_route)
     - global route
     - -15.2
     - -28
     - -4.8
     - 0
     - not run
     - 24.4% of tracks, 607 hold buffers
   * - clean-clone run of the frozen RTL, clock tree (routing)
     - clock tree
     - +3.7
     - 0
     - +1.1
     - not routed
     - not run
     - 50.9% placed, 4,065 hold buffers
   * - the same, global route (routing)
     - global route
     - -8.8
     - -10
     - -13.1
     - 0
     - not run
     - 653 repair buffers, 5 hold buffers
   * - the same, detailed route, extracted (routing)
     - detailed route
     - -12.4
     - -22
     - -12.1
     - 0
     - 0 router markers
     - 781,818 um of wire, 875,210 vias
   * - the same, ECO round on the routed database (routing)
     - stopped in detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 3,376,592 markers after the first pass
     - 1,215 cells moved, 2,210 nets rerouted
   * - ECO round with the SPEF from its own session (routing)
     - stopped in detailed route
     - +8.5, resizer's view
     - not timed
     - +5.0, resizer's view
     - 0
     - DRT-1231 at 30% of the first pass, 473 markers
     - 482 cells new or resized, 958 nets rerouted
   * - the same, nets within 2 um rerouted too (routing)
     - stopped in detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 31,622 after the first pass, 1,779 at 40% of the second
     - 28,939 nets rerouted
   * - tree of 25143b6 on the placement of the current full run, clock
       tree (clock_tree_2)
     - clock tree
     - +3.0
     - 0
     - +2.3
     - not routed
     - not run
     - 53.6% placed, 2,937 hold buffers
   * - the same with the root and two trunk levels out, b5763a7, clock tree
       (clock_tree_2)
     - clock tree
     - +4.2
     - 0
     - +3.1
     - not routed
     - not run
     - 53.6% placed, 2,996 hold buffers
   * - grid trials on the last final layout, redrawn grid (power_grid)
     - grid only
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - VDD 12.2% to 2.26%, VSS 8.6% to 1.79% (g3 chosen)
   * - eco stage on the first full run's routed database, sign-off SPEF (eco)
     - eco route
     - +8.9 (sign-off)
     - 0
     - +0.3 (sign-off)
     - routed
     - 0 router markers after 4 passes
     - 3 Vt swaps, 149 delay cells, 298 nets rerouted
   * - closure run, old tree and one repair round at global route, 47c362a (closure_run)
     - global route
     - +10.5
     - 0
     - -32.6 (incremental), -18.5 (full reroute)
     - 0, 27.7%
     - not run
     - 4,184 hold buffers at the tree
   * - closure run, tree of d992452, two repair rounds, 25143b6 (closure_run)
     - global route
     - +14.7
     - 0
     - +1.0
     - 0, 27.6%
     - not run
     - 2,937 hold buffers at the tree, 273 at global route
   * - revision B placement on revision A's grid database, 7a143bd (closure_run)
     - detailed placement
     - +9.1
     - 0
     - not timed
     - not routed
     - not run
     - 51.0% placed, 0 differences from revision A in macros, pins, taps and grid
   * - closure run, detailed route, timing ECO and sign-off, fb993b7 (closure_run)
     - sign-off
     - +9.2 (sign-off)
     - 0
     - +1.6 (sign-off, FF)
     - 0, 27.6%
     - 0 router markers, drc pass
     - 54.6% final, 2 slew pins, density 73.0%, drop 2.63% / 1.92%
   * - revision B, tree and global route, 5e07de2 (closure_run)
     - global route, repair stopped
     - -148.0 before repair
     - not timed
     - -54.2 before repair
     - 0, 27.4%
     - not run
     - 53.6% at the tree, 2,996 hold buffers
   * - release 1.0, revision A, signoff --release at 689e504 (release_1.0)
     - sign-off
     - +9.2
     - 0
     - +1.6
     - 0
     - drc pass
     - 27 passed, electrical failed
   * - release 1.0, revision B, signoff --release at 689e504 (release_1.0)
     - no final layout
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 5 passed, layout checks failed
   * - revision B, global route with the enable nets repaired first, 66cd0e7 (closure_run_2)
     - global route
     - +15.00 (-78.1 before repair)
     - 0
     - +3.96
     - 0, 28.0%
     - not run
     - 54.4%, peak density 73.6%, 314 buffers before global route
   * - revision A, the same, 66cd0e7 (closure_run_2)
     - global route
     - +15.13 (-147.8 before repair)
     - 0
     - +3.01
     - 0, 28.2%
     - not run
     - 54.5%, peak density 72.9%, 332 buffers before global route
   * - density trial, placer target 0.55, revision A, 66cd0e7 (closure_run_2)
     - global route
     - -3.03
     - -3.03
     - +5.00
     - 0, 28.2%
     - not run
     - 54.5%, peak density 67.6% (55.9% placed), not adopted
   * - revision A, detailed route, 66cd0e7 (closure_run_2)
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0 violations, 827,691 um, 931,516 vias
     - 53 min 36 s at 8 threads, 36.4 GB
   * - revision B, detailed route, 66cd0e7 (closure_run_2)
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0 violations, 821,849 um, 924,251 vias
     - 53 min 21 s at 8 threads, 36.4 GB
   * - revision A, eco stage with slew repair on the extraction, c736a9a (closure_run_2)
     - eco route, stopped (DRT-0206 on the third attempt)
     - -37.6 before, +1.17 after (flow's view)
     - -72.2 before, 0 after
     - -7.6 before, +2.00 after (FF)
     - not measured
     - eco route: two DRT-1231 stops, then DRT-0206 at 3,620 violations
     - 5 Vt swaps, 27 slew buffers, 47 hold buffers, 17 nets at double width, 165 nets rerouted
   * - revision B, signoff --release at ce84b0a (closure_run_2)
     - routed, no final layout
     - not timed
     - not timed
     - not timed
     - routed
     - not run
     - 5 passed, layout checks failed
   * - revision B, eco stage on its routed database, c736a9a (closure_run_2)
     - eco route, not finished in the session
     - -9.4 before, +0.48 after (flow's view)
     - -9.4 before, 0 after
     - -8.7 before, +2.08 after (FF)
     - not measured
     - not run
     - 1 Vt swap, 30 slew buffers, 22 hold buffers, 10 nets at double width, 113 nets rerouted
   * - revision A, eco route from the guides, double-width rule, 61e881c (closure_run_3)
     - eco route, stopped after pass 11
     - not timed
     - not timed
     - not timed
     - not measured
     - 37,029 to 419 markers in 12 passes, 399 of them Rect Only; stopped at 1 h 39 min
     - same edits as closure_run_2 (165 nets rerouted)
   * - density attempt 2, partial blockage of 45% over the hot bins in global placement, 61e881c (closure_run_3)
     - global route
     - -10.37
     - -43.04
     - -5.71
     - 0
     - not routed
     - peak bin 73.7% (x 180 to 200 um); 60.4% placed, 69.5% at the tree; 987,479 um
   * - density attempt 3, clock-gate clones merged within 16 registers and 30 um, 61e881c (closure_run_3)
     - global route
     - +15.05
     - 0
     - -4.36
     - 0
     - not routed
     - peak bin 72.2%; 1,274 clones (2,316); 66.2% at the tree; 981,424 um
   * - revision A, eco stage at double spacing and route from the guides, 22979f9 (closure_run_3)
     - sign-off (--record)
     - +0.62 (SS, sign-off)
     - 0
     - -3.19 (FF, 2 endpoints)
     - 0
     - 0 router and 0 DRC violations; 826,881 um, 934,832 vias; route 1 h 16 min, 36.7 GB
     - 54.5%; 67,263 cells; electrical closed; rtl failed after an hour's pause (closure_run_3)
   * - revision B, eco stage at double spacing and route from the guides, 22979f9 (closure_run_3)
     - sign-off (--record)
     - +8.30 (SS, sign-off)
     - 0
     - -0.24 (FF, 2 endpoints)
     - 0
     - 0 router and 0 DRC violations; 820,829 um, 926,394 vias
     - 54.4%; 67,362 cells; every failure but slack was a stale pending row
   * - revision A, hold trim and sign-off, ca17d3b (closure_run_3)
     - sign-off (--record): SIGNOFF PASS, 27 passed
     - +0.62 (SS, sign-off)
     - 0
     - +1.60 (FF)
     - 0
     - 0 router and 0 DRC violations
     - 3 registers to RVT; 54.5%; density 72.9% and clock figures open
   * - revision B, hold trim and sign-off, ca17d3b (closure_run_3)
     - sign-off (--record): SIGNOFF PASS, 28 passed
     - +8.30 (SS, sign-off)
     - 0
     - +1.11 (FF)
     - 0
     - 0 router and 0 DRC violations
     - 7 registers to RVT; 54.4%; density 73.6% and clock figures open
   * - release 1.0, revision A, make signoff at d1a7f50 (release_1.0)
     - sign-off: SIGNOFF PASS, 28 passed
     - +0.62 (SS, sign-off)
     - 0
     - +1.60 (FF)
     - 0
     - 0 router and 0 DRC violations
     - 54.5%; our final-check (72.9%) and clock-figures (343.3 ps) fail
   * - release 1.0, revision B, make signoff at d1a7f50 (release_1.0)
     - sign-off: SIGNOFF PASS, 29 passed
     - +8.30 (SS, sign-off)
     - 0
     - +1.11 (FF)
     - 0
     - 0 router and 0 DRC violations
     - 54.4%; our revb-final-check (73.6%) and revb-clock-figures (339.8 ps) fail
   * - release 1.0, revision A, signoff --release at d1a7f50 (release_1.0)
     - sign-off: SIGNOFF FAIL, 27 passed
     - +0.62 (SS, sign-off)
     - 0
     - +1.60 (FF)
     - 0
     - drc pass
     - rtl failed: 7 allocator points not proved
   * - release 1.0, revision B, signoff --release at d1a7f50 (release_1.0)
     - sign-off: SIGNOFF FAIL, 28 passed
     - +8.30 (SS, sign-off)
     - 0
     - +1.11 (FF)
     - 0
     - drc pass
     - rtl failed: 6 allocator points not proved; a first run killed for memory
   * - release 1.0, make views of both revisions at d1a7f50 (release_1.0 is the layout's record)
     - hand-off views
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - views check within 12 ps at SS, TT, FF in both; rejects the slow model at FF (19 differences)
   * - revision A, rtl alone on the placed and on the routed database, d1a7f50 (release_1.0)
     - sign-off, --only rtl
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - the same 7 allocator points on random cycles as the final layout
   * - revision A synthesized with ABC_AREA=1, RTL and flow of d1a7f50, to the floorplan, rtl alone (release_1.0)
     - floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 61,415 cells; the same 7 allocator points on random cycles
   * - revision A, hold trim repeated in a scratch folder (closure_run_3)
     - hold trim
     - +0.62 (SS, every path); the worst-slack query -553.35
     - 0
     - +1.60 (FF)
     - 0
     - not run
     - 3 swaps, as in the stage
   * - revision A rebuilt from an empty build folder at f0faa03, make gds (release_bars)
     - final layout and GDS
     - +0.62 (SS, sign-off)
     - 0
     - +1.60 (FF)
     - 0
     - 0 router violations; drc pass
     - 826,881 um of wire; all 19 recorded figures unchanged (record check)
   * - revision A, signoff --release alone on that layout (release_bars)
     - sign-off: SIGNOFF PASS, 29 passed
     - +0.62 (SS, sign-off)
     - 0
     - +1.60 (FF)
     - 0
     - drc pass
     - rtl passes with 7 allocator points on random cycles; lock and record pass
   * - revision A, signoff --release beside two more sign-off runs (release_bars)
     - sign-off: SIGNOFF FAIL, 28 passed
     - +0.62 (SS, sign-off)
     - 0
     - +1.60 (FF)
     - 0
     - drc pass
     - rtl failed after a second reading: 1,333 registers, 40 macro inputs, as in Release 1.0
   * - revision A, plain signoff beside the two release runs (release_bars)
     - sign-off: SIGNOFF PASS, 29 passed
     - +0.62 (SS, sign-off)
     - 0
     - +1.60 (FF)
     - 0
     - drc pass
     - rtl passes on the first reading
   * - revision A floorplan database, rtl alone and --release, during the rebuild (release_bars)
     - floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - rtl passes at both bars, the same 7 points on random cycles
   * - revision B global-route database, signoff --release alone (release_bars)
     - global route
     - not timed
     - not timed
     - not timed
     - not extracted
     - not run
     - rtl passes, 6 points on random cycles; routed-layout checks fail, as expected
   * - revision A, signoff --release with patience = 3, beside a plain run and the CI (release_bars)
     - sign-off: SIGNOFF FAIL, 28 passed
     - not read
     - not read
     - not read
     - not read
     - not read
     - rtl failed after the second reading (36 minutes in), 1,333 registers, 40 macro inputs, as without patience; a first try was killed for memory
   * - revision A, new layout of the current RTL from an empty folder, global route, ebf82b2 (register_port_reset)
     - global route
     - -8.60
     - -75
     - +1.14
     - 0 (after 49 extra iterations, 46 min)
     - not routed
     - 54,744 synthesized cells; 29 endpoints on phy_rsp_data
   * - revision A, detailed route, eco stage and route from the guides, ebf82b2 (register_port_reset)
     - eco route
     - +12.31 (eco estimate)
     - 0
     - +2.01 (eco estimate)
     - 0
     - 0 router markers; 831,745 um; routes 49 min and 1 h 4 min, 36.4 GB
     - eco stage on sign-off's extraction: -15.07 / -6.66 ps before
   * - revision A, sign-off --record before the slew trim, stopped after 17 checks, ebf82b2 (register_port_reset)
     - sign-off: electrical failed
     - slack passed, figure not read
     - 0
     - slack passed, figure not read
     - 0
     - not reached
     - 3 pins at 344.7 ps against 320 ps on one scan-flop net; led to the slew trim of 52f4a28
   * - revision A, sign-off --record after the slew trim, 52f4a28 (register_port_reset)
     - sign-off: SIGNOFF FAIL, 26 passed
     - +13.5 (SS, sign-off)
     - 0
     - +1.12 (FF)
     - 0
     - 1 Corner_Spacing marker on M4 (pending)
     - port skew 67.3 ps against 58.8 at SS (pending); 179.8 mW; 54.5%; density 73.7%
   * - revision B, current RTL through global route, e134291 (register_port_reset)
     - global route
     - -72.48
     - -1,992
     - +5.03
     - 0 (20 extra iterations, 10 min)
     - not routed
     - 55,370 synthesized cells; -12.8 ps on a fresh global route
   * - revision A, eco stage with the port skew moves and route from the guides, 9c015d6 (register_port_reset)
     - final database
     - +14.08 (flow's extraction)
     - 0
     - +1.07 (flow's extraction)
     - 0
     - 0 router markers; 831,870 um; route 1 h 8 min, 36.1 GB
     - 8 group buffers one level up; port skew 66.5 ps before, 38.2 ps after at FF (flow's extraction)
   * - revision A, sign-off --record, 9c015d6 (register_port_reset)
     - sign-off: SIGNOFF FAIL, 26 passed
     - +14.08 (SS, sign-off)
     - 0
     - +1.07 (FF)
     - 0
     - 0 markers, drc and lvs pass
     - every check passed; the two failures were the pending rows of the port skew and the spacing marker, now removed; 179.85 mW; density 73.7%
   * - revision B, detailed route, eco stage (14 group buffers two levels up) and route from the guides, 9c015d6 (register_port_reset)
     - final database
     - +5.98 (eco estimate)
     - 0
     - +2.08 (eco estimate)
     - 0
     - 0 router markers; 835,035 um; routes 50 min and 1 h 7 min, 36.7 GB
     - port skew 97.3 ps before the moves (flow's reading at SS); the flow's final timing (-3.40 / -21.19 ps) rests on a reference register chosen without wires
   * - revision B, sign-off --record, 9c015d6 (register_port_reset)
     - sign-off: SIGNOFF FAIL, 27 passed
     - +8.23 (SS, sign-off)
     - 0
     - -6.34 (FF, 14 scan-input endpoints)
     - 0
     - 0 markers, drc and lvs pass
     - slew 337.2 ps on one pin against 320; port skew passes; 179.79 mW
   * - revision B, eco fix stage (14 delay cells, one driver a size up) and incremental route, bffde0a (register_port_reset)
     - final database
     - -3.99 (flow's extraction; port figures rest on a reference register chosen without wires)
     - -16.22
     - -21.66 (the same)
     - 0
     - 0 router markers after three tries (DRT-1231 twice); 835,059 um; third route 31 min 44 s, 37.3 GB
     - 15 cells added or resized, 30 nets routed again, 2 more on the retries
   * - revision B, sign-off --record, bffde0a (register_port_reset)
     - sign-off: SIGNOFF FAIL, 27 passed
     - +8.31 (SS, sign-off)
     - 0
     - +0.89 (FF)
     - 0
     - 0 markers, drc and lvs pass
     - every check passed; the two failures were the pending rows of the hold and slew misses, now removed; worst slew 319.7 ps at FF; port skew 49.9 ps; 179.79 mW
   * - revision B, sign-off --release, bffde0a (register_port_reset)
     - sign-off: SIGNOFF PASS, 30 passed
     - +8.31 (SS, sign-off)
     - 0
     - +0.89 (FF)
     - 0
     - 0 markers, drc and lvs pass
     - record 20 of 20, rtl 7 of 7 (6 of 55,600 points on random cycles), mutants 2 of 2 (survivor 9); density 74.8%, clock figures 429.5 ps (pending)
   * - revisions A and B, plain sign-off runs, c9d89ef (register_port_reset)
     - sign-off: SIGNOFF PASS, 29 and 30 passed
     - +14.08 and +8.31 (SS, sign-off)
     - 0
     - +1.07 and +0.89 (FF)
     - 0
     - 0 markers, drc and lvs pass
     - record 19 of 19 and 20 of 20
