Downstream path and reassembly
==============================

The downstream path takes IPv6 packets from the WAN, checks them, looks up
their private mapping by the public port and sends them to the LAN as IPv4.
Fragments are collected in the upper half of the banks until their datagram
is complete, and the datagram is then read out in word order and translated
like an unfragmented packet. All logic runs on `clk` with the synchronous
reset `core_reset`.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - `clat_wan_input`
     - WAN input register and the registered `tready`
   * - `clat_dn_parser`
     - header checks, drop events, reverse lookup request, beat buffer writes
       and the descriptor queue
   * - `clat_dn_buffer`
     - the downstream `clat_beat_buffer` with its pointers, a last and an
       error marker per beat, and a three-beat read queue
   * - `clat_dn_lookup`
     - reverse lookup request register, request order, result queue and the
       lookup credits
   * - `clat_dn_checksum`
     - sum of the prefix and public address words, from the configuration
   * - `clat_dn_rebuild`
     - IPv4 header, header checksum, transport checksum adjustment and the
       20-byte realignment, shared by direct packets and datagrams
   * - `clat_lan_output`
     - LAN output register with one spare register
   * - `clat_reasm`
     - contexts, fragment writer, reassembly rules, timers and the queue of
       completed datagrams
   * - `clat_reasm_pool`
     - the 64 blocks with owner, slot and received-word mask
   * - `clat_reasm_readout`
     - read-out of completed datagrams through the fragment read port
   * - `clat_dn_fifo`
     - queue in flops used by the units above

Direct pipeline
---------------

Cycle 0 is the cycle in which the first WAN beat is accepted, and beat k is
in the input register in cycle k + 1. The schedule below holds without
contention, with the table answering four cycles after the request.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 1
     - version, traffic class, payload length, next header and hop limit
       are captured, with the expected last beat (P + 39) / 8
   * - 2 to 5
     - the source prefix, IPv4 source, destination prefix and public address
       are compared, one beat a cycle
   * - 6
     - beat 5 gives the port, the ICMP type and the UDP checksum; the index
       (port less `PORT_BASE`) and its range check are registered in
       `rev_valid` and `rev_index`, and beat 5 is written to the beat buffer
   * - 8
     - beat 7 gives the TCP checksum, and the descriptor is marked for
       pushing
   * - 10
     - the rebuild takes the descriptor into its empty prepare stage and
       forms the partial header sum and the partial transport sum in
       carry-save form
   * - 11
     - the entry arrives; it is checked for valid and protocol, beat 0 is
       loaded into the output register, and the private address and port
       are added to both sums
   * - 12
     - beat 0 is accepted on `lan_out`; beat 1 carries the folded header
       checksum
   * - 13 on
     - one beat a cycle; beat 2 carries the ICMP checksum, beat 3 the UDP
       checksum and beat 4 the TCP checksum

Only beats from 5 on are written to the beat buffer for a direct packet, and
from 6 on for a fragment. IPv4 beat m (m of 3 or more) joins bytes 4 to 7 of
stream word m - 3 with bytes 0 to 3 of stream word m - 2, where stream word s
is IPv6 beat 5 + s. The last IPv4 beat is (P + 19) / 8, which for some
lengths needs no new stream word.

The transport checksum is adjusted as C' = ~(~C + S), with S the
ones'-complement sum of the new words and the complements of the old ones.
The complements of both /96 prefixes and of the public address are the same
for every accepted packet, so `clat_dn_checksum` forms their sum from the
configuration in three register stages. The ICMP terms for next header 58
and the echo type change are folded into one constant (0x87C5 for a
request, 0x7EC5 for a reply). Wide sums use a carry-save chain and one
carry-propagate adder, and each fold is done in the cycle after its sum.

The partial sums are formed for the descriptor queue and for the read-out
side by side, and the request order selects one of them. They are stored as
a sum word and a carry word, so the only carry-propagate add of each sum is
made in cycle 11, together with the entry's terms. The prepare stage takes a
packet only while it is empty, which keeps the entry checks off its load
enables. This costs no cycle, because a packet that starts holds the active
stage for at least one more cycle.

Two write enables are made early for the same reason. The result queue
writes the returned entry into its free slot in every cycle and only moves
its pointer on a push, which is safe because the lookup credits keep a
result from arriving while the queue is full. Each reassembly block lookup
writes the owner, slot and a cleared mask into the lowest free block, and
the block becomes valid only when it is allocated. Neither write can be seen
at the unit's ports.

Flow control
------------

`wan_in_tready` is the input register's ready flop AND ~`core_reset`. Inside
a packet it stays high while the beat buffer has at least five free entries.
Before a first beat it also needs `accept`, a free descriptor slot and a free
lookup credit, each counted after the claims of a first beat held in the
input register and of one that may be accepted in the current cycle, and no
direct request waiting for the request register.

.. list-table:: Resources that gate a new packet
   :header-rows: 1

   * - resource
     - count
     - taken
     - returned
   * - descriptor slot
     - 10
     - at the first beat
     - when the packet's last beat leaves the buffer, or at its end if it
       wrote no beat
   * - lookup credit
     - 10
     - at the first beat, or by the read-out at its request
     - when the rebuild uses the result, or at beat 5 if no lookup is made

The request register holds one request. A direct request that finds it busy
waits in one pending register and goes ahead of the read-out. The order of
requests is kept in a queue, so the rebuild takes direct packets and
datagrams in the order of their lookups, and results come back in that order.
An empty result queue passes the table's result straight through.

Buffering behind a read-out
---------------------------

The rebuild sends one packet at a time, so a reassembled datagram holds the
LAN output for its whole length while direct packets keep arriving. The
descriptor slots and lookup credits are sized so that the direct packets
that arrive during the longest read-out of the sustained workload are held
without lowering `wan_in_tready`. The workload sends minimum-size direct
packets (6 IPv6 beats, 4 IPv4 beats) and, after every 110 or so direct
beats, one datagram of 64 to 256 bytes in two to four fragments.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - longest datagram, as IPv4
     - 276 bytes, 35 beats
   * - output held by that datagram, H
     - 35 cycles, plus any cycle in which the read-out queue is empty
   * - spacing of direct first beats
     - 6 cycles
   * - credit held by a direct packet, from its first beat until it starts
     - 11 cycles
   * - slot held by a direct packet, until its last buffered beat leaves
     - 13 cycles

The read-out is not the limit. The bank budget gives every bank one
fragment read in 8 cycles, which is one word a cycle over the eight banks,
and the read-out fills its eight-word queue while the datagram waits for its
turn. The workload run shows 1 to 3 cycles a datagram in which the rebuild
waits for a word, so H is taken as 38.

Without a backlog ahead of the read-out, a direct packet that arrived more
than 11 cycles before it started has already started too. The packets that
hold a credit when the read-out ends are then those whose first beats fall in
the last H + 11 = 49 cycles, which is at most 9 packets at one first beat
every 6 cycles. A slot is held 2 cycles longer, 51 cycles, which is still 9
packets. The input decides one cycle ahead and counts the claim of a first
beat held in the input register, so one more credit and one more slot must be
free for the next packet to be accepted. That gives 10 credits and 10 slots,
and both are set to 10. They also hold for a read-out up to 5 cycles longer
than H (credits) and 3 cycles longer (slots). Direct packets need at most 4
output cycles for every 6 input cycles, so the backlog drains before the next
datagram, which is at least 110 direct beats behind.

The beat buffer is not the limit either. A direct packet writes only its
beats from 5 on (one word for a minimum-size packet), and fragment words
leave for the banks at one a cycle.

Measured on the top-level testbench workload run:

.. list-table::
   :header-rows: 1

   * - slots and credits
     - down_beats_per_cycle
     - fewest free slots
     - fewest free credits
   * - 8 and 4
     - 0.9253
     - 3
     - 0
   * - 10 and 10
     - 1.0000
     - 2
     - 2

Each extra credit adds a 51-bit result queue entry and each extra slot a
106-bit descriptor queue entry, which together cost about 550 flops. The
head of the result queue is selected from ten entries, which lengthens the
path from the queue into the checksum sums of the rebuild. That path keeps
more than 100 ps of slack in synthesis of the unit alone at the slow corner,
without wire load.

`lan_out_tvalid` is the output register's valid flop AND ~`core_reset`. The
rebuild sees only the registered ready of the spare register, so
`lan_out_tready` reaches no logic beyond the two output registers.

Reassembly
----------

A fragment descriptor is taken by the writer when the writer is idle. In the
next cycle the registered match against every open context selects the
context, or the lowest free one is taken. The block of the first slot is then
looked up in the pool, and a free block is taken if the context lacks it.

Each data word w is then read from the beat buffer. It goes to bank w mod 8
at block word w mod 16 through a word register that waits for
`frag_write_ready` of its bank. A word already marked in its block is not
written, and marking stops at the first marked word, so a duplicate never
overwrites held data. The block of the next slot is looked up when the first
word of that slot arrives, at the cost of one cycle for every 16 words.

After the last word has left the word register, the fragment is committed in
one cycle with these outcomes, in order:

.. list-table::
   :header-rows: 1

   * - condition
     - action
     - event
   * - length error on the last beat
     - the context is freed
     - none (`DN_DROP_MALFORMED` from the parser)
   * - end beyond byte 2,048
     - a matching context is freed
     - `ev_reasm_oversize`
   * - no context matched or free
     - none
     - `ev_reasm_no_context`
   * - every word already marked
     - none
     - `ev_reasm_duplicate`
   * - some words marked, or an end rule broken
     - the context is freed
     - `ev_reasm_overlap`
   * - a slot found no free block
     - the context is freed
     - `ev_reasm_no_block`
   * - otherwise
     - count, end, highest word and first-word fields are updated
     - `ev_fragment`, and `ev_reasm_done` when complete

The end rules are checked against the context when the fragment is selected:
an end beyond a known end, a second last fragment with another end, or a last
fragment whose last word lies below the highest word received. A complete
context is pushed on the completion queue and no longer matches.

The read-out takes completed contexts in order. The port, ICMP, UDP and TCP
length checks are made first, and a failing datagram is freed with its event.
Otherwise the read-out requests the reverse lookup, offers its descriptor to
the rebuild and reads words 0 upwards, no faster than its eight-word queue
can take the returned data. A word arrives on `frag_read_data` 5 cycles after
its read request at the earliest and is counted against the queue from the
request until the rebuild takes it, which is 6 cycles at the least. The queue
therefore never overflows, and its 8 entries keep one read a cycle going
through 2 cycles of port wait. The context and its blocks are freed once
every word has returned and the rebuild has taken the descriptor.

A counter gives a tick every `REASM_TICK` + 1 cycles, and each open context
counts ticks from its allocation, saturating at 255. The counter restarts at
every flush of the contexts, which is also when a new `REASM_TICK` is loaded,
because a count already past the new value would not match it again until
the counter wraps. A context therefore times out between `REASM_LIMIT` - 1
and `REASM_LIMIT` tick periods after its allocation. The lowest
incomplete context whose age has reached `REASM_LIMIT` is freed with
`ev_reasm_timeout`. One context is freed per cycle, the writer's commit first,
then the read-out, then a timeout. `flush_contexts` frees every incomplete
context and its blocks at once.

State held
----------

.. list-table::
   :header-rows: 1

   * - state
     - size
   * - descriptor queue
     - 10 entries of 106 bits (direct and fragment fields share 54 bits)
   * - beat buffer markers and read queue
     - 128 x 2 bits, 3 beats
   * - result queue and request order
     - 10 entries of 51 bits, 10 x 1 bit
   * - rebuild
     - one prepared and one active packet
   * - context
     - source, identification, protocol, end, highest word, word count, age,
       and the port, checksum, ICMP type, traffic class and hop limit of the
       first fragment, 156 bits each
   * - pool
     - 64 x (valid, owner, slot, 16-bit mask)
   * - completion queue and read-out queue
     - `REASSEMBLY_CONTEXTS` entries, 8 x 65 bits

Design decisions
----------------

- A direct packet of more than 64 bytes whose `tlast` disagrees with its
  payload length is found after its descriptor has been pushed. With an early
  `tlast` it is sent as the IPv4 beats whose two stream words have both
  arrived (8n - 24 bytes for n beats received), ended with `tlast`, and with a
  late one at its stated length. It is counted in `DN_DROP_MALFORMED` only.
  Shorter packets are dropped whole.
- A fragment whose length error is found after its reassembly started (more
  than two data words) frees its context, and the fragment is counted in
  `DN_DROP_MALFORMED` only. A shorter one is dropped before reassembly and
  leaves its datagram intact.
- A reassembled TCP datagram shorter than 20 bytes is counted in
  `DN_DROP_MALFORMED` at read-out.
- The TCP checksum of a datagram comes from whichever fragment carries word
  2, because the first fragment may hold only 8 bytes.
- A context does not expire while a fragment is being written to it, and
  expires after that fragment unless the fragment completed it.
- Blocks are taken one slot at a time as the words arrive, so a fragment
  that finds the pool empty part way has taken some blocks, which are freed
  with its datagram.
- A copy of a fragment that arrives after its datagram completed opens a new
  context, because a complete context no longer matches.
- Direct packets and datagrams share the rebuild in the order of their
  lookup requests. A direct request goes first when both are ready.
