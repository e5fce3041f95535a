Protocol models
===============

The memory protocol of the block is the traffic at the eight bank ports: the
forward and reverse lookups, the inserts with their pending-insert bypass, the
fragment write and read queues, the in-order return of fragment read data and
the register-file table reads. Two Murphi models in `model/murphi/` check it.
Each rule of a model is one core cycle, and every request of the environment
is chosen freely within the stated rates and the ready signals. A message
that a state does not expect fails an assertion.

`make model` runs `model/murphi/run.sh`, outside CI, with rumur and the C
compiler (`-O2 -mcx16`, four threads). The script prints each model's state
count and verdict, and fails on a counterexample, a rejected model, a compiler
failure, a missing tool or a run past five minutes.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time
   * - `lookup_pipeline.m`
     - one set of two ways in two banks, three flows, two pending inserts,
       two reverse lookups and one table read outstanding
     - 255,311
     - 9 s
   * - `bank_ports.m`
     - two banks, a pool of two blocks of two words, two reassembly contexts,
       write and read queues of two words
     - 141,964
     - 14 s

Lookup pipeline model
---------------------

The model follows a forward lookup through its request cycle t
(`fwd_valid`), the slice register and bank read in t + 1, the compare in
t + 2 and `fwd_result_valid` in t + 3, with one forward lookup in any four
cycles. A miss enters the pending queue at the end of t + 2, and the queue
head is sent to its slice in a later cycle. The slice writes it when the
port has no forward or reverse lookup, and the core removes it one cycle
after the write. Reverse lookups are taken at most once in two cycles and
read the bank in request order. Each goes through the slice register, the
bank read, the slice's entry register and the spine register, so its result
follows at least four cycles after the request. A table read ranks below
inserts, and fragment traffic can hold its port in any cycle.

A reference table is updated in the compare cycle of every miss by the victim
rule of the interface (lowest invalid way, otherwise the victim pointer). The
model checks that:

- every forward result (hit, way, insert way) equals the reference,
- the bank words with the pending entries in place equal the reference in
  every cycle, so a flow's next lookup sees its insert and no lookup hits an
  entry that a pending insert replaces,
- a reverse lookup taken in cycle r returns the reference entry at the start
  of r, its result follows 4 to 8 cycles after the request, and results
  come in request order,
- a table read returns an entry that the reference held in some cycle
  between the request and the result,
- the pending queue never overflows,
- from every state the pending queue can drain and every reverse lookup and
  table read can complete.

The model leaves out the hash and the other 127 sets, the entry fields other
than the key, the clear and BIST, and the fragment traffic except as a hold
on the table read's port. The liveness checks show that each request can
still be served from every state. They do not bound the wait of a table read.

Bank port model
---------------

Bank 0 receives every message of the protocol: forward lookups (to both
banks, one in any four cycles), reverse lookups, inserts, table reads,
fragment writes and fragment reads. Bank 1 receives forward lookups and
fragment traffic, so that read data of the two banks can return out of
order. Every request passes one cycle in the slice's request register, and
fragment words then enter the bank's write or read queue. The port serves
the forward lookup, the reverse lookup, the insert, the write queue, the read
queue and the table read in that order, and a read only while the write queue
is empty. Read data waits in the slice's read register until the spine takes
it in request order.

The reassembly side takes a block for a context, writes the two words of the
datagram in either order, discards it before it is complete, reads it out in
word order once complete, or drops it during read-out. The next complete
datagram starts its read-out once the previous one has requested all its
words. The model checks that:

- no write enters a full queue and no read data overwrites unread data,
- read data returns in request order,
- a fragment read is served only while the reading datagram owns the block,
  and only after that datagram's own write of the word has been done,
- a write that was requested before its block was freed and taken again is
  done before every write of the new owner,
- from every state the queues can drain, every read can return, every
  context can be freed and every lookup message can be served.

The model leaves out data values, because the ownership checks above imply
that a read returns its datagram's word. It also leaves out lookup results,
lookup messages at the other bank, the received masks, duplicate, overlap
and timeout handling (a discard stands for all of them), datagrams longer
than one block, and two messages of one kind arriving in the same cycle. It
applies no rate to the fragment traffic, so it does not check the bank budget
of 0.92 of a bank's cycles, and it does not exercise the order queue beyond
four reads.

Rules of the protocol
---------------------

The models hold the design to the rules below. Where the specification left a
choice, the rule given here decides it.

Bank port and slice
~~~~~~~~~~~~~~~~~~~

1. Every request reaches a slice through one request register, and fragment
   writes and reads take the same number of cycles to reach their queues. A
   forward lookup takes all eight ports in the cycle in which it stands in
   the slice register.
2. The head of the read queue is served only when the write queue of the
   same bank is empty. A datagram's read-out can therefore start in the cycle
   after its last word write was requested, without a commit signal.
3. `frag_write_ready[b]` and `frag_read_ready[b]` are registered and count the
   word in the slice's request register as well as the words in the queue.
4. Fragment read data returns in request order. The lookup core keeps the
   bank number of every outstanding read in an order queue, and the spine
   takes data only from the slice at its head. A slice that has no room left
   to hold read data (in a read register or a return queue) serves no
   further fragment read until the spine takes a word, in the same cycle at
   the earliest. The order queue needs one entry for each read that the
   ready bits and that room let through.
5. The blocks of a datagram that is read out are returned to the pool only
   after the read data of its last outstanding read has reached the spine.
   This also holds when the datagram is dropped during read-out.
6. The blocks of a datagram that is discarded before it is complete return to
   the pool at once. Its queued writes are ahead of every write of the next
   owner in the same bank queue, and the next owner reads only words that it
   has written.
7. A complete datagram may start its read-out once the previous datagram has
   requested its last word. Read-outs then overlap in the queues, and the
   order queue keeps their data in order.

Lookup core and pending inserts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

8. Pending inserts form one queue of two entries in order of their misses,
   and only the head is sent to its slice. The slice writes it in the first
   cycle in which its port has no forward or reverse lookup and returns a
   registered done strobe, and the core removes the head in the cycle after
   that strobe. An entry must never be removed before the cycle of its
   write. Removing it in the write cycle is also safe.
9. Entries are invalidated only by the clear, so a set fills its ways in
   order with its victim pointer at 0, and afterwards the pointer advances on
   every miss. Two misses in a row therefore never choose the same way, and
   the two pending entries never name the same set and way. The bypass needs
   no priority between pending entries.
10. A forward lookup applies the pending entries in its compare cycle, the
    cycle after the bank read, to the hit, the way and the victim choice.
    The pending entries may also be taken in the bank-read cycle and applied
    in the compare cycle, because no bank is written in the bank-read cycle
    and no miss is registered between the two. The model checks only the
    first form.
11. A reverse lookup and a table read look up the pending entry for their
    index in the cycle in which the request is taken, carry it with the
    request, and return it in place of the bank word. The pending queue is
    not consulted again when the data returns.
12. `rev_ready` is low in the cycle after a reverse lookup is taken, so at
    most one is taken in two cycles and two are outstanding. Reverse lookups
    read the bank and return their results in request order. A reverse
    lookup outranks inserts, so no insert that misses after the
    request reaches the bank before its read. A reverse lookup taken in cycle
    r returns the entry after every insert whose `fwd_result_valid` was given
    in cycle r or earlier, and after no other. Its result follows 4 or 5
    cycles after the request.
13. A table read ranks below inserts and fragment traffic. Under traffic it
    returns the entry that the table held in some cycle between the request
    and `table_read_done`, and its order against an insert is free.

Two pending entries suffice at one forward lookup in four cycles and one
reverse lookup in two cycles. At one forward lookup in three cycles they
overflow. A larger queue is allowed, and where two entries name the same set
and way the newer one is used.

Counterexamples and testbench cases
-----------------------------------

Each counterexample below comes from a copy of a model in which the named
rule was read in another way that the specification allows, and each is a
testbench case of `clat_nat_table`. Cycle t is the cycle of the first
`fwd_valid`.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - case
     - counterexample
     - testbench case
   * - `pending_two`
     - With a pending queue of one entry, the insert of flow A waits for a
       reverse lookup on its bank in t + 4 and for the next forward lookup
       in t + 5, is written in t + 6, and the miss of flow B at the end of
       t + 6 finds the queue full (rule 8).
     - Flow A misses into way a with `fwd_valid` in t. A reverse lookup of
       A's index is taken in t + 3. Flow B misses with `fwd_valid` in t + 4.
       Forward lookups of A in t + 8 and of B in t + 12 must hit at the
       inserted indices, and reverse lookups of both indices must return
       A and B.
   * - `reverse_at_insert`
     - A reverse lookup that consults the pending queue when its data
       returns sees an insert that missed after the request, or misses one
       that was written and removed in between, depending on the port
       (rule 11).
     - Flow A misses into way a with `fwd_valid` in t. In separate runs a
       reverse lookup of A's index is taken in t + 1, t + 2, t + 3 and
       t + 4. Requests in t + 1 and t + 2 return the entry that way a held
       before (invalid, or the evicted flow), and requests in t + 3 and
       t + 4 return A. Repeat with way a holding a valid flow that A evicts.
   * - `write_ready_credit`
     - A write ready bit that counts only the queue lets a second word in
       while one word stands in the request register, and the queue
       overflows (rule 3).
     - Hold bank 0's port with a forward lookup every four cycles and
       reverse lookups and inserts for bank 0 in the cycles between. Offer a
       fragment word for bank 0 in every cycle in which `frag_write_ready[0]`
       is high, until the queue has been full for several cycles. Every
       word must then read back unchanged.
   * - `free_after_read_data`
     - Blocks returned when the last read of a read-out is requested are
       taken by the next datagram, whose word write outranks the waiting
       read, and the read returns the new owner's word (rule 5).
     - With every other block of the pool in use, complete datagram A while
       fragment writes keep bank 0's write queue busy, so that A's reads
       wait. Start datagram B so that it takes A's blocks as soon as they are
       free, with words at the same positions as A's. A's read data must
       equal A's words, and B must take the blocks only after A's last read
       data.

The unit testbench `tests/table/clat_nat_table_tb.sv` runs the four cases
on the RTL of `clat_nat_table` at the offsets above, checks every result
against a reference table and fragment memory of its own, and ends with
`BENCH PASS`. It is run with `tests/table/run.sh`, which builds it with
Verilator into `build/table-bench/` and fails on a build error or on any
other ending. The runs of `reverse_at_insert` share one simulation, each on
a set of its own. In `free_after_read_data` datagram A is nine words of one
block, so its last read is requested at once and waits behind the writes.

The fault table below shows that the checks fail when a rule is broken. Each
row is a copy of a model with one change, run in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - change
     - failing check
     - states
   * - pending queue of one entry
     - pending insert queue overflow
     - 3,357
   * - pending queue of one entry, head removed in the write cycle
     - pending insert queue overflow
     - 3,454
   * - one forward lookup in three cycles
     - pending insert queue overflow
     - 18,835
   * - forward lookup without the pending bypass
     - forward hit differs from the table
     - 3,189
   * - reverse bypass taken when the data returns
     - reverse lookup differs from the table at its request
     - 1,307
   * - reverse latency bound of 4 cycles
     - reverse lookup waits too long
     - 207
   * - write ready bit without the request register
     - fragment write queue overflow
     - 9,952
   * - blocks freed at the last read request
     - fragment read of a block that another datagram owns
     - 4,092
   * - read served while the write queue holds words
     - fragment read before its datagram's write of the word
     - 31,170
   * - spine takes read data from either bank
     - fragment read data out of request order
     - 123,284
   * - read served while the read register is full
     - read data overwrites unread data
     - 105,041
