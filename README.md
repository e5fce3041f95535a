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

![R2, routed: scan flops by unit around the macro row](runs/r2-final.png)

The block is not signed off. The RTL is frozen, with an outline of
355.320 x 88.830 um. The first full pass (run R2) reached GDS with no router
fault, and `make signoff` gave SIGNOFF FAIL at the level `clat` in every mode:
setup misses by 148.8 ps at the slow corner, hold by 12.0 ps at the fast one,
static drop is 2.53% against 2.4%, clock-pin slew and signal slew exceed their
limits, and the RTL-to-netlist check leaves registers unmatched. Each miss
stands in signoff/pending with its figure.

## Targets and measured results

| target | required | measured | commit, run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; rtl, ir, slack, clocks and electrical fail; mutants open; record failed for want of runs/signoff.csv, which a second full run with `--record` then wrote | 15e0b3b, run R2, `scripts/signoff.sh` |
| upstream throughput (`up_beats_per_cycle`) | 1.0 | 1.0000 | 15e0b3b, run R2 |
| downstream throughput (`down_beats_per_cycle`) | 1.0 | 1.0000 | 15e0b3b, run R2 |
| upstream latency (`up_latency_cycles`) | at most 12 | 9 | 15e0b3b, run R2 |
| downstream latency (`down_latency_cycles`) | at most 12 | 12 | 15e0b3b, run R2 |
| testbench runs, RTL and both netlists | all pass | 10 of 10 on the RTL; 20 of 20 gate-level items | 15e0b3b, run R2 |
| line and branch coverage | 90% | 99.0% lines, 98.5% branches | 15e0b3b, run R2 |
| mutants, all modules | 26 of 30 | 24 of 30 (open) | 15e0b3b, run R2 |
| mutants, control logic | 14 of 20 | passed | 15e0b3b, run R2 |
| instances | about 50,000 | 72,115 (66,956 logic cells, 5,149 taps, 10 macros) | 15e0b3b, run R2 |
| utilization | 53% at placement | 52.9% placed; 47.0% of the core less macros after routing (`scripts/check_cells.py`) | adaf7be `.ci/run`; 15e0b3b, run R2 |
| outline | 4:1 | 355.320 x 88.830 um die, 4.000:1 | 15e0b3b, run R2 |
| setup, every mode, SS | 0 ps | -148.8 ps, 793 endpoints (func and bist); shift +5.72 ns | 15e0b3b, run R2 |
| hold, every mode, FF and TT | 0 ps | -12.0 ps at FF on 148 endpoints, -2.8 ps at TT | 15e0b3b, run R2 |
| port skew | within 5% of the period or 30 ps of the mean | 32.4 ps, passed (5% of the period) | 15e0b3b, run R2 |
| clock-pin slew at TT | at most 60 ps | 178.7 ps at 119 pins | 15e0b3b, run R2 |
| clock insertion delay, SS | at most 400 ps | 453.4 ps `clk` (open), 351.5 ps `ctl_clk` | 15e0b3b, run R2, `scripts/check_clock.tcl` |
| clock skew over all registers, SS | at most 100 ps | 199.6 ps `clk` (open), 39.4 ps `ctl_clk` | 15e0b3b, run R2, `scripts/check_clock.tcl` |
| SLVT share | at most 25% | 1.9% | 15e0b3b, run R2, `scripts/check_cells.py` |
| static IR drop at the virus power (3% at 1.25 times) | 2.4% per rail | VDD 2.50%, VSS 2.53% (27.9 mW) | 15e0b3b, run R2 |
| DRC, routing, LVS | clean | 0 router faults, DRC passed (0 beyond the stock markers), LVS passed (metal traced, no deck for devices) | 15e0b3b, run R2 |
| scan shift through all chains, final netlist | pass | 8 chains of 1,915 or 1,916 flops and 443 flops pass | 15e0b3b, run R2, `tests/gatelevel/run.sh` |
| memory BIST, final netlist | pass | pass after 2,570 cycles | 15e0b3b, run R2, `tests/gatelevel/run.sh` |
| no control output unknown after reset | pass | pass (RTL) | 15e0b3b, run R2, `tests/xcheck/run.sh` |

Runs are recorded in [runs/](runs/README.rst). Figures from the unit-level
timing scripts of the development are not in this table.

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
the Murphi models of the bank ports and the lookup pipeline, the RTL (frozen),
the reference model and the self-checking testbench with every review case,
the constraints for the three modes, and the flow to GDS with
scan flops, chains regrouped by clock leaf after the tree, the power grid,
the designed floorplan, the clock tree and its routing rule. The gate-level
scan and BIST simulation, the SLVT, utilization and clock checks, and
`make signoff` are written.

Open: every miss of the first sign-off run (signoff/pending): setup and hold,
static drop, clock-pin and signal slew, the unmatched registers of the
RTL-to-netlist check; the mutant figure
for all modules; the instance count above the plan's
estimate; the clock tree's insertion delay and skew (signoff/pending), with
the macro clock pins about 120 ps ahead of the registers' mean since their
gates were sized up; the plan's trunk along the macro row, which the tree
builder's tree stands in for; and writing the frozen outline into the
floorplan script instead of deriving it.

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
stages `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` and `final`
(GDS), each rebuilt only when the content of its inputs changed, and
`make signoff`. That target takes a clean checkout to GDS, runs
`signoff run signoff/clat.toml` with every check in every mode, and then the
project's own checks with `scripts/signoff.sh`: the gate-level scan shift
through all eight chains and the memory BIST on the final netlist in Icarus
(`tests/gatelevel/run.sh`), the four-state reset check, the SLVT share and
utilization (`scripts/check_cells.py`), and the clock insertion delay and skew
(`scripts/check_clock.tcl`), and writes the hand-off views (`make handoff`). `SIGNOFF_JOBS` sets the sign-off's job count and `SIGNOFF_ARGS` passes options such as `--record`. It takes about four hours on 8 threads.
`make gatelevel-selftest` shows the scan and BIST simulation failing on a
broken chain, a short chain list and a RAM with a stuck bit.
