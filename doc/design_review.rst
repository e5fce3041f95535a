Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
Each finding below had a failing case, which was worked through the plan by
hand. The plan was changed as stated, and the named test or run covers the
fix. Cases 14 to 16 came from a second reading of the plan and the
requirements, cases 17 to 25 from the review of the first full run (R2),
whose sign-off and reports are the failing cases, cases 26 to 30 from
the sign-off of later runs, cases 31 to 35 from the review of the clock
tree plan that replaces the tree builder's tree, which the reviewer worked
through on a model of the planned tree timed with the kit's Liberty, and
cases 36 to 38 from the sign-off of that tree's trial D3, and case 39
from its trial D6.

Test names refer to runs of the top-level testbench (`+test=NAME`) and to the
named cases printed inside them (`case NAME`).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Fragments of words 0 to 63 and 63 to 126 and a last fragment reach the
       received count while word 127 was never written, so stale buffer words
       are sent. A duplicate either passes or discards a complete datagram.
     - high
     - A 16-bit received mask for each block. A duplicate is dropped and the
       datagram kept, a partial overlap discards it, and a complete context no
       longer matches.
     - `+test=reassembly`, cases `duplicate_kept`, `partial_overlap`,
       `duplicate_lost`
   * - 2
     - Eight 1,480-byte datagrams need 96 blocks of 128 bytes, and the pool
       holds 64, so a datagram is dropped while contexts are free.
     - high
     - The guarantee is stated as `REASSEMBLY_CONTEXTS` datagrams of up to
       8 KiB divided by that number. A fragment that finds no block discards
       its datagram and is counted.
     - `+test=reassembly`, cases `contexts_full`, `pool_full`; the model's
       unit test `test_pool_exhausted` at 8 contexts, because with the 4
       contexts of this build the pool cannot run out
   * - 3
     - With set s full and way 3 the victim of flow X, a packet of the evicted
       flow Y reads bank 3 before the insert is written and leaves with X's
       port.
     - high
     - Pending inserts keep set, way and entry, and replace the bank word in
       every lookup, reverse lookup, table read and victim choice.
     - protocol model `lookup_pipeline`; `+test=table`, cases
       `evict_return`, `two_flows_full`, `deferred_insert`, `pending_hit`;
       the table's unit testbench, cases `pending_two`, `reverse_at_insert`
   * - 4
     - The ICMP identifier is in bytes 24 and 25, so a key registered after
       beat 2 maps every ping of a host to one entry, and the ICMP type word
       was left out of the checksum adjustment.
     - high
     - The key is registered after beat 3 for every protocol, and the type
       word is part of the adjustment in both directions.
     - `+test=latency`, case `icmp_echo`
   * - 5
     - The shipped bank model ORs each write, so an eviction stores the OR of
       two entries, a cleared table stays unknown from a random start, and a
       March test cannot pass.
     - high
     - Plain-write models of both macros are written and named for every
       simulation.
     - `+test=table`, case `eviction_entry`; `+test=bist`, case
       `bist_register`; BIST on the final netlist (not run yet)
   * - 6
     - BIST started during traffic sends buffered packets with March data
       and completes contexts whose blocks were overwritten.
     - high
     - A start stops both inputs at a packet boundary, waits until the block
       holds no packet, discards the contexts, runs the test and clears the
       table before the inputs reopen.
     - `+test=bist`, cases `bist_register`, `busy_ignored`, `bist_pin`
   * - 7
     - A control reset alone returns prefixes, seed and port base to reset
       values while the core translates, and flows hashed with the old seed
       are stranded.
     - medium
     - `enable`, cleared by either reset, stops new packets. The
       configuration can be written only while it is clear, and setting it
       clears the table.
     - `+test=reset_ctl`, case `held_packets`; `+test=control`, case
       `before_enable`
   * - 8
     - With `rst_n` falling mid-cycle the registered `tready` still shows 1 at
       the next edge while the input register is reset, so a beat is lost.
     - medium
     - Every `tready` and `tvalid` output is gated by the internal reset,
       which is now a registered signal (see case 15), and the integration
       notes say that a core reset ends an output packet without `tlast`.
     - `+test=reset_core`, cases `mid_packet_0` to `mid_packet_7`;
       `+test=reset_min`
   * - 9
     - A WAN packet to port 22 indexes some entry and reaches a private host.
     - medium
     - A destination port outside the 1,024 ports from `PORT_BASE` is dropped
       and counted.
     - `+test=latency`, case `port_range`
   * - 10
     - An IPv4 UDP checksum of 0x0000 adjusted incrementally gives a wrong
       IPv6 checksum, and an adjusted 0x0000 is illegal in IPv6.
     - medium
     - An upstream UDP datagram with a zero checksum is dropped and counted,
       and an adjusted 0x0000 is sent as 0xFFFF.
     - `+test=latency`, case `udp_zero`
   * - 11
     - A 28-byte packet is 6 IPv6 beats, so a fixed 8-cycle slot moves 0.75
       beat per cycle and still meets 8 cycles per packet, and the bank
       budget assumed 8-cycle packets.
     - medium
     - The figures are beats per cycle and must be 1.0, and the bank budget
       is derived at 0.92 of a bank's cycles.
     - `+test=workload`, case `virus` (both figures)
   * - 12
     - The bank Liberty charges 1.345 pJ on every clock edge, 2.82 mW whether
       accessed or not.
     - medium
     - Each macro clock is gated by its access enable, and the Liberty's
       power is used unchanged and reported as an estimate.
     - power and IR run of the first full pass (not run yet)
   * - 13
     - Swapping every flop for `SDFHx1` raises placed utilization from 53%
       to 56%, and at 300 um only three VSS bump columns lay inside the
       outline.
     - medium
     - The outline counts every flop as its scan flop, and the bump array is
       centred with alternating columns, 8 bumps a rail.
     - CI floorplan check of placed utilization (run P3: 52.9%); IR run of
       the first full pass (not run yet)
   * - 14
     - Packets wait in the upstream beat buffer behind a stalled `wan_out`
       when `ctl_rst_n` asserts alone. The configuration flops reset, and the
       core, which read them directly, builds the held packets' headers from
       reset values. Clearing `enable` and writing a new prefix does the
       same, and setting `enable` again clears the table under packets still
       in flight.
     - high
     - The core holds an active copy of the configuration, loaded only when
       `enable` is set and the core holds no packet. The contexts are
       discarded and the table is cleared only then.
     - `+test=reset_ctl`, case `held_packets`; `+test=control`, cases
       `new_prefix`, `drain`
   * - 15
     - An asynchronously asserted reset drops `wan_out_tvalid` at an
       arbitrary phase in the framer's setup window, and `enable`, reset
       asynchronously, can go metastable while the running core reads it.
     - high
     - Both resets are synchronized for assertion and release. The internal
       resets and the gates on `tready`, `tvalid` and the AXI4-Lite handshakes
       are registered signals, timed as ordinary paths.
     - `+test=reset_core`, `+test=reset_ctl`, `+test=reset_min` (both
       resets at their minimum length, alone and together, from a random
       start); the constrained check of `signoff run --early`; the
       crossings check after layout (not run yet)
   * - 16
     - Fragments of words 0 to 3 and 8 to 9 with more to follow, then words 6
       and 7 as the last fragment, give 8 distinct words for a length of 8,
       and words 4 and 5 were never written.
     - high
     - A fragment that reaches beyond the known end, a second last fragment
       with another end, or a last fragment ending below a received word
       discards the datagram.
     - `+test=reassembly`, cases `missing_word`, `end_rules`
   * - 17
     - The fragment read return misses setup by 148.8 ps at the slow corner
       (793 endpoints): the order queue's head selects one of eight 64-bit
       words along the whole strip in the cycle after the slices' read
       registers.
     - high
     - The spine registers the one-hot select of the taken word, and the
       slices send the word from its slot in the next cycle, which adds one
       cycle to reassembled datagrams only.
     - `+test=reassembly`, `+test=stress`; sign-off setup of run R3
   * - 18
     - Synthesis merges the eight slices' equal request registers into
       slice 0's copy, so the key and set cross the strip to every compare
       and bank address.
     - medium
     - The request registers of every slice are kept through synthesis.
     - sign-off setup of run R3; the `rtl` check names each slice's copy
   * - 19
     - The flow's estimates read -25 ps after global route, and sign-off
       -148.8 ps on the same database, so every repair before routing aimed
       at the wrong figures.
     - high
     - Signal wire estimates are calibrated on R2's extraction, global-route
       repair keeps a 30 ps setup margin, and a scripted ECO stage repairs
       the routed database on extracted parasitics.
     - runs/correlation.rst; runs/eco-trial.rst; run R3
   * - 20
     - The macro clocks arrive 103 to 123 ps ahead of the registers only
       because their gates were sized up, and the gated branches leave clock
       pins at 178.7 ps of slew.
     - medium
     - The macro lead is a set target of 110 ps from the timing budget,
       held by the tree script and by the own clock check, and leaf clusters
       are held to 16 sinks within 30 um.
     - `scripts/check_clock.tcl` and the clocks check of run R3
   * - 21
     - The static drop is 2.50% (VDD) and 2.53% (VSS) against 2.4%, and most
       of it lies between a bump and the nearest M8 strap of its rail.
     - high
     - M8 straps in pairs beside each bump row and bands of M9 straps over
       every bump column, with the bumps unchanged.
     - runs/ir-grid.rst; the ir check of run R3
   * - 22
     - The workload used for power keeps each bank busy in 0.21 to 0.24 of
       its cycles, so it is not the virus that the requirements describe.
     - high
     - The workload sends minimum-size packets that miss and insert
       upstream, and 2 KiB datagrams in two fragments with two direct
       packets downstream, for 0.41 to 0.42 per bank at one beat per cycle
       in both directions.
     - `make activity`; the power and ir checks of run R3
   * - 23
     - `scan_en` is held constant in every mode, so its own paths and slew
       are never timed.
     - medium
     - `scan_en` is free in `shift`, and it gets a buffer tree by location.
     - sign-off timing of `shift` in run R3
   * - 24
     - The RTL-to-netlist check leaves 1,794 registers unmatched, because
       synthesis merged the words of small arrays under other names.
     - medium
     - Arrays are mapped to registers before generic synthesis, state
       machines keep their encoding, and registers keep the RTL's names.
     - the `rtl` check of run R3
   * - 25
     - The BIST fail flags and access enables are reached only by a faulty
       macro, and no test has one, so mutants there survive.
     - low
     - The macro models take a stuck read bit by plusarg, and a bench run
       checks that exactly the faulty macros fail.
     - `+test=bist_fault`; the mutants check (28 of 30)
   * - 26
     - The control clock's delay buffers stood at its port, where a two-times
       buffer drove the long wire to the tree's root; the flow estimated that
       wire 31 ps slower than the extraction, so `ctl_clk` came out 42 ps ahead
       of `clk` and 223 control-to-core copies missed hold at FF.
     - high
     - The delay buffers stand beside the control tree's root, and the port's
       own driver carries the long wire, as for `clk`.
     - run R4: `ctl_clk` 32 ps ahead of `clk` at SS (R3 39 ps), hold at FF
       met
   * - 27
     - Repair before routing worked without margin for the difference
       between estimated and extracted hold and slew, and setup fell again
       once the hold buffers were routed.
     - high
     - After global route, repair works to 15 ps of hold and 75% of the slew
       limit, from the correlation of R3's database, and runs a second round
       on the routed estimates.
     - runs/closure-r4.rst; setup, hold and slew of run R4
   * - 28
     - The ECO stage's detailed route of 1,671 changed nets did not converge,
       so no repair reached the routed database.
     - high
     - The ECO stage swaps only between LVT and SLVT, whose layouts differ in
       their implant layers alone, for setup, slew and hold; no cell moves and
       no wire changes. It also renames a cell that shares a net's name.
     - runs/closure-r4.rst (R3's database: setup -18.3 to +7.1 ps); run R4
   * - 29
     - Clock pins on long leaf nets reached 97.3 ps of slew at TT (84 pins),
       the latest register sat 59 um from its leaf buffer, and `clk` took
       433.1 ps to its latest register against the 400 ps target.
     - high
     - Outlying registers move to a nearer leaf of their branch, leaves
       still over 30 um are split behind their buffer, and the tree's
       buffers and inverters are SLVT. Paths between `clk` and `ctl_clk`
       are repaired with 20 ps more hold margin than sign-off uses.
     - runs/clock-leaves.rst; run R7 (42.7 ps slew, 396.0 ps insertion);
       run R8 from a clean checkout (SIGNOFF PASS)
   * - 30
     - In run R7 two port registers sat 52.6 ps after the mean arrival
       (limit 50 ps), at the far end of a leaf whose branch takes a detour,
       and a scan input missed hold at FF by 0.48 ps with no data cell to
       slow; every buffer above them was already SLVT.
     - high
     - The ECO stage swaps tree buffers above no late port register back to
       LVT to move the mean arrival later, and the lowest SLVT buffer above a
       hold miss's start register, not above its end register, to delay the
       launch, within setup, hold and the own clock targets.
     - runs/clock-leaves.rst; trial R7e (port skew 47.9 ps, hold +3.4 ps);
       run R8 from a clean checkout repeated both (runs/closure-r8.rst)
   * - 31
     - The macro lead is made of cell stages, so it scales with the corner:
       a plan lead of 109 to 132 ps at SS is 74 to 96 ps at TT and 55 to
       76 ps at FF, and delay buffers can only shorten a lead.
     - medium
     - The lead of 110 +/- 30 ps is a figure of the slow corner, and the
       bank paths at TT and FF are judged by the timing sign-off. The macro
       gates hang on a root of their own beside the register root, three
       stages above the registers' leaf drivers, so the lead comes out long
       and delay buffers trim it.
     - own clock check at SS; timing sign-off in every mode and corner
   * - 32
     - A clock gate with one sink takes 24.4 ps at SS against 55.8 ps for a
       full cluster, and a scan hop at FF from such a cluster on one tap to
       a full cluster on another tap has -8.5 ps of hold slack.
     - medium
     - Clusters of at most four sinks hang on branches of their own, and
       each branch is sized so that branch and leaf together take the same
       90 ps at SS.
     - tree stage log (stage delays); hold in the timing sign-off
   * - 33
     - With 24 sinks at TT an `ICGx1` gives 149 ps of clock-pin slew and an
       `ICGx2` 76 ps, against the limit of 60 ps.
     - low
     - Clusters hold at most 20 sinks, gates start at a size set by their
       sink count, and sizing rejects any size over 55 ps of slew at SS at a
       register clock pin.
     - clock-pin slew in the timing sign-off (`clocks`)
   * - 34
     - The spine tap, 88.8 um from the east trunk with the beat-buffer gates
       on the same wire, is the latest tap, 22.3 ps after the earliest.
     - low
     - The macro gates left the trunk nets for their own root. Each tap is
       sized to its stage delay, and the taps' register means are written to
       the stage log. A balance by smaller tap buffers and delay buffers
       (trial D1) moved every register about 95 ps later and was dropped;
       in D3 the taps' means spread over 23 ps on the estimate.
     - runs/drawn-tree.rst (D1, D3)
   * - 35
     - About 900 leaf drivers over 33 branch regions is 27 a region, so
       branches split, and a `BUFx12f` branch driving 24 clock gates (2.06 fF
       each) gives 64.6 ps of slew at their clock pins at TT.
     - low
     - A branch drives at most 20 leaf drivers and is sized within a slew
       limit of 70 ps at SS at its loads, which chose `BUFx16f` or `BUFx24`
       for most full branches.
     - tree stage log; clock-pin slew in the timing sign-off
   * - 36
     - In trial D3 the banks came 61 to 87 ps ahead of the register mean at
       SS (lead 110 +/- 30 ps), and at FF bank 0's and bank 1's clocks came
       after their write-queue registers, so five write-data inputs missed
       hold by up to 2.2 ps. The macro root's net along the row read 20 to
       25 ps later once extracted than estimated.
     - high
     - Buffers ahead of the register root delay the registers until the
       macros lead by 125 ps on the estimate, and the repair after global
       route works to a hold margin of 18 ps with the drawn tree.
     - runs/drawn-tree.rst (D3, D5); own clock check; hold in the timing
       sign-off
   * - 37
     - In D3 six scan-enable pins of clock gates reached 331 ps of slew
       (limit 320 ps): the copies of a gate took its own scan-enable net, so
       a gate's leaf of the scan-enable tree drove up to 35 copies across
       the block.
     - high
     - A copy takes `scan_en` from the nearest leaf of the scan-enable tree.
     - runs/drawn-tree.rst (D5); slew in the timing sign-off (`electrical`)
   * - 38
     - A cell swap drops the estimate of the net at the cell's input, so the
       taps of trial D2 were sized on branch nets without wire and came out
       as `BUFx2` and `BUFx3`, with their registers about 90 ps late.
     - medium
     - The tree script estimates the parasitics again after sizing each
       level.
     - runs/drawn-tree.rst (D2, D3); tree stage log (tap means)
   * - 39
     - In trial D6 the macro trim after the tree, set as for the builder's
       tree at 15 ps, gave eight macro gates a delay buffer on estimated
       leads of 116 to 125 ps, and four banks then led by 66.7 to 73.3 ps
       once extracted (floor 80 ps), with hold at FF +0.4 ps at two of
       their write-data inputs.
     - high
     - With the drawn tree a macro is trimmed only where the estimate reads
       it more than 45 ps early; the ECO stage works to a hold margin of
       6 ps and meets a hold miss with no SLVT data cell by an earlier
       capture. In trial D7 and run R10 no gate was trimmed; the banks led
       by 94.4 to 116.5 ps and 89.8 to 119.8 ps, and hold at FF read +5.9
       and +8.5 ps.
     - runs/drawn-tree.rst (D6, D7, R10); own clock check; hold in the
       timing sign-off
