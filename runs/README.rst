Runs
====

Each run that decided something has a record beside this table. Timing is
func mode at the slow corner (SS, LVT base) with 5% derates, 30 ps of setup
uncertainty and placement parasitics, before clock-tree synthesis and timing
repair. Hold before the tree is not meaningful and is not listed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - overflow
     - DRC
     - instances
     - cell area (um2)
     - record
   * - P1
     - e830137
     - detailed placement
     - -84.3
     - -5,754
     - not routed
     - not routed
     - 67,063
     - 10,217
     - `trial-placement.rst`
   * - P2
     - e830137 with `REASSEMBLY_CONTEXTS` = 4
     - detailed placement
     - -54.6
     - -5,802
     - not routed
     - not routed
     - 62,867
     - 9,635
     - `trial-placement.rst`
   * - P3
     - b4d388d RTL, an earlier floorplan script
     - detailed placement
     - -10.7
     - -23.6
     - not routed
     - not routed
     - 62,780
     - 9,466
     - `trial-placement.rst`
   * - P4
     - 5e18d5e, clean checkout, `make ci`
     - detailed placement
     - -4.8
     - -21.3
     - not routed
     - not routed
     - 62,832
     - 9,624
     - `trial-placement.rst`
