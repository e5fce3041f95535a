Citadel-CLAT interface
======================

Citadel-CLAT (`clat`) is the customer-side translator of 464XLAT. IPv4 packets
from the LAN switch are rewritten by NAT44 and translated to IPv6 for the WAN
PON framer. IPv6 packets from the WAN are reassembled where fragmented,
translated back to IPv4 and restored to the private address. This document
gives what is seen at the ports and registers, to the detail that a testbench
needs. The units, floorplan and clocking are in the Citadel-CLAT
specification.

Ports
-----

Every stream is AXI4-Stream with 64-bit data. Byte 0 of a packet is
`tdata[7:0]` of its first beat, and byte 8k+i is `tdata[8i+7:8i]` of beat k.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - `clk`
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - `rst_n`
     - in
     - 1
     - clk
     - core reset, active low, asynchronous to the logic
   * - `lan_in_tdata`, `lan_in_tkeep`, `lan_in_tlast`, `lan_in_tvalid`
     - in
     - 64, 8, 1, 1
     - clk
     - IPv4 packets from the LAN switch
   * - `lan_in_tready`
     - out
     - 1
     - clk
     -
   * - `lan_out_tdata`, `lan_out_tkeep`, `lan_out_tlast`, `lan_out_tvalid`
     - out
     - 64, 8, 1, 1
     - clk
     - IPv4 packets to the LAN switch
   * - `lan_out_tready`
     - in
     - 1
     - clk
     -
   * - `wan_in_tdata`, `wan_in_tkeep`, `wan_in_tlast`, `wan_in_tvalid`
     - in
     - 64, 8, 1, 1
     - clk
     - IPv6 packets from the PON framer
   * - `wan_in_tready`
     - out
     - 1
     - clk
     -
   * - `wan_out_tdata`, `wan_out_tkeep`, `wan_out_tlast`, `wan_out_tvalid`
     - out
     - 64, 8, 1, 1
     - clk
     - IPv6 packets to the PON framer
   * - `wan_out_tready`
     - in
     - 1
     - clk
     -
   * - `ctl_clk`
     - in
     - 1
     -
     - control clock, 500 MHz, `clk` divided by two
   * - `ctl_rst_n`
     - in
     - 1
     - ctl_clk
     - control reset, active low, asynchronous to the logic
   * - `ctl_awaddr`, `ctl_awvalid`, `ctl_awready`
     - in, in, out
     - 12, 1, 1
     - ctl_clk
     - AXI4-Lite write address
   * - `ctl_wdata`, `ctl_wstrb`, `ctl_wvalid`, `ctl_wready`
     - in, in, in, out
     - 32, 4, 1, 1
     - ctl_clk
     - AXI4-Lite write data
   * - `ctl_bresp`, `ctl_bvalid`, `ctl_bready`
     - out, out, in
     - 2, 1, 1
     - ctl_clk
     - AXI4-Lite write response
   * - `ctl_araddr`, `ctl_arvalid`, `ctl_arready`
     - in, in, out
     - 12, 1, 1
     - ctl_clk
     - AXI4-Lite read address
   * - `ctl_rdata`, `ctl_rresp`, `ctl_rvalid`, `ctl_rready`
     - out, out, out, in
     - 32, 2, 1, 1
     - ctl_clk
     - AXI4-Lite read data
   * - `ctl_irq`
     - out
     - 1
     - ctl_clk
     - interrupt, active high, level
   * - `test_mode`
     - in
     - 1
     - static
     - bypasses the reset synchronizers and enables scan
   * - `scan_en`
     - in
     - 1
     - clk
     - scan shift enable
   * - `scan_in`, `scan_out`
     - in, out
     - 8, 8
     - clk, ctl_clk
     - scan chains, chain 7 in the `ctl_clk` domain
   * - `bist_start`
     - in
     - 1
     - clk
     - a rising edge starts memory BIST
   * - `bist_done`, `bist_fail`
     - out
     - 1, 1
     - clk
     - BIST finished, and any macro failed

Every stream input and output is registered next to its pin, and every
control output (each `tvalid`, `tready` and `tlast`, the AXI4-Lite handshakes,
`ctl_irq`, `bist_done` and `bist_fail`) is at a known value once the resets
have acted. The input
`tkeep` is not used; the packet length comes from the IP header. On an output
`tkeep` has all bytes set except on the last beat, where it marks exactly the
bytes of the packet from byte 0 upwards.

Clocks and resets
-----------------

`ctl_clk` is `clk` divided by two. Its rising edges coincide with every other
rising edge of `clk` at the block boundary, and paths between the two clocks
are timed as ordinary synchronous paths of one core cycle.

Each reset pin is synchronized to its clock by two flip-flops, for assertion
and release alike. The internal reset of a domain is therefore asserted
two to three cycles of its clock after the pin falls, and released two to
three cycles after the pin rises. Every stream `tready` and `tvalid` output is
the AND of its output register and the inverted internal reset of the core, so
no transfer completes in a cycle in which the core's internal reset is high.
The AXI4-Lite `awready`, `wready`, `bvalid`, `arready` and `rvalid` outputs are
gated in the same way by the control internal reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - `rst_n`
     - 8 cycles of `clk`
     - two synchronizer stages, and the core internal reset must be seen by
       at least two `ctl_clk` edges, which clear `enable` and the pending
       register accesses
   * - `ctl_rst_n`
     - 4 cycles of `ctl_clk`
     - two synchronizer stages, and at least one full cycle of control internal
       reset

A core reset alone resets every `clk` flop, clears `enable` in the register
file, and aborts any packet in flight. A packet being sent on `lan_out` or
`wan_out` ends without `tlast`, and the neighbour must drop an open packet when
`rst_n` is asserted. A packet being received is lost. The table and the
fragment buffer keep their contents but are not used until `enable` is set
again, which clears the table. While the core is in reset the register file
answers every access, and an access to a core register (counters, `STATUS`
bits from the core, the table) returns SLVERR.

A control reset alone resets every `ctl_clk` flop except the two request
toggles for BIST and table reads, which only a core reset clears, because a
toggle that changed under a control reset would be taken as a new request.
`enable` and the
configuration registers return to their reset values. The core keeps its own
active copy of the configuration, so packets already accepted are translated
with it. The core sees `enable` clear, stops accepting packets at the next
packet boundary on each input, and completes the packets it holds. A read or
write in progress on AXI4-Lite is abandoned, and the manager must be reset
together with the block.

When both resets are asserted together every flop of the block is reset.

Test mode
---------

With `test_mode` high the reset synchronizers are bypassed, so each reset pin
drives its internal reset directly, and clock gates follow `scan_en`. With
`scan_en` high the scan flops shift from `scan_in[i]` to `scan_out[i]`. Scan
chains are stitched in the layout; until then `scan_out` is driven low.

Register map
------------

Registers are 32 bits wide at word addresses. Address bits 1:0 are ignored.
Writes honour `ctl_wstrb` byte by byte. Fields not listed read as zero and
ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - `ID`
     - RO
     - 0x434C_0100
     - block identifier and version
   * - 0x004
     - `CONTROL`
     - RW
     - 0
     - bit 0 `enable`; bit 1 `bist_start`, which reads as 0 and starts BIST
       when written as 1
   * - 0x008
     - `STATUS`
     - RO
     - see below
     - bit 0 `running`, bit 1 `clearing`, bit 2 `draining`, bit 3
       `bist_busy`, bit 4 `bist_done`, bit 5 `bist_fail`, bit 6
       `core_reset`
   * - 0x00C
     - `BIST_RESULT`
     - RO
     - 0
     - bits 9:0 fail flag of each macro (banks 0 to 7, upstream beat
       buffer, downstream beat buffer), bit 16 done
   * - 0x010
     - `IRQ_STATUS`
     - RW1C
     - 0
     - bit 0 `ready` (the table clear after `enable` finished), bit 1
       `bist_done`, bit 2 `reassembly_timeout`
   * - 0x014
     - `IRQ_ENABLE`
     - RW
     - 0
     - the same bits; `ctl_irq` is high while any enabled status bit is set
   * - 0x020
     - `HASH_SEED`
     - RW, config
     - 0
     - seed of the set hash
   * - 0x024
     - `PORT_BASE`
     - RW, config
     - 0
     - bits 15:0, first public port; public port = `PORT_BASE` + index,
       modulo 65,536
   * - 0x028
     - `PUBLIC_ADDR`
     - RW, config
     - 0
     - public IPv4 address; bits 31:24 are the first byte on the wire
   * - 0x030, 0x034, 0x038
     - `SRC_PREFIX0` to `2`
     - RW, config
     - 0
     - source /96 prefix; `SRC_PREFIX0` bits 31:24 are address byte 0
   * - 0x040, 0x044, 0x048
     - `DST_PREFIX0` to `2`
     - RW, config
     - 0
     - destination /96 prefix, in the same order
   * - 0x050
     - `REASM_TICK`
     - RW, config
     - 0xFFFF_FFFF
     - core cycles in one reassembly tick, less one
   * - 0x054
     - `REASM_LIMIT`
     - RW, config
     - 0x3C
     - bits 7:0, reassembly lifetime in ticks
   * - 0x060
     - `TABLE_INDEX`
     - RW
     - 0
     - bits 9:0; a write starts a read of that table entry
   * - 0x064
     - `TABLE_STATUS`
     - RO
     - 0
     - bit 0 `busy`
   * - 0x068
     - `TABLE_DATA_LO`
     - RO
     - 0
     - entry bits 31:0, the private address
   * - 0x06C
     - `TABLE_DATA_HI`
     - RO
     - 0
     - entry bits 63:32: bits 15:0 private port or ICMP identifier, bits
       17:16 protocol code, bit 18 valid
   * - 0x100 to 0x154
     - counters
     - RO
     - 0
     - see below

`STATUS` bits 0 to 5 come from the core and read as zero, with SLVERR, while
the core is in reset. Bit 6 `core_reset` is high while the core internal
reset is asserted; `STATUS` then returns SLVERR with that bit set.

Access rules:

- A write to a config register while `enable` is set, or while `draining` or
  `clearing` is set, is not performed and returns SLVERR.
- A read or write of `TABLE_INDEX`, `TABLE_STATUS`, `TABLE_DATA_*`, a counter,
  `BIST_RESULT` or bits 0 to 5 of `STATUS` while the core is in reset returns
  SLVERR, and a write is not performed.
- A write of 1 to `bist_start` while BIST is busy is ignored.
- Any other address returns DECERR. A write to a read-only register returns
  OKAY and changes nothing.
- Each channel pair holds one transaction at a time. A read and a write may be
  in progress together, and a read of a register that is written in the same
  cycle returns either the old or the new value; the order is free.
- `TABLE_INDEX` writes while `busy` is set are performed after the current
  read; `TABLE_DATA_*` then show the last read.
- A table read started while `clearing` is set completes after the clear. A
  table read while BIST runs completes and returns undefined data.

Counters
--------

Each counter is 32 bits, counts events in the core, wraps at 2^32, and is
cleared only by the core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - counts
   * - 0x100
     - `UP_PACKETS`
     - IPv4 packets sent on `wan_out` as IPv6
   * - 0x104
     - `UP_DROP_MALFORMED`
     - upstream packets dropped as malformed
   * - 0x108
     - `UP_DROP_OPTIONS`
     - upstream packets with IPv4 options
   * - 0x10C
     - `UP_DROP_FRAGMENT`
     - upstream IPv4 fragments
   * - 0x110
     - `UP_DROP_PROTOCOL`
     - upstream packets of another protocol or ICMP type
   * - 0x114
     - `UP_DROP_UDP_ZERO`
     - upstream UDP datagrams with a zero checksum
   * - 0x118
     - `UP_INSERTS`
     - table entries inserted after a miss
   * - 0x11C
     - `UP_EVICTIONS`
     - inserts that replaced a valid entry
   * - 0x120
     - `DN_PACKETS`
     - IPv4 packets sent on `lan_out`, reassembled ones included
   * - 0x124
     - `DN_DROP_MALFORMED`
     - downstream packets dropped as malformed
   * - 0x128
     - `DN_DROP_ADDRESS`
     - downstream packets not for the block
   * - 0x12C
     - `DN_DROP_PROTOCOL`
     - downstream packets of another next header or ICMPv6 type
   * - 0x130
     - `DN_DROP_PORT`
     - downstream packets whose port is outside the public range
   * - 0x134
     - `DN_DROP_ENTRY`
     - downstream packets whose entry is invalid or of another protocol
   * - 0x138
     - `DN_FRAGMENTS`
     - fragments accepted into reassembly
   * - 0x13C
     - `DN_REASM_DONE`
     - datagrams completed
   * - 0x140
     - `DN_REASM_DUPLICATE`
     - fragments dropped as duplicates
   * - 0x144
     - `DN_REASM_OVERLAP`
     - datagrams discarded for a partial overlap or an inconsistent end
   * - 0x148
     - `DN_REASM_NO_CONTEXT`
     - fragments dropped with no free context
   * - 0x14C
     - `DN_REASM_NO_BLOCK`
     - datagrams discarded with no free block
   * - 0x150
     - `DN_REASM_OVERSIZE`
     - datagrams discarded over 2,048 bytes
   * - 0x154
     - `DN_REASM_TIMEOUT`
     - datagrams discarded on timeout

A packet is counted once, under the first rule that drops it, in the order
of the tables below.

Enable, drain and clear
-----------------------

`enable` is cleared by either reset. While it is clear the configuration can
be written. Normal operation is:

1. Write the configuration with `enable` clear. The reset values of
   `REASM_TICK` and `REASM_LIMIT` give a lifetime of 60 ticks of 2^32 cycles,
   258 s at 1 GHz, beyond the 60 s of RFC 8200, section 4.5, so software sets
   `REASM_TICK` here (999,999,999 gives ticks of one second).
2. Set `enable`. The core waits until it holds no packet, loads its active
   configuration from the registers, discards every reassembly context and
   clears all 1,024 table entries and the victim pointers (`clearing`, 128
   cycles). It then sets `running` and `IRQ_STATUS.ready`, and both stream
   inputs accept packets.
3. Clear `enable`. Each input stops at its next packet boundary (`tready` low
   before the first beat of the next packet). The core completes every packet
   already accepted with the active configuration, then clears `running`.
   `draining` is set from the clear of `enable` until the core holds no
   packet.

A stream input accepts no beat while `running` is clear or BIST holds the
inputs. A complete datagram waiting in reassembly counts as a packet held, so
it is sent before `running` clears.

Upstream translation (LAN to WAN)
---------------------------------

A LAN packet is an IPv4 packet with its total length T. Its beat count is
ceil(T/8). The checks below are applied in order, and the first that fails
drops the packet with its counter.

.. list-table::
   :header-rows: 1

   * - check
     - counter
   * - version is 4, IHL is at least 5, T is at least 20, the beat with
       `tlast` is beat ceil(T/8) - 1, and T is at least 40 for TCP and at least
       28 for UDP and ICMP
     - `UP_DROP_MALFORMED`
   * - IHL is 5
     - `UP_DROP_OPTIONS`
   * - MF is 0 and the fragment offset is 0
     - `UP_DROP_FRAGMENT`
   * - protocol is 6 (TCP), 17 (UDP), or 1 (ICMP) with type 8 or 0 and code 0
     - `UP_DROP_PROTOCOL`
   * - for UDP, the checksum is not 0
     - `UP_DROP_UDP_ZERO`

The `tlast` check of the first row can only be made on beats 0 to 3, because
the IPv6 header may be on `wan_out` before a later beat arrives. A packet
whose `tlast` comes on a later beat than ceil(T/8) - 1 is sent at length T and
the extra beats are discarded if T is above 32. For T of at most 32 such a
packet is malformed, because the check sees beat ceil(T/8) - 1 without
`tlast`. A packet whose `tlast` comes after beat 3 but before beat
ceil(T/8) - 1 is sent at length T with zero bytes in place of the missing
beats, and `lan_in_tready` is held low while they are supplied. Both are
counted in `UP_PACKETS`.

The minimum lengths of the first row (40 for TCP, 28 for UDP and ICMP) do not
depend on the IHL, so a packet with options that meets them is counted under
`UP_DROP_OPTIONS`. The IPv4 header checksum and the TTL are not checked.

The NAT key is the source address, the source port (TCP, UDP) or the ICMP
identifier, and the protocol code (0 ICMP, 1 TCP, 2 UDP). The table has 128
sets of 8 ways. The set of a key K is

   x = K xor {S[17:0], S[31:0]}, where K = {code[1:0], address[31:0], port[15:0]}
   set = x[6:0] xor x[13:7] xor x[20:14] xor x[27:21] xor x[34:28] xor
   x[41:35] xor x[48:42] xor {6'b0, x[49]}

with S the `HASH_SEED`. An entry whose valid bit is set and whose address,
port and protocol code equal the key is a hit. On a miss the key is inserted
in the set: in the lowest-numbered invalid way, or, when all eight are valid,
in the way given by the set's victim pointer, which then advances by one
modulo 8. The entry index is way times 128 plus set, and the public port is
`PORT_BASE` plus the index modulo 65,536. The next packet with the same key
hits the inserted entry, however soon it follows.

The IPv6 packet has a 40-byte header followed by the IPv4 packet from byte 20
on:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - version, traffic class, flow label
     - 6, the IPv4 TOS byte, 0
   * - payload length
     - T - 20
   * - next header
     - 6, 17, or 58 for ICMP
   * - hop limit
     - the IPv4 TTL
   * - source
     - `SRC_PREFIX` followed by `PUBLIC_ADDR`
   * - destination
     - `DST_PREFIX` followed by the IPv4 destination
   * - TCP and UDP source port
     - the public port
   * - ICMP type
     - 8 becomes 128, 0 becomes 129
   * - ICMP identifier
     - the public port

The transport checksum C is adjusted by one's-complement arithmetic, as
C' = ~(~C + sum of the new 16-bit words - sum of the old ones), for every word
that changes in the checksummed data and its pseudo-header. For TCP and UDP
these are the source address, the source port and the addresses of the
pseudo-header; for ICMP they are the type word, the identifier, and the
whole IPv6 pseudo-header (source, destination, upper-layer length T - 20 and
next header 58), which ICMP for IPv4 lacks. An adjusted UDP checksum of 0x0000
is sent as 0xFFFF. This is equation 3 of RFC 1624.

Downstream translation (WAN to LAN)
-----------------------------------

A WAN packet is an IPv6 packet with payload length P. Its beat count is
ceil((40 + P)/8). The block's own IPv6 address A is `SRC_PREFIX` followed by
`PUBLIC_ADDR`.

.. list-table::
   :header-rows: 1

   * - check
     - counter
   * - version is 6, the beat with `tlast` is beat ceil((40 + P)/8) - 1, and P
       is at least the header length below and at most 65,515
     - `DN_DROP_MALFORMED`
   * - the destination is A, and the source begins with `DST_PREFIX`
     - `DN_DROP_ADDRESS`
   * - next header is 6, 17, 58 or 44 (fragment); behind a fragment header 6,
       17 or 58; ICMPv6 type 128 or 129 with code 0
     - `DN_DROP_PROTOCOL`
   * - for UDP, the checksum is not 0
     - `DN_DROP_MALFORMED`
   * - the port (TCP and UDP destination port, ICMP identifier) less
       `PORT_BASE`, modulo 65,536, is below 1,024
     - `DN_DROP_PORT`
   * - the entry at that index is valid and of the packet's protocol
     - `DN_DROP_ENTRY`

A `tlast` that disagrees with P is found in time to drop the packet only
within its first 8 beats (64 bytes). A longer direct packet whose `tlast`
comes early is sent as the IPv4 beats whose two stream words have both
arrived, 8n - 24 bytes for n beats received and ended with `tlast`, so the
last 4 bytes received are not sent. One whose `tlast` comes late is sent at
its stated length. Both are counted only in `DN_DROP_MALFORMED`. A fragment
whose length error is found after more than two of its data words have entered
reassembly discards its datagram and is counted only in `DN_DROP_MALFORMED`; a
shorter one is dropped before reassembly and leaves its datagram intact.

The header length is 20 for TCP, 8 for UDP and ICMPv6, and 8 plus 8 for a
fragment header with the first 8 bytes of upper-layer data where the offset is
0, or 8 plus 8 for any other fragment. Other next headers have no minimum
length, and the protocol row drops them. The UDP zero check is counted under
`DN_DROP_MALFORMED` after the address and protocol checks.

The IPv4 packet has this 20-byte header, followed by the IPv6 packet from
byte 40 on:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - version, IHL, TOS
     - 4, 5, the IPv6 traffic class
   * - total length
     - P + 20
   * - identification, flags, offset
     - 0, DF set, 0
   * - TTL
     - the IPv6 hop limit
   * - protocol
     - 6, 17, or 1 for ICMPv6
   * - header checksum
     - the IPv4 header checksum
   * - source
     - the last 32 bits of the IPv6 source
   * - destination
     - the entry's private address
   * - TCP and UDP destination port
     - the entry's private port
   * - ICMP type
     - 128 becomes 8, 129 becomes 0
   * - ICMP identifier
     - the entry's private identifier

The transport checksum is adjusted as upstream, in the other direction: the
destination address and port change, the pseudo-header changes from IPv6 to
IPv4, and ICMP loses its pseudo-header. An adjusted UDP checksum of 0x0000 is
sent as 0xFFFF.

Reassembly
----------

A packet with a fragment header is a fragment. It passes the malformed,
address and protocol checks above, and goes to the reassembly unit instead of
the direct path. Its fragment data starts at byte 48, which is beat 6, and
its offset field counts 8-byte words, so each data beat is one word of the
datagram. A fragment with M set must carry a whole number of words, at least
one; otherwise it is malformed.

A context is matched on the IPv4 source (the last 32 bits of the IPv6
source), the 32-bit identification and the protocol code. There are
`REASSEMBLY_CONTEXTS` contexts (4 in this build) and a pool of 64 blocks of
16 words (128 bytes). Each block holds a mask of received words. For each
fragment, in order of arrival:

1. If the fragment ends beyond byte 2,048 of the datagram, the datagram is
   discarded (its context, if any, is freed) and counted in
   `DN_REASM_OVERSIZE`.
2. If no context that is not complete matches, a free context is taken. With
   none free the fragment is dropped and counted in `DN_REASM_NO_CONTEXT`.
3. If every word of the fragment has been received, it is dropped as a
   duplicate (`DN_REASM_DUPLICATE`) and the datagram is kept. If some words
   have been received and some not, the datagram is discarded
   (`DN_REASM_OVERLAP`).
4. If the datagram's end is known (a last fragment, M clear, has arrived) and
   the fragment reaches beyond it, or a second last fragment gives another
   end, or a last fragment ends below a word already received, the datagram is
   discarded (`DN_REASM_OVERLAP`).
5. Each block that the fragment touches and the context lacks is taken from
   the pool. If the pool cannot give them all, the datagram is discarded
   (`DN_REASM_NO_BLOCK`).
6. The words are written and marked, and the fragment is counted in
   `DN_FRAGMENTS`.

A fragment is taken when it reaches the head of the downstream beat buffer,
behind direct packets that wait for `lan_out`, and its blocks are taken as
its words arrive. Whether a context or blocks freed in that time by a
time-out or a read-out serve it is free.

A datagram is complete when its end is known and the count of received words
equals its length in words. A complete context no longer matches. The
datagram is then translated as an unfragmented packet of its protocol, whose
upper-layer data is the reassembled datagram, whose length is the datagram's
byte length, and whose traffic class, hop limit and port come from the
fragment with offset 0. Its context and blocks are freed once it has been read
out or dropped. The port, ICMP and UDP checks are made at read-out.

A context's age counts reassembly ticks (every `REASM_TICK` + 1 cycles) from
its allocation. When the age reaches `REASM_LIMIT` before the datagram is
complete, the context is freed with its blocks, counted in
`DN_REASM_TIMEOUT`, and `IRQ_STATUS.reassembly_timeout` is set.

At most `REASSEMBLY_CONTEXTS` datagrams are held at once. The 64 blocks are
one pool, taken in order of arrival. While every datagram held is within
8,192 / `REASSEMBLY_CONTEXTS` bytes, each finds its blocks, and a larger one
can leave a later datagram without blocks (`DN_REASM_NO_BLOCK`). With 4
contexts the share is 2,048 bytes, the largest datagram accepted, so
`DN_REASM_NO_BLOCK` stays zero in this build.

Output order
------------

Each direction keeps the order of its packets. On `lan_out`, reassembled
datagrams and direct packets share the output at packet boundaries, and the
order between the two classes is free. Reassembled datagrams leave in the
order in which they completed.

Memory BIST
-----------

A rising edge of `bist_start`, or a write of 1 to `CONTROL.bist_start`,
starts the memory BIST. Both inputs stop at their next packet boundary, the
core waits until it holds no packet, and every reassembly context is
discarded. A March C- test then runs on all ten macros in parallel, and the
table is cleared afterwards. `bist_done` and `bist_fail` rise at the end of
the March test. `STATUS.bist_done`, `STATUS.bist_fail`, `BIST_RESULT` and
`IRQ_STATUS.bist_done` follow when the table clear after the test has ended. If `enable` is set and
`running` was set before, the inputs accept packets again after the clear.
`bist_done` stays high until the next start or a core reset.

Throughput and latency
----------------------

Each direction moves one beat per cycle when the source offers and the sink
is ready: upstream on `wan_out`, downstream on `wan_in`. Without contention,
from the cycle in which the first beat of a packet is accepted to the cycle in
which the first beat of its translation is accepted is at most 12 cycles in
each direction. Reassembled datagrams are excepted.
