Repair runs R12 and R13
=======================

The repairs after release 1.2 change the RTL in three places and the
sign-off configuration in one, and so they went through a new layout.
R12 is one `make final NUM_CORES=8` on a clean clone of d928b14 (the RTL
mends) with an empty build folder, from 08:04 to 10:19 (synthesis 4
minutes, floorplan 1, placement 15, clock tree 13, global route 64,
detailed route 38), with the ECO and final stages run again at 2a23d02
and 90d3f10 and the views written at 90d3f10. R13 repeats R12 from its
placement: commit 3b772d7 changes the tree stage's scan reorder, so a copy
of R12's build at the same path rebuilt the clock tree, global and detailed
route, ECO and final stages from 11:02 to 13:09 (clock tree 15 minutes,
global route 62, detailed route 40, ECO 5, final 5), and `make signoff
NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record` then ran at 5c8907a,
whose views are R13's, from 13:13 to 13:52. Synthesis, floorplan and
placement were not rebuilt, because the content of their inputs is the same
at every commit from d928b14 on; no clean run from an empty build folder
was made of the final commit.

.. image:: r13-final.png

The final picture shows the flops by unit around the macro row.

.. image:: r13-clock.png

The clock tree, drawn from the final database by `flow/clock_picture.tcl`,
in the colours of the release 1.2 record.

Result
------

::

   SIGNOFF OPEN clat (not signed off): 28 passed; open: design; not applicable: frozen, antenna, levels, faults, record
   PASS  rebuilt      4 of 4 items passed
   OPEN  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12) [open: tool: ...]
   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      26 of 26 items passed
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

Every check but the design check's count of bench runs passed in every
mode at every corner, and so did every own check: scan shift through all
eight chains (1,965 or 1,966 flops, and 443) and memory BIST on the final
netlist (`bist_done` after 2,570 cycles), the four-state reset check, SLVT
share 2.5% (1,805 of 71,852 cells), utilization 46.9%, `clk` insertion
346.5 ps and skew 79.3 ps, `ctl_clk` 330.4 ps and 92.1 ps, macro leads 93.4
to 134.7 ps, and the hand-off (views equal to the committed ones, SDCs,
models, activity read back at 33.99 mW against 34.82 mW less 0.54 mW of
macro output switching, drop 1.49% on VDD and 1.66% on VSS, 1.87% and
2.08% at 1.25 times). scripts/signoff.sh exits with status 1, because the
verdict is not SIGNOFF PASS, so `make signoff` ends with status 2. `record` was not applicable, since `--record` wrote
runs/signoff.csv.

The design check's one open item is `bench/runs`: the locked design.json
then listed 13 bench runs (the regression run was the thirteenth), one more
than the twelve that the bench may have. It stood as a row of
signoff/pending, and the bench check ran all 13 and each passed. The
verdict was therefore SIGNOFF OPEN, not SIGNOFF PASS, and `--release` was
not run, because it admits no open item. The lock was later changed to run
the regression run's cases at the end of the table run, and runs R14
and R15 ([their record](closure-r15.rst)) are the sign-off of that change.

Repairs
-------

Table reads during the table clear
   In each bank slice a table read outranked the clear, and the clear waited
   while a read was pending, so each read served during the clear took one
   cycle from that slice's clear counter. The lookup core counted
   `clear_busy` for a fixed 128 cycles and accepted table reads meanwhile,
   so a slice could still be clearing after `clear_busy` fell, and a lookup
   could hit an entry from before the clear. A slice now serves a table
   read only while it is not clearing, and the clear no longer waits for a
   pending read. `clear_busy` falls after its 128 cycles only if every slice
   that is still clearing writes its last word in the 128th, and otherwise
   stays high until they do, and an assertion checks that no slice's last
   word is held back. The clear after the March test takes the same path.

A partial overlap with the block pool full
   In the reassembly writer a word whose block could not be taken set only
   `no_block`, so `duplicate = seen_received && !seen_new` held, and the
   commit ranked the fragment a duplicate and kept its datagram. Such a
   word now counts as new, since it was never received, so the fragment is
   an overlap and its datagram is discarded (step 3 of the reassembly rules
   comes before step 5).

Payload lengths above 65,515
   The downstream parser checked the IPv6 payload length P only from below,
   and the rebuild forms the IPv4 total length P + 20 in 16 bits. P above
   65,515 now fails the first row of the downstream checks, and the packet
   is dropped as malformed. A fragment with such a length is malformed too,
   where it counted as oversize before, and the reference model follows.

Registers listed as constant
   `rev_hold_entry[50]`, `rev_read_entry[50]`, `rev_data_entry[50]`,
   `rev_return_entry[50]` and `table_snapshot_entry[50]` of the lookup core
   were listed under `[[retimed]]` as registers that load only 1. The
   pending inserts' query entries are zero without a hit, so bit 50 equals
   the hit flag loaded beside it, and synthesis merges each register with
   its hit flag (the synthesized netlist has no flop of its own for any of
   them). They left the list, and the `rtl` check matched them: on R12's
   placed database (at fa2607c) and again in R13's sign-off.

The tests, each seen to fail on the RTL of a5d7aef and to pass on the
mended RTL:

.. list-table::
   :header-rows: 1

   * - repair
     - test
     - a5d7aef
     - mended RTL
   * - table reads during the clear
     - regression run, case `clear_reads` (and `bist_clear` after the
       March test)
     - the lookup core's clear assertion fails at 524 ns; built without
       assertions, the flow's next packet leaves with the port of index
       1023 (0x513b) in place of index 127's (0x4dbb), and the reply to
       the new port is dropped
     - BENCH PASS
   * - partial overlap, pool full
     - `tests/reasm/run.sh`, 16 contexts, cases `overlap_words_15_16`,
       `overlap_words_0_16`, `overlap_words_0_31`
     - "expected overlap, counted duplicate 1" in each
     - BENCH PASS
   * - payload length above 65,515
     - regression run, case `payload_limit` (P = 65,535 and 65,516 sent
       whole, 65,515 and 65,516 cut short)
     - the 65,555-byte translation leaves on `lan_out` ("a packet on
       lan_out is longer than 1024 beats")
     - BENCH PASS
   * - constant registers
     - the sign-off's `rtl` check without the five names
     - not run on a5d7aef's layout; R11 listed 14 registers as constant
     - passed, 9 registers listed

Two faults of the flow
----------------------

R12's first sign-off checks found two faults of the flow, not of the RTL.

Hold at a bank's write data
   The sign-off's slack check on R12's database read hold at FF of -1.4 ps
   at five write-data inputs of bank 0 (`wd_in[4]` the worst): the write
   queue registers of slice 0 hang on an early branch of tap 1 (139.5 ps at
   FF), while bank 0, whose lead was the smallest (90.7 ps at SS), takes its
   clock at 155.8 ps, and the macro's hold time is 50 ps. The ECO stage's
   capture-side step skipped macro endpoints. It now tries the macro's
   clock gate and then the macro root as it tries a register's two lowest
   tree cells, and keeps a swap only if every macro's lead stays 2 ps inside
   110 +/- 30 ps. On R12 it swapped bank 0's gate to SLVT (-1.4 to +4.9 ps)
   and rejected the macro root, which would have pushed the beat buffers'
   leads (133.1 and 134.9 ps) past 138 ps.

A functional load moved by the scan reorder
   The sign-off's `equiv` check on R12's final database found the next state
   of the reassembly's `end_violation` changed from the synthesized netlist,
   and `gatesim` failed the stall and reassembly runs on the final netlist.
   The cause is in the tree stage's scan reorder. It moves the input of the
   path to `scan_out` from the old last flop of a chain to the new one, and
   it walked back from the port through every buffer to the flop. At R12's
   placement, repair had put a slew buffer (`load_slew13915`) on the output
   of chain 0's last flop, `context_top_word[1][7]`, which drove an inverter
   of the end check as well as the buffers to `scan_out[0]`, so the walk
   moved that buffer, and the inverter with it, to `context_top_word[3][7]`.
   The walk now stops below a net with other loads. In R13's tree stage the
   inverter reads `context_top_word[1][7]` again through that buffer, and
   the `equiv` check on R13's tree-stage database passed (6 of 6 items)
   before the route went on. R11's placement had no such buffer, and its
   `equiv` check passed.

Worst paths
-----------

The worst setup path, at SS in `func` and `bist` (+12.0 ps), runs from the
downstream parser's descriptor read pointer through three buffers of its
fan-out of 35 and an XNOR chain to the rebuild's transport checksum. Its
launch clock comes through the east trunk, tap 8 and a small south branch
(292.7 ps), its capture clock through tap 7 and a full north branch
(256.1 ps). Times are in ns.

::

   Startpoint: u_downstream.u_parser.u_descriptors.read_pointer[2]$_SDFFE_PP0P_
   Endpoint: u_downstream.u_rebuild.prepared_transport_sum[11]$_DFFE_PP_
                    0.0359    0.0001    0.2927 ^ u_downstream.u_parser.u_descriptors.read_pointer[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    35   37.1338    0.0857    0.1052    0.6427 v place12227/Y (BUFx5_ASAP7_75t_L)
                    0.0278    0.0005    1.2102 ^ u_downstream.u_rebuild.prepared_transport_sum[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        1.2102   data arrival time
                    0.0384    0.0006    1.2561 ^ u_downstream.u_rebuild.prepared_transport_sum[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.2261   clock uncertainty
                              0.0201    1.2463   clock reconvergence pessimism
                             -0.0240    1.2223   library setup time
                                        0.0120   slack (MET)

The worst hold path, at FF in every mode (+6.8 ps), is the write data of
bank 0, the path that R12 missed: the write queue register on the early
row branch of tap 1 (139.4 ps) into the bank, whose clock gate the ECO stage
swapped to SLVT (clock at 147.4 ps, against 155.8 ps before), with the
macro's 50 ps hold time.

::

   Startpoint: u_table.g_slice[0].u_slice.write_data_queue[1][4]$_DFFE_PP_
   Endpoint: u_table.g_slice[0].u_slice.u_bank.u_ram
                    0.0162    0.0007    0.1394 ^ u_table.g_slice[0].u_slice.write_data_queue[1][4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     1    6.1794    0.0371    0.0274    0.2107 ^ _79438_/Y (AO221x1_ASAP7_75t_L)
                    0.0280    0.0016    0.2123 ^ u_table.g_slice[0].u_slice.u_bank.u_ram/wd_in[4] (fakeram_256x64)
     1   25.3241    0.0415    0.1101    0.1443 ^ u_table.g_slice[0].u_slice.u_bank.u_clock_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
                    0.0317    0.0031    0.1474 ^ u_table.g_slice[0].u_slice.u_bank.u_ram/clk (fakeram_256x64)
                              0.0080    0.1554   clock uncertainty
                              0.0500    0.2054   library hold time
                                        0.0068   slack (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (R11, 3e29424)
     - repairs (R13, 5c8907a)
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF OPEN, 28 checks passed, `design` open on `bench/runs`
   * - bench items, gate-level items
     - 16 of 16, 24 of 24
     - 17 of 17 (13 runs), 26 of 26
   * - constant registers listed, compare points on random cycles
     - 14, 133 of 45,190
     - 9, 134 of 45,190
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - setup, SS
     - +12.8 ps
     - +12.0 ps
   * - hold, FF / TT / SS
     - +8.5 / +10.3 / +12.3 ps
     - +6.8 / +11.1 / +9.9 ps
   * - port skew of `clk`, worst corner
     - 21.1 ps (SS)
     - 30.2 ps (SS)
   * - port skew of `ctl_clk`, worst corner
     - 42.9 ps (SS)
     - 65.5 ps (SS)
   * - clock-pin slew at TT, worst signal slew
     - 39.1 ps, 300 ps
     - 38.1 ps, 299 ps
   * - `clk` insertion and skew, SS
     - 321.4 ps, 80.6 ps
     - 346.5 ps, 79.3 ps
   * - `ctl_clk` insertion and skew, SS
     - 311.5 ps, 70.2 ps
     - 330.4 ps, 92.1 ps
   * - macro leads
     - 89.8 to 130.4 ps
     - 93.4 to 134.7 ps
   * - virus power, clock network
     - 34.58 mW, 5.02 mW
     - 34.82 mW, 4.96 mW
   * - drop at the virus power, VDD / VSS
     - 1.35% / 1.65%
     - 1.49% / 1.66%
   * - cells, SLVT
     - 71,852, 730 (1.0%)
     - 71,852, 1,805 (2.5%)
   * - cell area
     - 11,007 um2
     - 11,010 um2
   * - tree cells (SLVT)
     - 1,662 (1)
     - 1,625 (1)
   * - hold buffers: tree stage, after global route, in all
     - 1,660, 6,738, 8,398
     - 1,469, 7,365, 8,834
   * - stock DRC markers
     - 66,065
     - 65,963

Left out and weak
-----------------

- The verdict is SIGNOFF OPEN, not PASS, for the open item above, and
  `--release` was not run.
- R13 is not a clean run of 5c8907a from an empty build folder. It took
  R12's synthesis, floorplan and placement, made from the same inputs at
  d928b14, and rebuilt the later stages at 3b772d7; the sign-off and the
  own checks ran at 5c8907a, which changes only the views and documents
  against 3b772d7.
- The hold buffers rose from 8,398 to 8,834, and the beat buffers' leads
  of 132.9 and 134.7 ps lie near the top of 110 +/- 30 ps. Hold at FF
  (+6.8 ps) rests on the ECO's swap of bank 0's clock gate, and the ECO's
  estimate read +0.6 ps before it.
- `ctl_clk` spreads over 92.1 ps of its 100 ps target, against 70.2 ps in
  release 1.2, and its port registers 65.5 ps about the mean.
- The scan reorder's fault was caught by the sign-off's `equiv` and
  `gatesim` checks; the flow has no check of its own that the reorder
  leaves every functional connection in place.
- In the regression run, the translation at P = 65,515 (8,192 beats) is
  longer than the bench takes in one packet, so it is cut short by `tlast`
  and only its start is checked; the model's unit test checks its total
  length. The `bist_clear` case is caught on the old RTL only by the
  assertion, because the March test leaves every bank word zero. No bench
  case sends a fragment with P above 65,515.
- With the slices' clear never held back in legal operation, the lookup
  core's extension of `clear_busy` for a lagging slice is reached by no
  test; the assertions watch it.
- DRC reads 65 of the die's 324 windows, LVS traces metal only, the SRAM
  views are abstract and typical only, and the RTL comparison leaves 134
  of 45,190 compare points to random simulation.
