Post-route ECO trial on run R2
==============================

The post-route ECO stage (`make eco`, between `route` and `final`) was tried
on a copy of R2's ORFS build (15e0b3b), with 4 threads, by running its two
OpenROAD scripts through ORFS's `run` target as the stage does. The SDC was
the working tree's, whose flow mode is the same as R2's, as was the flow
configuration (parasitic estimates from `flow/set_rc.tcl`). The stage reads
`5_3_fillcell.odb` (the routed database with its fill cells, of which
`5_route.odb` is a copy), takes the extracted parasitics of a session of its
own, repairs slew, setup at the slow corner and hold at the fast and typical
corners, legalizes only new and resized cells, routes the changed nets and
writes `5_route.odb`, which the final stage reads.

Repair
------

The stage's own figures on R2's database equal sign-off's (setup -148.8 ps,
TNS -14.95 ns, hold -12.0 ps at FF, worst slew 683.7 ps), so its parasitics
match sign-off's::

   eco before: setup slow wns -148.8 tns -14954.2
   eco before: hold fast wns -12.0 tns -574.8
   eco before: hold typical wns -5.4 tns -11.7
   eco before: max slew violations 383, max capacitance violations 0
   eco before: 66956 cells, 1302 SLVT (1.9%)

Repair, with the extraction on unchanged nets and global-route estimates on
changed ones::

   [INFO RSZ-0034] Found 157 slew violations.
   [INFO RSZ-0038] Inserted 279 buffers in 157 nets.
   0* | ... | -34.274 | ... | 477 | u_downstream.u_reasm.u_pool.block_valid\[59\]$_SDFFE_PP0P_/D
   [INFO RSZ-0051] Resized 170 instances: 16 up, 0 up match, 0 down, 154 VT
   [INFO RSZ-0040] Inserted 17 buffers.
   [INFO RSZ-0032] Inserted 525 hold buffers.
   eco repaired: setup slow wns 10.5 tns 0.0
   eco repaired: hold fast wns 5.0 tns 0.0
   eco repaired: hold typical wns 9.5 tns 0.0
   eco repaired: 67838 cells, 1470 SLVT (2.2%)

The slew repair buffered the long nets behind the worst path and took setup
from -148.8 ps to -34.3 ps before timing repair began. Legalization moved
1,036 new and resized cells (at most 8.9 um), and 2,032 nets were left to
route (2,449 with the scan enable nets below). Load, repair and legalization took about 6 minutes.

Placement estimates were tried first and rejected. With the platform's wire
values they read -7.7 ps of setup on R2's database where the extraction reads
-148.8 ps, and a resized driver of a long net appeared to lose its extracted
wire delay (one resize moved the worst slack from -114 ps to -34 ps), so
setup repair ended after 52 resizes. Estimates from the stored global routes read -187.7 ps, on the safe
side, and are the ones kept.

Detailed route
--------------

Three faults were met in the detailed route of the changed nets, and the
stage now works around each:

1. The router takes every net that has guides as a net to route, and a routed
   database keeps the guides of all its nets. Track assignment then ran over
   all 66,900 nets. Nets whose wires are kept now lose their guides, after
   which track assignment handled about 21,000 wires in place of 590,000.
2. With the extraction made in the same session, the router counted
   1,153,704 violations a third of the way into its first pass (R2's full
   route had 7,131 there). The count fell to 4,757 once the first
   extraction ran in a session of its own (below), so the extractor is
   taken to change the routed wires in memory. The stage also writes its
   database before the final extraction.
3. The router then stopped 20% into its first pass::

      [ERROR DRT-1231] Pin u_downstream.u_lookup.u_results.storage\[1\]\[28\]$_DFFE_PP_/SE does not have access point
      [ERROR DRT-1231] Pin u_upstream.u_translate.desc_last_bytes\[2\]\[0\]$_DFFE_PP_/SE does not have access point

   Each of the three pins named in the trials was a scan enable pin on a net
   of the scan enable tree, so the stage now routes every scan enable net
   again (417 more nets, 2,449 in all).

With all three changes the first pass read 4,757 violations a third of the
way in, against 1,153,704 before, and ended at 19,148 (R2's full route ended
its first pass at 35,333), with no DRT-1231::

   [INFO DRT-0184] Done with 22421 vertical wires in 13 frboxes and 23266 horizontal wires in 4 frboxes.
       Completing 30% with 4757 violations.
       Completing 100% with 13313 violations.
   [INFO DRT-0199]   Number of violations = 19148.

Pin access took about 10 minutes at 4 threads on this database, and the
first pass 24.9 minutes more (1 h 38 min of CPU), on a machine shared with
other jobs. The first pass of R2's full detailed route took 1 h 46 min of
CPU, so routing 2,449 nets cost about as much as routing all of them, and the
ECO's route can be expected to take most of the 73 minutes (6 threads) of
R2's full detailed route.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R2, sign-off
     - R2, the stage's own reading
     - repaired, before routing (estimates on changed nets)
     - after the ECO's route, extracted
   * - setup WNS at SS (ps)
     - -148.8
     - -148.8
     - +10.5
     - not reached
   * - setup TNS at SS (ns)
     - -14.95
     - -14.95
     - 0
     - not reached
   * - hold WNS at FF (ps)
     - -12.0
     - -12.0
     - +5.0
     - not reached
   * - hold WNS at TT (ps)
     - -2.8
     - -5.4 (flow mode)
     - +9.5
     - not reached
   * - pins over the slew limit at SS
     - 372
     - 383 (every corner)
     - 0
     - not reached
   * - cells without fill and taps
     - 66,956
     - 66,956
     - 67,838
     - not reached
   * - SLVT share
     - 1.9%
     - 1.9%
     - 2.2%
     - not reached

The stage reads mode `flow`, in which the test pins are free, so its hold
figure at TT covers sign-off's scan paths but is not the same number.

What failed or went unchecked
-----------------------------

The ECO's detailed route was in its second pass when this record was
written, so there is no extracted figure after the ECO, no `do-finish` on
the result and no sign-off run (`signoff run --only timing`).
Whether the route converges, whether DRT-1231 comes back on other pins, and
how far the extracted setup falls from the repaired estimate are open. The
repair figures above rest on global-route estimates for the 2,000 or so
changed nets, which read 39 ps worse than the extraction on R2's worst path.
Clock-pin slew at TT (178.7 ps against 60 ps) is a matter of the clock tree
and is not repaired by this stage. Antennas were not checked after the ECO's
route.
