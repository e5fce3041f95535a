Trial placement, runs P1 to P7
==============================

The three runs took the full RTL through synthesis, floorplan, scan-flop
replacement, power grid, global placement with chain stitching, repair of
slew and capacitance, and detailed placement, with the project's ORFS
configuration at 1000 ps, 6 threads. P1 and P2 used the flow scripts of the
working tree before they were committed in 9c90cdb. In those scripts the core,
not the die, was 4:1, and repair buffers got no supply connection after
placement. Both were corrected for P3, whose RTL is that of b4d388d. P3's
floorplan script was the working copy of a few minutes before 9c90cdb, which
sizes the same core 0.756 um wider. P4 is the CI target `make ci` run on a
clean checkout of 5e18d5e with 8 threads, so its figures come from committed
files alone.

Size and the reassembly contexts
--------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - contexts
     - synthesized cells
     - flops
     - clock gates
     - placed instances
     - outline, die (um)
   * - P1
     - 8
     - 62,470
     - 14,567
     - 367
     - 67,063
     - 354.13 x 91.80
   * - P2
     - 4
     - 58,333
     - 13,850
     - 339
     - 62,867
     - 347.81 x 90.45
   * - P3
     - 4
     - 58,366
     - 13,850
     - 339
     - 62,780
     - 354.56 x 88.83

The synthesized counts include the ten macros and count every flop as the
plain flop, before the swap. Placement adds about 4,900 tap cells and the
repair buffers. Every context costs about 1,050 placed instances, so the
smallest accepted value, 4, comes nearest the planned 50,000 instances, and
the block stays 12,780 instances above it. The rest of the excess is flops:
13,850 against the plan's estimate of about 10,000, of which the table's
fragment queues hold about 2,300 and the downstream descriptor and result
queues, sized for full throughput behind a read-out, about 2,600.

P3's outline comes from 9,471 um2 of cells with every flop counted as
`SDFHx1` and 6,180 um2 of macros at 53%: a core of 350.244 x 84.510 um
(29,599 um2) inside a die of 354.564 x 88.830 um, which is 3.99:1. The
floorplan check passes all twelve of its checks on P3, and
`signoff run --early` passes lock, placement, exceptions, constrained and
sdc in every mode.

Timing
------

P1 missed by 84 ps, with 103 failing endpoints, all in the downstream unit
and most in the reassembly block pool::

   u_downstream.u_reasm.u_pool.block_valid[2]$_SDFFE_PP0P_/D  946.97 1031.26  -84.28 (VIOLATED)

P2, with four contexts, moved the worst path to the one-cycle lookup. The
bank's read data (240 ps with the 10% derate) goes through the 50-bit
compare, the hit and victim decision, and then through two fanout buffers to
the load enables of all four pending-insert slots::

   u_table.g_slice[6].u_slice.u_bank.u_ram/rd_out[13] (fakeram_256x64)   239.8
   ... OR4x1 / OR5x1 compare tree ...                                    613.4
   place6825/Y (BUFx6f_ASAP7_75t_L)  fanout 9                             893.1
   place6821/Y (BUFx5_ASAP7_75t_L)   fanout 13                            963.9
   u_table.u_core.u_pending.slot_entry[0][18]$_DFFE_PP_/D                1001.9
   slack (VIOLATED)                                                        -54.6

The fix was in the RTL: the free pending slot now loads the candidate entry
in every cycle, and the miss decision only moves the count, so it drives a
few flops instead of about 240 enables. P3 then reached -10.7 ps worst slack
and -23.6 ps total, inside the bound of 5% of the period (-50 ps). Its ten
failing endpoints are two bits of the downstream rebuild's header sum and
eight block-valid flags of the reassembly pool::

   u_downstream.u_rebuild.header_sum[19]$_DFFE_PP_/D    939.46  950.20  -10.74 (VIOLATED)
   u_downstream.u_rebuild.header_sum[18]$_DFFE_PP_/D    941.95  947.63   -5.67 (VIOLATED)
   u_downstream.u_reasm.u_pool.block_valid[7]$_SDFFE_PP0P_/D  946.86  949.58  -2.72 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - worst endpoint
   * - P1
     - -84.3
     - -5,754
     - 103
     - reassembly pool `block_valid`
   * - P2
     - -54.6
     - -5,802
     - 179 in the pending slots and a few others
     - pending slot `slot_entry`
   * - P3
     - -10.7
     - -23.6
     - 10
     - rebuild `header_sum[19]`, then the pool's `block_valid` within 3 ps

P4 repeats P3 from the committed files. Its die is 355.320 x 88.830 um
(4.000:1) around a core of 351.000 x 84.510 um (29,663 um2), with 62,832
placed instances, 52.8% placed utilization, a worst slack of -4.8 ps and a
total of -21.3 ps over 8 endpoints::

   u_upstream.u_checksum.source_pair[15]$_DFFE_PP_/D    941.91  946.68  -4.77 (VIOLATED)
   u_downstream.u_reasm.u_pool.mask[1][50]$_DFFE_PP_/D  932.96  936.64  -3.68 (VIOLATED)

In the same run the floorplan check passed its twelve checks, and
`signoff run --early` passed lock, placement, exceptions, constrained and sdc.
The whole of `make ci` took 27 minutes.

P5 is `make ci` on a clean checkout of d6d9112, whose only change to the
flow is that each port joins the first pin group that matches it, with an
empty HOME and no environment but the tools' paths. The pin order moved, and
so did the placement: 62,753 instances, 52.7% utilization, -19.5 ps worst
slack and -73.6 ps total, all in the downstream rebuild's transport sum
(`u_downstream.u_rebuild.transport_sum[17]` to `[20]`, -19.5 to -10.9 ps)
and its prepared sum. That is still inside the 5% bound, and P5 was the run
that the README cited until P7. The
spread between P3, P4 and P5 (-10.7, -4.8 and -19.5 ps) comes from small
changes of the pins and thread count, so the last 20 ps are to be judged
after the clock tree and repair, not here.

P6 (52551d0) changed no logic of the reassembly pool, only the reset of
`wan_out_tlast` and the packing of the rebuild's term lists, yet it placed at
-102.0 ps with -79,454 ps in total. All 200 worst endpoints were the pool's
mask registers::

   u_downstream.u_reasm.u_pool.mark_word[0]$_DFFE_PP_/QN   64.3
   ... OR5x1, NOR2x1, OR5x1, OR2x2, OR3x1, OR2x2 ...
   u_downstream.u_reasm.u_pool.mask[1][37]$_DFFE_PP_/D   1035.4   slack -102.0

The loop that finds the lowest free block had been mapped as a 64-stage
ripple in front of the mask selects, and how short that ripple came out
depended on how ABC happened to map the netlist, which shifts when any other
part of the RTL changes. In f4c05a8 the lowest free block is isolated with an
increment of the free vector, which the flow maps to a parallel prefix adder.
P7, `make ci` on a clean checkout of f4c05a8, placed at -37.6 ps worst and
-5,097 ps total, inside the 5% bound, with 63,525 instances and 52.9%
utilization. Its worst endpoints are the downstream slot and credit counters
and, in number, still the pool (185 of the 200 worst)::

   u_downstream.slots[3]$_SDFF_PP1_/D     934.40  971.96  -37.56 (VIOLATED)
   u_downstream.credits[2]$_SDFF_PP0_/D   946.78  982.56  -35.78 (VIOLATED)

The pool's mask and block-valid paths are therefore the first RTL work
before freeze: a registered lowest-free block and a mask update that does not
wait for the block match.

Layout
------

`p7-placed.png` shows P7 after detailed placement (`p5-placed.png` is P5), with registers coloured by
unit (table red, upstream green, downstream orange, register file cyan) and
other cells grey. The macro row sits on the middle line with the spine between
banks 3 and 4 and the two beat buffers in it. The placer put most downstream
logic in the north band and the upstream output in the south, which follows
the pins, while the plan's bands put the WAN-side reassembly in the south. The
channel east of bank 0 holds few cells, because the slice of bank 0 was drawn
toward its neighbour. Neither is corrected yet.

Not run
-------

No clock tree, routing, parasitic extraction or timing after repair was run.
Hold, the fast corner and the shift and bist modes were not timed beyond the
early check. The picture shows registers by unit only, because flat
synthesis keeps unit names on registers alone.
