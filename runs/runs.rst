Runs
====

Each run that decided something has a record beside this table. Timing is
setup and hold in func mode at SS with 5% OCV, before the clock tree.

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
