# Citadel-CLAT

Citadel-CLAT is the customer-side translator (CLAT) of 464XLAT in a
residential gateway's packet engine. IPv4 packets from the LAN switch are
rewritten by NAT44 against an 8-way hashed table of 1,024 mappings and
translated to IPv6 for the WAN PON framer. IPv6 packets from the WAN are
reassembled where fragmented, translated back to IPv4 and restored to their
private address. It is one flat block, `clat`, in ASAP7 with a 1.0 GHz core
clock, a 500 MHz AXI4-Lite control clock and ten SRAM macros, implemented with
OpenROAD-flow-scripts and the project's own floorplan, power-grid and scan
scripts.

![R5, routed: scan flops by unit around the macro row](runs/r5-final.png)

The block is not signed off. The RTL is frozen, with an outline of
355.320 x 88.830 um. In run R5, one `make signoff` on a clean clone of
commit 5f1fa29, the sign-off gave SIGNOFF OPEN at the level `clat` with 28
checks passing, among them the lock, the rebuilt views, setup and hold in
every mode and corner, signal slew, static IR (1.31% VDD, 1.74% VSS at the
39.7 mW virus), DRC, LVS, the RTL-to-netlist check and mutants. The
clock-pin slew is the one open class (97.3 ps at 84 clock pins against
60 ps). The own clock check fails the 400 ps insertion target (433.1 ps).
Each open item stands in
signoff/pending with its figure and cause. The SRAM views are abstract and
typical only, so every figure that passes through a macro (timing, power,
drop) is an estimate.

## Targets and measured results

| target | required | measured | commit, run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; clocks open | 5f1fa29, run R5, `make signoff` |
| upstream throughput (`up_beats_per_cycle`) | 1.0 | 1.0000 (virus workload) | 5f1fa29, run R5 |
| downstream throughput (`down_beats_per_cycle`) | 1.0 | 1.0000 (virus workload) | 5f1fa29, run R5 |
| upstream latency (`up_latency_cycles`) | at most 12 | 9 | 5f1fa29, run R5 |
| downstream latency (`down_latency_cycles`) | at most 12 | 12 | 5f1fa29, run R5 |
| testbench runs, RTL and both netlists | all pass | 16 of 16 bench items; 24 of 24 gate-level items | 5f1fa29, run R5 |
| line and branch coverage | 90% | 99.2% lines, 98.8% branches | 5f1fa29, run R5 |
| mutants, all modules | 26 of 30 | 28 of 30, passed | 5f1fa29, run R5 |
| mutants, control logic | 14 of 20 | 17 of 20, passed | 5f1fa29, run R5 |
| RTL against the netlist | every register matched | passed; 14 constant registers listed as folded | 5f1fa29, run R5 |
| instances | about 50,000 | 72,320 cells placed (taps and fill not counted), 10 macros | 5f1fa29, run R5 |
| utilization | 53% at placement | 53.1% at floorplan; 49.5% of the core less macros after routing | 5f1fa29, run R5, `scripts/check_cells.py` |
| outline | 4:1, 31,563.0 to 31,563.2 um2 | 355.320 x 88.830 um die, 31,563.1 um2 | 5f1fa29, run R5 |
| setup, every mode, SS | 0 ps | +9.4 ps (func, from `cfg_reasm_limit[0]` to the reassembly pool) | 5f1fa29, run R5 |
| hold, every mode, FF, TT and SS | 0 ps | +0.007 ps at FF (a `ctl_clk` to `clk` copy), +15.6 ps at TT, +26.2 ps at SS | 5f1fa29, run R5 |
| port skew | within 5% of the period or 30 ps of the mean | 46.3 ps at SS (limit 50 ps), passed | 5f1fa29, run R5 |
| clock-pin slew at TT | at most 60 ps | 97.3 ps at 84 pins (open) | 5f1fa29, run R5 |
| signal slew | at most 320 ps | no pin over, every corner | 5f1fa29, run R5 |
| clock insertion delay, SS | at most 400 ps | 433.1 ps `clk` (open), 364.7 ps `ctl_clk` | 5f1fa29, run R5, `scripts/check_clock.tcl` |
| clock skew over all registers, SS | at most 100 ps | 98.2 ps `clk`, 33.6 ps `ctl_clk` | 5f1fa29, run R5, `scripts/check_clock.tcl` |
| macro clock lead | 110 +/- 30 ps | 103.1 to 123.7 ps | 5f1fa29, run R5, `scripts/check_clock.tcl` |
| SLVT share | at most 25% | 1.9% | 5f1fa29, run R5, `scripts/check_cells.py` |
| static IR drop at the virus power (3% at 1.25 times) | 2.4% per rail | VDD 1.31%, VSS 1.74% (39.7 mW, estimate) | 5f1fa29, run R5 |
| DRC, routing, LVS | clean | 0 router faults, DRC passed (0 beyond the stock markers), LVS passed (metal traced, no device deck) | 5f1fa29, run R5 |
| scan shift through all chains, final netlist | pass | 8 chains of 1,965 or 1,966 flops and 443 flops pass | 5f1fa29, run R5, `tests/gatelevel/run.sh` |
| memory BIST, final netlist | pass | pass after 2,570 cycles | 5f1fa29, run R5, `tests/gatelevel/run.sh` |
| no control output unknown after reset | pass | pass (RTL) | 5f1fa29, run R5, `tests/xcheck/run.sh` |

Runs are recorded in [runs/](runs/README.rst). Figures from the unit-level
timing scripts of the development are not in this table.

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
the Murphi models, the RTL (frozen), the reference model and the
self-checking testbench with a faulty-macro run, the power virus, the
constraints for the three modes, and the flow to GDS with the designed
floorplan, scan, scan-enable tree, clock tree settings and macro lead, the
M8 and M9 grid, calibrated parasitic estimates and margins, and the ECO
stage on the routed database. Setup, hold, signal slew, static IR drop,
DRC, LVS, routing, power, the RTL-to-netlist check, mutants, coverage,
crossings and constraints pass in sign-off. `make handoff` writes every hand-off view.

Open (signoff/pending): clock-pin slew on long clock leaf nets, which the
global router routes on M2 and M3 (97.3 ps at 84 pins in R5; clustering, a
first leaf split, SLVT leaf buffers and a post-route leaf ECO were tried;
a split with smaller copies, trial T5, reached 78.5 ps at 20 pins in its
sign-off but broke the port skew limit; a split behind each leaf's own
buffer, trial T12, left 1 pin over (106.4 ps) but the register tree's trunk
came out longer and the port skew reached 61.0 ps against 50 ps; moving
outlying registers to nearer leaves before that split, trial T15, cleared
the class in its sign-off (44.1 ps, no pin over) but missed port skew
(56.3 ps) and hold at FF (-12.2 ps); none is in the flow, and all are
recorded with the runs); the clock
insertion delay of 433.1 ps
against the own 400 ps target. The plan's
scripted trunk along the macro row is not built, and the instance count
stands above the plan's estimate. Hold at FF passes by 0.007 ps in R5, on a
`ctl_clk` to `clk` copy, with no margin left. Legal traffic of back-to-back
2 KiB datagrams, or of more than four direct packets behind each reassembled
datagram, holds `wan_in` below one beat per cycle (0.58 at worst), and the
bench reports throughput as a figure only.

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
of the protocol models' counterexamples and the four-state Icarus check that
no control output is unknown after reset, runs
`signoff run signoff/clat.toml --only lock,design,bench,coverage,mutants`,
takes the flow through detailed placement, runs `signoff run --early` on the
placed database, and holds the placed database and the flow settings to the
floorplan and scan targets with `scripts/check_floorplan.py`.

Other targets: `make model` (the Murphi models, outside CI), the flow's
stages `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco` and
`final` (GDS), each rebuilt only when the content of its inputs changed,
and `make signoff`. The ECO stage after routing swaps threshold-voltage
flavours on the routed database (no cell moves, no wire changes) on its own
extraction; `FLOW_ECO=0` leaves it out.
`make signoff` takes a clean checkout to GDS, writes the views that the
`rebuilt` check compares, runs `signoff run signoff/clat.toml` with every
check in every mode, then the project's own checks with `scripts/signoff.sh`
(the gate-level scan shift through all eight chains and the memory BIST on
the final netlist in Icarus, the four-state reset check, the SLVT share and
utilization, and the clock insertion delay, skew and macro lead), and last
every hand-off view. `SIGNOFF_JOBS` sets the sign-off's job count and
`SIGNOFF_ARGS` passes options such as `--record`. It takes about three
hours on 8 threads (run R5, with other runs on the machine).

`make handoff` writes into build/handoff/ the GDS, the netlist with and
without physical cells, the abstract LEF, Liberty models at SS, TT and FF in
`func`, SPEF at each corner, a resolved SDC for each mode, the clock
insertion delay, the virus activity with its power by group, and the static
drop of each rail with its map and its value at 1.25 times the virus power.
The LEF and the Liberty models are committed in views/. `make activity`
prints the workload's bank and beat-buffer access rates, and
`make gatelevel-selftest` shows the scan and BIST simulation failing on a
broken chain, a short chain list and a RAM with a stuck bit.

## Release 1.0

Release 1.0 (tag `v1.0`) holds the frozen RTL, its testbench and the flow
that built run R3, with the hand-off views of that run. It is not signed
off: `make signoff` gave SIGNOFF FAIL, and `signoff run --release` on commit
363705d gave SIGNOFF FAIL with 26 checks passing, among them `rebuilt` (the
committed views equal the rebuilt ones) and `record`; slack, clocks and
electrical fail, since a release admits no open row. The open rows are setup (-18.3 ps on 10 endpoints), hold
(-11.7 ps at FF, -10.9 ps at TT, -13.5 ps at SS), clock-pin slew (92.8 ps at
81 pins), signal slew (121 pins at SS) and the clock insertion delay
(425.3 ps), each in signoff/pending with its cause. Timing, power and drop
through the SRAM macros rest on abstract, typical-only views and are
estimates.
