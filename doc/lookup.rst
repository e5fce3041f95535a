Lookup core and bank slices
===========================

The NAT table (`clat_nat_table`) is a lookup core at the spine
(`clat_lookup_core`, with its pending inserts in `clat_pending_inserts`) and
eight bank slices (`clat_bank_slice`), each placed beside its bank and holding
one `clat_bank`. Bank b holds way b of the table at addresses 0 to 127 (set)
and its share of the fragment buffer at addresses 128 to 255. A table word is
the 51-bit entry of the Citadel-CLAT specification with bits 63:51 zero.

The forward request goes from the requester straight to every slice and to
the core. Everything else that a slice receives comes from a register in the
core, and everything that it returns comes from a register in the slice,
except the match and valid bits of the one-cycle lookup.

.. list-table:: Signals between the core and each slice
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - `match`, `valid`
     - to core
     - 1, 1
     - key compare and valid bit of the word read for a forward lookup,
       meaningful only in the compare cycle
   * - `rev_command`, `rev_set`
     - to slice
     - 1, 7
     - read the set for a reverse lookup in this cycle
   * - `insert_command`, `insert_set`, `insert_entry`
     - to slice
     - 1, 7, 51
     - write a pending insert in this cycle
   * - `table_command`, `table_set`
     - to slice
     - 1, 7
     - one-cycle strobe, the slice holds the table read until it is served
   * - `entry_data`, `read_entry_valid`, `read_entry_table`
     - to core
     - 51, 1, 1
     - entry read for a reverse lookup or a table read, in the read register
   * - `fragment_data`, `fragment_available`, `fragment_pop`
     - both
     - 64, 1, 1
     - word taken in the previous cycle, read from its return queue slot, a
       word waiting in the return queue, and the core's combinational pop
   * - `clear_active`, `queues_empty`
     - to core
     - 1, 1
     - clear in progress, and no fragment word or table read held

Forward lookup
--------------

The forward lookup takes exactly three cycles from `fwd_valid` to
`fwd_result_valid`. In cycle C the requester drives the request from its own
register.

.. list-table::
   :header-rows: 1

   * - cycle
     - slices
     - core
   * - C
     - register set and key
     - register set and key
   * - C+1
     - read the set in all eight banks
     - read the pending view of the set and the victim pointer, and register
       them
   * - C+2
     - compare the key with the bank word, send `match` and `valid`
     - apply the pending view, select the way, choose the victim, register
       the result, and queue the insert on a miss
   * - C+3
     -
     - `fwd_result_valid`, and the victim pointer advances after an eviction

A pending insert replaces the bank word of its set and way: its valid bit is
taken as set, and its match is computed against the request key in the core.
The lookup takes the pending view in C+1 and applies it in C+2. Both give the
same view, because no bank is written at the end of C+1 (the forward lookup
holds every port) and no insert is queued between the two (at most one
forward lookup in four cycles). Taking it one cycle early keeps the compare
cycle to a 2:1 selection per way behind the match bits.

The victim is the lowest-numbered way that is not valid. When all eight are
valid it is the set's victim pointer, which is then advanced by one modulo 8.
The pointers (128 of 3 bits) are reset by `clear_start` and by `core_reset`.
A result reports `fwd_result_evict` when a valid entry was replaced. A miss is
queued as a pending insert at the end of C+2 and is seen by every lookup that
follows.

Reverse lookups and table reads
-------------------------------

A reverse request is taken when `rev_valid` and `rev_ready` are both high.
`rev_ready` is registered and is low in the cycle after a request has been
taken, so at most one request is taken in two cycles. The request is sent to
its slice at the end of the cycle in which it is taken. If a forward request
stands at the core in that cycle, it is held for one cycle, because the
forward lookup owns every port in the next cycle. The slice reads the bank,
registers the entry in the cycle after, and the core registers the result one
cycle later. `rev_result_valid` therefore comes 4 cycles after the request, or
5 cycles when it was held, and results are in request order.

The core looks up the pending inserts for the index in the cycle in which the
request is taken and carries the newest entry with the request. It is
returned in place of the bank word. Because reverse reads outrank inserts at
the port, no insert that is queued after the request reaches the bank before
the read. A reverse lookup taken in cycle r therefore sees every insert whose
`fwd_result_valid` came in cycle r or earlier, and none after.

A table read is taken when `table_read_valid` and `table_read_ready` are both
high, and `table_read_ready` stays low until `table_read_done`. It takes the
pending view in the same way. The slice holds the read and serves it after
the fragment traffic of its bank, so under load the entry is one that the
table held in some cycle between the request and `table_read_done`.

Pending inserts
---------------

The pending inserts are a queue of 4 entries in the order of their misses,
each with its set, way and entry. Where two entries name the same set and way,
the newer one is used. Only the head is written. The core sends it to its
slice at the end of a cycle in which neither a forward lookup nor a reverse
lookup will use that bank in the next cycle, so the slice always writes it in
the cycle that follows. The head leaves the queue one cycle after its write,
and the next head can be sent in that cycle. A head that is still queued
after its write is harmless, because the entry and the bank word are then
equal.

With one forward lookup in four cycles and one reverse lookup in six, a head
is sent within two cycles of reaching the front and leaves two cycles after
that, while a new insert comes at most every four cycles. The queue therefore
rarely holds more than two entries, and 4 leave a margin. An overflow is
reported by an assertion.

Bank port
---------

In each cycle a slice serves one access, in this order:

.. list-table::
   :header-rows: 1

   * - rank
     - access
     - source
   * - 1
     - forward lookup read
     - slice request register
   * - 2
     - reverse lookup read
     - `rev_command` from the core
   * - 3
     - insert write
     - `insert_command` from the core
   * - 4
     - fragment write
     - head of the write queue
   * - 5
     - fragment read, only while the write queue is empty
     - head of the read queue
   * - 6
     - clear write
     - slice clear counter
   * - 7
     - table read, only while the slice is not clearing
     - slice table register

The core never sends a reverse read or an insert for a cycle in which the
forward lookup holds the port, so ranks 1 to 3 never meet. A fragment word is
written into the slice's queue at the end of the cycle in which it is
requested, and the queue entry serves as the request register. A read is
served only after every write requested before it or in the same cycle, so a
read returns the data of the last write to that word.

Read data of a bank is valid only in the cycle after its access. A forward
read is compared in that cycle. A reverse or table read is captured in the
slice's read register, and a fragment read in its return queue.

Fragment queues
---------------

Each slice has a write queue of 2 words and 2 read credits. A read credit is
taken when the request is accepted and returned when the core takes the word
from the return queue, so the return queue of 2 words never overflows.
`frag_write_ready[b]` and `frag_read_ready[b]` are registered, and they
count the word requested in the same cycle, so a ready bit never admits a word
for which there is no room.

The sizes follow from the bank budget of the Citadel-CLAT specification. In
24 cycles a bank serves at most 6 forward reads, 6 inserts and 4 reverse
reads, which leaves 8 cycles for 3 fragment writes and 3 fragment reads, 0.92
of its cycles in all. A stream of one word per cycle over the eight banks
writes each bank every 8 cycles. In any 8 cycles the lookups take at most 6,
so the write queue drains before the next word for the bank arrives. The
second entry takes the two words that fall into one bank in consecutive
cycles where one fragment ends and the next begins.

A read holds its credit for the request cycle, at most 5 cycles of waiting for
the port (a forward read, a reverse read, an insert and two queued writes in a
row), 2 cycles to the return queue and the core, and the wait of earlier words
at the head of the order queue. That wait is bounded by the same 5 cycles and
does not add up from word to word, because a word that is late at the head
gives the words behind it the same time to arrive. That is at most 13 cycles,
under the 16 cycles in which a read stream of one word per cycle sends two
words to a bank, so 2 credits keep the read stream from stalling.

Fragment read data returns in request order. The core keeps the bank number of
every accepted read in an order queue of 16 entries (two credits for each of
the eight banks) and takes a word only from the slice at its head, one word a
cycle. In the next cycle the slice drives the word from the return queue slot
that it was taken from, and the core ORs the words of the eight slices, each
masked by its bit of a registered copy of `fragment_pop`, into
`frag_read_data`. This keeps the order queue and the 64-bit selection along
the strip out of one cycle. A full return queue is never written, so the slot
is not refilled in the cycle of the take and still holds the word in the next
one. The credit of the word is returned by the take. `frag_read_data_valid` is
high two cycles after the take, so a word arrives 5 cycles after its request
at the earliest. Fragment words reach the core on wires of their own, apart
from the entries, because a word that had to wait for an entry read would lose
a cycle that a stream of one word per cycle never regains.

Table clear
-----------

`clear_start` starts a counter in each slice that writes zero to addresses 0
to 127, one a cycle, at rank 6. `clear_busy` is high for the 128 cycles after
`clear_start`, and the last word is written at the end of the last of them. If
a slice is still short of its last address in the 128th cycle, `clear_busy`
stays high until that slice writes it. The victim pointers are reset by
`clear_start` itself. The clear must be started only with the table idle and
no lookup requested until `clear_busy` falls, so in normal operation nothing
else holds the port and the clear takes exactly 128 cycles. Assertions check
that no slice's last clear word is held back and that no slice is still
clearing after `clear_busy` has fallen.

`idle` is registered and is high when no request is offered at the table's
inputs and no forward, reverse or table read is in flight, no insert is
pending, no fragment word is queued or outstanding, and no clear is running.

State
-----

.. list-table::
   :header-rows: 1

   * - state
     - place
     - size
   * - forward request (valid, set, key)
     - each slice and the core
     - 58 bits
   * - pending view, victim pointer, compare copy of the request
     - core
     - 76 bits
   * - victim pointers
     - core
     - 128 x 3 bits
   * - pending inserts
     - core
     - 4 x 61 bits
   * - reverse pipeline with its pending entry
     - core
     - 4 stages
   * - order queue, return select
     - core
     - 16 x 3 bits, 8 bits
   * - write queue, read queue, return queue, taken slot
     - each slice
     - 2 x 71, 2 x 7, 2 x 64, 1 bits
   * - read register, table read, clear counter
     - each slice
     - 51, 8, 8 bits

Preconditions
-------------

The RTL asserts these preconditions of its neighbours and its own invariants:

- `fwd_valid` at most once in any four cycles, and never while the table is
  being cleared.
- `clear_start` only with no pending insert.
- No fragment write or read for a bank whose ready bit is low, and no overflow
  of the order queue, a return queue or the pending queue.
- No reverse read or insert sent to a slice in a cycle of a forward lookup,
  and no reverse read and insert to one slice together.
- The data of a reverse lookup is in the slice's read register when the core
  takes it, no slice's last clear word is held back, and no slice is still
  clearing after `clear_busy` has fallen.

Decisions
---------

These points are not fixed by the specification and are made here:

- The core schedules reverse reads and inserts for a cycle in which the port
  is free of the forward lookup, instead of a slice holding them, so each is
  written or read in the cycle after the core sends it. The done strobe of an
  insert is the core's own register one cycle after the write.
- Reverse lookups are limited to one in two cycles by `rev_ready`, above the
  one in six that the downstream issues, and take 4 or 5 cycles.
- The pending view of the forward lookup is taken in the lookup cycle and
  applied in the compare cycle, which gives the same result as taking it in
  the compare cycle.
- Each slice returns up to 2 fragment words through a return queue, instead of
  holding one word in a read register, and its read credits count the words
  held there.
- A taken fragment word is sent to the core from its return queue slot in the
  next cycle, instead of from a 64-bit output register in each slice, which
  would add 512 flops to the slice channels.
- The victim pointers are also reset by `core_reset`, so no lookup after a
  reset sees an unknown pointer.
