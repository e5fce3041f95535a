Citadel-CLAT integration notes
==============================

The block is placed in the gateway's packet engine between the LAN switch on
its north edge and the WAN PON framer on its south edge. Control and test
reach it on the east edge.

Clocks
------

`clk` is the core clock at 1.0 GHz. `ctl_clk` is `clk` divided by two in the
chip's clock generator and arrives as a separate port. At the block boundary
its rising edges must coincide with every other rising edge of `clk`, within
the clock skew that the chip budget allows, because every path between the two
domains is timed as a synchronous path of one core cycle. The AXI4-Lite
manager must run on `ctl_clk` with that phase. No signal of the block is
asynchronous to either clock apart from the two reset pins.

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

The neighbours must register the block's outputs at their own pins as well,
so that no combinational path crosses the boundary.

Resets
------

`rst_n` and `ctl_rst_n` may be asserted and released at any time. Each is
synchronized inside the block for both edges, so the block's internal reset
follows the pin by two to three cycles of its clock. The minimum low times are
8 cycles of `clk` for `rst_n` and 4 cycles of `ctl_clk` for `ctl_rst_n`.

When `rst_n` is asserted, a packet that the block is sending on `lan_out` or
`wan_out` ends without `tlast`. The LAN switch and the PON framer must drop an
open packet from the block when they see `rst_n` asserted, and must not
expect the block to take the rest of a packet that they were sending. Both
`tvalid` outputs and both `tready` outputs are low from the cycle in which the
internal reset asserts until the block is enabled again by software.

When `ctl_rst_n` is asserted alone, the block completes the packets it holds
with its active configuration and then stops, and `enable` must be set again
after the configuration has been written. The AXI4-Lite manager must be reset
together with `ctl_rst_n`, because a transaction in progress is abandoned.

Test
----

`test_mode` is static: low in function and BIST, high in scan. With
`test_mode` high the reset pins drive the internal resets directly. Scan
uses eight chains from `scan_in[i]` to `scan_out[i]`, shifted with
`scan_en` high at 100 MHz. Chain 7 holds the `ctl_clk` domain. The chains
invert, because the scan flop of the library has only an inverting output.

Memory BIST is started by a rising edge of `bist_start` or from the
`CONTROL` register, and reports on `bist_done` and `bist_fail`.

Power
-----

The block is fed only from the package bumps over its outline on M9. It has no
power switch and one supply pair, VDD and VSS.
