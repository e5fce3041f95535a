Runs
====

Each run that decided something has a record beside this table. Timing is
func mode at the slow corner (SS, LVT base) with 5% derates, 30 ps of setup
uncertainty and placement parasitics. Runs P1 to P4 stop before the clock
tree, where hold is not meaningful. Cell area leaves out the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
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
     - before the tree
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
     - before the tree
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
     - before the tree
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
     - before the tree
     - not routed
     - not routed
     - 62,832
     - 9,624
     - `trial-placement.rst`
   * - P5
     - d6d9112, clean checkout, `make ci`
     - detailed placement
     - -19.5
     - -73.6
     - before the tree
     - not routed
     - not routed
     - 62,753
     - 9,466
     - `trial-placement.rst`
   * - P6
     - 52551d0, clean checkout, `make ci`
     - detailed placement
     - -102.0
     - -79,454
     - before the tree
     - not routed
     - not routed
     - 62,841
     - 9,623
     - `trial-placement.rst`
   * - P7
     - f4c05a8, clean checkout, `make ci`
     - detailed placement
     - -37.6
     - -5,097
     - before the tree
     - not routed
     - not routed
     - 63,525
     - 9,673
     - `trial-placement.rst`
   * - C1
     - 5e18d5e, P4's database
     - clock tree, stopped in hold repair (RSZ-0060)
     - -245.7
     - -25,604
     - -375.7
     - not routed
     - not routed
     - not read
     - not read
     - `trial-cts.rst`
