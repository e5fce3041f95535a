Release run R9
==============

R9 is the release run of release 1.1: one invocation of `make signoff
NUM_CORES=8 SIGNOFF_JOBS=14` on a clean clone of dcad11d with an empty
build folder, next to the project's shared folder so that the lock is
compared. Unlike R8 it ran without `--record`, so `record` compared its
figures with runs/signoff.csv. Against R8's commit ac7e5db, dcad11d adds the
sign-off script's verdict fix, the two bench cases of R8s, the documents of
the release and a final stage without the flow's stock drop analysis.

It started at 02:10 and reached the final database at 05:08 (synthesis
3 minutes, floorplan 1, placement 17, clock tree 8, global route 49,
detailed route 85, ECO 12, final 3); the views, the sign-off, the own checks
and the hand-off views took 46 minutes more, to 05:54. The machine was not
idle: a `--release` trial on R8's build ran beside the first 21 minutes, a
CI dry run of dcad11d from 02:31 to 03:00, and the `--release` run below
from 05:37. None of them writes into R9's folders, and at a pinned 8 threads
the results do not depend on the load, only the time does.

.. image:: r8-final.png

The final picture is byte for byte R8's, so R8's is kept.

Result
------

::

   SIGNOFF PASS clat: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       19 of 19 items passed
   PASS  views
   PASS  scan_bist
   PASS  xcheck
   PASS  cells
   PASS  clock
   PASS  handoff

`make signoff` exited with status 0. Every check in every mode passed at
every corner, and so did every own check: scan shift through all eight
chains and memory BIST on the final netlist, the four-state reset check,
SLVT share 5.3% (3,917 of 73,952 cells), utilization 50.2%, `clk` insertion
395.8 ps and skew 76.8 ps, `ctl_clk` 313.8 ps and 32.4 ps, macro leads 91.2
to 115.5 ps.

Against R8
----------

The flow repeated R8 exactly. These files of R9 are byte for byte equal to
R8's: the final netlist, DEF and SDC, the scan chain list, the final
picture, the four views that `rebuilt` compares (and so the committed ones),
and every hand-off output that was compared (the netlist without physical
cells, the SDC of each mode, the clock insertion table, the virus activity,
the power by class and by group, each rail's voltage map and the drop
table). runs/signoff.csv was left unchanged.

Of the sign-off's 112 figures two differ from R8's, and neither is a result
of the layout:

.. list-table::
   :header-rows: 1

   * - figure
     - R8 (ac7e5db)
     - R9 (dcad11d)
     - cause
   * - `control_mutants_percent`
     - 85
     - 95
     - the bench cases of 4ad3ad4, as in R8s
   * - `rtl_simulation_s`
     - 1.457
     - 2.028
     - the bench's wall time, with other runs on the machine

The synthesized netlist differs from R8's only in its source attributes,
which hold the clone's path. The final stage's log now says that the stock
drop analysis is left out, in place of R8's 105 mW and 7.92% on VDD.

Figures
-------

::

   setup/func/SS   +7.141 ps  cfg_src_prefix[25]$_SDFFE_PP0P_/QN to u_downstream.u_checksum.sum_q[13]$_SDFF_PP0_/D
   hold/func/FF    +3.443 ps  counter_value[22]$_DFF_P_/QN to u_downstream.u_reasm.tick_count[28]$_SDFF_PP0_/SI
   hold/func/TT    +8.296 ps
   hold/func/SS   +11.662 ps
   port_skew/func/FF/clk  47.908 ps (at most 50); TT 42.317 ps; SS 36.944 ps
   slew/func/TT (clock pins)  42.72 ps (at most 60), no pin over

   drop: VDD 11.19 mV (1.78%), 13.99 mV (2.22%) at 1.25 times
   drop: VSS 11.66 mV (1.85%), 14.57 mV (2.31%) at 1.25 times

Power at the virus is 46.34 mW at SS (internal 34.57, switching 7.50,
leakage 4.28; clock network 16.79, registers 7.45, logic 6.10, macros
16.00). Power and drop are estimates, since the SRAM views are typical and
abstract. The drop limits of the specification are 2.4% at the virus power
and 3% at 1.25 times it, on each rail.

What the sign-off left out
--------------------------

Its notes in this run are R8's: DRC ran on 65 of the die's 324 windows and
left 69,757 markers in 17 rules that stock blocks also break; LVS traced
metal and vias to the cells' pins, since the kit has no device deck; the
macros are black boxes taken as their LEF pins, with typical-only timing
views; the RTL comparison ran with `scan_en` at 0 and left 138 of 45,190
compare points to 20,000 random cycles. The mutants that survived are 10,
17 and 94, the three that the specification's test section lists.

Release check
-------------

`signoff run signoff/clat.toml --release -j 8 --out
build/signoff/release` on R9's build, from 05:37 to 06:06, beside the end
of R9's own checks, gave::

   SIGNOFF PASS clat: 30 passed; not applicable: frozen, antenna, levels, faults

with exit status 0. No line failed, signoff/pending has no rows, and every
figure equalled R9's (setup +7.141 ps, hold +3.443 ps, 46.34 mW). With
`--release` nothing may stand open and faults marked for the release are
planted; the configuration lists no `[[fault]]`, so `faults` is not
applicable here as in R9.
