Upstream path
=============

The upstream path (`clat_upstream`) takes IPv4 packets from `lan_in`, decides
from the header whether each is translated or dropped, looks up its NAT
mapping, and sends the IPv6 packet on `wan_out`. Beats of a translated
packet wait in the upstream beat buffer while the lookup runs. The IPv6
header is built from the descriptor that the parser writes for the packet,
and the payload is read back from the buffer and shifted by 20 bytes.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - `clat_lan_input`
     - LAN input register, `lan_in_tready`, descriptor credits
   * - `clat_up_parser`
     - beat position, header fields, drop checks, NAT key, lookup request,
       buffer writes
   * - `clat_hash`
     - set hash of the NAT key
   * - `clat_up_checksum`
     - checksum adjustment terms, public port, per-descriptor sums
   * - `clat_up_translate`
     - descriptor queue, beat issue, buffer reads, IPv6 header, realigner
   * - `clat_wan_output`
     - WAN output register and its skid entries
   * - `clat_beat_buffer`
     - the 128 x 64 beat buffer and its wrapper

Pipeline
--------

Cycle 0 is the cycle in which the first LAN beat is accepted, and beat k is
in the input register in cycle k + 1. The table below is the schedule without
contention. With gaps on `lan_in` every step from the decision on moves with
beat 3, and a stalled `wan_out` only delays the issue of beats.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - Beat 0 is in the input register. Version, IHL, T, TOS and the
       fragment fields are registered, with T - 20, ceil(T/8) - 1 and
       ceil((T + 20)/8) - 1.
   * - 2
     - Beat 1. TTL, protocol and source address are registered, and the two
       source words are summed.
   * - 3
     - Beat 2. Destination address, source port and ICMP type are
       registered, and beat 2 is written to the buffer.
   * - 4
     - Beat 3. The drop decision is taken, the NAT key is registered, and
       beat 3 is written to the buffer.
   * - 5
     - The descriptor is written from the header registers, the set is
       hashed and the request registered. The checksum terms of beats 1 to
       3 are folded into the descriptor sum.
   * - 6
     - `fwd_valid` is high, and IPv6 beat 0 is issued with its header word.
   * - 7
     - IPv6 beat 0 is assembled.
   * - 8
     - IPv6 beat 0 is in the assembly register.
   * - 9
     - IPv6 beat 0 is on `wan_out` (latency 9). `fwd_result_valid` is
       high, and the public port is registered.
   * - 10
     - The public port is added to the sum.
   * - 11
     - IPv6 beat 5 is issued, and the port and checksum of the head
       descriptor are registered.
   * - 12
     - IPv6 beat 5 takes the port and the checksum in its assembly cycle.

IPv6 beat m reads IPv4 beat m - 2 from the buffer in its issue cycle. The
read data arrives in the assembly cycle, where its upper half is kept for the
next beat, so an output beat is the kept upper half of IPv4 beat m - 3 and
the lower half of IPv4 beat m - 2. Beat 4 reads IPv4 beat 2 only to keep its
upper half. The last beat reads nothing when all its bytes come from the kept
half.

Every field that an issued beat needs is selected from the head descriptor
and registered in its issue cycle, so the assembly cycle contains no
descriptor select. The descriptor is written in cycle 5 and beat 5 can be
issued in cycle 11 at the earliest, one cycle after the public port is added
to the sum, so the port and the sum are in place when they are registered.
The TCP checksum is at IPv6 beat 7. Its input word arrives with IPv4 beat 4
after the decision, so it is kept in the descriptor and added to the sum in
the cycle before the beat that carries it is issued.

The wide selects are driven by one-hot copies of the slot pointers, one for
the descriptor writes, one for the header fields and one in the checksum
unit, and a one-hot copy of the beat position enables the header registers.
The LAN input data register, the issue stage registers and the assembly
register load on every edge, because their valid flags qualify every use.

State
-----

.. list-table::
   :header-rows: 1

   * - state
     - size
     - contents
   * - input register
     - 66 bits
     - one LAN beat and its `tlast`
   * - header fields
     - about 170 bits
     - fields and flags of beats 0 to 2 of the packet in the input register
   * - NAT key
     - 50 bits
     - `fwd_key`, held through the request cycle
   * - checksum terms
     - 7 x 16 bits
     - partial sums of beats 1 to 3
   * - configuration sum
     - 14 + 91 bits
     - word ring, running and folded sums of the two prefixes and
       `PUBLIC_ADDR`
   * - descriptors
     - 3 x 132 bits
     - TOS, payload length, last beat and its byte count, hop limit,
       protocol code, echo reply flag, IPv4 destination, sum, public port,
       TCP checksum word
   * - beat buffer
     - 128 x 64 bits
     - IPv4 beats 2 to ceil(T/8) - 1 of every held packet
   * - issue stage
     - about 130 bits
     - header word, flags and code of the issued beat, outgoing port and
       checksum
   * - assembly register
     - 73 bits
     - one IPv6 beat with `tkeep` and `tlast`
   * - output register and skid
     - 4 x 73 bits
     - `wan_out` and three beats behind it

A descriptor is taken when a packet is translated and freed when its last
IPv6 beat is issued. The three descriptors allow a one-cycle gap at the LAN
source between minimum packets without a bubble on `wan_out`. Two are enough
for a source without gaps.

Flow control
------------

`lan_in_tready` is a flop ANDed with `~core_reset`. It is computed from the
next state of the input, so it falls only at these points:

- before a first beat, when `accept` is low or the three descriptor credits
  are taken. A credit is taken with the first beat and returned when the
  packet is dropped or its last IPv6 beat is issued.
- when the buffer holds more than 125 beats, counted from the registered
  pointers. The three free entries cover the beat being written, the beat in
  the input register and the beat that the registered tready can still take.
- while a short packet is made up with zero beats (see below).

`accept` is therefore looked at only at packet boundaries, and a packet that
has started is always taken through its `tlast`.

The issue stage keeps at most four beats between a buffer read and
`wan_out`: in the assembly cycle, in the assembly register, in the skid
entries or in the output register. A beat is issued only while fewer than
four are outstanding, so the skid never overflows and `wan_out_tready` drives
only the output register and the skid pointers. `wan_out_tvalid` is the output
register's valid flop ANDed with `~core_reset`.

`idle` is high when the input register is empty, no packet is open at the
input, no zero beats are pending, every credit is free and no beat is
outstanding. A lookup in flight holds its packet's credit, so it keeps `idle`
low.

Drops and buffer writes
-----------------------

The decision is taken on beat 3, or on an earlier `tlast`. A `tlast` on beat 0
or 1 is always malformed, because T of at least 20 needs three beats. Beats 2
and 3 are written to the buffer before the decision. When the packet is
dropped, the write pointer is moved back by the beats written, in the cycle
after the decision, and no beat of the packet is written after it. Its beats
are consumed through `tlast`, no descriptor is taken and no lookup is issued.

A translated packet writes exactly the beats up to ceil(T/8) - 1. Beats after
that position are consumed and discarded. A `tlast` found earlier, on beat 4 or
later, cannot be a drop because the header may already be on `wan_out`. The
missing beats are then written as zero beats while `lan_in_tready` is held low.
Every descriptor thus owns exactly its beats in the buffer, and the packet is
sent at the length of its header.

Event strobes are registered. A drop strobe is given the cycle after the
decision, and `ev_packet` the cycle after the last beat is accepted on
`wan_out`. `ev_insert` and `ev_evict` follow `fwd_result_valid` by one cycle.

Checksum adjustment
-------------------

Every addition of a packet term is a 16-bit ones' complement sum, built as
two adders and a carry select so that the end-around carry costs one mux. Subtracted words are
added inverted, and the result is inverted at the end, as
C' = ~(~C + new words + ~old words).

.. list-table::
   :header-rows: 1

   * - protocol
     - terms
   * - TCP, UDP
     - ~C, the 14 words of the prefixes and `PUBLIC_ADDR`, the public port,
       and the inverted source address and source port
   * - ICMP
     - ~C, the 14 configuration words, the IPv4 destination, T, the public
       port, the inverted identifier and the constant 0x7826 (request) or
       0x8126 (reply)

The IPv4 destination is not taken out for TCP and UDP, because it is also
the last 32 bits of the IPv6 destination. The ICMP constant is the type word
change (0x0800 to 0x8000, or 0x0000 to 0x8100), less 20 for the upper-layer
length T - 20, plus the next header 58. ICMP for IPv4 has no pseudo-header, so
its source address is not taken out.

The 14 configuration words are selected one a cycle by a one-hot ring and
added, over and over, into a 20-bit binary sum. The sum of each pass is
folded to 16 bits in two more cycles, first adding the upper 4 bits to the
lower 16 and then the carry of that addition. The result equals the ones'
complement sum, and the configuration sum is ready 30 cycles after a change.
The active configuration changes only while the core is empty, and the
128-cycle table clear follows.

An adjusted UDP checksum of 0x0000 is sent as 0xFFFF. A sum of 0x0000 arises
only when every term is zero, so the end result can differ from an
implementation with other terms only in that case.

Decisions
---------

- A `tlast` after beat 3 that disagrees with T is not a drop. A late `tlast`
  discards the extra beats, and an early one is made up with zero beats
  while `lan_in_tready` is low. The packet is counted in `UP_PACKETS`.
- `UP_PACKETS` counts when the last beat is accepted on `wan_out`.
- A drop is counted in the cycle after its decision, so the counter can move
  while earlier packets are still being sent.
- The configuration sum needs 30 cycles after a change of the active
  configuration.
- Bytes of the last beat outside `tkeep` are not defined.

Results
-------

These figures come from a unit testbench with a table stand-in that answers
three cycles after `fwd_valid`, and from a trial synthesis with the beat
buffer as a black box, mapped by ABC to the LVT cells of the SS corner
without placement. The timing is the worst register-to-register slack with
an ideal clock and 30 ps uncertainty, once with the plain mapping, which
leaves high-fanout nets unbuffered, and once with ABC buffering and sizing.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - result
   * - first LAN beat to first IPv6 beat
     - at most 12 cycles
     - 9 cycles
   * - `wan_out` beats per cycle, 28-byte and 40-byte packets back to back
     - 1.0
     - 1.0, no bubble in 160 packets
   * - cells (flops), plain mapping
     - not set
     - 7,450 (1,566)
   * - register slack, plain mapping
     - at least +200 ps
     - -903 ps, one flop (`translate_done`) driving 260 unbuffered loads
   * - register slack, buffered mapping
     - at least +200 ps
     - +53 ps
