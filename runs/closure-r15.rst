Clean runs R14 and R15
======================

Both runs are one `make signoff NUM_CORES=8 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record` on a clean clone of main with an empty build
folder, so every stage from synthesis to GDS, the sign-off in every mode,
the own checks and the hand-off ran in them.

R14 ran commit f3ca24e, in which the table run ends with the cases
`clear_reads`, `bist_clear` and `payload_limit` after a restart and the
bench has twelve runs, from 15:07 to 17:53 (synthesis 3 minutes, floorplan
1, placement 14, clock tree 16, global route 52, detailed route 33, ECO
10, final and GDS 4, views 2, sign-off 19, own checks and hand-off 12),
beside a CI run at its start and R15 at its end. R15 ran commit b81c349,
which takes R14's timing views and changes nothing else, from 17:27 to
20:25 (synthesis 3 minutes, floorplan 1, placement 13, clock tree 14,
global route 62, detailed route 39, ECO 9, final and GDS 4, views 2,
sign-off 19, own checks and hand-off 14), beside R14's sign-off at its
start and the `--release` run below at its end.

.. image:: r15-final.png

The final picture shows the flops by unit around the macro row. It is the
same as R13's, since the placement is the same.

.. image:: r15-clock.png

The clock tree, drawn from the final database by `flow/clock_picture.tcl`,
in the colours of the release 1.2 record. It is the same as R13's.

R14 against R13
---------------

R14's synthesis, floorplan and placement equal R13's, and so does its
scan chain list. Its tree stage's database differs from R13's in one
place: the enable net of the copies of clock gate `_99819_` (`net13941`)
lists its pins in another order, with the same connections and the same
cell counts (64,361 cells, 1,469 hold buffers, 1,625 tree cells). R13's
tree stage ran in R12's build folder at the same path, R14's in an empty
one; what made the order differ was not traced. From global route on the
two layouts part: the route guides differ in one place, and the detailed
routes, the ECO's swaps and the extracted timing differ after it.

R14's sign-off gave::

   SIGNOFF FAIL clat (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

`rebuilt` found 381, 469 and 425 entries of the FF, SS and TT Liberty
models different from the committed ones (R13's), by up to 4.8 ps and
0.30 fF; the LEF was equal. Every other check passed, and so did every
own check. Commit b81c349 took R14's three Liberty models, and R15 ran it.

R15 against R14
---------------

R15 repeated R14 exactly. The tree stage's database and the route guides
were byte for byte R14's, and so were the routed database after the ECO
stage (5_route.odb) and the final netlist; the final SPEF differed only in
its date. Every figure of the sign-off's report equalled R14's but the RTL
simulation's time, and so did the own checks' lines, the clock insertion
table and the hand-off's power and drop. The views equalled the committed
ones, so `rebuilt` passed.

Result
------

::

   SIGNOFF PASS clat: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  rebuilt      4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   PASS  views
   PASS  scan_bist
   PASS  xcheck
   PASS  cells
   PASS  clock
   PASS  handoff

Every check passed in every mode at every corner, and so did every own
check: scan shift through all eight chains (1,965 or 1,966 flops, and 443)
and memory BIST on the final netlist (`bist_done` after 2,570 cycles), the
four-state reset check, SLVT share 2.5% (1,804 of 71,852 cells),
utilization 46.9%, `clk` insertion 346.4 ps and skew 78.9 ps, `ctl_clk`
330.6 ps and 92.3 ps, macro leads 90.6 to 134.3 ps, and the hand-off
(views equal to the committed ones, SDCs, models, activity read back at
33.99 mW against 34.83 mW less 0.54 mW of macro output switching, drop
1.50% on VDD and 1.66% on VSS, 1.87% and 2.08% at 1.25 times).
`make signoff` ended without an error, so with status 0. `record` was not applicable, since
`--record` wrote runs/signoff.csv, which this record's commit carries; the
table run took the cases `clear_reads`, `bist_clear` and `payload_limit`
at its end, and the bench's twelve runs passed in RTL and on both
netlists.

Release check
-------------

`signoff run signoff/clat.toml --release -j 8 --out build/signoff/release`
on R15's build, from 20:11 to 20:36, beside R15's own checks and
hand-off, gave::

   SIGNOFF PASS clat: 30 passed; not applicable: frozen, antenna, levels, faults

No line failed, and `record` compared R15's figures with the
runs/signoff.csv that R15 had just written (19 of 19 items). signoff/pending
does not exist. The configuration lists no `[[fault]]`, so `faults` is not
applicable, as in releases 1.1 and 1.2.

Worst paths
-----------

The worst setup path, at SS in `func` and `bist` (+7.1 ps), runs as in
R13 from the downstream parser's descriptor read pointer (bit 0 here, bit 2
in R13) through its fan-out buffers and an XNOR chain to the rebuild's
transport checksum. Its launch clock comes through the east trunk, tap 8
and a small south branch (292.7 ps), its capture clock through tap 7, a
full north branch and copy 13 of clock gate `_99819_` (256.7 ps). Times
are in ns.

::

   Startpoint: u_downstream.u_parser.u_descriptors.read_pointer[0]$_SDFFE_PP0P_
   Endpoint: u_downstream.u_rebuild.prepared_transport_sum[11]$_DFFE_PP_
                    0.0361    0.0001    0.2927 ^ u_downstream.u_parser.u_descriptors.read_pointer[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    51   35.6250    0.0773    0.1237    0.5998 v place12259/Y (BUFx5_ASAP7_75t_SL)
                                        1.2158   data arrival time
    11    5.6987    0.0388    0.0365    1.2561 ^ _99819__copy_13/GCLK (ICGx2_ASAP7_75t_L)
                    0.0388    0.0006    1.2567 ^ u_downstream.u_rebuild.prepared_transport_sum[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.2267   clock uncertainty
                              0.0201    1.2467   clock reconvergence pessimism
                             -0.0239    1.2228   library setup time
                                        0.0071   slack (MET)

The worst hold path, at FF in every mode (+2.6 ps), is R13's too: the
write queue register of slice 0 on the early row branch of tap 1
(139.3 ps) into bank 0's write data, with the macro's 50 ps hold time.
Before the ECO stage its own extraction read -3.8 ps there; the stage
swapped bank 0's clock gate to SLVT, which took it to +2.6 ps, and kept no
further swap (the log names kept swaps only). The bank's clock arrives at
151.7 ps, 4.3 ps later than in R13.

::

   Startpoint: u_table.g_slice[0].u_slice.write_data_queue[1][4]$_DFFE_PP_
   Endpoint: u_table.g_slice[0].u_slice.u_bank.u_ram
                    0.0162    0.0007    0.1393 ^ u_table.g_slice[0].u_slice.write_data_queue[1][4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     1    6.1550    0.0370    0.0274    0.2107 ^ _79438_/Y (AO221x1_ASAP7_75t_L)
                    0.0279    0.0016    0.2123 ^ u_table.g_slice[0].u_slice.u_bank.u_ram/wd_in[4] (fakeram_256x64)
     1   25.3241    0.0418    0.1143    0.1486 ^ u_table.g_slice[0].u_slice.u_bank.u_clock_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
                    0.0319    0.0031    0.1517 ^ u_table.g_slice[0].u_slice.u_bank.u_ram/clk (fakeram_256x64)
                              0.0080    0.1597   clock uncertainty
                              0.0500    0.2097   library hold time
                                        0.0026   slack (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R13 (5c8907a, R12's placement)
     - R15 (b81c349, clean)
   * - verdict
     - SIGNOFF OPEN, 28 checks passed, `design` open on `bench/runs`
     - SIGNOFF PASS, 29 checks passed; `--release` SIGNOFF PASS, 30 checks passed
   * - bench runs, bench items, gate-level items
     - 13, 17 of 17, 26 of 26
     - 12, 16 of 16, 24 of 24
   * - setup, SS
     - +12.0 ps
     - +7.1 ps
   * - hold, FF / TT / SS
     - +6.8 / +11.1 / +9.9 ps
     - +2.6 / +13.6 / +10.4 ps
   * - port skew of `clk`, FF / TT / SS
     - 29.6 / 29.5 / 30.2 ps
     - 29.1 / 29.0 / 29.7 ps
   * - port skew of `ctl_clk`, FF / TT / SS
     - 52.0 / 57.5 / 65.5 ps
     - 51.8 / 57.3 / 65.3 ps
   * - clock-pin slew at TT, worst signal slew
     - 38.1 ps, 299 ps
     - 39.3 ps, 316.5 ps (SS, `frag_write_word[1]` scan input)
   * - `clk` insertion and skew, SS
     - 346.5 ps, 79.3 ps
     - 346.4 ps, 78.9 ps
   * - `ctl_clk` insertion and skew, SS
     - 330.4 ps, 92.1 ps
     - 330.6 ps, 92.3 ps
   * - macro leads
     - 93.4 to 134.7 ps
     - 90.6 to 134.3 ps
   * - virus power, clock network
     - 34.82 mW, 4.96 mW
     - 34.83 mW, 4.96 mW
   * - drop at the virus power, VDD / VSS
     - 1.49% / 1.66%
     - 1.50% / 1.66%
   * - cells, SLVT
     - 71,852, 1,805 (2.5%)
     - 71,852, 1,804 (2.5%)
   * - cell area, utilization after routing
     - 11,010 um2, 46.9%
     - 11,010 um2, 46.9%
   * - tree cells (SLVT), hold buffers
     - 1,625 (1), 8,834
     - 1,625 (1), 8,834
   * - ECO swaps to SLVT
     - not counted here
     - 38 (37 for setup, 1 tree cell for hold)
   * - stock DRC markers, vias
     - 65,963, 822,386
     - 65,921, 822,238
   * - compare points on random cycles, mutants
     - 134 of 45,190; 28 of 30 and 19 of 20
     - 134 of 45,190; 28 of 30 and 19 of 20
   * - coverage, lines and branches
     - 99.2%, 98.7%
     - 99.2%, 98.7%

Left out and weak
-----------------

- Hold at FF (+2.6 ps) misses release 1.2's +5 ps target and rests on one
  ECO swap of bank 0's clock gate; a flat chip-level analysis may read
  hold inside the block a few picoseconds worse than the block alone.
  Setup passes by 7.1 ps, and the worst signal slew, 316.5 ps at SS, lies
  3.5 ps under its limit.
- What made R13's tree stage order one net's pins otherwise was not
  traced; R15's tree stage was byte for byte R14's.
- The hold buffers stay at 8,834, and the beat buffers' leads of 132.1 and
  134.3 ps lie near the top of 110 +/- 30 ps. `ctl_clk` spreads over
  92.3 ps of its 100 ps target.
- The scan reorder has no flow check of its own that it keeps every
  functional connection; the sign-off's `equiv` and `gatesim` checks
  passed on R15.
- In the table run, the translation at P = 65,515 (8,192 beats) is longer
  than the bench takes in one packet, so it is cut short by `tlast` and
  only its start is checked; the model's unit test checks its total
  length. The `bist_clear` case is caught on the old RTL only by the
  assertion, because the March test leaves every bank word zero. No bench
  case sends a fragment with P above 65,515. The lookup core's extension
  of `clear_busy` for a lagging slice is reached by no test; the
  assertions watch it.
- DRC reads 65 of the die's 324 windows, LVS traces metal only, the SRAM
  views are abstract and typical only, and the RTL comparison leaves 134
  of 45,190 compare points to random simulation.
