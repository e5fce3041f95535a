Clock leaves: trials T7 to T14
==============================

Trials T4 to T6 (`closure-r5.rst`) split each leaf net over 30 um into groups
with a copy of the leaf buffer at each group, fed from the leaf buffer's
input net. Those copies loaded the parent nets: T5, signed off, kept 20
clock pins over the slew limit and put 36 port registers outside the port
skew limit. T7 to T12 keep the tree above each leaf as the tree builder
left it, and hang a `BUFx6f` at the centre of each group behind the leaf's
own buffer. The leaf's net then drives buffers only, which the global
router holds to the clock layers (M4 to M7), and the cost is one buffer
stage on each split leaf.

Each trial ran the ORFS clock-tree stage, with the tree script
`flow/clock_leaves.tcl` (as in 00fb6a6) sourced first in `flow/cts_post.tcl`, on run R5's
placement (8 threads), from the flow of 7f938ea otherwise. Each tree
database was then read in a separate session with the slow-corner
libraries, the flow's layer values and the SDC in the flow's mode, once
with placement estimates and once after a fresh `global_route` with
global-route estimates (no repair). The figures: the worst register or
macro clock pin slew and the count over 60 ps; the spread of the flop clock
arrivals (latest minus earliest); and the port skew as the sign-off reads
it, the largest distance of a register on a port path (found by tracing
the netlist from the data ports, 302 registers) from the mean arrival of
all `clk` registers. The sign-off judges slew at TT and everything on
extracted parasitics: R5 read 97.3 ps of slew at 84 pins, 98.2 ps of flop
spread (own clock check) and 46.3 ps of port skew there.

.. list-table::
   :header-rows: 1

   * - trial
     - leaves split (group buffers); left alone
     - placement: flop spread / port skew (ps)
     - global route: worst clock pin, pins over 60 ps
     - global route: flop spread / port skew (ps)
     - global route: setup / hold before repair (ps)
   * - R5 (the flow of 7f938ea)
     - none
     - 89.2 / 23.6
     - 103.9, 152
     - 121.9 / 57.6 (12 over 50)
     - -48.8 / -21.0
   * - T7: every leaf over 30 um
     - 190 (606)
     - 100.8 / 41.4
     - 64.7, 10 (macro pins; registers 44.3)
     - not read / 91.5 (55 over 50)
     - -66.8 / -38.9
   * - T8: over 30 um and over 35 ps on placement estimates; leaves with
       port registers left alone
     - 84 (280); 2
     - 100.8 / 22.5
     - 83.8, 28
     - 151.7 / 58.4 (12 over 50)
     - -67.1 / -11.8
   * - T9: T8, and leaves within 20 ps of the latest register left alone
     - 79 (256); 2 + 5
     - not read
     - 94.9, 23
     - 134.7 / 68.8 (44 over 50)
     - -56.0 / -28.8
   * - T10: over 30 um; port and late (20 ps) leaves left alone
     - 174 (546); 7 + 9
     - not read
     - 94.0, 23
     - 128.8 / 60.0 (17 over 50)
     - -64.7 / -28.4
   * - T11: T10 with 12 ps
     - 182 (576); 7 + 1
     - 96.4 / 23.6
     - 74.1, 12
     - 133.0 / 56.9 (12 over 50)
     - -47.1 / -18.9
   * - T12: over 30 um; port leaves left alone; a split that makes a
       register later than the latest before the splits is undone
     - 174 (549); 7 + 9 undone
     - 89.2 / 23.4
     - 73.0, 12
     - 116.6 / 40.7 (0 over 50)
     - -33.6 / -19.5

Every pin over 60 ps in T7 and T12 at global route counts the ten macro
clock pins (63 to 65 ps at SS, which pass at TT in R4 and R5); T12's two
register pins over 60 ps, `irq_bist_toggle` and
`u_downstream.u_checksum.total_q[19]` at 73.0 and 72.5 ps, hang on
`clknet_leaf_174_clk_regs`, a leaf left alone for its port register
`u_upstream.ev_packet`, which read 33.6 ps at TT on R4's extraction.

What the trials showed:

- Splitting every leaf over 30 um (T7) clears the slew, but the stage moved
  port registers away from the mean (the upstream beat registers on
  `clknet_leaf_122_clk_regs` and `clknet_leaf_124_clk_regs`, which read 20
  to 31 ps of slew at TT in R4), and the latest register
  (`u_downstream.u_buffer.u_beat_buffer.compare_data`, on a split leaf)
  became 11.6 ps later on placement estimates.
- The placement estimate of slew does not tell which long leaves the router
  will put on M2 and M3: in T8, a leaf under slice 3's write data queue,
  below 35 ps on placement estimates and not split, read 83.8 ps after
  global route.
- A fixed window below the latest register (T9 to T11) either kept leaves
  that then missed slew (T10: `u_downstream.u_parser.last_index`, 94 ps) or
  let a split leaf become the latest (T11: `status_bist_busy` 7 ps past
  R5's latest on placement estimates). Undoing exactly the splits that
  make a register later than the latest one before them (T12) keeps the
  flop spread and the port skew of R5 on placement estimates.

T12's script was committed as the flow in 00fb6a6, with the views of T12's
final database, and taken out again once T12's sign-off below showed the
port skew miss; the flow is that of 7f938ea again.

.. image:: t12-final.png

T12 through routing and sign-off
--------------------------------

T12's global-route stage (the flow's own, unchanged) ended with setup
+24.9 ps and hold +13.0 ps on its estimates (R5 +24.4 and +5.8 ps), 0
overflow and 3,301 hold buffers at the tree stage (R5 3,245). The trial's
folder was then taken through `make final` (stages up to global route
taken as done by their digests), `make handoff HANDOFF_PARTS=views
HANDOFF_VIEWS=views` and `make signoff NUM_CORES=8 SIGNOFF_JOBS=14`, all at
8 threads, beside the project's shared folder so that the lock was
compared. It is not a clean checkout. Detailed route ended with 0
violations after 82 minutes; the ECO swapped 62 cells to SLVT. The
sign-off::

   SIGNOFF FAIL clat (not signed off): 29 passed; failed: clocks; not
   applicable: frozen, antenna, levels, faults
   FAIL  clocks       15 of 24 items passed
         fail port_skew/func/SS/clk: 0.060979 ns (at most 0.05),
         u_upstream.beat_data[60]$_DFF_P_/CLK at 0.4228, mean 0.3618; 28 of 316 port registers over
         fail port_skew/func/TT/clk: 0.057885 ns (at most 0.05), ... 12 of 316 port registers over
         fail port_skew/func/FF/clk: 0.056082 ns (at most 0.05), ... 12 of 316 port registers over
         fail slew/func/TT: 106.4 ps (at most 60),
         u_downstream.u_buffer.u_beat_buffer.compare_data$_DFF_P_/CLK; 1 of 14201 pins over

(and the same in bist and, for slew, in shift).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R5
     - T12
   * - clock-pin slew at TT
     - 97.3 ps at 84 pins
     - 106.4 ps at 1 pin
   * - port skew of `clk` at SS (limit 50 ps)
     - 46.3 ps, 0 of 316 over
     - 61.0 ps, 28 of 316 over
   * - setup, func SS
     - +9.4 ps
     - +8.4 ps
   * - hold at FF / TT / SS
     - +0.007 / +15.6 / +26.2 ps
     - +0.7 / +13.3 / +18.6 ps
   * - placed cells, cell area
     - 72,320, 11,628 um2
     - 73,562, 11,761 um2
   * - power at the virus, static drop VDD / VSS
     - 39.73 mW, 1.31% / 1.74%
     - 40.09 mW, 1.32% / 1.75%

The one pin left over the slew limit is the latest register's, on
`clknet_leaf_228_clk_regs`, whose split was undone because the stage would
have made it later still; R4's extraction read 30.9 ps on that leaf, which
T12's routing put on other layers.

The port skew miss is not on the split leaves. The late port registers hang
on `clknet_leaf_122_clk_regs`, left alone for its port registers. Read on
the two final databases with their extracted parasitics at SS, the clock
path to `u_upstream.beat_data[60]` is the same chain of buffers in R5 and
T12, and the difference lies above the leaf:
`clkbuf_1_1_1_clk_regs` took 45.0 ps against 35.1 ps, its input net's load
having grown from 7.5 to 12.9 fF, and `clkbuf_5_26_0_clk_regs` 57.5 ps
against 45.3 ps, its input net's load from 16.2 to 20.8 fF. The trunk
buffers stand at the same places in both databases, and the extracted total
capacitance of their input nets grew: `clknet_1_1_0_clk_regs` from 5.27 to
10.62 fF and `clknet_3_6_0_clk_regs` from 7.13 to 11.76 fF (the final
SPEF's `*D_NET` totals), so those trunk nets were routed longer. The 174
leaf nets that now drive buffers only share the clock layers with the
trunk, and the likeliest reading is that the routers detoured trunk nets
around them; the global routes themselves were not compared. The register at 61.0 ps arrives 22 ps later than in R5,
while the mean moved 7 ps. The flop spread that the sign-off reports as a
figure (`clock_skew_ns`) rose from 94.0 to 140.8 ps.

Own checks in the same invocation: scan shift through all eight chains and
memory BIST on the final netlist, the four-state reset check and the cell
check pass; the clock check fails `clk` insertion at 494.4 ps (R5 433.1 ps)
and skew over all registers at 148.0 ps against 100 ps (R5 98.2 ps), both
at `u_downstream.u_buffer.u_beat_buffer.compare_data`, the register on the
leaf whose split was undone, 61 ps later than in R5; `ctl_clk` and every
macro lead pass. The hand-off step had not finished when this was
written.

So the split takes the clock pins over the limit from 84 to 1, but, as
built, it costs the port skew limit, which R5 meets, and the own skew
target; it is not in the flow.
A probe after the run read the tree databases of R5 and T12 in a separate
session, applied the global-route stage's own pre-route script (which takes
the double-spacing clock rule off the nets that clock registers) and ran
`global_route` once, without repair, at the slow corner. The 174 nets that
the split turned into buffer-driving nets keep the rule on M5 and M6 there.
Taking it off them too (a third reading of T12's database) moved the
figures as follows:

.. list-table::
   :header-rows: 1

   * - global-route estimate, SS
     - R5
     - T12
     - T12, rule off the split leaves' nets
   * - clock arrival at `u_upstream.beat_data[60]`
     - 449.2 ps
     - 465.8 ps
     - 453.7 ps
   * - clock arrival, slew at `compare_data`
     - 459.0 ps, 33.5 ps
     - 491.2 ps, 83.6 ps
     - 474.9 ps, 80.0 ps
   * - wire capacitance of `clknet_0_clk_regs`, `clknet_1_1_0_clk_regs`,
       `clknet_1_1_1_clk_regs`, `clknet_3_6_0_clk_regs` (fF)
     - 11.2, 12.0, 13.2, 11.6
     - 17.4, 11.2, 18.9, 11.8
     - 17.4, 7.7, 13.2, 13.4

So the double-spacing rule on the split leaves' nets accounts for about 12
of the 17 ps by which the port register came later on these estimates; the
trunk's root net stays longer either way.

The same reading with the figures of the trials' table (global route with
the stage's pre-route script, no repair, slow corner) came close to the
sign-off's extracted figures for R5 and T12, closer than the table's
readings, which had left the rule on every clock net:

.. list-table::
   :header-rows: 1

   * - reading with the stage's pre-route script
     - R5
     - T12
     - T12, rule off the split leaves' nets
   * - port skew of `clk` (sign-off, SS)
     - 44.0 ps, 0 over 50 (46.3 ps, 0 of 316)
     - 58.1 ps, 28 over 50 (61.0 ps, 28 of 316)
     - 49.5 ps, 0 over 50
   * - flop spread (own clock check, SS)
     - 102.2 ps (98.2 ps)
     - 141.1 ps (148.0 ps)
     - 122.6 ps
   * - register clock pins over 60 ps at SS
     - 122
     - 1
     - 1
   * - setup / hold before repair
     - -38.5 / -16.8 ps
     - -56.0 / -34.0 ps
     - -28.7 / -15.4 ps

Taking the rule off the split leaves' nets would bring the port skew back
within the limit on this reading, by 0.5 ps, and would leave the flop
spread 22 ps over the own 100 ps target, both at the register of the undone
leaf `clknet_leaf_228_clk_regs`, which stays slow (80.0 ps of slew at SS). Trial T13 ran the flow's global-route stage on T12's tree database with
that one change (the pre-route script also takes the rule off the nets that
drive the split leaves' group buffers): after its two repair rounds, setup
+24.8 ps and hold +14.2 ps on its estimates (T12 +24.9 and +13.0 ps, R5
+24.4 and +5.8 ps); its first round reported 2,359 hold buffers (R5 2,243;
T12 279, where the repair stopped short of its hold margin). T13 was not
routed. Next steps that this record
supports: take the rule off the split leaves' nets, compare the trunk nets'
global routes in R5 and T12 to find why the root net grew, and treat the latest leaf
by moving its buffer instead of adding a stage.


T14: outlying registers first, then the split
---------------------------------------------

Reading R5's final database with its extracted parasitics (the flow's SPEF,
per leaf net: largest clock-pin slew at TT, latest arrival at SS) showed
where the long leaves sit. Every leaf net over 45 ps at TT but one clocks a
gated branch, and those arrive 32 to 83 ps before the latest register; the
exception is `clknet_leaf_151_clk_regs` (60.4 ps), the second latest leaf
of the free register tree. The leaves that T12's stage had made the latest
(`clknet_leaf_151`, `140`, `142_clk_regs`) are free leaves that were late
already. The placement of the two latest leaves:

- `clknet_leaf_228_clk_regs`: eleven sinks within 10 um of the leaf
  buffer, and `u_downstream.u_buffer.u_beat_buffer.compare_data`, the latest
  register of R5, 59 um away.
- `clknet_leaf_151_clk_regs`: fourteen sinks within 10 um of the leaf
  buffer, and `u_upstream.u_translate.count[1]` and `bist_clear` 34 and 44
  um away.

So a long leaf is often a short leaf with a few outlying sinks, which the
tree builder's clustering left there. The script of T14
(`flow/clock_leaves.tcl` as in 9499d02) first moves each register more than
20 um from its leaf buffer to the nearest leaf buffer of the same branch
(same clock gate or port above, same number of inversions) that is at most
half as far and within 20 um, whose registers arrive no later, and whose
pins stay within 30 um; port registers do not move and no register moves
onto a port leaf. On a leaf within 30 ps of the latest register, outliers
that no leaf takes get a `BUFx12f` of their own, fed from the leaf buffer's
input net (same stage count). Then every leaf still over 30 um is split as
in T12, and the global-route stage's pre-route script takes the
double-spacing rule off the split leaves' nets (T13).

Variants were judged in a faster loop than T7 to T12's: R5's tree
database (after the tree stage's repairs, so the script ran after them,
where the flow runs it before), the variant, detailed placement, the flow's
pre-route script and one `global_route` without repair, read at SS as in
the table above (4 threads, about four minutes each). The figures are
single readings; variants that differ little moved the port skew by up to
40 ps, so the loop ranks causes, not settings.

.. list-table::
   :header-rows: 1

   * - variant
     - worst register clock pin (SS)
     - flop spread
     - port skew
   * - R5's tree, unchanged (the loop repeats the reading above)
     - 84.9 ps
     - 102.2 ps
     - 44.0 ps
   * - outliers moved, nothing split
     - 134.8 ps (`write_data_queue[1][50]` of slice 5)
     - 104.2 ps
     - 44.6 ps
   * - outliers moved; leaves within 25 or 30 ps of the latest neither
       split nor given outlier buffers (four readings)
     - 60.3 to 77.6 ps (`u_downstream.u_parser.last_index`)
     - 82.4 to 120.8 ps
     - 28.0 to 51.5 ps
   * - as above with outlier buffers (`BUFx6f` or `BUFx12f`; three
       readings)
     - 66.9 to 72.7 ps (slice 5 `entry_data`, `frag_write_block`)
     - 94.9 to 109.9 ps
     - 35.6 to 56.1 ps
   * - as above, late leaves also cut into copies of their buffer fed
       from its input net (three readings)
     - 42.7 to 62.8 ps
     - 116.5 to 135.8 ps
     - 49.8 to 62.9 ps
   * - outliers moved, outlier buffers, every long leaf split, none
       undone
     - 57.6 ps
     - 113.7 ps
     - 39.4 ps
   * - T14: as above, splits that make a new latest register undone (11)
     - 57.6 ps (`u_regfile.awready_q`, `ctl_clk`)
     - 89.9 ps
     - 31.4 ps
   * - T14 with outlier buffers on leaves within 40 or 50 ps of the latest,
       or with outliers from 15 um (three readings)
     - 46.8 to 56.8 ps
     - 103.2 to 133.6 ps
     - 34.7 to 72.8 ps
   * - T14 after removing two or all four of the delay buffers at the
       register tree's root
     - 49.8 to 55.0 ps
     - 147.5 to 196.9 ps
     - 52.4 to 88.7 ps

Every reading also counts the ten macro clock pins at 63 to 65 ps at SS,
which pass at TT in R4 and R5. What the loop showed:

- Copies of a leaf buffer fed from its input net load that net, and the
  other leaves under it come later: every such reading missed the port
  skew limit or came within 0.2 ps of it (as T5 did after routing).
- Leaving late leaves whole keeps long gated leaves, such as those of the
  parser's gated branch, whose outliers no leaf of the branch takes (seven
  `last_index` registers 57 to 62 um from their leaf buffer).
- The four delay buffers at the register tree's root balance the free
  tree against the gated ones: without them the earliest register came
  about 70 ps earlier while the parser's gated branch stayed the latest
  (489 ps), so they stay.

The flow's script (9499d02) then ran in the flow's own tree stage on R5's
placement (8 threads, trial folder, not a clean checkout): 119 outliers
moved, 102 on 37 buffers of their own, 144 leaves split with 444 group
buffers, 5 port leaves kept, 11 splits undone, 3,263 hold buffers in the
stage's repair (R5 3,245). The same global-route reading of that stage's
database:

.. list-table::
   :header-rows: 1

   * - reading (SS)
     - R5
     - T14
   * - worst register clock pin
     - 84.9 ps, 122 registers over 60 ps
     - 55.6 ps (`write_data_queue[1][4]` of slice 4), none over 60 ps
   * - flop spread
     - 102.2 ps
     - 102.7 ps (latest `u_table.g_slice[0].u_slice.insert_entry[45]` on
       `clknet_leaf_228_clk_regs`)
   * - port skew
     - 44.0 ps
     - 37.9 ps
   * - setup / hold before repair
     - -38.5 / -16.8 ps
     - -29.2 / -17.5 ps

Of the leaves left long, nine of the eleven undone splits span 30 to 34 um,
where R4 and R5 read at most 42 ps at TT on leaves under 34 um; two are
leaves of the parser's gated branch (`clknet_2_2_0__055623_`, 46 um, and
`clknet_2_3_0__055623_`, 78 um), which read under 46 ps here and under 45
ps at TT in R5, and which are the likeliest to miss if routed on M2 and M3.
The latest register is now on `clknet_leaf_228_clk_regs` itself, whose
buffer hangs 60 um from its parent's, so the own insertion target stays
as far off as in R5. T14 was the flow of the clean run R6.

R6: T14 from a clean clone, stopped after global route
------------------------------------------------------

Run R6 was `make signoff NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`
on a clean clone of 9499d02. Synthesis and placement repeated R5's, and the
tree stage repeated T14's trial exactly (119 outliers moved, 102 on 37
buffers of their own, 144 leaves split with 444 group buffers, 11 splits
undone). Its global-route stage (the flow's, with repair) ended far from
R5's:

.. list-table::
   :header-rows: 1

   * - global-route stage, estimates
     - R5
     - R6 (T14)
   * - setup repair: first violating endpoints, worst at the start
     - 237, -33.1 ps
     - 570, -90.2 ps
   * - worst setup slack at the stage's end
     - +24.4 ps
     - -45.6 ps (`u_downstream.u_buffer.u_beat_buffer.u_write_clock_gate`
       enable)
   * - hold: worst at the start of the first repair, buffers inserted
     - -29.0 ps, 2,272
     - -71.6 ps, 4,933
   * - worst hold slack at the stage's end
     - +5.8 ps
     - -6.3 ps

The first hold repair ran some 3,400 passes, most of them with one worst
endpoint, `u_downstream.u_parser.last_index[3]` (scan input), before it
reached its margin. Read on the tree
database after a fresh global route at SS and FF, the cause is the outlier
buffers of the parser's gated branch: they hang on the clock gate's output
net (`clknet_0__055623_`, 14 loads, 52 fF), far from its driver, and each
took 62 to 79 ps at SS including that net's wire. `last_index[2]` reached
its clock pin at 439.9 ps through one of them, about 35 ps later than its
leaf had clocked it, which cost setup on the paths it starts (into
`u_downstream.u_buffer.last_marker[84]` and the write clock gate's enable),
and `last_index[3]`, clocked at 296 ps at FF, took its scan input from
`u_table.g_slice[4].u_slice.return_queue[0][18]`, clocked at 220 ps (hold
-23.4 ps on that reading). R6 was stopped in detailed routing, at 08:39,
since the global-route stage had left setup 45.6 ps short on estimates that
read about 30 ps better than the extraction, and the flow went back to
7f938ea's (983448e). No routing, views or sign-off of R6 exist.

T15: outlier buffers on the free tree only
------------------------------------------

T15 is T14 with outlier buffers only where the branch is the free register
tree (the branch's top net is the `clk` or `ctl_clk` port's). The parser's
outliers then stay on their leaves, which are split or left whole like any
other. In the fast loop on R5's tree it read register clock pins at most
57.6 ps, flop spread 92.8 ps and port skew 43.2 ps; without any outlier
buffer, `compare_data` stayed on `clknet_leaf_228_clk_regs` and read 73.5
ps of slew and 128.8 ps of flop spread.

Trial T15 ran the flow's tree and global-route stages on R5's placement at
6 threads (trial folder, not a clean checkout): 119 outliers moved, 37 on 18
buffers of their own, 149 leaves split with 463 group buffers, 5 port leaves
kept, 10 splits undone; 3,259 hold buffers in the tree stage (R5 3,245).
Its global-route stage ended at setup +25.3 ps and hold +1.6 ps on
estimates (R5 +24.4 and +5.8 ps), with 368 hold buffers there (R5 2,272);
the first hold repair stopped at -29.7 ps on
`u_table.u_core.return_select[7]` (scan input), and the second round ended at
+1.6 ps. The global-route reading of its tree database (the flow's pre-route
script, no repair, SS) read register clock pins at most 58.4 ps, flop spread
106.3 ps and port skew 52.4 ps with 2 of 302 port registers over 50 ps
(`u_upstream.beat_data[44]`), so the port skew limit is at risk again.

A probe on top of T15 in the fast loop hung the buffers of the port leaves
that read more than 15 ps after the mean on placement estimates (eight:
`clknet_leaf_118` to `122`, `139`, `144` and `178_clk_regs`) one level
higher in the tree: port skew 43.2 to 35.4 ps, but the flop spread rose
from 92.8 to 124.7 ps, since the extra loads on `clknet_3_6_0_clk_regs`
delayed the latest leaves under it. It is not in any flow.

T15 through routing and sign-off
--------------------------------

The trial folder was then taken through `make final` (stages up to global
route taken as done by their digests), `make handoff HANDOFF_PARTS=views
HANDOFF_VIEWS=views` and `make signoff NUM_CORES=8 SIGNOFF_JOBS=14`, at 8
threads from detailed routing on, beside the project's shared folder. It is
not a clean checkout, and its tree and global-route stages ran at 6
threads. The ECO stage read setup +6.9 ps at SS and hold -12.2 ps at FF (9
endpoints) before and after its swaps, and swapped no cell. The sign-off::

   SIGNOFF FAIL clat (not signed off): 28 passed; failed: slack, clocks;
   not applicable: frozen, antenna, levels, faults
         fail hold/func/FF: -0.012184 ns (at least 0), reg_table_toggle$_SDFFE_PP0P_/QN
         to u_control.table_toggle_seen$_DFF_P_/D; 8 of 29493 endpoints miss
         fail port_skew/func/SS/clk: 0.056346 ns (at most 0.05),
         u_upstream.beat_data[44]$_DFF_P_/CLK at 0.417, mean 0.3607; 44 of 316 port registers over
         pass slew/func/TT: 44.126 ps (at most 60), frag_write_data[37]$_DFFE_PP_/CLK; 0 of 14201 pins over
         fail pending/slew/func/TT: nothing fails under the pending row

(the same in shift and bist, where the port skew limit applies; port skew
53.2 ps at TT and 51.4 ps at FF).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R5
     - T12
     - T15
   * - clock-pin slew at TT
     - 97.3 ps at 84 pins
     - 106.4 ps at 1 pin
     - 44.1 ps, no pin over
   * - port skew of `clk` at SS (limit 50 ps)
     - 46.3 ps, 0 of 316 over
     - 61.0 ps, 28 of 316 over
     - 56.3 ps, 44 of 316 over
   * - hold at FF
     - +0.007 ps
     - +0.7 ps
     - -12.2 ps (8 endpoints, a `ctl_clk` to `clk` copy)
   * - placed cells, cell area
     - 72,320, 11,628 um2
     - 73,562, 11,761 um2
     - 73,750, 11,771 um2
   * - power at the virus, static drop VDD / VSS
     - 39.73 mW, 1.31% / 1.74%
     - 40.09 mW, 1.32% / 1.75%
     - 40.01 mW, 1.32% / 1.75%

Setup, signal slew, IR, DRC, LVS, routing, the rebuilt views (renewed in
the folder before the run) and the other checks passed. Own checks: scan
shift through all eight chains and memory BIST on the final netlist, the
four-state reset check, SLVT (1.9%) and utilization (50.1%) pass; the clock
check failed without a figure, because `clkbuf_leaf_26_clk_regs` drives a
net with no other pin: the outlier step moved every register of that leaf
to other leaves and left its buffer. That is a fault of the script (an
emptied leaf's buffer should go), found here and not mended.

So the outlier step and the split clear the clock-pin slew class after
routing for the first time, but as built they cost the port skew limit,
which R5 meets, and the hold margin at FF, which R5 met by 0.007 ps; the
flow on the main line stays that of 7f938ea. The port registers that set the
skew, `u_upstream.beat_data` on `clknet_leaf_120` to `124_clk_regs`, arrive
latest; the probe above shows that moving them up trades
port skew against the flop spread, so balancing the port leaves is the
next step this record supports, with the emptied leaf buffer removed and
the `ctl_clk` copy's hold margin restored.

.. image:: t15-final.png

T16: SLVT tree buffers, emptied leaves removed, crossing hold margin
--------------------------------------------------------------------

T16 mends the two faults that T15's sign-off showed in the script and adds
two changes aimed at the port skew and hold misses. The outlier step now
removes a leaf buffer whose registers have all moved, with the tree
builder's dummy loads on its net. After the leaf steps, every buffer and
inverter of the tree (those driving a clock net) takes its SLVT twin. In
the flow's mode only, the constraints give the paths between `clk` and
`ctl_clk` a hold uncertainty of 28 ps instead of 8 ps, so that the
repairs after the tree and after global route leave 20 ps more on them:
those paths share no tree buffer, so no pessimism is removed and both
trees' estimate errors count in full. On T15's global-route database the
copy that missed in sign-off, `reg_table_toggle` to
`u_control.table_toggle_seen`, read +3.3 ps at FF with the flow's
estimates and -16.7 ps with the wider uncertainty; 32 crossing endpoints
read under 30 ps.

The fast loop (R5's tree database, the variant, legalization, the flow's
pre-route script, a global route and its estimates at SS, no repair, 4
threads) read:

.. list-table::
   :header-rows: 1

   * - variant
     - latest register
     - flop spread
     - port skew
     - clock pins over 60 ps at SS
   * - T15 (as signed off, on R5's tree)
     - 458.3 ps
     - 92.8 ps
     - 43.2 ps
     - 10 (the macros)
   * - T15 with emptied leaves removed (4 leaves)
     - 473.8 ps
     - 110.1 ps
     - 49.2 ps
     - 10 (the macros)
   * - the same without any outlier buffer
     - 475.9 ps
     - 125.5 ps
     - 48.5 ps
     - 10 (the macros)
   * - T16: emptied leaves removed, tree buffers and inverters SLVT
       (2,623 cells)
     - 414.9 ps
     - 92.0 ps
     - 38.5 ps
     - 10 (the macros)
   * - T16 with the clock gates SLVT too (2,966 cells)
     - 414.9 ps
     - 98.6 ps
     - 43.3 ps
     - 0

Removing four emptied leaf buffers moved `clknet_leaf_228_clk_regs` and
`clknet_leaf_234_clk_regs` 16.7 ps later on the global route, though none of
the removed buffers shares their parent net; the readings of this tree move
by 5 to 15 ps with small changes elsewhere, which is why each variant is
read on a global route rather than judged from the change alone. The SLVT
swap scales the whole tree by about 12%, which shrinks every absolute
spread with it. With SLVT clock gates the gated registers came out ahead of
the free ones, so the gates stay LVT. The macro clock pins (63 to 65 ps at
SS) pass at TT as in R4 and R5.

R7: T16 from a clean clone
--------------------------

Run R7 was `make signoff NUM_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`
on a clean clone of 5dd3493 (T16's flow), in one invocation, from 11:45 to
14:40 (a second run of the same commit at 6 threads shared the machine
until it was stopped at 12:52, and a CI dry run until 13:15). Its
placement equals
R5's byte for byte, so the tree stage started from the database that the
fast loop reads. The tree stage moved 119 outlying registers, gave 37 more
18 buffers of their own, removed 4 emptied leaf buffers, split 149 leaves
with 463 group buffers (5 port leaves kept, 10 splits undone) and swapped
2,616 tree cells to SLVT; `ctl_clk` needed 2 delay buffers (95.7 ps behind
before), the macros came 90 to 106 ps ahead of the register mean without
delay buffers, and repair inserted 3,940 hold buffers (R5 3,245; the wider
crossing margin accounts for most of the difference). A global-route
reading of the tree database read port skew 37.3 ps and register clock pins
at most 64.6 ps at SS (the macros). The global-route stage ended at setup
+26.5 ps and hold +1.3 ps on estimates with no overflow (R5 +24.4 and
+5.8 ps), the detailed route at 0 violations, and the ECO stage found
nothing to swap (setup +10.4 ps at SS, hold -0.5 ps at FF on its
extraction).

The sign-off::

   SIGNOFF FAIL clat (not signed off): 26 passed; failed: slack, clocks, rebuilt;
   not applicable: frozen, antenna, levels, faults, record
         fail hold/func/FF: -0.000477 ns (at least 0), counter_value[22]$_DFF_P_/QN
         to u_downstream.u_reasm.tick_count[28]$_SDFF_PP0_/SI; 1 of 29493 endpoints miss
         fail port_skew/func/SS/clk: 0.052569 ns (at most 0.05),
         u_upstream.beat_data[44]$_DFF_P_/CLK at 0.3681, mean 0.3156; 2 of 316 port registers over
         fail pending/slew/func/TT: nothing fails under the pending row clat:clocks:slew/func/TT: remove the row

The same hold and port skew misses stand in shift and bist (port skew
51.5 ps at TT, 52.2 ps at FF). `rebuilt` failed because the committed views
were still R5's; R7's own views are the ones a clean run of its flow
rebuilds. The own checks passed: scan shift through all eight chains and
memory BIST on the final netlist, the four-state reset check, SLVT 5.4%,
utilization 50.2%, and the clock check with `clk` insertion 396.0 ps (the
400 ps target met for the first time), skew 97.5 ps and macro leads of 82.9
to 111.5 ps.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R5
     - T15
     - R7
   * - clock-pin slew at TT
     - 97.3 ps at 84 pins
     - 44.1 ps, no pin over
     - 42.7 ps, no pin over
   * - port skew of `clk` at SS (limit 50 ps)
     - 46.3 ps, 0 of 316 over
     - 56.3 ps, 44 of 316 over
     - 52.6 ps, 2 of 316 over
   * - hold at FF
     - +0.007 ps
     - -12.2 ps (8 endpoints)
     - -0.48 ps (1 endpoint, a scan input)
   * - setup at SS
     - +9.4 ps
     - +6.9 ps
     - +10.4 ps
   * - `clk` insertion and skew (own check)
     - 433.1 ps, 98.2 ps
     - not read
     - 396.0 ps, 97.5 ps
   * - placed cells, cell area
     - 72,320, 11,628 um2
     - 73,750, 11,771 um2
     - 73,952, 11,791 um2
   * - power at the virus (clock network, leakage)
     - 39.73 mW (10.26, 2.66)
     - 40.01 mW
     - 46.71 mW (17.16, 4.30)
   * - static drop VDD / VSS
     - 1.31% / 1.74%
     - 1.32% / 1.75%
     - 1.86% worst

The SLVT tree costs 6.9 mW at the virus, almost all of it in the clock
network's internal power and in leakage; the drop stays 0.54 points under
its limit. The control-to-core copy that missed in T15 passed with its
wider repair margin. The one hold miss is a scan input,
`tick_count[28]`, fed straight from `counter_value[22]` on an earlier
leaf (launch 215.9 ps, capture 266.0 ps at FF), which has no data cell
that a threshold swap could slow. The late port registers are
`u_upstream.beat_data[44]` and `[46]`, the two far sinks of
`clknet_leaf_124_clk_regs` (buffer at x = 155.1 um, the two registers at
x = 169.2 and 169.7 um), whose branch runs from the root down to y = 32 um
and back up to the leaf at y = 72 um; every buffer above them is already
SLVT, so they can only be brought within the limit by moving the mean.

R7e: the ECO's tree steps on R7's routed database
-------------------------------------------------

The two misses of R7 are in the clock arrivals, and no data cell can take
them, so the ECO stage gained two steps that swap tree buffers back to LVT
(def4207, see the specification's clock section): a port window step that
moves the mean arrival later until every port register lies within 47 ps
of it, and a launch step that delays the start of a hold miss through the
lowest SLVT buffer above its start register that is not above its end
register. Both keep setup, hold, the port window and the own clock targets
(latest register and spread within 2 ps of 400 and 100 ps). The ECO also
times the clock crossings with sign-off's 8 ps of hold uncertainty, since
it reads extracted parasitics.

Trial R7e copied R7's build folder, took the stages up to detailed routing
as done by their digests, and ran the ECO and final stages of def4207,
`make handoff HANDOFF_PARTS=views HANDOFF_VIEWS=views` and `make signoff
NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record` (8 threads; not a clean
checkout). The ECO read the port window as sign-off does (52.6 ps, the same
figure as R7's sign-off) and swapped 50 buffers, from `clkbuf_1_1_0_clk`
(5,771 registers below) to leaf buffers of the gated trees, to 47.9 ps; the
launch step swapped `clkbuf_leaf_191_clk_regs` and `clkbuf_5_21_0_clk_regs`,
which took `tick_count[28]` from -0.5 to +3.4 ps at FF. Setup at SS went
from +10.4 to +7.1 ps.

The sign-off gave SIGNOFF FAIL with 28 checks passing; the only fail was
the clock check's three pending rows for clock-pin slew, which had nothing
left under them (the rows left signoff/pending in 95dfa27)::

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        54 of 54 items passed
   FAIL  clocks       24 of 27 items passed
         fail pending/slew/func/TT: nothing fails under the pending row clat:clocks:slew/func/TT: remove the row
   port_skew/func/SS/clk: 0.036944 ns (at most 0.05), u_upstream.beat_data[44]$_DFF_P_/CLK at 0.368, mean 0.3311
   port_skew/func/TT/clk: 0.042317 ns (at most 0.05)
   port_skew/func/FF/clk: 0.047908 ns (at most 0.05)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R7
     - R7e
   * - port skew of `clk`, worst corner (limit 50 ps)
     - 52.6 ps (SS), 2 of 316 over
     - 47.9 ps (FF), 0 over; 36.9 ps at SS
   * - hold, worst corner
     - -0.48 ps (FF)
     - +3.4 ps (FF); +8.3 ps TT, +11.7 ps SS
   * - setup at SS
     - +10.4 ps
     - +7.1 ps
   * - clock-pin slew at TT
     - 42.7 ps
     - 42.7 ps
   * - `clk` insertion and skew (own check)
     - 396.0 ps, 97.5 ps
     - 395.8 ps, 76.8 ps
   * - SLVT share
     - 5.4%
     - 5.3%
   * - power at the virus (clock network, leakage), worst drop
     - 46.71 mW (17.16, 4.30), 1.86%
     - 46.34 mW (16.79, 4.28), 1.85%

The own checks passed (scan shift through all eight chains and memory BIST
on the final netlist, the four-state reset check, SLVT, utilization, clock
insertion, skew and macro leads of 82.9 to 111.5 ps). The port window holds
by 2.1 ps at FF, which is thin; the ECO's own reading of it matched sign-off
to 0.1 ps in R7 and R7e. R7e is not a clean single invocation; its figures
are repeated by a clean run of its flow only if that run reproduces R7's
routed database, as R5 reproduced R4's.
