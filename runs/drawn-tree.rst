Drawn clock tree, trials D1 to D7 and run R10
=============================================

These trials replace the tree builder's tree of release 1.1 by the tree
that `flow/clock_tree.tcl` draws (`FLOW_CLOCK_TREE=designed`), on run R9's
placement. The placement does not change with the tree, and at a pinned
8 threads the flow repeats exactly (R9 repeated R8 byte for byte), so each
trial started from a copy of R9's build up to `3_place.odb` and ran the
stages from the tree onward. The specification's section on the drawn tree
describes the structure. The trials were judged at the tree stage and
global route on the flow's estimates; D3 was confirmed after detailed
routing and extraction with `make signoff`, and D6 and D7 with the
sign-off's timing, electrical, clock, power and drop checks.

D1: tap balance
---------------

The first tree sized each level to a stage delay and then balanced the taps
by smaller tap buffers and by delay buffers ahead of early taps. Before the
balance the taps' register means spread from 234.5 to 252.3 ps at the slow
corner on placement estimates; after three rounds of balance they lay
between 303 and 390 ps. The balance was dropped, since the spread it was to
remove lies well inside the skew budget.

D2: estimates dropped by the swaps
----------------------------------

Without the balance, the taps still came out as `BUFx2` and `BUFx3`, with
their registers at 326 to 364 ps. A printout of the sizing showed each
candidate's delay 20 to 60 ps shorter than a fresh estimate of the same
tree: a master swap drops the estimate of the net at the cell's input, so
the branch nets had no wire when the taps were sized. The script now
estimates the parasitics again after each level. D2's tree stage still
gave a first reading of the tree's effect on hold: 1,348 hold buffers
against R9's 3,940, at a setup slack of +0.3 ps and a hold slack of +5.0 ps
on placement estimates.

D3: the tree through sign-off
-----------------------------

D3 ran the tree of commit 5b96872 (before a few unused lines were taken
out of the script, which changes no command) with `make signoff
NUM_CORES=8 SIGNOFF_JOBS=14`, from the tree stage on, in a copy of R9's
build. The tree stage took 12 minutes, global route 28 (R9: 49), detailed
route 47 (R9: 85), the ECO stage 12 and the final stage 3.

.. image:: d3-clock.png

The picture shows the tree of D3's final database: the root and trunks
along the macro row in yellow, the tap wires in orange, the branch wires in
blue, leaf buffers in green and clock gates in magenta. The thin yellow
wires from the spine to each macro are the macro root's net.

::

   SIGNOFF FAIL clat (not signed off): 26 passed; failed: slack, electrical, rebuilt, record
   fail hold/func/FF: -0.002173 ns (at least 0), u_table.g_slice[0].u_slice.write_data_queue[0][23]$_DFFE_PP_/QN
        to u_table.g_slice[0].u_slice.u_bank.u_ram/wd_in[23]; 5 of 30352 endpoints miss, by 0.004075 ns in all
   fail slew/func/SS: 6 pins over; worst _099986_/SE 0.3309 ns (at most 0.32), _099987_/SE 0.3308 ns (at most 0.32)
   fail views/clat_FF.lib: 1612 entries differ from build/handoff/clat_FF.lib
   fail power_mw: 34.596, recorded as 46.34 (within 0.927)
   FAIL  macro lead u_table.g_slice[0].u_slice.u_bank.u_ram: 209.5 ps, 61.3 ps ahead of the register mean of clk

`rebuilt` and `record` fail by design in a trial, since the committed views
and runs/signoff.csv are release 1.1's. The three real failures were these.

- Hold at FF missed by up to 2.2 ps at five write-data inputs of banks 0
  and 1. All 71 macro inputs under +5 ps are paths from the slices' write
  queues, and the banks' clocks there arrive after the queue registers at
  FF (146 ps against 118 to 132 ps). The macro root's net runs the length of
  the row, and wire delay does not shrink at the fast corner as cell delay
  does.
- Six scan-enable pins of clock gates reached 331 ps of slew. A gate's
  copies took the gate's own scan-enable net, and a gate with up to 35
  copies across the block loaded its leaf of the scan-enable tree with long
  wires.
- The banks came 61 to 87 ps ahead of the register mean of `clk` at SS,
  against the lead of 110 +/- 30 ps. On the tree stage's estimate they were
  87 to 101 ps ahead; the macro root's net read 20 to 25 ps later on the far
  banks once extracted (root output at 61.0 ps, bank 0's gate input at
  131.3 ps, the `ICGx4` itself 70 to 75 ps).

Every other check passed: setup +11.9 ps at SS, port skew of `clk` 29.8 ps
at SS, 24.8 ps at TT and 24.2 ps at FF, clock-pin slew 38.7 ps at TT,
equivalence with the copied gates, crossings, DRC, LVS, IR drop and the
gate-level simulations.

Correlation
-----------

The tree was sized and judged on placement estimates with the M5 and M6
clock wire values, and repaired after global route on its estimates. For D3
these compare with the extraction as follows (slow corner, with the
constraints' derates).

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - extracted
   * - register arrival of `clk`, mean (tree stage)
     - 274.8 ps (median)
     - 270.8 ps
   * - latest register of `clk` (tree stage)
     - 300.8 ps
     - 311.0 ps
   * - macro clock pins (tree stage)
     - 162.0 to 187.0 ps
     - 163.8 to 209.5 ps
   * - worst setup slack (global route, after repair)
     - +18.7 ps
     - -4.1 ps before the ECO, +11.9 ps after it
   * - worst hold slack at FF (global route, after repair)
     - +14.9 ps
     - -2.2 ps

The registers' arrivals agree within a few picoseconds on the mean, and the
latest register reads 10 ps later once extracted. The macro root's long net
is the outlier: its far end reads 20 to 25 ps later than estimated. The
setup and hold slacks fall by about 17 to 23 ps from global route to
extraction, as in release 1.1's runs, which the margins of the repair after
global route (30 ps setup, 15 ps hold in D3) are there to cover.

D4 to D6: fixes
---------------

D4 (commit b24a4cb) took a copy's scan enable from the nearest leaf of the
scan-enable tree and raised the hold margin of the repair after global
route from 15 to 22 ps for the drawn tree. It was stopped during global
route once D3's own clock check had shown the short bank leads.

D5 (commits 411f476 and e02e1e7) adds buffers between the clock pin and the
register root, which delay every register but no macro, until the macros'
mean lead on the tree stage's estimate reaches 125 ps, so that the
extracted leads land near 110 ps. Its tree stage placed two such buffers
(mean lead 130.0 ps on the estimate), four delay buffers at the root of
`ctl_clk` (4.7 ps behind `clk`), and one delay buffer at the gates of eight
macros that then led by more than 125 ps; its repair added 1,643 hold
buffers, at a setup slack of +0.02 ps and a hold slack of +5.0 ps. At the
22 ps margin the repair after global route found 11,239 endpoints to mend,
against 1,481 in D3 at 15 ps, and D5 was stopped in that repair, since at
D3's rate it would have taken well over an hour.

D6 (commit ac0b0fd) keeps D5's tree stage, which the hold margin does not
touch, and runs global route with a margin of 18 ps, then the detailed
route, the ECO and the final stage. The tree stage's cts digest was written
again by hand after the margin left it, so that the stage was not rerun.
Global route found 5,897 endpoints to mend at 18 ps and took about 55
minutes;
the detailed route ended with no violation. On D6's final database the
sign-off ran its `slack`, `electrical`, `clocks`, `power` and `ir` checks
(`signoff run --only`), and the own clock and cell checks ran; the other
checks and the hand-off were not run.

::

   SIGNOFF PARTIAL clat (not signed off): 5 passed
   PASS  power        4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       24 of 24 items passed
   PASS  skew clk: 79.9 ps from the earliest register (u_table.u_core.compare_set[0]$_DFF_P_) to the latest
   FAIL  macro lead u_table.g_slice[2].u_slice.u_bank.u_ram: 236.4 ps, 67.5 ps ahead of the register mean of clk
   FAIL  macro lead u_table.g_slice[7].u_slice.u_bank.u_ram: 237.3 ps, 66.7 ps ahead of the register mean of clk

The scan-enable slew and the bank-input hold misses of D3 are gone, and so
is the late latest register: the latest `clk` register reads 334.5 ps, the
skew 79.9 ps, and the port registers lie within 21.0 ps of their mean at
every corner. Two of the job's targets are still missed.

- Hold at FF is +0.4 ps, against +5 ps, at the write-data inputs of banks 6
  and 7 (TT +8.5 ps, SS +11.5 ps).
- Banks 2, 5, 6 and 7 lead the registers by 66.7 to 73.3 ps at SS, below
  the 80 ps of the lead's window; banks 0, 1, 3 and 4 and the beat buffers
  lead by 84.2 to 106.2 ps. These are the banks whose gates took one delay
  buffer in the tree stage, because on the estimate they led by more than
  125 ps; extracted, their clocks come 20 to 40 ps later than estimated,
  as in D3. The two banks with the least hold slack at FF are among them.

The trim of the macro leads is therefore to be set against the extracted
lead: a gate takes a delay buffer only if its estimated lead exceeds the
target by the 20 to 40 ps that the macro root's net reads later once
extracted. That is the next trial, before release 1.2's clean run.

D7: the trim against the extracted lead
---------------------------------------

D7 ran commit bcbf02a from the tree stage to detailed route and commit
b8b2e45 for the ECO and final stages, with the drawn tree, in a copy of
R9's build up to `3_place.odb`, at 8 threads; the two commits differ from
each other only in the ECO stage and the specification. With the trim's
tolerance at 45 ps for the drawn tree, no macro gate took a delay buffer:
on the tree stage's estimate the banks arrived at 173.6 to 187.2 ps and
the beat buffers at 162.2 to 163.5 ps, against a target of 195.6 ps. The
tree stage took 10 minutes, global route 50, detailed route about 50 with
no violation left, and the ECO and final stages 6. The repair after global
route reports 3,323 and 27 inserted hold buffers in its two rounds, while
the database holds 5,806 more cells named `hold*` after global route than
after the tree stage; the difference between the two counts was not
traced, and the table below gives the database's. The ECO stage found every endpoint above its
margins (setup +7.1 ps, hold +6.1 ps at FF) and swapped nothing. On the
final database the sign-off ran its `slack`, `electrical`, `clocks`, `power`
and `ir` checks (`signoff run --only`), the own clock and cell checks ran,
and the hand-off was built; the other checks were not run on D7.

.. image:: d7-clock.png

The picture shows D7's tree, drawn from its final database in the colours
of D3's picture above.

.. image:: d7-final.png

::

   SIGNOFF PARTIAL clat (not signed off): 5 passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       24 of 24 items passed
   figures: power_mw=34.873 period_ns=1 setup_slack_ns=0.007134 hold_slack_ns=0.005905
   PASS  macro lead u_table.g_slice[4].u_slice.u_bank.u_ram: 179.5 ps, 116.5 ps ahead of the register mean of clk
   PASS  macro lead u_upstream.u_beat_buffer.u_regfile: 164.1 ps, 131.9 ps ahead of the register mean of clk
   CLOCK CHECK PASSED
   PASS  slvt: 638 of 71993 cells are SLVT (0.9%), at most 25%
   CELL CHECK PASSED

Every target of the job that these checks read is met:

- Hold is +5.9, +9.8 and +12.5 ps at FF, TT and SS in every mode, each
  time on the scan input to chain 1 (`scan_in[1]` to
  `u_downstream.u_reasm.context_top_word[0][4]`), whose input delay counts
  from a port register on another branch.
- The port registers of `clk` lie within 19.0, 16.9 and 17.3 ps of their
  mean at SS, TT and FF in `func` and `bist`.
- Setup is +7.1 ps at SS, from `u_downstream.u_parser.u_descriptors.read_pointer[0]`
  to `u_downstream.u_rebuild.prepared_transport_sum[14]`.
- The virus power is 34.87 mW, with 5.05 mW in the clock network; the drop
  is 1.66% on the worst rail, and the clock-pin slew 38.6 ps at TT.
- `clk` reaches its latest register at 325.3 ps with a skew of 76.2 ps,
  `ctl_clk` at 324.3 ps with 84.3 ps. The banks lead the register mean by
  94.4 to 116.5 ps and the beat buffers by 131.3 and 131.9 ps, inside
  110 +/- 30 ps. The beat buffers lie near the spine, where the macro
  root's net is short, so their estimate is closer to the extraction than
  that of the far banks.

R10: the candidate's clean run
------------------------------

Commit a5a3559 (on a branch, not landed) made the drawn tree the default,
added the power goal of at most 41.7 mW to signoff/clat.toml and took D7's
timing views. R10 is one `make signoff NUM_CORES=8 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record` on a clean clone of it, from 15:47 to about 19:00
(synthesis to the end of placement 22 minutes, tree stage 11, global route
64, detailed route 47, ECO and final 10, the sign-off 30). Its placement is
byte for byte R9's, but it did not repeat D7: the tree stage reorders the
scan chains from `scan_chains.tsv` and wrote the reordered list over that
same file, and D7 had begun from a copy of D6's build, whose list the tree
stage of D6 had already reordered. R10 reordered from the placement's list,
so its chains, netlist and layout differ from D7's, and so do its timing
views (about 1,400 entries of each Liberty view beyond the 1% or 0.5 ps
that `rebuilt` allows, among them the scan and BIST pins' constraints).

::

   SIGNOFF FAIL clat (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   PASS  goals        7 of 7 items passed
   figures: ... power_mw=34.576 period_ns=1 setup_slack_ns=0.01281 hold_slack_ns=0.008531 ...
   CLOCK CHECK PASSED
   CELL CHECK PASSED

Every other check passed, and so did the own clock and cell checks (run on
R10's final database beside its own checks, which were still running when
this record was written):

- Setup +12.8 ps at SS; hold +8.5, +10.3 and +12.3 ps at FF, TT and SS in
  every mode, the worst at FF again on the scan input to chain 1, which the
  ECO stage's capture-side step took from +5.7 to +8.5 ps by one clock gate
  swapped to SLVT, the only swap of the stage.
- Port skew of `clk` 21.1, 16.9 and 17.2 ps at SS, TT and FF; clock-pin
  slew 39.1 ps at TT.
- Virus power 34.58 mW (clock network 5.02, registers 7.54, logic 6.01,
  macros 16.00; leakage 2.37), drop 1.65% on the worst rail.
- `clk` insertion 321.4 ps and skew 80.6 ps, `ctl_clk` 311.5 ps and
  70.2 ps; banks 89.8 to 119.8 ps and beat buffers 129.2 and 130.4 ps
  ahead of the register mean.
- 71,852 cells, 730 SLVT (1.0%), utilization 46.9%; tree cells 1,662
  (1,201 LVT gates, one SLVT gate, 460 LVT buffers); hold buffers (cells
  named `hold*`) 1,660 after the tree stage and 8,398 in all, against
  R9's 8,290.

The tree stage now reads the list that the placement wrote
(`scan_chains_placed.tsv`) and writes its own, so that a stage run again
from the same placement reads the same list. A tree stage of that flow on
a clean placement (the CI dry run's, byte for byte R9's) wrote a chain list
equal to R10's. The next candidate takes R10's views, and its clean run is
to repeat R10.

R11: the release run
--------------------

Commit 3e29424 is the second candidate: a5a3559 with R10's views and R10's
runs/signoff.csv. R11, one `make signoff NUM_CORES=8 SIGNOFF_JOBS=14` on a
clean clone of it without `--record`, repeated R10 exactly (the placement,
the tree stage's database and chain list, the routed and final databases,
the views and the hand-off tables byte for byte; of the sign-off's 112
figures only the bench's wall time differed) and gave SIGNOFF PASS with 30
checks passed and every own check passing, and `--release` on its build
gave SIGNOFF PASS. The R10 column below therefore holds R11's figures too,
and [R11's record](closure-r11.rst) gives the run, its worst paths and a
before-and-after table against R9. The repair logs of R10 and R11 give the
same hold-buffer counts as their databases (1,660 at the tree stage, 6,715
and 23 in the two rounds after global route), unlike D7's above.

Before and after
----------------

R9 is release 1.1 with the tree builder's SLVT tree. Figures of D3 are its
`make signoff` on the final database, those of D6 its sign-off checks and
own checks named above; power is the sign-off's virus power at SS, by the
sign-off's groups. D6's tree differs from D3's by the register delay, the
scan enables of the gate copies and the delay buffers at eight macro gates,
and it was not counted again. D7's and R10's figures are those of their checks named
above; its tree cells and hold buffers were counted on its databases after
the tree stage, after global route and at the end (cells whose output
drives a clock net, and cells named `hold*`).

.. list-table::
   :header-rows: 1

   * - figure
     - R9
     - D3
     - D6
     - D7
     - R10
   * - virus power (mW, estimate)
     - 46.34
     - 34.60
     - 34.81
     - 34.87
     - 34.58
   * - clock network
     - 16.79
     - 5.03
     - 5.05
     - 5.05
     - 5.02
   * - registers
     - 7.45
     - 7.59
     - 7.58
     - 7.58
     - 7.54
   * - logic
     - 6.10
     - 5.96
     - 6.17
     - 6.22
     - 6.01
   * - macros
     - 16.00
     - 16.02
     - 16.00
     - 16.02
     - 16.00
   * - leakage, all groups
     - 4.28
     - 2.36
     - 2.38
     - 2.37
     - 2.37
   * - tree cells (LVT / SLVT)
     - 3,744 (880 / 2,864)
     - 1,658 (1,658 / 0)
     - not counted
     - 1,662 (1,662 / 0)
     - 1,662 (1,661 / 1)
   * - clock gates (copies)
     - 343
     - 1,202 (863)
     - 1,202 (863)
     - 1,202 (863)
     - 1,202 (863)
   * - tree buffers, dummy loads and delay buffers
     - 2,618 and 783 dummy loads
     - 456
     - not counted
     - 460
     - 460
   * - leaf nets of `clk`, registers each (mean / max)
     - 1,719, 8.0 / 25
     - 1,455, 9.5 / 20
     - 1,455, 9.5 / 20
     - 1,455, 9.5 / 20
     - not counted
   * - hold buffers: tree stage, global route, total
     - 3,940, 4,350, 8,290
     - 1,558, 1,681, 3,239
     - 1,643, 6,199, 7,842
     - 1,645, 5,806, 7,451
     - 1,660, 6,738, 8,398
   * - cells placed
     - 73,952
     - 67,780
     - 72,399
     - 71,993
     - 71,852
   * - SLVT share
     - 5.3%
     - 1.4%
     - 1.0%
     - 0.9%
     - 1.0%
   * - setup, SS
     - +7.1 ps
     - +11.9 ps
     - +16.2 ps
     - +7.1 ps
     - +12.8 ps
   * - hold, FF / TT / SS
     - +3.4 / +8.3 / +11.7 ps
     - -2.2 / +2.1 / +0.1 ps
     - +0.4 / +8.5 / +11.5 ps
     - +5.9 / +9.8 / +12.5 ps
     - +8.5 / +10.3 / +12.3 ps
   * - port skew of `clk`, FF / TT / SS
     - 47.9 / 42.3 / 36.9 ps
     - 24.2 / 24.8 / 29.8 ps
     - 16.4 / 16.8 / 21.0 ps
     - 17.3 / 16.9 / 19.0 ps
     - 17.2 / 16.9 / 21.1 ps
   * - insertion and skew of `clk`, SS
     - 395.8 ps, 76.8 ps
     - 311.0 ps, 94.0 ps
     - 334.5 ps, 79.9 ps
     - 325.3 ps, 76.2 ps
     - 321.4 ps, 80.6 ps
   * - insertion and skew of `ctl_clk`, SS
     - 313.8 ps, 32.4 ps
     - 291.3 ps, 91.5 ps
     - 326.2 ps, 86.3 ps
     - 324.3 ps, 84.3 ps
     - 311.5 ps, 70.2 ps
   * - macro lead, SS
     - 91.2 to 115.5 ps
     - 61.3 to 107.0 ps
     - 66.7 to 106.2 ps
     - 94.4 to 131.9 ps
     - 89.8 to 130.4 ps
   * - clock-pin slew, TT
     - 42.7 ps
     - 38.7 ps
     - 38.9 ps
     - 38.6 ps
     - 39.1 ps
   * - IR drop, worst rail at the virus power
     - 1.85%
     - 1.65%
     - 1.65%
     - 1.66%
     - 1.65%

The hold buffers of R9 fell mostly on scan inputs between leaves of the two
trees (2,454), on paths inside `clk` (2,627), on the copies of the
configuration from `ctl_clk` (1,893) and on inputs with zero minimum delay
(1,116). In D3 the paths inside `clk` took 297 and the scan inputs 1,028,
since neighbouring registers now share their tree down to the branch; the
crossings from `ctl_clk` took 949 and the inputs 772, since their cause, the
clocks' separate pins and the inputs' zero minimum delay, is unchanged; and
132 went to bank inputs, which R9's later banks did not need.
