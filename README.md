# Citadel-CLAT

Citadel-CLAT is the customer-side translator (CLAT) of 464XLAT in a
residential gateway's packet engine. IPv4 packets from the LAN switch are
rewritten by NAT44 against an 8-way hashed table of 1,024 mappings and
translated to IPv6 for the WAN PON framer. IPv6 packets from the WAN are
reassembled where fragmented, translated back to IPv4 and restored to their
private address. It is one flat block, `clat`, in ASAP7 with a 1.0 GHz core
clock, a 500 MHz AXI4-Lite control clock and ten SRAM macros, implemented with
OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and
clock-tree scripts.

![R15, routed: flops by unit around the macro row](runs/r15-final.png)

![R15's clock tree: root and trunk along the macro row in yellow, tap wires in orange, branch wires in blue, leaf buffers in green and clock gates in magenta](runs/r15-clock.png)

Main at commit b81c349 is signed off: its run R15, one `make signoff` on a
clean clone with an empty build folder, gave `SIGNOFF PASS` at `clat` with
29 checks passed and every own check passing (scan shift through all eight
chains and memory BIST on the final netlist, the four-state reset check,
SLVT share, utilization, clock insertion, skew and macro lead), and
`signoff run signoff/clat.toml --release` on its build gave `SIGNOFF PASS`
with 30 checks passed; the commit after b81c349 that records R15 changes
only documents and runs/. Main holds release 1.2 (commit 3e29424, signed off
by its release run R11) with four repairs of the RTL and the sign-off
configuration and two mends of the flow that their new layout called for
(below). Release 1.2 draws the clock tree by script along the macro row in
place of the tree builder's tree, which lowered the virus power from 46.34
to 34.58 mW. The outline is 355.320 x 88.830 um. The SRAM views are
abstract and typical only, so every figure that passes through a macro
(timing, power, drop) is an estimate.

## Targets and measured results

| target | required | measured | commit, run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, frozen, antenna, levels, faults and record not applicable; `--release` on the same build: SIGNOFF PASS, 30 checks passed | b81c349, run R15 |
| upstream throughput (`up_beats_per_cycle`) | 1.0 | 1.0000 (virus workload) | b81c349, run R15 |
| downstream throughput (`down_beats_per_cycle`) | 1.0 | 1.0000 (virus workload) | b81c349, run R15 |
| upstream latency (`up_latency_cycles`) | at most 12 | 9 | b81c349, run R15 |
| downstream latency (`down_latency_cycles`) | at most 12 | 12 | b81c349, run R15 |
| testbench runs, RTL and both netlists | all pass | 16 of 16 bench items (12 runs); 24 of 24 gate-level items | b81c349, run R15 |
| line and branch coverage | 90% | 99.2% lines, 98.7% branches | b81c349, run R15 |
| mutants, all modules | 26 of 30 | 28 of 30, passed | b81c349, run R15 |
| mutants, control logic | 14 of 20 | 19 of 20, passed | b81c349, run R15 |
| RTL against the netlist | every register matched | passed; 9 constant registers listed as folded | b81c349, run R15 |
| instances | about 50,000 | 71,852 cells placed (taps and fill not counted), 10 macros | b81c349, run R15 |
| utilization | 53% at placement | 53.7% at placement; 46.9% of the core less macros after routing | b81c349, run R15, `scripts/check_floorplan.py`, `scripts/check_cells.py` |
| outline | 4:1, 31,563.0 to 31,563.2 um2 | 355.320 x 88.830 um die, 31,563.1 um2 | b81c349, run R15 |
| setup, every mode, SS | 0 ps | +7.1 ps (func and bist) | b81c349, run R15 |
| hold, every mode, FF, TT and SS | 0 ps; release 1.2: +5 ps | +2.6 ps at FF (below release 1.2's +5 ps), +13.6 ps at TT, +10.4 ps at SS | b81c349, run R15 |
| port skew of `clk` | within 5% of the period or 30 ps of the mean; release 1.2: at most 45 ps | 29.1 ps at FF, 29.0 ps at TT, 29.7 ps at SS in func and bist (limit 50 ps), passed | b81c349, run R15 |
| port skew of `ctl_clk` | within 5% of the period or 30 ps of the mean | 51.8 ps at FF, 57.3 ps at TT, 65.3 ps at SS (limit 100 ps), passed | b81c349, run R15 |
| clock-pin slew at TT | at most 60 ps | 39.3 ps, no pin over | b81c349, run R15 |
| signal slew | at most 320 ps | no pin over at any corner, worst 316.5 ps at SS | b81c349, run R15 |
| clock insertion delay, SS | at most 400 ps | 346.4 ps `clk`, 330.6 ps `ctl_clk` | b81c349, run R15, `scripts/check_clock.tcl` |
| clock skew over all registers, SS | at most 100 ps | 78.9 ps `clk`, 92.3 ps `ctl_clk` | b81c349, run R15, `scripts/check_clock.tcl` |
| macro clock lead | 110 +/- 30 ps | 90.6 to 134.3 ps | b81c349, run R15, `scripts/check_clock.tcl` |
| SLVT share | at most 25% | 2.5% (1,804 of 71,852 cells) | b81c349, run R15, `scripts/check_cells.py` |
| virus power, estimate | release 1.2: at most 41.7 mW | 34.83 mW, of which the clock network 4.96 mW (release 1.1: 46.34 and 16.79 mW) | b81c349, run R15 |
| static IR drop, VDD, at the virus power (34.8 mW, estimate) | at most 2.4% | 9.43 mV, 1.50% | b81c349, run R15, `make handoff` |
| static IR drop, VSS, at the virus power | at most 2.4% | 10.48 mV, 1.66% | b81c349, run R15, `make handoff` |
| static IR drop, VDD, at 1.25 times the virus power (43.5 mW) | at most 3% | 11.78 mV, 1.87% | b81c349, run R15, `make handoff` |
| static IR drop, VSS, at 1.25 times the virus power | at most 3% | 13.10 mV, 2.08% | b81c349, run R15, `make handoff` |
| DRC, routing, LVS | clean | 0 router faults, DRC passed (0 beyond the stock markers), LVS passed (metal traced, no device deck) | b81c349, run R15 |
| scan shift through all chains, final netlist | pass | 7 chains of 1,965 or 1,966 flops and one of 443 flops, all pass | b81c349, run R15, `tests/gatelevel/run.sh` |
| memory BIST, final netlist | pass | pass after 2,570 cycles | b81c349, run R15, `tests/gatelevel/run.sh` |
| no control output unknown after reset | pass | pass (RTL) | b81c349, run R15, `tests/xcheck/run.sh` |

Runs are recorded in [runs/](runs/README.rst). Figures from the unit-level
timing scripts of the development are not in this table.

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
the Murphi models, the RTL with its repairs after release 1.2, the
reference model and the self-checking testbench with a faulty-macro run,
the unit testbenches of the table and the
reassembly, the power virus, the constraints for the three modes, and the
flow to GDS with the designed floorplan, scan, scan-enable tree, the clock
tree drawn by script along the macro row with its macro lead, the M8 and
M9 grid, calibrated parasitic estimates and margins, and the ECO stage on
the routed database. Sign-off passed in run R8 from a clean checkout, in
run R9, the release run of release 1.1, in run R11, the release run of
release 1.2, and in run R15, the clean run of main with the repairs after
release 1.2, where `--release` passed too. The specification's test
section lists the three mutants that
survive, with the reason that no test at the ports can see them. `make
handoff` writes every hand-off view.

Open: nothing in the sign-off or the own checks; every check passed in
run R15. Hold at FF (+2.6 ps) misses release 1.2's target of +5 ps.

Thin: the hold buffers rose to 8,834 (8,398 in release 1.2). The beat
buffers lead the registers by 132.1 and 134.3 ps, inside 110 +/- 30 ps but
near its top, and the ECO stage's macro step could not take the macro root
to SLVT for that reason. Hold at FF (+2.6 ps, at bank 0's write data)
rests on one ECO swap of bank 0's clock gate to SLVT, which took it from
-3.8 ps. Setup passes by 7.1 ps and the worst signal slew lies 3.5 ps
under its limit. `ctl_clk` spreads over 92.3 ps of its 100 ps skew
target. The instance count stands above the plan's estimate. Legal traffic
of back-to-back 2 KiB datagrams, or of more than four direct packets behind
each reassembled datagram, holds `wan_in` below one beat per cycle (0.58 at
worst), and the bench reports throughput as a figure only. The sign-off's
DRC reads a sample of the die's windows, its LVS traces metal only (the kit
has no device deck), and its RTL comparison leaves 134 of 45,190 compare
points to random simulation. [The record of runs R14 and
R15](runs/closure-r15.rst) lists what they left out, and the list under
Releases below gives the rest.

## Repairs after release 1.2

Main after release 1.2 holds four repairs, each with a test that fails on
release 1.2's code (a5d7aef) and passes now:

- A table read during the table clear no longer takes a cycle from a bank
  slice's clear, and `clear_busy` stays high until every slice has written
  its last word, so no lookup after the clear sees a mapping from before it
  (the table run, cases `clear_reads` and `bist_clear`, after a restart at
  its end).
- With the block pool full, a fragment over received words and words that
  find no block is an overlap that discards its datagram, not a duplicate
  (the reassembly's unit testbench with 16 contexts).
- A WAN packet whose payload length exceeds 65,515 is dropped as
  malformed, since its IPv4 total length would not fit in 16 bits (the
  table run, case `payload_limit`).
- Five register bits of the lookup core's reverse and table read paths that
  the sign-off configuration listed as constant are compared: synthesis
  merges each with the hit flag loaded beside it, and the `rtl` check
  matches them.

The new layout found two faults of the flow, both mended: the ECO stage
now also meets a hold miss at a macro input by the macro's clock gate, and
the tree stage's scan reorder no longer moves a functional load that
shares a buffer with the path to `scan_out` ([the record of runs R12 and
R13](runs/closure-r13.rst) gives the causes and the fixes). The figures in
the table above come from run R15, one `make signoff` of commit b81c349 on
a clean clone with an empty build folder; [the record of runs R14 and
R15](runs/closure-r15.rst) gives the runs, the worst paths and the figures
before and after. No ECO script or metal patch exists outside the flow's
own stages, so none is kept.

## Release 1.2: the drawn clock tree

Release 1.2 replaces the tree builder's clock tree by one drawn by script
along the macro row (`flow/clock_tree.tcl`, the specification's section on
the drawn tree): a root at the spine, trunks in the channels of slices 1 and
6, a tap in every gap of the macro row, a branch for each band of a tap's
region, and a leaf buffer or a copy of the clock gate for each cluster of
at most 20 registers, all LVT (in R11 the ECO stage swapped one clock gate
to SLVT for hold). It is the flow's default from commit
3e29424 on; `FLOW_CLOCK_TREE=builder` builds release 1.1's tree instead.
[Its trials](runs/drawn-tree.rst) ran on run R9's placement, which the
tree does not change. Trial D3 (commit 5b96872) went through the whole
sign-off, and trials D6 (commit ac0b0fd) and D7 (commits bcbf02a and b8b2e45) through the
sign-off's timing, electrical, clock, power and drop checks and the own
clock and cell checks, with these results against release 1.1 (run R9):

| figure | release 1.1 (R9) | drawn tree (D3) | drawn tree (D6) | drawn tree (D7) | candidate run R10 and release run R11 | release 1.2 target |
|---|---|---|---|---|---|---|
| virus power (estimate) | 46.34 mW | 34.60 mW | 34.81 mW | 34.87 mW | 34.58 mW | at most 41.7 mW |
| clock network power | 16.79 mW | 5.03 mW | 5.05 mW | 5.05 mW | 5.02 mW | reported |
| tree cells (SLVT) | 3,744 (2,864) | 1,658 (0) | not counted (0 SLVT) | 1,662 (0) | 1,662 (1) | LVT |
| hold buffers (cells named `hold*`) | 8,290 | 3,239 | 7,842 | 7,451 | 8,398 | reported |
| port skew of `clk`, worst corner | 47.9 ps (FF) | 29.8 ps (SS) | 21.0 ps (SS) | 19.0 ps (SS) | 21.1 ps (SS) | at most 45 ps |
| hold, FF / TT / SS | +3.4 / +8.3 / +11.7 ps | -2.2 / +2.1 / +0.1 ps | +0.4 / +8.5 / +11.5 ps | +5.9 / +9.8 / +12.5 ps | +8.5 / +10.3 / +12.3 ps | at least +5 ps |
| setup, SS | +7.1 ps | +11.9 ps | +16.2 ps | +7.1 ps | +12.8 ps | at least 0 ps |
| `clk` insertion and skew, SS | 395.8 ps, 76.8 ps | 311.0 ps, 94.0 ps | 334.5 ps, 79.9 ps | 325.3 ps, 76.2 ps | 321.4 ps, 80.6 ps | 400 ps, 100 ps |
| macro lead, SS | 91.2 to 115.5 ps | 61.3 to 107.0 ps | 66.7 to 106.2 ps | 94.4 to 131.9 ps | 89.8 to 130.4 ps | 110 +/- 30 ps |
| scan-enable slew | within 320 ps | 331 ps at six gate pins | within 320 ps | within 320 ps | within 320 ps | at most 320 ps |

D3 missed hold at five bank inputs, the bank leads and the slew of six
scan-enable pins. Trial D6 added a copy's scan enable from the nearest
scan-enable leaf, buffers that delay the registers but not the macros, and
an 18 ps hold margin after global route, and still missed hold at FF
(+0.4 ps) and four bank leads (66.7 to 73.3 ps), on banks whose gates the
tree stage had delayed on an estimate that reads their clocks 20 to 40 ps
early. D7 trims a macro only where the estimate reads it more than 45 ps
early, which left every gate undelayed, and its ECO stage works to a hold
margin of 6 ps with swaps of capture-side tree cells to SLVT where a hold
miss has no SLVT data cell (on D7 it found nothing to swap). D7 met every
target that these checks read. Its views went into a candidate commit
that made the drawn tree the default, and that commit's clean run R10 gave
SIGNOFF FAIL on `rebuilt` alone, with every other check and the own clock
and cell checks passing (setup +12.8 ps, hold +8.5/+10.3/+12.3 ps at
FF/TT/SS, port skew 21.1 ps, 34.58 mW with 5.02 mW in the clock network,
drop 1.65%): D7 had begun from a build whose tree stage had rewritten the
scan chain list that the stage reads, so R10 ordered its chains otherwise
and its views differ from D7's. The tree stage now keeps the placement's
list apart. The second candidate, commit 3e29424, took R10's views and
renewed runs/signoff.csv from R10, and its clean run R11 repeated R10 and
gave SIGNOFF PASS ([its record](runs/closure-r11.rst)).

## Documents

- [doc/specification.rst](doc/specification.rst): units, pipelines, floorplan,
  clocking, supply and the derived margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the behaviour
  at them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/lookup.rst](doc/lookup.rst), [doc/upstream.rst](doc/upstream.rst),
  [doc/downstream.rst](doc/downstream.rst), [doc/control.rst](doc/control.rst):
  the units
- [doc/models.rst](doc/models.rst): the protocol models

## Tools

The project needs the `signoff` command installed on the machine, which is its
sign-off; only `SIGNOFF PASS` from it is signed off. It also uses
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, KLayout and Python 3. `make model` also
needs the Debian package `rumur`.

## Test command

    make ci

`.ci/run` calls it. It runs the reference model's unit tests, checks that the
committed cases equal freshly generated ones, runs the table's unit testbench
of the protocol models' counterexamples, the reassembly's unit testbench with
16 contexts and the four-state Icarus check that no control output is unknown
after reset, runs
`signoff run signoff/clat.toml --only lock,design,bench,coverage,mutants`,
takes the flow through detailed placement, runs `signoff run --early` on the
placed database, and holds the placed database and the flow settings to the
floorplan and scan targets with `scripts/check_floorplan.py`.

Other targets: `make model` (the Murphi models, outside CI), the flow's
stages `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco` and
`final` (GDS), each rebuilt only when the content of its inputs changed,
and `make signoff`. The ECO stage after routing swaps threshold-voltage
flavours on the routed database (no cell moves, no wire changes) on its own
extraction; `FLOW_ECO=0` leaves it out. The final stage leaves out the
flow's stock drop analysis, which feeds the grid from its own points under
the flow's default activity (105 mW and 7.9% in run R8's log), since neither
is the block's. The block's drop is that of the sign-off's `ir` check, from
the bump sources under the power virus, and `make handoff` gives it for each
rail at 1.0 and 1.25 times the virus power.
`make signoff` takes a clean checkout to GDS, writes the views that the
`rebuilt` check compares, runs `signoff run signoff/clat.toml` with every
check in every mode, then the project's own checks with `scripts/signoff.sh`
(the gate-level scan shift through all eight chains and the memory BIST on
the final netlist in Icarus, the four-state reset check, the SLVT share and
utilization, and the clock insertion delay, skew and macro lead), and last
every hand-off view. `SIGNOFF_JOBS` sets the sign-off's job count and
`SIGNOFF_ARGS` passes options such as `--record`. It takes about three
hours on 8 threads (3 h 19 min in run R8, alone on the machine,
3 h 45 min in run R9 beside other runs, 3 h 17 min in run R11 with the
drawn tree, and 2 h 58 min in run R15 with other runs beside it).

`make handoff` writes into build/handoff/ the GDS, the netlist with and
without physical cells, the abstract LEF, Liberty models at SS, TT and FF in
`func`, SPEF at each corner, a resolved SDC for each mode, the clock
insertion delay, the virus activity with its power by group, and the static
drop of each rail with its map and its value at 1.25 times the virus power.
The LEF and the Liberty models are committed in views/. `make activity`
prints the workload's bank and beat-buffer access rates, and
`make gatelevel-selftest` shows the scan and BIST simulation failing on a
broken chain, a short chain list and a RAM with a stuck bit.

## Releases

A release is named by its commit. The tags `v1.0`, `v1.1` and `v1.2` mark
the same commits where a clone carries tags, but nothing here depends on
them.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | fc62799 | R3 | not signed off: SIGNOFF FAIL |
| 1.1 | dcad11d | R9 | signed off: SIGNOFF PASS, and `--release` SIGNOFF PASS |
| 1.2 | 3e29424 | R11 | signed off: SIGNOFF PASS, and `--release` SIGNOFF PASS |

Release 1.0 holds the frozen RTL, its testbench and the flow that built
run R3, with the hand-off views of that run. `make signoff` gave SIGNOFF
FAIL, and `signoff run --release` on commit 363705d gave SIGNOFF FAIL with
26 checks passing. The open rows were setup (-18.3 ps on 10 endpoints),
hold (-11.7 ps at FF), clock-pin slew (92.8 ps at 81 pins), signal slew
(121 pins at SS) and the clock insertion delay (425.3 ps).

Release 1.1 is the first signed-off release. It holds the frozen RTL, the
testbench with its generated cases, the constraints of the three modes,
the flow with its floorplan, power-grid, scan, clock-tree and ECO scripts,
and the LEF and Liberty views in views/, and `make handoff` writes every
other hand-off view from its build. Against release 1.0 it keeps the RTL
and changes the flow, the bench's cases and the flow-only hold margin
between the two clocks in the constraints (the sign-off's modes read the
same constraints as before). Its release run R9, `make signoff` on a clean
clone of dcad11d, gave SIGNOFF PASS with 30 checks passed and every own
check passing, and `signoff run signoff/clat.toml --release` on that build
gave SIGNOFF PASS with 30 checks passed and no line failing. [Its
record](runs/closure-r9.rst) gives its figures and compares them with
run R8's. The commit after dcad11d that records R9 changes only documents
and runs/.

What the sign-off of release 1.1 leaves out, and what stands thin:

- DRC reads a sample of the die's windows, not every window.
- LVS traces the metal only, because the kit has no device deck.
- The SRAM views are abstract and typical only, so timing, power and drop
  through the macros are estimates.
- The RTL comparison leaves 138 of 45,190 compare points to random
  simulation.
- The port skew passes by 2.1 ps at FF (47.9 ps against 50 ps) and hold at
  FF by 3.4 ps, both held by the ECO's threshold swaps of the tree. A flat
  chip-level analysis may read hold inside the block a few picoseconds
  worse than the block alone.

Release 1.2 keeps release 1.1's RTL, testbench, constraints, floorplan and
power grid, and replaces the clock tree: the flow draws it by script along
the macro row (`flow/clock_tree.tcl`), all LVT, in place of the tree
builder's tree with its SLVT buffers and leaf repairs, and the ECO stage
gains a capture-side hold step for it. Against release 1.1 (run R9) the
virus power fell from 46.34 to 34.58 mW and the clock network's share from
16.79 to 5.02 mW, the tree cells from 3,744 (2,864 SLVT) to 1,662 (one
SLVT), the port skew of `clk` at its worst corner from 47.9 to 21.1 ps,
and hold at FF rose from +3.4 to +8.5 ps. Its release run R11, `make
signoff` on a clean clone of 3e29424, gave SIGNOFF PASS with every own
check passing and repeated run R10, from which 3e29424 took its views and
runs/signoff.csv, and `signoff run signoff/clat.toml --release` on that
build gave SIGNOFF PASS with 30 checks passed and no line failing.
[Its record](runs/closure-r11.rst) gives its figures, the run and its worst paths, and
[the trials' record](runs/drawn-tree.rst) the tree's trials and a
before-and-after table. The commit after 3e29424 that records R11 changes
only documents and runs/.

What the sign-off of release 1.2 leaves out, and what stands thin:

- DRC reads a sample of the die's windows (65 of 324), LVS traces the metal
  only, the SRAM views are abstract and typical only, and the RTL
  comparison leaves 133 of 45,190 compare points to random simulation, as
  in release 1.1.
- The hold buffers were not reduced: 8,398 against release 1.1's 8,290.
  The drawn tree cut those of the tree stage from 3,940 to 1,660, but the
  global-route stage added 6,738 against 4,350. In R10 and R11 the repair
  logs and the database agree (1,660 at the tree stage, 6,715 and 23 in
  the two rounds after global route); in trial D7 the log gave 3,350 after
  global route and the database 5,806 more, and that difference was not
  traced.
- The beat buffers lead the registers by 129.2 and 130.4 ps, inside
  110 +/- 30 ps but near its top.
- The tree is sized on placement estimates that read the far banks' clocks
  20 to 40 ps earlier than extraction; the margins and the macro trim's
  tolerance of 45 ps allow for it, but the estimate is not corrected.
- Hold at FF passes the release's +5 ps target by 3.5 ps (+8.5 ps on the
  scan input of chain 1), one ECO swap of a clock gate to SLVT included. A
  flat chip-level analysis may read hold inside the block a few
  picoseconds worse than the block alone.
- The tree builder's flow of release 1.1 (`FLOW_CLOCK_TREE=builder`) was
  not run again after the changes of release 1.2; by reading, they leave it
  as it was (its macro trim stays at 15 ps, the ECO's capture-side step runs
  only with the drawn tree, and a clean run reads the same chain list).

Main after release 1.2 is not a release. It holds the repairs above. Its
clean run R15 of commit b81c349 gave SIGNOFF PASS with every own check
passing, and `--release` on that build gave SIGNOFF PASS.
