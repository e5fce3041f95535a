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
   * - K1
     - f6eedb2's placement, 10064ee's clock tree hooks without the control delay
     - clock tree, repaired
     - -30.9
     - -797
     - -42.1 (flow, with 15 ps margin)
     - not routed
     - not routed
     - about 75,600, with 12,054 hold buffers
     - not read
     - `clock-tree-trials.rst`
   * - K2
     - as K1, control clock delayed, hold margin 5 ps
     - clock tree, repaired
     - -30.8
     - -591
     - clean at the 5 ps margin
     - not routed
     - not routed
     - about 73,000, with 9,434 hold buffers
     - not read
     - `clock-tree-trials.rst`
   * - K3
     - as K2, chains regrouped by clock leaf (0b6dfad)
     - clock tree, repaired
     - -33.9
     - -2,272
     - clean at the 5 ps margin
     - not routed
     - not routed
     - about 66,000, with 2,393 hold buffers
     - not read
     - `clock-tree-trials.rst`
   * - G1
     - R1's clock tree, every clock net at double width on M5 and M6
     - global route, stopped
     - not read
     - not read
     - not read
     - overflow after 60 extra passes
     - not routed
     - not read
     - not read
     - `clock-tree-trials.rst`
   * - G2
     - R1's clock tree, leaves on the default rule, M5 and M6
     - global route, stopped
     - not read
     - not read
     - not read
     - overflow after 44 extra passes
     - not routed
     - not read
     - not read
     - `clock-tree-trials.rst`
   * - G3
     - R1's clock tree, no rule, clock on M4 to M7
     - global route
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - not read
     - `clock-tree-trials.rst`
   * - G4
     - R1's clock tree, trunk rule only, clock on M4 to M7
     - global route, repaired
     - -12.4 (flow mode, scan enable)
     - -44
     - clean at the 5 ps margin
     - 0
     - not routed
     - not read
     - not read
     - `clock-tree-trials.rst`
   * - R1
     - c7c910b to adaf7be, clean build, 8 threads
     - detailed route, stopped after pass 3
     - -12.4 at global route (flow mode)
     - -44
     - clean at the 5 ps margin
     - 0
     - 6,071 after pass 3, 837 of them on double-width clock wires
     - 66,824 placed cells without taps
     - not read
     - `clock-tree-trials.rst`
   * - R2
     - 15e0b3b, clean clone, synthesis to placement from R1, 6 threads
     - GDS and sign-off (SIGNOFF FAIL)
     - -148.8 (sign-off, func SS)
     - -14,950
     - -12.0 (FF)
     - 0
     - 0 router faults, DRC passed
     - 72,115
     - 11,037
     - `first-pass.rst`
   * - C1
     - R2's databases (15e0b3b)
     - correlation of estimates and extraction
     - -187.7 at global route against -148.8 extracted
     - not read
     - not read
     - 0
     - not routed again
     - 72,115
     - 11,037
     - `correlation.rst`
   * - E1
     - R2's routed database, 1c60fc3's ECO stage
     - ECO repair; its route was stopped in the second pass
     - +10.5 on estimates for the changed nets
     - 0
     - +5.0 (FF)
     - 0
     - not finished
     - 67,838 cells
     - not read
     - `eco-trial.rst`
   * - I0 to I2
     - R2's final database with rebuilt grids
     - power and IR
     - not read
     - not read
     - not read
     - not routed again
     - not read
     - 72,115
     - 11,037
     - `ir-grid.rst`
   * - R3
     - f7305d2 to a237d40, clean clone, 8 threads
     - GDS and sign-off (SIGNOFF FAIL)
     - -18.3 (sign-off, func SS)
     - -95
     - -11.7 (FF)
     - 0
     - 0 router faults, DRC passed
     - 68,606 cells, 10 macros
     - 11,356
     - `closure-r3.rst`
   * - E2
     - R3's routed database, 01c45f9 and 10f7eb1's ECO stage
     - threshold-voltage swaps only, no routing
     - +7.1 (ECO's extraction, from -18.3)
     - 0
     - -11.7 (FF, unchanged)
     - not routed again
     - not routed again
     - 68,606 cells
     - not read
     - `closure-r4.rst`
   * - T1
     - R3's placement, with split clock leaves
     - global route (stopped)
     - -184.4 (stage start, estimates)
     - not read
     - -93.5 (FF, estimates)
     - not read
     - not routed
     - not read
     - not read
     - `closure-r4.rst`
   * - R4
     - 01c45f9 to route, ff86cb7 from the ECO, clean clone, 8 threads
     - GDS and sign-off (SIGNOFF FAIL: rebuilt; clocks open)
     - +9.4 (sign-off, func SS)
     - 0
     - +0.007 (FF)
     - 0
     - 0 router faults, DRC passed
     - 72,320 cells, 10 macros
     - 11,628
     - `closure-r4.rst`
   * - T2
     - R4's routed database, a scratch clock-leaf ECO script
     - detailed route of 5,225 nets (stopped)
     - not read
     - not read
     - not read
     - not read
     - 933 violations in the second pass
     - 72,351 cells
     - not read
     - `closure-r4.rst`
   * - R5
     - 5f1fa29, one `make signoff` on a clean clone, 8 threads
     - GDS and sign-off (SIGNOFF OPEN: clocks open, 28 checks pass)
     - +9.4 (sign-off, func SS)
     - 0
     - +0.007 (FF)
     - 0
     - 0 router faults, DRC passed
     - 72,320 cells, 10 macros
     - 11,628
     - `closure-r5.rst`
   * - T4
     - R4's placement, leaves split with BUFx24 copies, SDC read again after global route
     - global route
     - -2.3 (estimates)
     - -3.9
     - +13.7 (FF, estimates)
     - 0
     - not routed
     - not read
     - not read
     - `closure-r5.rst`
   * - T5
     - as T4 with BUFx6f copies
     - GDS and sign-off (SIGNOFF FAIL: clocks, with port skew; rebuilt)
     - +17.7 (sign-off, func SS)
     - 0
     - +0.009 (FF)
     - 0
     - 0 router faults, DRC passed
     - 73,757 cells, 10 macros
     - 11,765
     - `closure-r5.rst`
   * - T6
     - as T5, and leaf buffers moved to their sinks (c73a3f1, taken out again)
     - global route; routing not finished when recorded
     - +19.3 (estimates)
     - 0
     - +9.0 (FF, estimates)
     - 0
     - not routed
     - not read
     - not read
     - `closure-r5.rst`
   * - T7 to T11
     - R5's placement, long leaves split behind their buffer with `BUFx6f`
       group buffers, five selections of leaves
     - clock tree; T8 and T10 also through the flow's global route
     - T8 -4.9, T10 +14.4 (estimates)
     - T8 -9.3, T10 0
     - T8 -0.8, T10 +0.5 (FF, estimates)
     - 0
     - not routed
     - not read
     - not read
     - `clock-leaves.rst`
   * - T12
     - R5's placement, long leaves split behind their buffer, port leaves
       left alone, splits that make the latest register undone (00fb6a6,
       taken out again)
     - GDS and sign-off (SIGNOFF FAIL: clocks, with port skew)
     - +8.4 (sign-off, func SS)
     - 0
     - +0.7 (FF)
     - 0
     - 0 router faults, DRC passed
     - 73,562 cells, 10 macros
     - 11,761
     - `clock-leaves.rst`
   * - T13
     - T12's tree database, clock rule also taken off the split leaves'
       nets before global route
     - global route
     - +24.8 (estimates)
     - 0
     - +14.2 (FF, estimates)
     - 0
     - not routed
     - not read
     - not read
     - `clock-leaves.rst`
   * - T14
     - R5's placement, outlying registers moved or buffered, then long
       leaves split behind their buffer (9499d02); variants read on R5's
       tree database
     - clock tree, then a global-route reading without repair
     - -29.2 (reading, before repair)
     - not read
     - -17.5 (SS reading, before repair)
     - not read
     - not routed
     - not read
     - not read
     - `clock-leaves.rst`
   * - R6
     - `make signoff` on a clean clone of 9499d02 (T14's flow), 8 threads;
       stopped in detailed routing
     - global route
     - -45.6 (estimates)
     - not read
     - -6.3 (FF, estimates)
     - 0
     - not routed
     - not read
     - not read
     - `clock-leaves.rst`
   * - T15
     - R5's placement, T14 with outlier buffers on the free tree only;
       tree and global-route stages at 6 threads
     - GDS and sign-off (SIGNOFF FAIL: slack, with hold at FF, and
       clocks, with port skew; clock-pin slew passed)
     - +6.9 (ECO stage, SS)
     - 0
     - -12.2 (FF)
     - 0
     - 0 router faults, DRC passed
     - 73,750 cells, 10 macros
     - 11,771
     - `clock-leaves.rst`
   * - R7
     - `make signoff` on a clean clone of 5dd3493 (T16: SLVT tree buffers,
       wider crossing hold margin in the flow), 8 threads
     - GDS and sign-off (SIGNOFF FAIL: slack, with hold at FF, clocks,
       with port skew, and rebuilt, with R5's views; clock-pin slew passed)
     - +10.4
     - 0
     - -0.48 (FF)
     - 0
     - 0 router faults, DRC passed
     - 73,952 cells, 10 macros
     - 11,791
     - `clock-leaves.rst`
   * - R7e
     - R7's routed database, ECO and final stages of def4207, views
       renewed, 8 threads
     - GDS and sign-off (SIGNOFF FAIL on the stale slew rows of
       signoff/pending only; every check passed)
     - +7.1
     - 0
     - +3.4 (FF)
     - 0
     - 0 router faults, DRC passed
     - 73,952 cells, 10 macros
     - 11,791
     - `clock-leaves.rst`
   * - R8
     - `make signoff` on a clean clone of ac7e5db (R7e's flow and views),
       8 threads, one invocation
     - GDS and sign-off: SIGNOFF PASS, 29 checks passed, own checks
       passed (the script's exit status was wrong, fixed in 6cc51ed)
     - +7.1
     - 0
     - +3.4 (FF)
     - 0
     - 0 router faults, DRC passed
     - 73,952 cells, 10 macros
     - 11,791
     - `closure-r8.rst`
   * - R8r
     - R8's clone at 6cc51ed (the sign-off script's verdict fix), `make
       signoff`, no stage rebuilt
     - sign-off: SIGNOFF PASS, 30 checks passed with `record`; own checks
       passed; exit status 0
     - +7.1
     - 0
     - +3.4 (FF)
     - 0
     - 0 router faults, DRC passed
     - 73,952 cells, 10 macros
     - 11,791
     - `closure-r8.rst`
   * - R8s
     - R8's clone at 4ad3ad4 (bench cases `victim_all_sets` and
       `each_context`), `make signoff`, no stage rebuilt
     - sign-off: SIGNOFF PASS, 30 checks passed, control mutants 19 of
       20; own checks passed; exit status 0
     - +7.1
     - 0
     - +3.4 (FF)
     - 0
     - 0 router faults, DRC passed
     - 73,952 cells, 10 macros
     - 11,791
     - `closure-r8.rst`
   * - R9
     - `make signoff` on a clean clone of dcad11d (release 1.1), 8
       threads, one invocation, `record` compared
     - GDS and sign-off: SIGNOFF PASS, 30 checks passed, own checks
       passed, exit status 0; R8 repeated exactly
     - +7.1
     - 0
     - +3.4 (FF)
     - 0
     - 0 router faults, DRC passed
     - 73,952 cells, 10 macros
     - 11,791
     - `closure-r9.rst`
   * - D1
     - drawn tree with tap balance, on R9's placement (not committed)
     - clock tree: taps' register means 303 to 390 ps after the balance,
       dropped
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
     - `drawn-tree.rst`
   * - D2
     - drawn tree without balance, sizes on dropped estimates (not
       committed)
     - clock tree: taps `BUFx2` and `BUFx3`, 1,348 hold buffers
     - +0.3 (placement)
     - 0
     - +5.0 (placement)
     - not routed
     - not routed
     - not read
     - not read
     - `drawn-tree.rst`
   * - D3
     - 5b96872 with `FLOW_CLOCK_TREE=designed`, `make signoff` from the
       tree stage on R9's placement, 8 threads
     - GDS and sign-off: SIGNOFF FAIL (hold, slew, and `rebuilt` and
       `record` as expected in a trial); own clock check failed on the
       bank leads
     - +11.9
     - 0
     - -2.2 (FF)
     - 0
     - 0 router faults, DRC passed
     - 67,780 cells, 10 macros
     - 10,767
     - `drawn-tree.rst`
   * - D4
     - b24a4cb with `FLOW_CLOCK_TREE=designed` (scan enable of gate
       copies, 22 ps hold margin)
     - stopped in global route
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - not read
     - `drawn-tree.rst`
   * - D5
     - 411f476 and e02e1e7 with `FLOW_CLOCK_TREE=designed` (register
       delay), tree stage on R9's placement
     - stopped in global route (11,239 hold endpoints at a 22 ps margin)
     - +0.02 (placement)
     - 0
     - +5.0 (placement)
     - not read
     - not routed
     - not read
     - not read
     - `drawn-tree.rst`
   * - D6
     - ac0b0fd with `FLOW_CLOCK_TREE=designed`, D5's tree stage, then global
       route to the final stage, 8 threads
     - GDS; sign-off checks slack, electrical, clocks, power and ir passed;
       own clock check failed on four bank leads
     - +16.2
     - 0
     - +0.4 (FF)
     - 0
     - 0 router faults, DRC not run
     - 72,399 cells, 10 macros
     - 11,095
     - `drawn-tree.rst`
   * - D7
     - bcbf02a with `FLOW_CLOCK_TREE=designed` (macro trim at 45 ps) to
       detailed route, b8b2e45 for the ECO and final stages, on R9's
       placement, 8 threads
     - GDS and hand-off; sign-off checks slack, electrical, clocks, power
       and ir passed; own clock and cell checks passed
     - +7.1
     - 0
     - +5.9 (FF)
     - 0
     - 0 router faults, DRC not run
     - 71,993 cells, 10 macros
     - 11,064
     - `drawn-tree.rst`
   * - R10
     - `make signoff SIGNOFF_ARGS=--record` on a clean clone of a5a3559
       (candidate: drawn tree as default, D7's views; not landed), 8
       threads, one invocation
     - GDS and sign-off: SIGNOFF FAIL on `rebuilt` only (D7's views, whose
       chain order differs), 28 checks passed; own clock and cell checks
       passed
     - +12.8
     - 0
     - +8.5 (FF)
     - 0
     - 0 router faults, DRC passed
     - 71,852 cells, 10 macros
     - 11,007
     - `drawn-tree.rst`
   * - R11
     - `make signoff` on a clean clone of 3e29424 (release 1.2, drawn
       tree, R10's views and record), 8 threads, one invocation, `record`
       compared
     - GDS and sign-off: SIGNOFF PASS, 30 checks passed, own checks
       passed, exit status 0; R10 repeated exactly; `--release` SIGNOFF
       PASS
     - +12.8
     - 0
     - +8.5 (FF)
     - 0
     - 0 router faults, DRC passed
     - 71,852 cells, 10 macros
     - 11,007
     - `closure-r11.rst`
   * - R12
     - `make final` on a clean clone of d928b14 (the RTL mends), ECO and
       final again at 2a23d02 and 90d3f10, 8 threads; sign-off at 0e02c48,
       stopped after DRC
     - GDS; hold -1.4 ps at FF (bank 0) before the ECO's macro step, met
       after it; `equiv` and `gatesim` FAIL (a load moved by the scan
       reorder)
     - +8.8
     - 0
     - +4.9 (FF)
     - 0
     - 0 router faults, DRC passed
     - 71,852 cells, 10 macros
     - not recorded
     - `closure-r13.rst`
   * - R13
     - R12's build from its placement on, tree stage to final at 3b772d7,
       8 threads; `make signoff SIGNOFF_ARGS=--record` at 5c8907a
     - GDS and sign-off: SIGNOFF OPEN, 28 checks passed, `design` open on
       `bench/runs` (the lock then listed 13 bench runs, one more than
       the twelve that the bench may have); own checks passed
     - +12.0
     - 0
     - +6.8 (FF)
     - 0
     - 0 router faults, DRC passed
     - 71,852 cells, 10 macros
     - 11,010
     - `closure-r13.rst`
   * - R14
     - f3ca24e (table run with the three cases, twelve bench runs),
       `make signoff SIGNOFF_ARGS=--record` on a clean clone, empty build
       folder, 8 threads
     - GDS and sign-off: SIGNOFF FAIL on `rebuilt` alone (the layout
       differs from R13's from the clock tree on, so the committed views
       did); own checks passed
     - +7.1
     - 0
     - +2.6 (FF)
     - 0
     - 0 router faults, DRC passed
     - 71,852 cells, 10 macros
     - 11,010
     - `closure-r15.rst`
   * - R15
     - b81c349 (R14's views), `make signoff SIGNOFF_ARGS=--record` on a
       clean clone, empty build folder, 8 threads
     - GDS and sign-off: SIGNOFF PASS, 29 checks passed, own checks
       passed; R14 repeated exactly; `--release` SIGNOFF PASS, 30 checks
     - +7.1
     - 0
     - +2.6 (FF)
     - 0
     - 0 router faults, DRC passed
     - 71,852 cells, 10 macros
     - 11,010
     - `closure-r15.rst`
