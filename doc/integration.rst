Citadel-CLAT integration notes
==============================

The block is placed in the gateway's packet engine between the LAN switch on
its north edge and the WAN PON framer on its south edge. Control and test
reach it on the east edge. Its outline is 355.320 by 88.830 um. The LAN
stream pins sit on the north edge and the WAN stream pins on the south edge,
both on M5 and centred on the spine, with `clk` and `rst_n` on the north edge
at the spine. The AXI4-Lite, `ctl_clk`, `ctl_rst_n` and test pins sit on M4 on
the east edge. Signals are routed inside the block on M1 to M7, and M8 and M9
carry only the supply.

These notes give what the hand-off views do not. The views and every figure
in these notes come from run R15 at commit b81c349, the layout of the
repairs after release 1.2, whose sign-off passed every check in every mode
and at every corner, with every own check passing. The block draws
its clock tree by script along the macro row, in place of the tree
builder's tree of release 1.1 (run R9), which lowered the virus power from
46.34 to 34.8 mW.

Hand-off views
--------------

`make signoff` ends by building every view into `build/handoff` from the
final database and the sign-off's outputs, and `make handoff` builds them
again once both exist. The abstract and the three timing models are also kept
in `views`, and the sign-off holds them equal to the rebuilt ones.

The final database is that of the whole flow. After detailed routing an ECO
stage swaps threshold-voltage flavours on the routed database before the
final stage, so no cell moves and no wire changes. The stage runs by default,
and `FLOW_ECO=0` leaves it out.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - `clat.gds`
     - layout with metal fill
   * - `clat.v`
     - final netlist without supply connections, taps, fill or decap
   * - `clat.pg.v`
     - final netlist with every cell, taps, fill and decap included, and the
       supply connections
   * - `clat.lef`
     - abstract with the signal pins on their edges and layers, VDD and VSS
       as pins on their M9 straps, and obstructions on every layer that the
       block uses
   * - `clat_SS.lib`, `clat_TT.lib`, `clat_FF.lib`
     - timing models in mode `func`
   * - `clat_SS.spef`, `clat_TT.spef`, `clat_FF.spef`
     - extracted parasitics, equal at the three corners because ASAP7 has
       one set of extraction rules
   * - `clat_func.sdc`, `clat_shift.sdc`, `clat_bist.sdc`
     - constraints of each mode with every value resolved
   * - `clock_insertion.txt`
     - insertion delay of `clk` and `ctl_clk` at each corner
   * - `clat_virus_activity.tcl`
     - activity of the virus workload on the final netlist, to be read after
       `clat_func.sdc`
   * - `power/classes.txt`, `power/groups.rpt`
     - power of the virus workload by class and by group
   * - `ir/drop.txt`, `ir/VDD.png`, `ir/VSS.png`, `ir/feed_points.tsv`
     - static drop of each rail at the virus power and at 1.25 times it, its
       map and the feed points

Read with `clat.v`, the SPEF leaves 20 drivers without parasitics. The
read-back of `make handoff` checks that none of them drives a load.

Placement on the bump grid
--------------------------

The package bumps land on M9 at a 40 um pitch, VDD and VSS in alternate
columns. The chip must place the block so that the bump array is centred on
it. The columns then lie 20 um either side of the block's vertical centre
line and every 40 um beyond, with VDD on the column just east of the centre,
and the rows lie 20 um either side of the horizontal centre line. Only bumps
whose centres lie 10 um or more inside the outline feed the block, which
leaves 8 columns in 2 rows, 8 bumps a rail. Each column position has M9
straps of its rail under it, and these straps are the rail's pins in the
abstract. The static drop analysis fed the block at the 16 bump centres and
nowhere else.

.. list-table:: Feed columns, offsets from the block's centre (177.660, 44.415 um)
   :header-rows: 1

   * - rail
     - column offsets
     - row offsets
   * - VDD
     - +20, -60, +100, -140 um
     - -20, +20 um
   * - VSS
     - -20, +60, -100, +140 um
     - -20, +20 um

A shift of the block against the bump array moves the feed points away from
the straps' centres and changes the drop, so the analysis must be repeated
for any other placement.

Supply and static drop
----------------------

The block has one supply pair, VDD and VSS, and no power switch. The drop is
counted from the bumps, taken as ideal sources, to every cell and SRAM supply
pin at the slow corner (0.63 V, 100 C). The drop in the package, the bumps
and the chip's own grid adds to it and must be held by the chip's budget.

The virus workload runs both directions at full rate with minimum-size
packets that miss and insert, fragment traffic in the spare bank cycles and
payload toggling on most beats. In it the banks are accessed in 0.376 to
0.388 of the cycles, the downstream beat buffer in 0.784 and the upstream one
in 0.306. Its power is given below as the sign-off's power check computes it,
and as the hand-off activity file gives it on the final netlist with
`clat_SS.spef` (`power/groups.rpt`), which reads about 2.4% lower. Most of
the difference (0.54 of 0.83 mW, the macro row below) is the switching of
the macros' read-data nets: OpenSTA takes no activity on the output pins of
the kit's macros, whose Liberty gives those pins no function, so the nets
count as idle when the file is read. Every power and drop figure in these
notes is an estimate, because the SRAM views are abstract and
typical-only.

.. list-table:: Power of the virus workload in mW at the slow corner, run R15
   :header-rows: 1

   * - part
     - sign-off power check
     - hand-off activity file
   * - clock network
     - 4.96
     - 4.96
   * - registers
     - 7.55
     - 7.42
   * - logic
     - 6.34
     - 6.17
   * - macros
     - 15.98
     - 15.44
   * - total
     - 34.83
     - 33.99
   * - leakage, included above
     - 2.45
     - 2.45

The specification limits the static drop on each rail to 3% of the supply at
1.25 times the virus power (43.5 mW). Static drop is linear in the load
current, so the drop at 1.25 times the virus power is 1.25 times the drop at
the virus power, and the limit is 2.4% at the virus power. The percentages
below are of the 0.63 V supply, and the pin positions are in um from the
block's origin.

.. list-table:: Static drop, run R15
   :header-rows: 1

   * - rail
     - at the virus power (at most 2.4%)
     - at 1.25 times the virus power (at most 3%)
     - worst pin
   * - VDD
     - 9.43 mV (1.50%)
     - 11.78 mV (1.87%)
     - the root buffer of the register clock net of `clk` (`clk_root`), (177.66, 44.55)
   * - VSS
     - 10.48 mV (1.66%)
     - 13.10 mV (2.08%)
     - downstream beat buffer, (193.83, 44.64)

Clocks
------

`clk` is the core clock at 1.0 GHz. `ctl_clk` is `clk` divided by two in the
chip's clock generator and arrives as a separate port. At the block boundary
its rising edges must coincide with every other rising edge of `clk`, within
the clock skew that the chip budget allows, because every path between the two
domains is timed as a synchronous path of one core cycle. The AXI4-Lite
manager must run on `ctl_clk` with that phase. No signal of the block is
asynchronous to either clock apart from the two reset pins.

Each clock has its own tree inside the block, and the sign-off times the
paths between the two domains from edges that are aligned at the pins, so the
two clocks must arrive aligned at the block's pins. Inside the block the mean
arrival of `ctl_clk` is 8.9 ps behind that of `clk` at the slow corner. The
chip's tree must treat each clock pin as a sink with the insertion delay
below, so that the neighbours' registers are clocked together with the
block's port registers. The figures are the arrival of the active edge at
every register and macro clock pin (13,768 of `clk`, the 10 macros among
them, and 443 of `ctl_clk`), from an ideal edge at the pin, with extracted
parasitics and without derates.

.. list-table:: Clock insertion delay in ps, run R15
   :header-rows: 1

   * - clock
     - corner
     - min
     - mean
     - max
   * - `clk`
     - SS
     - 137.1
     - 264.6
     - 307.9
   * - `clk`
     - TT
     - 109.9
     - 205.2
     - 244.4
   * - `clk`
     - FF
     - 94.7
     - 171.7
     - 209.1
   * - `ctl_clk`
     - SS
     - 203.1
     - 273.5
     - 301.7
   * - `ctl_clk`
     - TT
     - 148.6
     - 209.3
     - 233.7
   * - `ctl_clk`
     - FF
     - 118.5
     - 172.7
     - 195.6

In scan shift both clocks run at 100 MHz. In memory BIST `clk` runs at
1.0 GHz and `ctl_clk` at 500 MHz as in function.

Port registration
-----------------

Every stream input and output is registered next to its pin inside the block,
and so are the AXI4-Lite outputs. The budgets at the boundary, counted from
the mean clock arrival at the port registers, are:

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - `lan_*`
     - 400 ps
     - 400 ps
   * - `wan_*`
     - 450 ps
     - 450 ps
   * - `ctl_*`
     - 1.0 ns of `ctl_clk`
     - 1.0 ns of `ctl_clk`
   * - `scan_*`, `bist_*`
     - 40% of the clock period
     - 40% of the clock period

The neighbours must register the block's outputs at their own pins as well,
so that no combinational path crosses the boundary. Each port is constrained
with a BUFx4 driver and a load of 5 fF.

Resets
------

`rst_n` and `ctl_rst_n` may be asserted and released at any time,
asynchronously to both clocks. Each is synchronized inside the block for both
edges, so the block's internal reset follows the pin by two to three cycles
of its clock. The route from each pin to its synchronizer is bounded by one
period of its clock.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
   * - `rst_n`
     - 8 cycles of `clk`
   * - `ctl_rst_n`
     - 4 cycles of `ctl_clk`

When `rst_n` is asserted, a packet that the block is sending on `lan_out` or
`wan_out` ends without `tlast`. The LAN switch and the PON framer must drop an
open packet from the block when they see `rst_n` asserted, and must not
expect the block to take the rest of a packet that they were sending. Both
`tvalid` outputs and both `tready` outputs are low from the cycle in which the
internal reset asserts until the block is enabled again by software, so no
transfer completes on a stream while the core is in reset. The AXI4-Lite
`awready`, `wready`, `bvalid`, `arready` and `rvalid` outputs are held low in
the same way by the control reset.

When `ctl_rst_n` is asserted alone, the block completes the packets it holds
with its active configuration and then stops, and `enable` must be set again
after the configuration has been written. The AXI4-Lite manager must be reset
together with `ctl_rst_n`, because a transaction in progress is abandoned.

Test
----

`test_mode` is static: low in function and BIST, high in scan. With
`test_mode` high the reset pins drive the internal resets directly, and the
tester must change a reset pin only while the shift clocks are stopped. Scan
uses eight chains from `scan_in[i]` to `scan_out[i]`, shifted with `scan_en`
high at 100 MHz. Chains 0 to 6 hold 1,965 or 1,966 `clk` flops each, and
chain 7 holds the 443 `ctl_clk` flops. The chains invert, because the scan
flop of the library has only an inverting output. The port registers are
part of the chains, so the stream and AXI4-Lite outputs carry scan data while
`test_mode` is high, and the neighbours must ignore them.

Memory BIST is started by a rising edge of `bist_start` or from the
`CONTROL` register, and the chip's test controller holds `bist_start` high
while the March test runs. Both stream inputs stop at their next packet
boundary first, and the table is cleared after the test. `bist_done` and
`bist_fail` report the result, and `bist_done` stays high until the next
start or a core reset.

In run R15 a shift simulation through every chain passed on the final
netlist, and so did the memory BIST, in which `bist_done` rose 2,570 cycles
of `clk` after `bist_start` on an idle block.

Constraints by mode
-------------------

Each SDC is written from the project's constraints after the final database
and its parasitics were read, with clocks propagated. Every value is
resolved, so the files read without any file of the installed tools, but
only with the final netlist, because each port delay names the clock pin of
a register near the mean clock arrival at the slow corner as its reference.
Times are in ps and capacitances in fF.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - clocks
     - test pins
   * - `clat_func.sdc`
     - function
     - `clk` 1.0 ns, `ctl_clk` 2.0 ns
     - `test_mode` and `scan_en` at 0
   * - `clat_shift.sdc`
     - scan shift and capture
     - both 10 ns
     - `test_mode` at 1, `scan_en` free
   * - `clat_bist.sdc`
     - memory BIST at speed
     - `clk` 1.0 ns, `ctl_clk` 2.0 ns
     - `test_mode` and `scan_en` at 0, `bist_start` at 1

All three carry 5% derates on cells and nets, early and late, and 10% on the
typical-only macros, a setup uncertainty of 30 ps and a hold uncertainty of
8 ps.

Timing models
-------------

The models describe mode `func`, one corner each, and were written one
corner to a session, because a session with several corners gives the fast
model the slow clock-to-output. They were written from `clat_func.sdc`
without its driving cells, so that no arc contains the delay of the clock
port's driver. The model writer sets the derates, port delays and loads
aside, so the arcs are nominal. Each model holds the insertion delay of both
clocks as its clock tree path. The constraints count the port budgets from
the mean clock arrival at the port registers, while a model counts from the
clock pin, so its input hold times contain the insertion delay (135 ps on
`lan_in_tdata[0]` in the slow model), which a chip tree that meets the
insertion delay above takes back.
