Closure run R3
==============

R3 took a clean clone of f7305d2 through global route with 8 threads, then
25a0b19 (global route track reserve) through detailed route, and ran
`make signoff` (with `SIGNOFF_ARGS=--record` and 14 sign-off jobs) on a237d40
in the same clone, where every stage up to routing was taken from its
own build by matching digests. It was the first run with the frozen outline
written into the floorplan script, the fragment read return stage, register
names and per-slice request registers kept through synthesis, the calibrated
parasitic estimates, the scan-enable tree, the new clock clustering and macro
lead, the M8 and M9 grid and the power virus.

.. image:: r3-final.png

Stages
------

Floorplan: die 355.320 x 88.830 um from the script's numbers, 14,201 flops
(13,850 in R2, +351 from the eight slices' own request registers and the
return stage), 53.1% utilization. Global placement took 14.7 minutes; the
scan-enable tree replaced 402 placement buffers with 282 leaf, 32 column and
4 group buffers::

   scan enable tree: 402 placement buffers removed
   scan enable tree: 14540 loads
   scan enable tree: 282 leaf, 32 column and 4 group buffers

Clock tree (9.3 minutes). Every macro came within 10 ps of its 110 ps lead
without a delay buffer, and the slew repair of the regrouped chains
inserted 1,222 buffers on 361 nets that the placement's repair had never
seen::

   macro clocks: target arrival 261.5 ps, 110 ps ahead of the register mean
   macro clocks: u_table.g_slice\[7\].u_slice.u_bank.u_ram at 271.3 ps after 0 delay buffers
   [INFO RSZ-0038] Inserted 1222 buffers in 361 nets.
   [INFO RSZ-0032] Inserted 3138 hold buffers.
   worst slack max 0.04
   worst slack min 5.00

Global route. The first attempt used the platform's 25% track reserve: the
first route had no overflow at 28.9% use, but the incremental route after
repair left one or two tracks of overflow in a few gcells at the north pins
and in the south-east (GRT-0116), and the stage stopped. With 18% on M2 and
M3 and 15% above, the route had no overflow at 24.8% use, before and after
repair (21.7 minutes, 1,230 hold buffers). The timing that the stage now
reports after its repair::

   worst slack max -13.21
   worst slack min 0.55
   tns max -25.41

Detailed route: 58 minutes on 8 threads, 0 violations after the last pass.

ECO
---

The ECO stage read the routed database and its own extraction. In the flow
mode it saw -18.3 ps of setup, -11.7 ps of hold at FF and 121 slew misses,
and its repair reached +13.0 ps, clean hold at every corner and no slew
miss with 699 more cells::

   eco before: setup slow wns -18.3 tns -94.7
   eco before: hold fast wns -11.7 tns -956.8
   eco before: max slew violations 121, max capacitance violations 0
   eco repaired: setup slow wns 13.0 tns 0.0
   eco repaired: hold fast wns 5.0 tns 0.0
   eco repaired: hold typical wns 11.0 tns 0.0
   eco: 705 cells new, resized or moved, 1671 nets to route, 285 of them with wires removed

Its detailed route did not converge: 12,745 violations after the first
pass, then 1,311, 847, 264, 195, and from the sixth pass on between 159 and
128, nearly all shorts on M2 (100 of 117 in the last table). The nets that
keep their wires have no guides, so the router cannot move them out of the
way of the rerouted ones. The run was stopped after 12 passes, and the
stage was made optional (`FLOW_ECO=1`), so that `make final` reads the
routed database. The repair figures above show what the stage can gain once
its route converges.

Sign-off
--------

`make signoff` ended with SIGNOFF FAIL at the level `clat`::

   SIGNOFF FAIL clat (not signed off): 24 passed; failed: slack, rebuilt;
   open: clocks, electrical; not applicable: lock, frozen, antenna, levels, faults, record
   PASS  ir           VDD 1.2489 %, VSS 1.7306 % (at most 2.4), at the downstream beat buffer
   PASS  power        39.48 mW on the run test=workload, mode func, corner SS
   PASS  rtl          7 of 7 items passed
   PASS  mutants      28 of 30 caught (all), 17 of 20 (control)
   ERROR rebuilt      rebuilt.committed: there is no file views/clat.lef
   N/A   record       17 figures were written to runs/signoff.csv, not compared

`lock` is not applicable in a clone outside the project's shared folder;
CI compares it. The views of this run are committed with this record, and
`runs/signoff.csv` is the one that this run wrote.

The final database is the routed one without the ECO. Its timing at the
slow corner::

   fail setup/func/SS: -0.018255 ns, u_downstream.u_reasm.state[0] to
        u_downstream.u_reasm.u_pool.block_valid[31]; 10 of 29497 endpoints miss
   fail hold/func/FF: -0.011713 ns, reg_reasm_tick[16] to cfg_reasm_tick[16]; 223 endpoints
   fail hold/func/TT: -0.010864 ns, scan_in[1] to u_downstream.u_reasm.context_top_word[0][4]/SI; 1 endpoint
   fail hold/func/SS: -0.013537 ns, the same scan input; 1 endpoint

The worst setup path is the reassembly pool's block allocation. It starts
on a register tree leaf at 393 ps and ends on one at 306 ps, so 87 ps of the
clock's skew is charged to it. The fragment read return, R2's worst class
at -148.8 ps, no longer appears. The hold misses at FF are paths from the
register file's `ctl_clk` registers to their `clk` copies and scan inputs,
which the flow's global-route repair met with estimated parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - setup, func SS
     - -148.8 ps, 793 endpoints
     - -18.3 ps, 10 endpoints
   * - hold, FF
     - -12.0 ps, 148 endpoints
     - -11.7 ps, 223 endpoints
   * - hold, TT
     - -2.8 ps, 2 endpoints
     - -10.9 ps, 1 endpoint
   * - clock-pin slew, TT
     - 178.7 ps, 119 pins
     - 92.8 ps, 81 pins
   * - signal slew, SS
     - 372 pins, worst 683.7 ps
     - 121 pins, worst 402.4 ps
   * - hold buffers (tree, global route)
     - 3,016 and 1,208
     - 3,138 and 1,230
   * - flow's own setup after global route
     - -25.0 ps (before its hold repair)
     - -13.2 ps (after)
   * - static drop, VDD and VSS
     - 2.50% and 2.53% at 27.9 mW
     - 1.25% and 1.73% at 39.5 mW (virus)
   * - `rtl` check
     - 1,794 registers unmatched
     - passed
   * - mutants, all modules
     - 24 of 30
     - 28 of 30
   * - clock insertion and skew, SS (own check)
     - 453.4 ps, 199.6 ps
     - 425.3 ps, 92.1 ps
   * - macro lead (own check)
     - 103 to 123 ps, by accident
     - 92.9 to 123.9 ps, target 110 +/- 30 ps
   * - SLVT share, utilization after routing
     - 1.9%, 47.0%
     - 2.7%, 48.4%

The own checks: scan shift through all eight chains (1,965 or 1,966 flops,
and 443) and memory BIST pass on the final netlist, the four-state reset
check passes, SLVT and utilization pass, and the clock check fails only on
the insertion delay. `make handoff` passed every view and read-back.

Release run
-----------

`signoff run signoff/clat.toml --release` on commit 363705d, with the views
and `runs/signoff.csv` of this run committed, in the same build::

   PASS  rebuilt      4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL clat (not signed off): 26 passed; failed: slack, clocks, electrical;
   not applicable: lock, frozen, antenna, levels, faults

What failed or went unchecked
-----------------------------

- The ECO's detailed route, as above. Its repair is proven only on
  estimates for the changed nets.
- The clock tree is still the builder's. Skew over all registers costs the
  worst setup path 87 ps, and 81 clock pins exceed 60 ps of slew at TT under
  gated branches.
- The `rebuilt` check of R3's own sign-off found no committed view, since
  the views were committed from that run's build afterwards; the release
  run then passed it.
- R3 was not one `make signoff` invocation from a clean checkout: the clone
  was advanced from f7305d2 to a237d40 between stages, and every stage whose
  inputs had not changed was taken from its own build by digest.
