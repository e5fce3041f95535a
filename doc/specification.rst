Citadel-CLAT specification
==========================

Citadel-CLAT is one flat block, `clat`, with a 1.0 GHz core clock, a 500 MHz
control clock and ten SRAM macros in ASAP7. What is seen at its ports and
registers is given in the Citadel-CLAT interface document. This document
gives the units, the pipelines, the memories, the floorplan, the clocking and
the supply, and derives their sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - `u_core_reset`, `u_ctl_reset`
     - `clat_reset_sync`
     - clk, ctl_clk
     - two-stage reset synchronizer with test bypass
   * - `u_regfile`
     - `clat_regfile`
     - ctl_clk
     - AXI4-Lite slave, configuration registers, interrupt
   * - `u_control`
     - `clat_control`
     - clk
     - enable, drain, clear and BIST sequencing; active configuration
   * - `u_counters`
     - `clat_counters`
     - clk
     - event counters and their read port
   * - `u_upstream`
     - `clat_upstream`
     - clk
     - LAN parser, hash, upstream beat buffer, IPv6 translator, realigner, WAN
       output
   * - `u_downstream`
     - `clat_downstream`
     - clk
     - WAN parser, downstream beat buffer, reassembly, IPv4 rebuild, LAN
       output arbiter
   * - `u_table`
     - `clat_nat_table`
     - clk
     - lookup core at the spine, pending inserts, and eight bank slices with
       their banks
   * - `u_bist`
     - `clat_bist`
     - clk
     - March C- controller for the ten macros

Each macro sits in a wrapper: `clat_bank` around `fakeram_256x64` and
`clat_beat_buffer` around `fakeregfile_128x64`. A wrapper holds the BIST
multiplexers, the BIST compare with its fail flag, and a clock gate
(`clat_clock_gate` around `ICGx1_ASAP7_75t_L`) that passes the macro clock only
in a cycle with an access. The reset synchronizer and the clock gate are the
only modules that instantiate kit cells or hold logic other than flip-flops
with synchronous resets. The project's simulation models of both macros are in
`rtl/models/` and write plainly (the stored word is replaced).

All logic in the core uses the active-high synchronous reset `core_reset`, and
all logic in the control domain uses `ctl_reset`, both from the synchronizers.

Internal interfaces
-------------------

Signal names below are the port names of the modules. All are synchronous to
`clk` unless stated. "Registered" means driven straight from a flip-flop.

Lookup and table (`clat_nat_table`)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - `fwd_valid`, `fwd_set`, `fwd_key`
     - in
     - 1, 7, 50
     - forward lookup request, registered by the requester; at most one in
       any four consecutive cycles. `fwd_key` is {code, address, port}
   * - `fwd_result_valid`, `fwd_result_hit`, `fwd_result_index`
     - out
     - 1, 1, 10
     - registered, exactly three cycles after `fwd_valid`; on a miss the key
       has been inserted at `fwd_result_index`, and `fwd_result_evict` (1)
       tells that a valid entry was replaced
   * - `rev_valid`, `rev_index`, `rev_ready`
     - in, in, out
     - 1, 10, 1
     - reverse lookup request; taken in a cycle with `rev_ready` high
   * - `rev_result_valid`, `rev_result_entry`
     - out
     - 1, 51
     - registered; results in request order, four to eight cycles after the
       request. Entry bits: 31:0 address, 47:32 port, 49:48 code, 50 valid
   * - `frag_write_valid`, `frag_write_block`, `frag_write_word`,
       `frag_write_data`
     - in
     - 1, 6, 4, 64
     - fragment word write; bank = word[2:0], bank address = {1, block,
       word[3]}
   * - `frag_write_ready`
     - out
     - 8
     - registered, one bit per bank: its write queue can take one more word
   * - `frag_read_valid`, `frag_read_block`, `frag_read_word`,
       `frag_read_ready`
     - in, in, in, out
     - 1, 6, 4, 8
     - fragment word read request, as for writes
   * - `frag_read_data_valid`, `frag_read_data`
     - out
     - 1, 64
     - read data, registered, in request order
   * - `table_read_valid`, `table_read_index`, `table_read_ready`
     - in, in, out
     - 1, 10, 1
     - register-file table read
   * - `table_read_done`, `table_read_entry`
     - out
     - 1, 51
     - registered result of the table read
   * - `clear_start`, `clear_busy`
     - in, out
     - 1, 1
     - clears all entries and victim pointers in 128 cycles
   * - `idle`
     - out
     - 1
     - no pending insert, no queued fragment word, no outstanding read
   * - BIST bus, `bist_fail[7:0]`
     - in, out
     -
     - see `clat_bist`

A bank port serves, in each cycle and in this order: the forward lookup, the
reverse lookup, an insert, a fragment write, a fragment read, a table read
and the clear. A fragment read is therefore served only when that bank's
write queue is empty, so a read that was requested after a write to the same
word returns the written data.

Pending inserts are kept in the lookup core, each with its set, way and
entry, from the cycle in which the miss is registered until the bank write is
done. Every forward lookup, reverse lookup, table read and victim choice sees
a pending entry in place of the bank's word at its set and way, so the next
packet of a flow sees the insert and no packet hits an entry that a pending
insert replaces.

Upstream (`clat_upstream`)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Ports: the `lan_in_*` and `wan_out_*` pins; the forward lookup signals of the
table; the active configuration; `accept` (in, from `clat_control`: a new
packet may start on `lan_in`); `idle` (out: no packet held); event strobes to
the counters; the beat buffer's BIST bus and fail flag; `scan_en`.

Downstream (`clat_downstream`)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ports: the `wan_in_*` and `lan_out_*` pins; the reverse lookup and fragment
signals of the table; the active configuration; `accept`; `flush_contexts`
(in, a one-cycle strobe that frees every context that is not being read out,
given only while `accept` is low and the unit is idle); `idle`; the
reassembly timeout event; event strobes to the counters; the beat buffer's
BIST bus and fail flag; `scan_en`.

Control (`clat_control`)
~~~~~~~~~~~~~~~~~~~~~~~~

Inputs: `enable` and `bist_request` from the register file (ctl_clk flops
read directly), the `bist_start` pin, the config registers of the register
file, `idle` of the upstream, downstream and table, `clear_busy`, `bist_busy`
and `bist_done` of the BIST controller. Outputs: `accept_up`, `accept_down`,
the active configuration (registered), `clear_start`, `flush_contexts`,
`bist_run` and the status bits. Requests from the control domain and events
to it are toggles, each compared with a registered copy on the receiving
side, so that no event is lost or doubled at the 2:1 clock ratio. The
sequencer's states are given in the section on control, registers and
resets.

Counters (`clat_counters`)
~~~~~~~~~~~~~~~~~~~~~~~~~~

One increment input per counter, 0 to 2 per cycle, and a read port: the
register file drives `counter_select` (5 bits, from a ctl_clk flop) and reads
`counter_value` (32 bits, registered) two core cycles later.

BIST bus
~~~~~~~~

`clat_bist` drives one bus to all ten wrappers: `bist_mode` (macros belong to
BIST), `bist_access`, `bist_write`, `bist_address` (8 bits), `bist_data`
(1 bit, replicated over the word) and `bist_compare`. A wrapper whose macro
has 128 words ignores accesses with `bist_address[7]` set. In the cycle after
a read with `bist_compare` set, the wrapper compares the read data with the
replicated `bist_data` of that read and sets its sticky `bist_fail`, which
`bist_clear` resets at the start of a test.

Upstream pipeline
-----------------

Cycle 0 is the cycle in which the first LAN beat is accepted; beat k is in the
input register in cycle k + 1. The key is complete when beat 3 (bytes 24 to
31, holding the ICMP identifier) is in the input register, and it is
registered for every protocol at the end of cycle 4. The set is hashed in
cycle 5 and the request is registered at the end of it. The slices register
it at the end of cycle 6, the banks are read at the end of cycle 7, and the
hit, way and victim are registered at the end of cycle 8. This is the
one-cycle lookup.

The drop decision is known from the header at beat 3, so the IPv6 header,
which needs no lookup result, starts as soon as the decision is registered.
The beats wait in the upstream beat buffer. The public port and the adjusted
checksum join the stream at beat 5 (ports) and at the checksum's beat (5 for
UDP and ICMP, 7 for TCP), so the result arrives in time without contention.
The realigner joins the upper half of IPv4 beat k with the lower half of beat
k + 1, because the IPv6 header is 20 bytes longer.

Downstream pipeline
-------------------

The port is at IPv6 beat 5, and its index is registered at the end of cycle 6.
The reverse lookup returns in cycle 11 at the earliest, and the first IPv4
beat is loaded into the output register at the end of cycle 11, so it is
accepted in cycle 12. The header checksum is the sum of fields known early
and the private address from the entry, added in the cycle after the entry
arrives, for beat 1.

Reassembly writes each fragment data beat to the bank of its word, word w in
bank w mod 8 at address 128 + 2 x block + (w mod 16) / 8, where the block is
the context's block for words w / 16 x 16 to w / 16 x 16 + 15. A datagram is
read out in word order once complete, looked up by its stored port, and
joins the IPv4 rebuild at a packet boundary.

Bank budget
-----------

The smallest packet is a 28-byte UDP or ICMP datagram: 4 IPv4 beats and 6
IPv6 beats. Upstream, a forward lookup and an insert can come every 4 cycles
while the beat buffer fills, which is 0.5 of a bank's cycles. Downstream, a
reverse lookup comes every 6 cycles, 1/6 of one bank's cycles on average. A
fragment stream writes one word to each bank every 8 cycles and its read-out
reads one, 0.25. Together that is 0.92 of a bank's cycles.

Power virus
-----------

The power and IR checks take their activity from the testbench's workload
run. It is written to load the banks, the key compare and the stream paths as
heavily as legal traffic can while both directions run at one beat per cycle.

Upstream, every packet is a 28-byte UDP or ICMP echo datagram (4 IPv4 beats,
6 IPv6 beats) of a new flow, so each one misses and inserts. Every second
packet carries the complement of the previous packet's source address bits
15 to 0, port or identifier, destination bits 23 to 0, TOS and TTL, so the key
registers and the compare inputs change in most bits at every lookup.
Downstream, each 2,048-byte datagram arrives in two fragments of 181 and 75
words, the first filling a 1,500-byte packet, and is followed by two
28-byte direct packets whose reverse lookups hit. Each payload word is the
complement of the one before with one bit changed. The downstream flows sit
in sets 0 to 7 and the upstream flows in the other sets, so every outcome is
independent of the interleaving and is checked against the reference model.

Bank port use of legal traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below gives the most that each source can ask of one bank over a
sustained run at one beat per cycle in each direction.

.. list-table::
   :header-rows: 1

   * - source
     - accesses per cycle of one bank
     - reason
   * - forward lookup
     - 1/6
     - every lookup reads all eight banks, and a translated packet needs at
       least 6 beats on `wan_out`
   * - insert
     - 1/48
     - one write for each miss, in the victim way, which rotates through the
       eight ways of its set
   * - fragment words
     - 2 x 256 / (8 x 280) = 0.229
     - each word is written to bank w mod 8 and read once at read-out, and
       the writer needs about 24 cycles beyond the 256 words of a 2,048-byte
       datagram
   * - reverse lookup
     - up to 1/6 of one bank, in beats that would otherwise carry fragment
       words
     - one read of one bank for each direct packet of at least 6 beats, and
       one for each datagram

Forward lookups come once in 4 cycles only while the upstream beat buffer
fills after an idle or dropped period, and the same number of cycles with
fewer lookups follows, because `wan_out` still sends 6 beats for each packet.
A dropped packet makes no lookup. The 6 header beats of a fragment carry no
word, and the fragment writer spends one cycle on each new 16-word block and
a few on each fragment. Six beats of fragment words give every bank 1.5
accesses, while a direct packet of 6 beats reads one bank once, so moving
`wan_in` beats from fragments to direct packets lowers the load of every
bank, even of one bank that all reverse lookups target.

Over a sustained run, a bank is therefore used in at most
1/6 + 1/48 + 0.229 = 0.42 of its cycles. An insert burst into one way can add
up to 1/6 - 1/48 to that bank for as long as one insert reaches every set,
about 770 cycles, because the victim then moves to the next way. The 0.92 of
the bank budget adds the largest rate of each source at once (lookups and
inserts every 4 cycles into one bank, reverse lookups every 6 cycles into one
bank and fragment words at 0.25). These cannot occur together, because direct
packets and fragments share `wan_in` and forward lookups fall to one in 6
cycles once the beat buffer has filled, so 0.92 remains the sizing figure of
the fragment queues and 0.42 is the load of the virus. Table reads from the
register file are a diagnostic path and are not part of the virus.

The key compare and way select of each slice run once for each forward
lookup. The virus makes a forward lookup in every 6 cycles, the sustained
maximum, and each one is a miss with a victim choice, an insert and the
pending-insert bypass.

Limits of the virus
~~~~~~~~~~~~~~~~~~~

The fragment share is set by the fragment writer. Every 2,048-byte datagram
needs about 280 `wan_in` beats for its 256 words, given by its fragment
headers and direct packets. With two fragments and one direct packet after
each datagram, or with no direct packet, `down_beats_per_cycle` falls to
0.98. Three fragments and one direct packet, or four fragments alone, reach
the same 256 words in 280 beats.

The number of direct packets is set by the shared LAN output, which a
2,048-byte datagram holds for 259 cycles of its read-out. A direct packet
whose reverse lookup is requested after the read-out's waits for the whole
read-out, and its beat at the head of the downstream beat buffer keeps the
words of the next fragment from the banks, so `wan_in` stops when the buffer
is full. Up to four minimum-size direct packets that follow a datagram are
looked up ahead of its read-out. A fifth waits, and `down_beats_per_cycle`
falls to 0.98 (0.94 with eight).

The reassembly resources do not limit the virus. A datagram has been read
out about 310 cycles after its last beat, so at most three of the 4 contexts
are held (the datagram being read out, the next one completing and the first
fragment of a third), with fewer than 40 of the 64 blocks. The 2,048-byte
datagram is the largest accepted and gives the fewest header beats for each
word. The read-out takes one word a cycle, and the LAN output carries 267 of
every 280 cycles.

Measured with the probe build (`make activity`), the workload run at a
1.0 ns clock on the RTL of commit 97186a6:

.. list-table::
   :header-rows: 1

   * - figure
     - earlier workload
     - virus
   * - `up_beats_per_cycle`, `down_beats_per_cycle`
     - 1.0000, 1.0000
     - 1.0000, 1.0000
   * - bank occupancy, banks 0 to 7
     - 0.226, 0.239, 0.232, 0.230, 0.216, 0.212, 0.207, 0.208
     - 0.418, 0.419, 0.418, 0.416, 0.414, 0.412, 0.410, 0.409
   * - upstream beat buffer, accesses per cycle
     - 0.698
     - 0.667
   * - downstream beat buffer, accesses per cycle
     - 0.692
     - 1.830
   * - packets checked on `wan_out`, `lan_out` (reassembled)
     - 824, 551 (31)
     - 1,410, 84 (28)

Default activity
~~~~~~~~~~~~~~~~

In run R8 the stock drop analysis of the flow's final report read 105 mW of total power
and a worst drop of 7.92% on VDD and 7.14% on VSS. These are not figures of
the block, and the flow leaves that analysis out (`PWR_NETS_VOLTAGES` and
`GND_NETS_VOLTAGES` are empty). It fed the grid from points of its own choice
on the top straps, not from the bumps, and with no activity read, OpenROAD's
power analysis gives every input port other than the clocks 0.1 transitions
per `clk` cycle at a duty of 0.5 and propagates them through every gate and
register as if their inputs were independent. The flow's constraints leave
`test_mode`, `scan_en` and `bist_start` free, and the default activity
therefore holds `test_mode` and `scan_en` high for half of the time in
functional operation, changes `bist_start` and every AXI4-Lite input at
random, and changes the stream data whether or not a beat is valid. No
sequence at the ports can produce such a load. The virus is the worst legal
load and remains the worst case on record. In run R15 (the repairs after
release 1.2, with the drawn clock tree) it drew 34.83 mW at the slow corner
(an estimate, because the SRAM views are typical and abstract), with a
worst drop of 1.50% on VDD and 1.66% on VSS at the virus power and 1.87%
and 2.08% at 1.25 times, against the limits of 2.4% and 3%. In run R11
(release 1.2) it drew 34.58 mW. In run R9 (release 1.1, the tree
builder's tree with SLVT buffers) it drew 46.34 mW, with 1.78% and 1.85%.

Floorplan
---------

The outline is a strip with an aspect ratio of 4:1, the long edges north and
south. Its core area is the synthesized standard-cell area, with every flop
counted as the scan flop `SDFHx1` (0.3645 um2) that replaces it after
floorplan, plus the ten macros (8 x 702.2 um2 + 2 x 280.9 um2 = 6,180 um2),
at 53% utilization. The outline is fixed at RTL freeze.

The macros form one row along the middle of the strip, about 18 um from each
long edge. The lookup core and the two beat buffers sit at a spine near the
middle of the length, and the LAN and WAN pins are centred on the spine on the
north and south edges. Banks 0 to 3 lie west of the spine mirrored (MY), so
that their pins face east, and banks 4 to 7 lie east of it unmirrored (R0),
with their pins facing west. Each bank slice is placed in the channel on its
bank's pin side, about 14 um wide. The north band holds the LAN-side logic
(upstream parser, downstream IPv4 output), the south band the WAN-side logic
(downstream parser, reassembly, upstream IPv6 output), and the east end the
register file, counters, BIST controller and the east-edge pins. Macros keep
a 2 um halo, and the slice channels are held near 60% placement density.

The die, not the core, is the 4:1 outline. A pin margin of 2.16 um
surrounds the core, whose corner sits on a 2.16 um grid, so that macros on
that grid are on both the placement grid and the M4 tracks. The macro row is
symmetric about the spine, which is 24 um wide, and each slice channel is
14 um between macro edges. At least 28 um is kept at the east end. The north
and south pins sit on every 8th M5 track and the east pins on every 10th M4
track.

The outline was fixed at RTL freeze: a die of 355.320 x 88.830 um
(31,563.1 um2) around a core of 351.000 x 84.510 um (29,663.0 um2), which
53% utilization gave with the frozen RTL's synthesized area (9,474 um2 of
cells with scan flops and 6,180 um2 of macros). The floorplan script holds
these figures as numbers. An RTL change from here on needs a reason from a
report, a review or a failing test, written in its commit.

Signals are routed on M1 to M7. M8 and M9 carry only the supply.

Clock tree
----------

From release 1.2 on the flow draws both trees by script along the macro row
(`FLOW_CLOCK_TREE=designed`, the default), as the section on the drawn tree
below describes; the steps after the tree (macro gates, constraints read
again, the control clock's delay, repair, clock wires) and the ECO stage
serve both trees. This section first describes the tree builder's tree of
release 1.1, which `FLOW_CLOCK_TREE=builder` still builds.

`clk` enters on the north edge at the spine. The flow's tree builder builds
both trees after placement from clustered sinks. It puts the clock gates on
one tree and the registers that `clk` reaches directly on another, and
balances the two with delay buffers at their roots. Leaf clusters are held to
16 sinks within 30 um, so that no leaf net spans a slice channel. The plan's
trunk along the macro row is not drawn by script.

The tree builder still leaves long leaf nets, and the global router holds
only the clock nets that clock no register to the clock layers, so a leaf
net routes on the signal layers, mostly M2 and M3; in runs R4 and R5 the
clock pins on such leaves reached 97 ps of slew at the typical corner. Two
shapes make a leaf long. Some sinks lie 20 to 60 um from a leaf buffer that
stands among its other sinks (in R5 the latest register, 59 um from its
leaf buffer, set the skew over all registers), and small gated branches
hang a few sinks on each leaf of a small tree, spread along a slice
channel. After the tree, a script treats both. A register more than 20 um
from its leaf buffer moves to a nearer leaf buffer of the same branch (the
same clock gate or port above it, with the same number of inversions)
whose registers arrive no later and whose pins then stay within 30 um; on
a leaf of a free register tree within 30 ps of the latest register, an
outlier that no leaf takes gets a buffer of its own fed from the leaf
buffer's input net, which keeps its stage count. On a gated branch that
input net is the output of a one-times clock gate, which such buffers slowed
by 62 to 79 ps in run R6, so outliers there stay on their leaf. A leaf buffer
whose registers have all moved is removed. Then each leaf net whose pins still spread over 30 um is
split: its sinks are cut into groups within 24 um, and each group gets a
`BUFx6f` at its centre, driven by the leaf's buffer, so that the leaf's net
drives buffers only and is routed on the clock layers, and the tree above
it keeps its loads. The added stage costs 10 to 20 ps at the slow corner,
so a leaf that clocks a register on a port path (held near the mean arrival
by the port skew limit) keeps its shape, no register moves onto such a
leaf, and a split that would make one of its registers later than the
latest register before the splits is undone.

The tree's buffers and inverters are then swapped to their SLVT twins,
which have the same outline and pins and about 12% less delay, so the
insertion delay, the spread over the registers and the distance of the port
registers from their mean all shrink by about that share. On run R5's tree
with the leaf steps, a global-route reading at the slow corner put the
latest register at 414.9 ps instead of 473.8 ps, the spread at 92.0 ps
instead of 110.1 ps and the port registers within 38.5 ps of their mean
instead of 49.2 ps. The clock gates stay LVT: with SLVT gates the gated
registers came ahead of the free ones and the spread grew to 98.6 ps.

Each macro clock pin is
driven by the clock gate in its wrapper, so the macros hang on the tree of
clock gates beside the registers of their slices. A macro clock pin is the
only load of its gate, so the gate is sized from `ICGx1` to `ICGx4` after the
tree, which takes the pin's slew from about 230 ps to below the limit of the
clock pins.

The macros are clocked 110 ps ahead of the registers' mean arrival. A bank's
read data is used by the one-cycle lookup, whose path to the hit and way
registers at the spine holds the bank's access, the compare, a match bit
along the strip and the way select. A bank's inputs come from the request
and queue registers of its own slice, so they need little of the cycle.
In run R2, where the lead came to 103 to 123 ps, the worst path from a bank
had 27 ps of slack and the worst path into one -2 ps, so a lead near 110 ps
shares the cycle evenly between the two, and it also covers the hold time of
the macro inputs. After the tree, a macro whose clock arrives more than
15 ps before its target gets delay buffers at its gate's clock input. A
macro cannot be made earlier than the sized gate allows. In run R8 every
macro came 4 to 20 ps after its target on the tree stage's estimate, so none
needed a delay buffer, and the extracted leads of the final database were
91.2 to 115.5 ps.

`ctl_clk` has its own small tree at the east end. Both clocks come from one
generator, but the control tree arrives about 95 ps ahead of the core tree,
which the configuration and counter crossings would pay for in hold buffers.
Delay buffers beside the root of the `ctl_clk` tree bring its mean arrival
at the registers within 12 ps of that of `clk` at the slow corner on
placement estimates, before the ECO's swaps move the `clk` mean later. They
stand at the root, not at the port, so that the long wire from the port is
driven by the port's own driver, as for `clk`: in run R3 they stood at the
port, a two-times buffer drove that wire, and its estimate read 31 ps more
than the extraction, so `ctl_clk` came out 42 ps ahead of `clk` and the
control register copies missed hold at the fast corner.

Clock wires are estimated with the M5 and M6 resistance and capacitance
in every stage, which came closest to the extracted clock arrivals of a
routed run. The trunk and branch nets, which drive only clock
buffers, carry double spacing on M5 and M6, and clock nets are routed on M4
to M7. Double width is not in the width tables of M5 and M6 (0.024 um is
followed by 0.120 um on M5), and the detailed router left such wires as
faults. The leaf nets keep the default rule. With every clock net under a
wider rule and held to M5 and M6, the global router overflowed and dropped
the rule net by net, so the plan's layer pair holds only for the rule, not
as a limit on the router.
The constraints are read again once the tree is built, so that the
port delays count from the mean clock arrival, and setup and hold are then
repaired at the slow and fast corners with a hold margin of 5 ps on
placement estimates. After global route, repair works to a setup margin of
30 ps, a hold margin of 15 ps and a slew margin of 25%, in two rounds. These
margins come from run R3's database, where the extracted hold slack at the
fast corner fell below the global-route estimate by 12.5 ps or more at 1% of
the endpoints and by 17 ps at 0.1%, and the extracted slew at pins that the
estimate held at 318 to 320 ps read up to 26% higher. Paths between `clk`
and `ctl_clk` are repaired with 20 ps more hold uncertainty than sign-off
uses (28 ps in the flow's constraints). The two trees share no buffer, so
no pessimism is removed on those paths and the estimate errors of both trees
count in full: on trial T15's database the control-to-core copies read
+3.3 ps at the fast corner after global route and -12.2 ps in sign-off.

After detailed routing, an ECO stage reads the routed database with its own
extraction at the slow, fast and typical corners and swaps threshold-voltage
flavours: LVT cells on paths that miss setup by less than a 5 ps margin go to
SLVT, unless the swap makes a hold miss, and SLVT cells on paths that miss
hold go back to LVT where setup allows. The driver of each net with a pin
over its slew limit goes to SLVT too, unless that costs hold. The two flavours have the same
outline, pins and obstructions and differ only in their implant layers, so
no cell moves and no wire changes. An earlier ECO that buffered and resized
cells repaired every class on its own extraction in run R3, but the detailed
route of its 1,671 changed nets did not converge.

The same stage also swaps tree buffers back from SLVT to LVT, in two steps.
The first holds the port registers within 47 ps of the mean arrival of all
`clk` registers (3 ps inside the sign-off limit), measured as sign-off
measures it, midway between early and late arrival at each corner. The
tree's shape can leave a few port registers late, and no buffer above them
can be made faster, so the mean is moved later instead: buffers above no
port register that lies within 10 ps of the limit go to LVT, those above
the most registers first, as long as each swap brings the latest port
register closer to the mean, keeps every port register within the window
on the early side, keeps setup and hold at their floors and keeps the
latest register and the spread within 2 ps of the own clock targets below.
In run R8 it took `u_upstream.beat_data[44]` from 52.6 ps to 47.9 ps after
the mean at the worst corner with 50 buffers. The second step meets a
hold miss on a path with no SLVT data cell (in the same run a scan input fed
straight from a register on an earlier leaf) by a later launch: the lowest
SLVT buffer above the start register that is not also above the end
register goes to LVT, under the same conditions.

The own clock check holds the tree to three targets at the slow corner, with
the derates of the constraints: an insertion delay of at most 400 ps at every
register, which limits the pessimism of the 5% clock derates on a path
between two branches to about 40 ps, a skew of at most 100 ps over all
registers of a clock, and every macro within 30 ps of its 110 ps lead. Skew
at the port registers is judged by the sign-off command.

Drawn tree
~~~~~~~~~~

With `FLOW_CLOCK_TREE=designed`, the default from release 1.2 on, the flow
draws both trees by script after placement (`flow/clock_tree.tcl`) in place of the tree builder. The tree has
the same levels everywhere, so that gated and free registers of one region
share the tree down to their branch, and all of it is LVT.

.. list-table::
   :header-rows: 1
   :widths: 10 40 20

   * - level
     - place and loads
     - cells
   * - root
     - at the spine in the middle of the macro row, fed from the `clk` pin
     - `BUFx24`
   * - trunk
     - in the channels of slices 1 and 6, 88.8 um either side of the root.
       The west trunk drives the taps of the west end and channels 0 to 3,
       the east trunk those of the spine, channels 4 to 7 and the east end
     - `BUFx16f`
   * - tap
     - one in each gap of the macro row (eight slice channels and the
       spine) and one at each end, in the middle of the row
     - `BUFx6f` to `BUFx24`
   * - branch
     - one for each band (north, macro row, south) of a tap's region, with
       at most 20 leaf drivers at their mean position
     - `BUFx2` to `BUFx24`
   * - leaf
     - a buffer for a cluster of free registers, a clock gate for a cluster
       of gated ones
     - `BUFx2` to `BUFx12f`, `ICGx1` to `ICGx5`

A tap's region is the part of the block nearer to that tap along the strip
than to any other, and the macro row's edges divide the bands. The sinks of
one driver (the clock pin or one clock gate) are cut into clusters of at
most 20 sinks within 24 um (half perimeter), by bisection along the longer
side, and each cluster gets its leaf driver at its mean position. A clock
gate whose sinks fall into several clusters is copied, once for each
further cluster. A copy shares the gate's enable net and takes `scan_en`
from the nearest leaf of the scan-enable tree, since a copy far from its
gate would load the gate's leaf with a long wire. Each copy gates the
registers that the gate gated before, so the function does not change, and
equivalence checking proves the gates as enables.

The levels are sized in turn, leaves first, to a stage delay of 45 ps at
the slow corner from a driver's input to its latest load, with a slew of at
most 55 ps at a register clock pin and 70 ps at the inputs of the level
below, on placement estimates with the clock wire values. A gate with few
sinks is faster than a full cluster even at its smallest size (`ICGx1` with
one sink takes about 25 ps at the slow corner), so the drivers of clusters
of at most four sinks hang on branches of their own, and each branch is
sized so that the branch and the mean of its leaf drivers take 90 ps.
The taps are sized to the same stage delay, and their registers' mean
arrivals are written to the stage log. A balance that gave early taps
smaller buffers and delay buffers was tried in trial D1 and dropped. It
moved the registers' mean arrival from about 245 ps to about 340 ps, while
the spread of about 25 ps between the taps' means that it was to remove
lies well inside the skew budget.

The macro gates hang on a second root beside the register root, fed from
the same pin, so that a macro clock passes two cells (the root and its gate)
where a register clock passes five. The macro root's net runs the length of
the row, though, and in trial D3 it read about 20 ps later on the far banks
once extracted than on the placement estimate, which left the banks 61 to
87 ps ahead of the register mean. Buffers between the pin and the register
root therefore delay every register, and no macro, until the macros' mean
lead on the estimate reaches 125 ps. Delay buffers at a gate's clock
input trim a macro only where the estimate reads it more than 45 ps ahead
of its 110 ps lead (15 ps for the builder's tree): in trial D6, which
trimmed at 15 ps like the builder's tree, eight gates took a delay buffer on
estimated leads of 116 to 125 ps, and four banks then led by only 67 to
73 ps once extracted. A lead made of cells and wires shrinks at the faster
corners, where wire delay stays and cell delay falls, so the lead of
110 +/- 30 ps is a figure of the slow corner. In D3 the banks' clocks came
after the slices' write-queue registers at the fast corner, and five bank
write-data inputs missed hold by up to 2.2 ps, which the register delay
also mends. One scan input read +0.1 ps at the slow corner, so with the
drawn tree the repair after global route works to a hold margin of 18 ps
in place of 15 ps.

The ECO stage's timing equals sign-off's (D6: +0.4, +8.5 and +11.4 ps of
hold at FF, TT and SS in both), so with the drawn tree it works to a hold
margin of 6 ps in place of 2 ps, for the +5 ps that the release holds at
every corner. The drawn tree is LVT, so the stage's launch step above finds
nothing on it. A hold miss on a path with no SLVT data cell, such as the
scan input to chain 1 from its port in D6, is met by an earlier capture
instead: the lowest LVT tree cell above the end register that is not also
above the start register, the leaf's gate or buffer first and at most two
levels up, goes to its SLVT twin, under the conditions of the launch step.
On D6's routed database two such swaps took that scan input from +4.4 to
+7.2 ps at FF and the worst hold at TT and SS from +8.5 and +11.4 ps to
+13.2 and +19.5 ps. A miss at a macro input is met the same way by the
macro's clock gate and then the macro root, and such a swap stays only if
every macro's lead stays 2 ps inside 110 +/- 30 ps. In run R12 bank 0, the
bank with the smallest lead (90.7 ps), took its clock after the write queue
registers of an early branch at FF, and its gate took the worst write-data
input from -1.4 to +4.9 ps, while the macro root would have pushed the beat
buffers' leads past 138 ps.

`ctl_clk` enters on the east edge, and its registers lie at the east end.
Its tree has the same levels with one trunk and one tap there, and it
arrives about 50 ps ahead of `clk` at the slow corner before the delay
buffers at its root bring its mean arrival within 12 ps of that of `clk`.

Supply
------

The package bumps land on M9 at a 40 um pitch. The bump array is centred on
the block, with columns 20 um either side of the vertical centre line and
every 40 um beyond, and rows 20 um either side of the horizontal one. Columns
alternate between VDD and VSS, VDD on the column just east of the centre, so
each rail gets the same number of columns. Only bumps whose centres lie at
least 10 um inside the outline feed the block, and they are the only sources
in the static IR analysis. At a width of about 316 um the columns at 20, 60,
100 and 140 um either side of the centre qualify, and at a height of about
79 um the two rows do, so each rail has 8 bumps.

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, M8 straps, and M9
straps under every bump column. The macros' M4 supply pins are strapped on
M5.

Static drop is linear in the load current, so the limit of 3% at 1.25 times
the virus power is a limit of 2.4% at the virus power, on each rail, at every
cell and SRAM supply pin, at the slow corner. Each macro clock is gated by
its access enable, so the Liberty charges 2.69 pJ for an access, which is at
or above the stated 2.5 mW and 1.5 mW at one access per cycle. The analysis
therefore uses the Liberty's power with nothing added, and the macro power at
the virus's access rates is an estimate, because the SRAM views are abstract
and typical-only.

Timing budget
-------------

At the slow corner the core cycle is 1,000 ps less 30 ps of setup
uncertainty, with 5% derates on every cell and net and 10% on the
typical-only macros. The one-cycle lookup spends about 240 ps in the bank
(218 ps with the 10% derate), 130 ps in the 50-bit compare in the slice,
100 ps on a match bit across about 120 um to the spine, 80 ps in way select,
victim choice and bypass, and 30 ps in setup, which leaves about 390 ps for
clock skew and wire. Hold is checked at the fast corner with 8 ps of
uncertainty. SLVT is held under 25% of the cells, and LVT is the base
flavour. Synthesis maps to LVT alone. After the tree, its buffers and
inverters go to SLVT, and timing repair swaps cells on failing paths to
SLVT.

Before routing, signal wires are estimated at 37.5 ohm and 0.218 fF per um
of Steiner length, the figures of a routed run's extracted nets over 50 um,
which include their detours and vias. Global-route estimates read about
30 ps better than the extracted slack on the endpoints that failed, so the
repair after global route works to a setup margin of 30 ps. The ECO stage
described in the section on the clock tree then runs in every build, unless
`FLOW_ECO=0` leaves it out. It repairs the routed database on its own
extraction by threshold-voltage swaps alone, which move no cell and change no
wire, and the final stage reads its database.

Test
----

Scan flops replace the plain flops on the database after floorplan, because
the flow's own scan replacement fails on ASAP7, and `DFFHQx4`, which has no
scan twin, is not used. Eight chains are stitched by location after global
placement, chain 7 holding the `ctl_clk` domain, and no chain ends on a
synchronizer's first stage. Chains 0 to 6 hold 1,965 or 1,966 `clk` flops
each in horizontal bands, and chain 7 the 443 `ctl_clk` flops. Each chain
runs out and back, so that both of its ends lie at the east edge. Until the
chains are stitched every `SI` pin is tied low.

After the tree each chain keeps its flops but is regrouped by clock net. The
flops on one leaf net follow each other, and the groups follow in the order
of their mean position in the stitched chain. Neighbours on different
branches share little of the tree, so the 5% clock derates leave their `SI`
paths short of hold. On the trial placement the regrouping cut the hold
buffers from 9,434 to 2,393. Some regrouped `SI` nets are long, so the
design is repaired for slew and capacitance once more before the timing
repair that follows the tree. The path to `scan_out` moves to the new last
flop from the first net behind the old one that has no other load, because
repair at placement can put a buffer on a last flop's output that also
drives functional logic.

Clock gates are `ICGx1_ASAP7_75t_L` behind a wrapper, with `scan_en` on
`SE`, and synthesis gates a register enable from four registers upward.

`scan_en` reaches about 14,500 `SE` pins from the east edge through a buffer
tree that is built by location after global placement, in place of the
buffers that timing-driven placement leaves on the net. The core is divided
into 32 columns and 4 rows of tiles. Each tile gets leaf buffers
(`BUFx12f`) of at most 64 loads at their centroid, each column a `BUFx4f`
over its leaves, each group of eight columns a `BUFx12f`, and a `BUFx16f`
root sits at the port. Repair after placement then buffers the long group
nets like any other. The resets need no such tree. Every flop has a
synchronous reset, which synthesis folds into its next-state logic, and in
run R3 no signal net other than `scan_en` and the scan tie had more than 150
loads after synthesis.

In `shift`, `test_mode` is held at 1 and `scan_en` is left free, so that both
the shift and the capture paths and the scan-enable tree are timed at the
10 ns shift clock, with the 40% budget of the test pins. In `func` and `bist`
`scan_en` is held at 0. The flow's own mode leaves it free too, with a
multicycle of 10 `clk` (5 `ctl_clk`) cycles from the pin for setup and the
matching hold, because no sign-off mode lets it change within a core cycle. A
shift simulation flushes every chain on the final netlist, and the memory
BIST runs there too.

Two unit testbenches run beside the block's testbench. The table's runs the
protocol models' counterexamples. The reassembly's builds 16 contexts with
the table's banks, because with the 4 of this build the block pool cannot
fill. With 63 of the 64 blocks held, it checks that a fragment over received
words and words beyond the last block is an overlap that frees its context
and block, that an exact copy stays a duplicate, and that a fragment wholly
in a new block is discarded for want of a block.

The sign-off's mutant draw leaves three mutants that, on a reading of the
RTL, no test at the ports can see:

- In the upstream checksum, bit 6 of the ICMP type byte stuck at 0 in the
  echo-reply test (`beat_data[39:32] == 0`, in `echo_constant`). The test
  then differs only for type 64, and upstream ICMP is translated only with
  type 8 or 0; a packet of any other type is discarded, and the term is
  built anew at beat 2 of every packet.
- In bank 4, `bist_access` stuck at 1 in the macro access multiplexer. In
  BIST mode the access is low only in the one cycle before the march and
  the two flush cycles after it, and the write enable is then low (after
  reset, or from the march's last element, a read), so the mutant adds
  reads of one address: the compare of the last read takes its word at the
  same edge at which the added read returns the same address's word again,
  and the macro's reads change nothing.
- In the lookup core's `idle`, `rev_return_valid` taken out. A reverse
  lookup holds a credit of the downstream lookup unit from its request
  until its result is used, so the downstream path is not idle while a
  result is returning, and the control unit's drain condition, the only
  reader of the table's `idle`, does not change.

Two more survivors of the same draw had a test added: the victim pointer
of set 3 following another set's eviction (case `victim_all_sets` of the
table run, which fills every set and evicts in each), and context 3
keeping a stale checksum for TCP (case `each_context` of the reassembly
run, which holds a datagram of each protocol in every context, with the
TCP checksum in the first or in the second fragment).

Size
----

The plan estimated about 10,000 flops and 50,000 instances, and left
`REASSEMBLY_CONTEXTS` to be set within 4 to 16 from trial synthesis. At 8
contexts the placed block held 67,063 instances and at 4 it held 62,780
(runs P1 to P3), so each context costs about 1,050 placed instances and the
parameter is set to 4, the value nearest the estimate. With 4 contexts each
context can hold the largest accepted datagram of 2,048 bytes, 16 blocks, so
the 64-block pool never runs out before the contexts do.

The block has 14,201 flops. The excess over the estimate is in the queues
that full throughput needs: the fragment write and read-return queues of the
eight slices (about 2,300 flops) and the downstream descriptor and lookup
result queues of ten entries, which let direct packets flow in while a
reassembled datagram holds the IPv4 rebuild (about 2,600 flops). Their sizes
are derived in the sections on the lookup core and on the downstream path.
The floorplan adds 5,149 tap cells.

Unit sections
-------------

Each unit has a section of its own: the lookup core and bank slices, the
upstream path, the downstream path and reassembly, and the control,
registers and resets. The protocol models and their decided rules are in the
section on protocol models.
