Static IR drop and the M8 and M9 grid
=====================================

Run R2 read a static drop of 2.50% (15.7 mV) on VDD and 2.53% (15.9 mV) on
VSS at the virus power of 27.9 mW, against the limit of 2.4%. The bumps and
the sign-off sources are fixed, so the drop had to be met by the grid. The
grid script now fills M8 and M9, which carry only the supply, and leaves M1
to M7 as they were. Both rails then read about half of their former drop,
with the worst cells at 1.32% and 1.09%.

Runs
----

Each grid was judged on R2's final database (15e0b3b). Its VDD and VSS
wiring was removed, `flow/pdn.tcl` was run again with `pdngen` in OpenROAD,
and `signoff run signoff/clat.toml --only power,ir` read the result through
`-D flow_work`. I0 rebuilt R2's own grid and repeated R2's figures to the
last digit, so the method adds nothing of its own. The averages are those
of sign-off's `ir` logs. The power check repeated
the same workload in every run (27.88 mW), so the runs differ only in the
grid.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD worst
     - VSS worst
     - VDD average
     - VSS average
   * - R2
     - R2's (M8 1.6 um every 10.8 um a rail, M9 1.6 um under the bump columns)
     - 2.50% (15.7 mV)
     - 2.53% (15.9 mV)
     - 7.71 mV
     - 8.06 mV
   * - I0
     - R2's, rebuilt
     - 2.4978% (15.7 mV)
     - 2.5314% (15.9 mV)
     - 7.71 mV
     - 8.06 mV
   * - I1
     - M8 pairs and M9 bands of 12 straps
     - 1.319% (8.31 mV)
     - 1.0756% (6.78 mV)
     - 2.35 mV
     - 2.61 mV
   * - I2
     - M8 pairs and M9 bands of 11 straps, as committed
     - 1.3203% (8.32 mV)
     - 1.0905% (6.87 mV)
     - 2.37 mV
     - 2.62 mV

Sign-off's lines for I2::

   drop/VDD pass 1.3203 % (at most 2.4), 8.32 mV at delaybuf_22_clk (231.66, 30.51)
   drop/VSS pass 1.0905 % (at most 2.4), 6.87 mV at clkbuf_leaf_40_clk_regs (16.632, 82.08)

The check itself reports FAIL in I1 and I2 only because the pending rows
`clat:ir:drop/VDD` and `clat:ir:drop/VSS` now have nothing to cover, so they
must be removed.

Where the drop was spent
------------------------

The drop maps below are drawn by `scripts/drop_map.py` from sign-off's
`ir/VDD.voltage.csv` and `ir/VSS.voltage.csv`, in steps of 0.2% of the
supply, with the rail's bumps as white frames and the worst cell marked.

.. image:: ir-drop-before-VDD.png
.. image:: ir-drop-before-VSS.png

The node voltages of I0 were recovered from the grid netlist that OpenROAD
writes (`write_pg_spice`) for the same loads and sources, solved again, and
repeat sign-off's worst pins (15.74 and 15.95 mV). The drop at chosen nodes,
in mV below the bump that feeds them:

.. list-table::
   :header-rows: 1

   * - node
     - VDD, worst at (199.3, 4.1)
     - VSS, worst at (16.6, 82.1)
   * - bump (source point on M9)
     - 0
     - 0
   * - M9 under the bump, at the nearest M8 of the rail (3 to 5 um away)
     - 9.7 (M8 3.4 um south)
     - 6.9 and 5.1 (M8 5 um south and north)
   * - M9 at the end of the strap
     - 11.5 (south end)
     - 7.8 (north end)
   * - M8 nearest the worst cell
     - 11.5
     - 14.0
   * - M7 above the worst cell
     - 13.0
     - 14.3
   * - worst cell
     - 15.7
     - 15.9

Most of the drop was spent where a bump feeds the grid. Each bump is a single
point on a 1.6 um M9 strap, and the nearest M8 strap of its rail lay 3.4 to
5 um away, so the whole current of the bump ran along 0.25 ohm/um of M9
before it could spread. That cost 5 to 10 mV, a third to three fifths of the
worst drop. On VDD the bump at (197.7, 24.4) feeds the south edge under the
centre, where the WAN output registers and the clock leaf buffers draw most,
and the path from there went along M9 and M8 (1.9 mV), down M7 (1.5 mV) and
through the via stacks and rails (2.3 mV). On VSS the corner cells lie 61 um
west of the nearest VSS column, and the run along M8 and M6 cost another 6.3
mV, ahead of 1.6 mV in the stacks and rails. The M1 rails themselves took no
more than 1.3 mV on either path.

The change
----------

* M8 carries a VDD strap 1.25 um below and a VSS strap 1.25 um above each
  bump row, 1.5 um wide, repeated every 5 um a rail (the pitch divides the
  40 um between rows), so every bump lands within 1.25 um of its rail's M8.
  That is 30% of M8 for each rail, against 15% before.
* M9 carries a band of 11 straps, 2 um wide at a 3.05 um pitch, centred on
  every bump column position, also on those whose bumps lie outside the
  outline. Each rail has 22 um of M9 in every 80 um, against 1.6 um before,
  and a bump's current enters 11 straps within a few microns and spreads
  through the M8 pairs.
* M1 to M7, their via arrays and the macro grid are unchanged, so the
  lookup keeps every signal track it had. The V7 arrays sit on the existing
  M7 straps and the V8 arrays use the 0.114 um cut pitch
  of R2.

M8 and M9 may be at most 2 um wide, and long wide straps need 1 um between
them, which the straps keep (1.0 um on M8, 1.05 um on M9). pdngen drops a
strap that lies within 3 um of one from another call, so each M9 band is a
single `add_pdn_stripe` call. I1 had bands of 12 straps, which left the 13th
intended strap dropped at one end of each band, and I2 uses 11 straps
symmetric about the column. Every M9 strap is a pin, so the abstract has 95
supply pins on M9.

.. image:: ir-drop-after-VDD.png
.. image:: ir-drop-after-VSS.png

With the new grid the bump current leaves M9 within 1.25 um, for 0.13 mV
(VDD) and 0.24 mV (VSS) against 9.7 and 5.1 to 6.9 mV before, and no M8 or
M9 node lies more than 3.5 mV (VDD) or 5.0 mV (VSS) below its bump. R2's
worst VDD cell now reads 5.4 mV. The VDD worst is a clock delay buffer in a
slice channel east of the spine (1.32%, against 0.4 to 0.6% around it), and
4.4 mV of its 8.3 mV is spent in the M1 rail between the cell and the next
M2 tap, so it is local. The VSS worst is still the north-west corner, where
the run along M8 from the VSS band at 77.7 um now costs 3.0 mV, against 6.3
mV before.

Sign-off takes the width of the M9 strap under each source point as the
side of the bump's square, so the squares grew from 1.6 to 2 um with the
straps. OpenROAD's analyzer on the same database with 1.6 um squares reads
8.32 mV and 6.94 mV, so the gain comes from the grid and not from the
squares. The node figures above come from that analysis.

Power by group
--------------

`scripts/power_groups.tcl` reads the database, sign-off's slow-corner SPEF
and activity, and splits the virus power by group::

   POWER_ODB=.../layout/final.odb POWER_SPEF=.../parasitics/SS.spef \
   POWER_ACTIVITY=.../activity/activity.tcl openroad -exit scripts/power_groups.tcl

The folders are those of R2's sign-off run. On R2 it gives 27.66 mW
against sign-off's 27.89 mW. Of the difference, 0.18 mW is switching that
sign-off charges to the macros and this script does not, and 0.05 mW lies in
the registers and logic. The clock network matches to the microwatt. The
macro figures are estimates, since the fakeram views are abstract.

.. list-table::
   :header-rows: 1

   * - group
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - clock network
     - 5.787
     - 2.851
     - 0.327
     - 8.965
   * - registers
     - 5.400
     - 0.308
     - 0.343
     - 6.051
   * - logic
     - 1.174
     - 1.677
     - 0.654
     - 3.506
   * - macros (estimate)
     - 7.845
     - 0.000
     - 1.289
     - 9.134
   * - total
     - 20.206
     - 4.835
     - 2.614
     - 27.655

.. list-table::
   :header-rows: 1

   * - macro (estimate)
     - accesses a cycle
     - total (mW)
   * - bank 0 to bank 7 (`u_table.g_slice[*].u_slice.u_bank.u_ram`)
     - 0.206 to 0.221
     - 0.688 to 0.728 each, 5.694 in all
   * - downstream beat buffer (`u_downstream.u_buffer.u_beat_buffer.u_regfile`)
     - 0.275
     - 1.614
   * - upstream beat buffer (`u_upstream.u_beat_buffer.u_regfile`)
     - 0.314
     - 1.825

A bank takes 2.7 pJ an access and 0.13 mW of leakage, and a beat buffer 5.4
pJ an access, since each access clocks both of its ports.

What was not checked
--------------------

* The new grid has not been through a full flow run. The copies that sign-off
  read keep R2's signal wires, which were routed against R2's grid, but M1 to
  M7 of the grid are unchanged and no signal uses M8 or M9, so no signal wire
  overlaps the new straps. The flow's floorplan stage (`make do-floorplan` on
  R2's synthesized netlist) accepted the script and built the same grid.
* DRC of the new grid was run only with the kit's deck (threads set to 1)
  on a GDS of the supply wiring (M5 to M9 and V4 to V8) of that floorplan,
  not by sign-off's drc check on a merged GDS. It found no marker on M8, M9,
  V8 or any width, spacing or enclosure rule. Its only classes were
  V4.AUX.1 (M4 was left out of that GDS) and V4.M5.AUX.2 to V7.M8.AUX.2 on
  every cut of the strap via arrays, and R2's floorplan grid, which passed
  sign-off's drc, gives the same classes in the same run. LVS and antenna
  checks were not run.
* Current density is not judged. Each bump still enters the grid at one
  point, through the V8 arrays next to it.
* The power is sign-off's workload averaged over the whole run of 6,044
  cycles, which includes the time before and after the virus. Over that
  window each bank is accessed in 0.21 to 0.22 of the cycles and each beat
  buffer in 0.28 to 0.31. Static drop is linear in the load, so the new grid
  stays under 2.4% up to about 1.8 times this power if it is spread the same
  way. With the macros alone raised to the most that legal traffic allows
  (every bank at 0.55 of its cycles, the mean of the port schedule, and both
  beat buffers every cycle, 42.5 mW in all), OpenROAD's analyzer reads 1.86%
  on VDD and 1.99% on VSS with the new grid. That figure is an estimate and
  leaves the logic at the virus's activity.
