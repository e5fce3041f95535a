Closure run R4
==============

R4 is `make signoff NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record` on a
clean clone of 01c45f9 with an empty build folder. While detailed routing
ran, the clone was brought to 10f7eb1 (the ECO stage also swaps slew
drivers), and after the first sign-off to ff86cb7 (the ECO stage renames a
cell that shares its name with a net, and the stale pending rows go); both
change only the ECO stage, the pending rows and documents, so every stage up
to routing is that of 01c45f9, and `make signoff` was run again in the same
clone, where it repeated the ECO, final and sign-off stages only. So R4 is
not one invocation from a clean checkout: it is one invocation up to the
first sign-off, and a second from the ECO on.

It was the first run with the `ctl_clk` delay buffers at the control tree's
root, the hold margin of 15 ps and the slew margin of 25% after global
route, a second repair round after global route, and the swap-only ECO.

.. image:: r4-final.png

Why these changes
-----------------

The causes come from run R3's database:

- Hold at FF (-11.7 ps on 223 endpoints, all from `ctl_clk` registers to
  their `clk` copies). With placement estimates the flow put `ctl_clk`
  3.5 ps behind `clk`; extracted, it was 42 ps ahead. The last of the three
  delay buffers stood at the port and drove the long wire to the tree's root,
  and that one wire read 31 ps slower in the estimate than extracted
  (62.5 + 65.8 ps against 42.1 + 55.0 ps at SS on the path
  `reg_reasm_tick[16]` to `cfg_reasm_tick[16]`). The buffers now stand at
  the root, so the port's own driver carries the wire, as for `clk`, whose
  port wire read 26.2 ps estimated against 24.8 ps extracted.
- Hold elsewhere. Against the global-route estimate of the same database, the
  extracted hold slack at FF was lower by 12.5 ps or more at 1% of the
  29,160 register and macro inputs, and by 17.3 ps at 0.1%; every endpoint
  that failed at FF had an estimated slack between 5.0 and 16.3 ps. The
  margin after global route is now 15 ps. A trial on R3's placement with
  15 ps at the tree stage too doubled that stage's hold buffers (3,138 to
  6,272), so the tree stage keeps 5 ps on placement estimates.
- Signal slew. The stage's own report put the worst pin at 318.6 ps, and
  the extraction put the same pin at 369.4 ps (+16%), the worst at 402.4 ps;
  repair now works to 75% of the limit.
- Setup. The stage repaired setup to its 30 ps margin and then read
  -13.2 ps once its 1,230 hold buffers were routed; a second round now runs
  on the routed estimates.
- The buffering ECO of R3 did not converge in detailed route. The ECO now
  swaps LVT and SLVT cells only, whose layouts differ only in their implant
  layers. On R3's routed database it took setup from -18.3 ps to +7.1 ps
  with 66 swaps and signal slew from 121 misses to 46 with 26 more, in under
  3 minutes, with no cell moved.

Stages
------

Placement: 72,320 cells after routing (R3 68,606), the scan-enable tree
as in R3. The clock tree (5.1 minutes)::

   control clock: 112.3 ps behind the core clock before delay
   control clock: 3 delay buffers, 7.9 ps behind the core clock
   macro clocks: target arrival 269.8 ps, 110 ps ahead of the register mean
   [INFO RSZ-0038] Inserted 2054 buffers in 494 nets.
   [INFO RSZ-0032] Inserted 3245 hold buffers.
   worst slack max 0.01
   worst slack min 5.01

Global route (27.1 minutes): no overflow; 2,243 hold buffers in the stage's
repair and 29 in the second round::

   after the stage's repair:
   worst slack max 14.94
   worst slack min 9.54
   after the second repair round:
   worst slack max 24.43
   worst slack min 5.82
   tns max 0.00
   max slew: worst pin 267.87 ps against 320 ps

Detailed route: 62.8 minutes on 8 threads, 0 violations after the last
pass.

ECO, on its own extraction of the routed database::

   eco before: setup slow wns 9.4 tns 0.0
   eco before: hold fast wns 0.0 tns 0.0
   eco before: hold typical wns 15.6 tns 0.0
   eco before: hold slow wns 26.2 tns 0.0
   eco before: max slew violations 0, max capacitance violations 0
   eco: 0 cells swapped to SLVT, 0 to LVT; no cell moved, no wire changed
   eco: cell u_downstream_u_buffer_u_beat_buffer_u_regfile_clock_delay_013908 renamed ..._cell, apart from its net

The ECO had nothing to swap. Its rename is the fix for the first sign-off
of this run, in which every reader of the final netlist (rtl, equiv,
structure, crossings, gatesim, power and ir) stopped at that cell: the
tree script had given one of the beat buffer's macro clock delay buffers
the name of its own output net. The tree script now names the nets apart
(86c624e, after this run).

Sign-off
--------

The first sign-off of the run (before the rename) gave SIGNOFF FAIL with 16
checks passing: every reader of the final netlist stopped at the duplicated
name, and the parasitics and own clock check found one clock net without
parasitics. It already showed setup, hold and signal slew met, with the
pending rows of R3 for them left without a failure under them.

The second `make signoff` in the same clone (ECO, final, sign-off, own checks,
hand-off) ended with::

   SIGNOFF FAIL clat (not signed off): 26 passed; failed: rebuilt; open: clocks;
   not applicable: lock, frozen, antenna, levels, faults, record
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           VDD 1.3084 %, VSS 1.7402 % (at most 2.4)
   PASS  power        39.73 mW on the run test=workload, mode func, corner SS
   PASS  rtl          7 of 7 items passed
   PASS  mutants      28 of 30 caught (all), 17 of 20 (control)
   OPEN  clocks       slew/func/TT 97.253 ps (at most 60), 84 of 14201 pins over
   FAIL  rebuilt      views/clat_SS.lib: 1526 entries differ from build/handoff/clat_SS.lib

Timing at the worst endpoints::

   setup/func/SS  +0.009374 ns, cfg_reasm_limit[0] to u_downstream.u_reasm.u_pool.block_valid[28]
   hold/func/SS   +0.026163 ns, counter_value[22] to cfg_reasm_tick[23]/SI
   hold/func/TT   +0.015633 ns, the same path
   hold/func/FF   +0.000007 ns, reg_hash_seed[9] to cfg_hash_seed[9]
   port skew      46.3 ps at SS (limit 50 ps)

`rebuilt` compares the committed views with those that the run builds; the
views of R4 are committed with this record, so the check fails once for
every run that changes the design. `lock` is not applicable in a clone
outside the project's shared folder; CI compares it. `runs/signoff.csv` is
the one that this run wrote with `--record`.
With the views committed (435c114), `signoff run --only rebuilt` on R4's
build folder gave `PASS rebuilt 4 of 4 items passed`.

Own checks: scan shift through all eight chains and memory BIST on the final
netlist pass, the four-state reset check passes, SLVT 1.9%, utilization
49.5%, `clk` skew 98.2 ps (pass), `ctl_clk` skew 33.6 ps (pass), every
macro lead between 103.1 and 123.7 ps (pass), and the `clk` insertion delay
433.1 ps against 400 ps (fail, pending). `make handoff` passed every view
and read-back.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - setup, func SS
     - -18.3 ps, 10 endpoints
     - +9.4 ps
   * - hold, FF / TT / SS
     - -11.7 / -10.9 / -13.5 ps
     - +0.007 / +15.6 / +26.2 ps
   * - clock-pin slew, TT
     - 92.8 ps, 81 pins
     - 97.3 ps, 84 pins
   * - signal slew
     - 121 pins over at SS, worst 402.4 ps
     - none over
   * - hold buffers (tree, global route)
     - 3,138 and 1,230
     - 3,245 and 2,272
   * - flow's own setup after global route
     - -13.2 ps
     - +24.4 ps
   * - static drop, VDD and VSS
     - 1.25% and 1.73% at 39.5 mW
     - 1.31% and 1.74% at 39.7 mW
   * - cells and cell area
     - 68,606, 11,356 um2
     - 72,320, 11,628 um2
   * - clock insertion and skew, SS (own check)
     - 425.3 ps, 92.1 ps
     - 433.1 ps, 98.2 ps

Hold at FF passes by 7 fs on a control register's copy, with no margin; the
ECO's own extraction read 0.0 ps there and had no flavour swap that could add
delay, since the path's cells are LVT already.

Hold buffers: 3,245 at the tree and 2,272 after global route (R3 3,138 and
1,230).

Trial of split clock leaves
---------------------------

On R3's placement, a script that split every clock leaf net over 36 um of
half perimeter into copies of its buffer, one for each group of sinks within
30 um, split 116 leaves with 293 copies. The global route stage then started
from -184.4 ps of setup on 478 endpoints against -40.5 ps on 103 without it,
and its hold repair stalled at -93.5 ps on a scan input under one of the
copies. The cause was not found, and the script was not taken into the flow.
Swapping the twelve leaf buffers over the limit on R3's routed database to
SLVT left 79 of 81 pins over 60 ps. The clock-pin slew stays open.

Trial of a clock-leaf ECO after routing
---------------------------------------

On R4's routed database, a scratch script (not in the flow) took the 17 leaf
nets with a clock pin over 56 ps at TT in R4's extraction, split each into
groups within 30 um with a copy of its buffer at each group's centre (31
copies), legalized only the new and moved cells, and rerouted the changed
nets. The first attempt, which rerouted only the 62 changed nets, stopped in
the first detailed-route pass with DRT-1231 (no access point) on a
neighbouring register's D pin. The second rerouted every net of every cell
within 1.5 um of a new or moved cell as well (5,225 nets): the first pass
ended at 22,722 violations and the second stood at 933 after 90% of the die,
27 minutes in on 12 threads, when it was stopped to land the session. Its clock slew
was never measured. A clock-leaf repair after routing therefore needs either
a far smaller reroute or the tree stage's own fix.
