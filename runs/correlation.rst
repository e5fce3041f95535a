Parasitic correlation on run R2
===============================

Run R2 (15e0b3b) reported -25.0 ps of setup slack at the end of its repair
after global route, in the flow's own mode, while sign-off timed the final
database at -148.8 ps (func, SS, extracted parasitics). This record compares
the flow's parasitic estimates with that extraction on R2's own databases, and
gives the settings that `flow/set_rc.tcl` takes from the comparison.

Method
------

Each figure below comes from one OpenROAD session on one of R2's databases.
It reads the same SS Liberty files as sign-off's timing script (every
flavour, sign-off's copy of the sequential cells and the two macro views),
sets the parasitics, then sources `constraints/clat.sdc` with `CLAT_MODE` and
`SIGNOFF_MODE` set to func and `::clock_tree_built` set to 1, propagates the
clocks and times on-chip variation::

   estimate_parasitics -placement          ;# or -global_routing, or read_spef
   set_operating_conditions -analysis_type on_chip_variation
   set sta_recovery_removal_checks_enabled 1
   set sta_gated_clock_checks_enabled 1

On `6_final.odb` with sign-off's `SS.spef` the session gives -148.8 ps, TNS
-14,954 ps and 793 failing endpoints, exactly sign-off's figures, so the other
columns differ from sign-off only in their parasitics and database. On
`3_place.odb` the clocks are left ideal, with `::clock_tree_built` at 0.

For the wire values the final database was extracted again with sign-off's
rules and cut resistances, but with every wire shape kept as its own
segment::

   extract_parasitics -ext_model_file rcx_patterns.rules -max_res 0 -no_merge_via_res
   [INFO RCX-0045] Extract 66922 nets, 1635565 rsegs, 1637239 caps, 1222792 ccs

The sum of each net's segment capacitances equals its total in `SS.spef`. The
segments give each layer's resistance and capacitance per um of routed wire.
Each net's extracted totals were also fitted by least squares against its
global-route length on each layer (from `5_1_grt.odb`, less the route's own
via resistance), and against its Steiner length (the placement estimate read
with unit wire values).

Where the -25 ps went
---------------------

Read with the flow's own SS libraries, its SDC snapshot `5_1_grt.sdc` (mode
flow) and the platform's values, `5_1_grt.odb` gives::

   worst slack max -187.7

The setup repair at global route ended at -25.0 ps. The stage then repaired
hold (1,208 buffers), ran detailed placement (cells moved up to 5.6 um) and an
incremental global route, and wrote the database without timing it again,
because `SKIP_REPORT_METRICS = 1` also skips the stage's closing report. The
step that lost the slack was not isolated. The estimate on that database is
39 ps pessimistic at the worst endpoint, but optimistic by 32 ps on average at
the endpoints that fail sign-off, as expected where repair stops each path
as soon as its estimate passes.

Routed wire
-----------

.. list-table::
   :header-rows: 1

   * - layer
     - platform R (ohm/um)
     - routed wire R (ohm/um)
     - net fit R (ohm/um)
     - platform C (fF/um)
     - routed wire C (fF/um)
     - net fit C (fF/um)
     - signal wire (mm)
     - clock wire (mm)
   * - M2
     - 46.2
     - 29.7
     - 33.0
     - 0.185
     - 0.174
     - 0.131
     - 106.6
     - 11.6
   * - M3
     - 36.3
     - 31.3
     - 45.7
     - 0.154
     - 0.166
     - 0.180
     - 170.5
     - 14.6
   * - M4
     - 20.3
     - 18.0
     - 20.9
     - 0.189
     - 0.205
     - 0.216
     - 167.1
     - 11.8
   * - M5
     - 19.3
     - 19.0
     - 17.0
     - 0.172
     - 0.165
     - 0.155
     - 51.3
     - 6.0
   * - M6
     - 11.9
     - 11.9
     - 11.5
     - 0.176
     - 0.202
     - 0.195
     - 105.9
     - 4.4
   * - M7
     - 12.5
     - 12.5
     - 10.4
     - 0.147
     - 0.164
     - 0.184
     - 7.4
     - 0.3

The routed wire's resistance is the extraction rules' value for the default
width of each layer. The net fit uses the 8,859 nets with more than 20 um of
global route. Nothing is routed on M1, M8 or M9, where the rules give 31.3,
8.45 and 8.89 ohm/um.

The 843,692 vias carry about half of the extracted resistance. The global route
places 220.6 mm on M2 where the detailed route has 118.2 mm, and 714.6 mm in
all against 657.5 mm. Signal wire is 13% longer than its Steiner tree, and
clock wire 5%. The trunk and branch clock nets, which keep the double-spacing
rule, lie 44% on M4 and 36% on M5. The leaf nets lie mostly on M2 and M3.

With the platform's layer values, the global-route estimates of nets over
20 um come within about 5% of the extracted capacitance and resistance in
every length band (20 to 50, 50 to 100, 100 to 200 um and longer). The
routed-wire values alone leave out the vias, and the extracted resistance is
then 6 to 19% above the estimate. The net fit is no closer, and with its values
the global-route estimate reads -205.8 ps at the worst endpoint, with the
same spread over all endpoints as the platform's values.

Slack
-----

Slack is in ps. The placement columns differ only in the signal wire value,
since both estimate clock wire as `cts_pre.tcl` does (M5 and M6), and
`3_place.odb` is timed with ideal clocks. At global route `set_rc.tcl` keeps
the platform's layer values, so its column equals the stock one. The last
column replaces them with the routed-wire values of the table above.

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off
     - 3_place stock
     - 3_place set_rc
     - 4_cts stock
     - 4_cts set_rc
     - 5_1_grt stock and set_rc
     - 5_1_grt routed-wire layers
   * - worst
     - -148.8
     - -13.9
     - -70.7
     - -4.2
     - -111.7
     - -187.7
     - -150.9
   * - TNS
     - -14,954
     - -57
     - -30,216
     - -11
     - -89,828
     - -1,614
     - -757
   * - failing endpoints
     - 793
     - 9
     - 1,304
     - 5
     - 1,625
     - 143
     - 60
   * - `frag_read_data[52]`
     - -148.8
     - 99.0
     - -7.0
     - 36.6
     - -70.7
     - -187.7
     - -150.9
   * - `frag_read_data[60]`
     - -118.9
     - 89.9
     - -13.3
     - 25.6
     - -78.5
     - -129.3
     - -117.3
   * - `frag_read_data[63]`
     - -96.4
     - 167.2
     - 76.8
     - 105.5
     - 13.5
     - -132.5
     - -119.0
   * - `frag_read_data[53]`
     - -75.8
     - 108.3
     - 2.9
     - 44.8
     - -61.2
     - -81.4
     - -62.2
   * - `frag_read_data[15]`
     - -70.1
     - 127.2
     - 31.4
     - 63.2
     - -34.7
     - -47.2
     - -31.4
   * - `_100617_/ENA`
     - -64.6
     - 222.4
     - 142.8
     - 8.3
     - -104.7
     - -21.6
     - -13.5
   * - `u_pool.mask[1][432]`
     - -55.1
     - 61.0
     - -31.7
     - 33.5
     - -80.9
     - -13.6
     - -4.0
   * - `u_pool.mask[1][447]`
     - -54.1
     - 61.0
     - -31.2
     - 33.6
     - -80.9
     - -14.2
     - -4.5
   * - `u_pool.mask[1][434]`
     - -53.8
     - 60.8
     - -31.3
     - 33.6
     - -80.8
     - -12.8
     - -3.1
   * - `u_pool.mask[0][370]`
     - -53.6
     - 53.3
     - -40.5
     - 23.5
     - -91.2
     - -6.7
     - 5.5

The `frag_read_data` endpoints are the `$_DFFE_PP_/D` pins of those registers,
and `u_pool` is `u_downstream.u_reasm.u_pool`. Between `4_cts.odb` and the
final database the global-route stage resized 872 cells and added 203
buffers, 21 clones and 1,208 hold buffers, so those columns also contain the
repair. The placement estimator alone is measured on the final database, against
every one of the 28,992 setup endpoints, and the global-route estimator on
`5_1_grt.odb`, whose netlist the later stages keep.

.. list-table::
   :header-rows: 1

   * - estimate
     - worst
     - mean error
     - standard deviation
     - mean error at the 793 failing endpoints
     - failing endpoints seen below 0 / below 40
   * - placement on `6_final.odb`, stock
     - -14.4
     - +15.2
     - 30.0
     - +92.6
     - 9 / 68
   * - placement on `6_final.odb`, set_rc
     - -81.0
     - -2.9
     - 22.6
     - +15.3
     - 464 / 767
   * - global route, platform layers
     - -187.7
     - -0.1
     - 12.7
     - +32.3
     - 127 / 791
   * - global route, routed-wire layers
     - -150.9
     - +0.6
     - 14.4
     - +42.4
     - 51 / 711
   * - global route, net fit layers
     - -205.8
     - +0.4
     - 12.5
     - +34.2
     - 117 / 790

Error is the estimate less sign-off, so a positive error is optimistic. At
the worst endpoint the placement estimate is 309 ps optimistic with the stock
values and 230 ps with `set_rc.tcl`, and no wire value that suits the other nets can close that
gap.
The path ends in net `net8168` from `place8169` to `_071495_`, whose cells
stand 110 um apart at the height of the macro row, with banks 3 and 4 and
both beat buffers between them. Its Steiner length is 113 um, but the global
route takes 312 um and the detailed route 295 um, with 156 vias, and
its wire delay is 205.7 ps in `SS.spef`, against 33.5 ps estimated at
placement with the stock values and 47.4 ps with `set_rc.tcl`.

Settings
--------

ORFS sources the file named by `LAYER_PARASITICS_FILE` wherever a stage loads
a database, in place of the platform's `setRC.tcl`. The platform also sets
`SET_RC_TCL`, which no script of this ORFS reads. Detailed placement sources
the platform's file again after loading, so that stage alone keeps the stock
values.

`set_rc.tcl` keeps the platform's layer values and adds the extraction rules'
resistance for M8 and M9. Per um of Steiner tree, signal nets with more than
50 um of tree carry 37.5 ohm and 0.218 fF, against the platform's 32.3 ohm and
0.173 fF, and these become the signal wire values. With 30 ohm/um instead, the
failing endpoints were left 47 ps optimistic on average, against 15 ps.
Clock nets fitted the same way carry 40.9 ohm/um, but with that value the
clock arrivals at the launching and capturing registers of
`frag_read_data[52]` and `u_pool.mask[1][432]` came 33 to 66 ps later than extracted,
while the M5 and M6 values of `cts_pre.tcl` came 1 to 30 ps later, so the
clock estimate stays as it was.

What remains
------------

`set_rc.tcl` is not yet used by a flow run, so its effect on repair, area and
the tree is unmeasured. The placement estimate now flags 1,625 endpoints after
the tree (TNS -89.8 ns), so repair will work harder at that stage.

No layer or wire value brings the worst endpoint within 20 ps of sign-off at
both stages. That endpoint is set by one detoured net across the macro row,
which is a placement matter. The spread of the global-route estimate remains
(12.7 ps over all endpoints), and 791 of the 793 endpoints that fail sign-off
had less than 40 ps of estimated slack there, so repair at global route needs
that much setup margin, and the stage needs a timing report after its last
incremental route.

The fits rest on one database. The estimates were compared at SS only, and
hold was not compared.
