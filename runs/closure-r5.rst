Closure run R5
==============

R5 is one invocation of `make signoff NUM_CORES=8 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record` on a clean clone of 5f1fa29 with an empty build
folder, next to the project's shared folder so that the lock is compared.
Nothing in the clone was changed during the run. Its flow is that of run R4
with the tree script's later naming fix (86c624e), and the views committed
from R4. It started at 18:55 and reached the final database at 21:21 (synthesis
3 minutes, placement 15, clock tree 7, global route 36, detailed route 76
with other runs on the machine, ECO 4, final 5); the sign-off took 34 minutes
with its views.

.. image:: r5-final.png

Result
------

::

   SIGNOFF OPEN clat (not signed off): 28 passed; open: clocks; not applicable:
   frozen, antenna, levels, faults, record
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   OPEN  clocks       21 of 24 items passed
         fail slew/func/TT: 97.253 ps (at most 60),
         u_table.g_slice[5].u_slice.write_data_queue[1][50]$_DFFE_PP_/CLK; 84 of 14201 pins over

The only class that fails is the one on the pending list, so the verdict is
OPEN, not PASS. Every figure that the sign-off wrote equals R4's: setup
+9.374 ps at SS, hold +0.007 ps at FF, +15.6 ps at TT and +26.2 ps at SS,
port skew 46.3 ps, 39.73 mW, VDD 1.31% and VSS 1.74%, 72,320 placed cells,
coverage 99.2% and 98.8%, mutants 28 of 30. The net names that 86c624e
changed did not change the layout (the final picture is byte for byte R4's),
so the flow repeats exactly at 8 threads, and the views committed from R4
pass `rebuilt`. `runs/signoff.csv`, written again by `--record`, is unchanged.

Own checks: scan shift through all eight chains and memory BIST on the
final netlist pass, the four-state reset check passes, SLVT 1.9%,
utilization 49.5%; the clock check fails on `clk` insertion (433.1 ps
against 400 ps, pending) and passes skew (98.2 ps), `ctl_clk` and every
macro lead (103.1 to 123.7 ps). `make handoff` passed (every view and
read-back, the drop at 1.25 times the virus power, the drop maps and the
power by group). The whole invocation took 3 hours 10 minutes, from 18:55
to 22:06, and ended with make's error status, since the verdict is not PASS
and the clock check failed.
Why the clock leaves miss slew
------------------------------

On R4's final database with the sign-off's TT parasitics, every clock pin
over 60 ps sits on a leaf net driven by a `BUFx24` whose own output slew is
10 to 16 ps: the slew is made in the wire. The worst leaf nets carry 40 to
90 um of M2 and M3 wire; for example `clknet_3_7__leaf__055408_`, 11 sinks
over 39 x 9 um, has 47.5 um of M3, 11.9 um of M2 and 29.2 um of M4, and
87.6 ps at its last sink. The global route's guides already put them there.
The global router holds only the clock nets that drive no register to the
clock layers (M4 to M7, stored with the floorplan): a net that drives a
register's clock pin is a leaf, and is routed on the signal layers like any
other net. M2 and M3 have 46 and 36 ohm/um in the platform's layer values,
M4 to M7 12 to 20 ohm/um. Of R4's 1,546 leaf nets, none whose driver and
sinks spread over 30 um or less of half perimeter passed 42.2 ps; 186
spread further, and all 14 nets with a pin over 60 ps are among them.

There are two shapes of long leaf. In most, the sinks of a small gated
branch lie along a slice channel, 40 to 110 um apart. In others the sinks
lie within 10 to 17 um but the leaf buffer stands 30 to 40 um away from
them, at a tap of the branch's H-tree (`clknet_3_6__leaf__055550_`: 15
sinks within 17 um, 52 um with its buffer).

As a common measure, `global_route` was run again in a separate session on
each global-route database, with the slow corner, the flow's layer values
and the SDC in the flow's mode, and every register and macro clock pin was
read (the sign-off judges 60 ps at the typical corner, on extracted
parasitics, which for these nets read higher than these estimates: R4's
worst pin reads 97.3 ps there).

.. list-table::
   :header-rows: 1

   * - database
     - worst clock pin, SS, estimate
     - pins over 60 ps
     - of which macro clock pins
   * - R5 (the flow of R4)
     - 89.8 ps
     - 133
     - 10
   * - T4
     - 77.7 ps
     - 64
     - 10
   * - T5
     - 68.5 ps
     - 50
     - 10
   * - T6
     - 64.8 ps
     - 10
     - 10

The macro clock pins read 63 to 65 ps here and pass at TT in R4 and R5.

Trials T4, T5 and T6: split and moved leaves
--------------------------------------------

Each trial ran the tree and global-route stages of ORFS on R4's placement
(which R5 repeats) with a changed tree script, and was judged at global
route. In all three, the tree stage split each leaf net whose driver and
sinks spread over 30 um into groups of sinks within 24 um (recursive
bisection), moved the leaf buffer to the group nearest to it, fed a copy of
the buffer at every other group's centre from the leaf buffer's input net,
and regrouped the scan chains after that; the global-route stage skipped
its own repair, read the SDC again on the global-route estimates, and
repaired in two rounds (`flow/grt_post.tcl`). T4 copied the `BUFx24` leaf
buffer; T5 used `BUFx6f` copies; T6 also moves the buffer of a leaf whose
sinks lie within 24 um but whose buffer stands further off. T6's scripts
were committed as the flow in c73a3f1 (they differ from T6's only in
comments) and taken out again once T5's sign-off showed the port skew miss
below.

.. list-table::
   :header-rows: 1

   * - figure (flow's estimates)
     - R5
     - T4
     - T5
     - T6
   * - leaves split or moved, copies
     - none
     - 173, 416
     - 173, 416
     - 190, 416
   * - tree stage: setup / hold after repair (ps)
     - +0.01 / +5.01
     - +0.01 / +5.00
     - +0.17 / +5.01
     - +0.17 / +5.01
   * - tree stage: hold buffers
     - 3,245
     - 3,654
     - 3,413
     - 3,409
   * - global route, before repair: setup / hold (ps)
     - -33.1 / -29.0
     - -38.0 / -90.9
     - -42.2 / -31.2
     - -39.1 / -40.4
   * - global route: hold buffers
     - 2,272
     - 3,750
     - 2,965
     - 4,300
   * - global route, end: setup / hold (ps)
     - +24.4 / +5.8
     - -2.3 / +13.7
     - +21.6 / +12.2
     - +19.3 / +9.0
   * - clock pins over 60 ps at SS, stage's own count
     - not counted
     - 65 (worst 97.0 ps)
     - 63 (worst 82.7 ps)
     - 10 (worst 64.7 ps, macro pins)

R5's column is the stage's repair followed by its second round, as the flow
of R4 ran; the trials' columns are the two rounds after the SDC is read
again. The hold target after global route is 15 ps, which the trials' second
rounds did not quite reach.

T4's hold misses of -90.9 ps at the start of global route sat on scan
inputs whose capture register hung below a parent net that had gained the
copies. Probed on T4's tree database, `clknet_0__055393_` (one gated
branch's root net, 8 loads in R4) had 20 loads after the split, 12 of them
`BUFx24` copies at 2.1 to 2.7 fF each, spread over 32 x 55 um. With
placement estimates the slew at its farthest loads was 63.6 to 86.9 ps; on
the global route it was 268 to 306 ps, and the arrival at
`clkbuf_3_5_0__055393_/A` moved from 204.8 to 297.5 ps, while the net's
wire capacitance read 27.5 and 28.6 fF in the two. The same cause is the
likeliest reading of trial T1's -184.4 ps (R4's record), where the copies
were also `BUFx24`; T1's own database was not kept, so that was not probed.
T5's smaller copies brought the start of global route back to R5's hold
figure. The three leaves still over 60 ps after T5
(`clknet_3_6__leaf__055550_`, `clknet_3_0__leaf__055394_`,
`clknet_3_6__leaf__055394_`, 66.3 to 68.5 ps) had their 9 to 16 sinks within
10 to 17 um, with the buffer 30 to 40 um off; T6 moves such buffers, and
leaves only the ten macro clock pins over 60 ps at SS on the estimates.

T6 costs 2,000 more hold buffers than R5 at global route (4,300 against
2,272) and 416 buffer copies; its setup after global route is 5 ps
lower.

T5 through routing and sign-off
-------------------------------

T5's global-route database was routed, ECO'd and signed off with
`make signoff` in the trial's own folder (stages up to global route taken as
done, 7 threads, not a clean checkout). Detailed route ended with 0
violations. The ECO swapped 36 cells to SLVT on its own extraction (setup
+1.6 to +17.7 ps). The sign-off::

   SIGNOFF FAIL clat (not signed off): 28 passed; failed: clocks, rebuilt
   FAIL  clocks   15 of 24 items passed
         fail port_skew/func/SS/clk: 0.06571 ns (at most 0.05),
         u_upstream.beat_data[44]$_DFF_P_/CLK at 0.4345, mean 0.3688; 36 of 316 port registers over
         fail slew/func/TT: 78.478 ps (at most 60), frag_write_block[3]$_DFFE_PP_/CLK; 20 of 14201 pins over
   FAIL  rebuilt  1 of 4 items passed (R4's Liberty views against T5's)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R5
     - T5
   * - clock-pin slew at TT
     - 97.3 ps at 84 pins
     - 78.5 ps at 20 pins
   * - port skew of `clk` at SS (limit 50 ps)
     - 46.3 ps
     - 65.7 ps at 36 of 316 port registers
   * - setup, func SS
     - +9.4 ps
     - +17.7 ps
   * - hold at FF / TT / SS
     - +0.007 / +15.6 / +26.2 ps
     - +0.009 / +8.7 / +15.4 ps
   * - placed cells, cell area
     - 72,320, 11,628 um2
     - 73,757, 11,765 um2
   * - power, static drop
     - 39.73 mW, VSS 1.74%
     - 40.16 mW, VSS 1.75%

Signal slew, DRC, LVS, routing, IR and every other check passed in T5 as
in R5. The port skew miss comes from the copies: the late port register
`u_upstream.beat_data[44]` hangs on `clknet_leaf_124_clk_regs`, whose input
net `clknet_5_26_0_clk_regs` carries 13 loads after the split, 5 of them
copies, so that every leaf below it arrives later than the tree builder
balanced it for. The split therefore needs the copies' load taken out of
the parent net (a buffer of its own in front of the copies, or a rebalance
after the split) before it can enter the flow; T6 was committed as the flow
before T5's sign-off was read and was taken out again for this reason.
Trial T6 was still in detailed route when this record was written.
