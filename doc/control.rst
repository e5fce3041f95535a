Control, registers and resets
=============================

The control logic of `clat` consists of two reset synchronizers
(`clat_reset_sync`), the AXI4-Lite register file (`clat_regfile`) in the
`ctl_clk` domain, and the sequencer (`clat_control`) and event counters
(`clat_counters`) in the `clk` domain. The two clocks run 2:1 with aligned
rising edges, so every signal that passes between them is an ordinary
synchronous path of one core cycle. No synchronizer is used between the
domains. Events are passed as toggles and levels are read directly. What is
seen at the pins and registers is given in the Citadel-CLAT interface.

Resets
------

Each synchronizer is two flip-flops in series, clocked by its domain clock
and fed with the inverted reset pin. The flops have no reset of their own, so
assertion and release both take two edges of the domain clock. With
`test_mode` high the output is the inverted pin. Every other flop uses
`core_reset` or `ctl_reset` as a synchronous reset. The AXI4-Lite ready and
valid outputs are the AND of their flop and the inverted `ctl_reset`.

The register file reads `core_reset` directly. While it is high, `enable`
is held clear, the request toggles are cleared, events from the core are
ignored and accesses to core registers return SLVERR. A write to `CONTROL`
in that time returns OKAY and changes nothing. Two `ctl_clk` edges
must see `core_reset` high, because the first of them can still see the core
toggles at their old values. The minimum `rst_n` length in the interface
covers this.

Crossings between the clocks
----------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - kind
     - use at the receiver
   * - `reg_enable`, `reg_*` configuration, `reg_table_index`
     - ctl_clk
     - level
     - read directly. The configuration is copied into `cfg_*` only at the
       start of a clear after `enable`
   * - `reg_bist_toggle`, `reg_table_toggle`
     - ctl_clk
     - toggle
     - compared with a copy taken every core cycle
   * - `counter_select`
     - ctl_clk
     - level
     - selects the counter for `counter_value`
   * - `core_reset`
     - clk
     - level
     - synchronous reset of `enable` and the request toggles, SLVERR rule
   * - `status_*`, `bist_result_*`, `table_entry`, `counter_value`
     - clk
     - level
     - read directly into `ctl_rdata`
   * - `table_ack_toggle`
     - clk
     - toggle
     - `TABLE_STATUS.busy` is `reg_table_toggle` XOR `table_ack_toggle`
   * - `irq_ready_toggle`, `irq_bist_toggle`, `irq_timeout_toggle`
     - clk
     - toggle
     - compared with a copy taken every `ctl_clk` cycle, a change sets the
       `IRQ_STATUS` bit

A toggle from the core changes at most once in two core cycles, so each
change is seen by exactly one `ctl_clk` edge. Reassembly timeouts in
consecutive cycles are merged into one change for this reason. The request
toggles are cleared by `core_reset` and kept through a control reset alone,
because clearing them would look like a new request to the core. The copies
of the toggles have no reset. They follow the toggles every cycle and events
are masked while `core_reset` is high.

Register file
-------------

The write channel takes AW and W in either order or in the same cycle. The
write is performed one `ctl_clk` cycle after both are held, and `bvalid`
rises with it. AW and W are taken again after the B transfer. The read
channel returns `rvalid` one cycle after AR, or two cycles for a counter.
A read and a write can be in progress together.

The response is chosen in this order:

1. DECERR for an address that is not in the register map.
2. SLVERR for a core register (`STATUS`, `BIST_RESULT`, the table registers
   and the counters) while `core_reset` is high. A write is not performed.
3. SLVERR for a write to a configuration register while `enable`,
   `draining` or `clearing` is set. The write is not performed.
4. OKAY otherwise.

Read data with DECERR is zero. Read data with SLVERR is not defined, except
for `STATUS`, which then reads as 0x40.

A write to `TABLE_INDEX` starts a table read when `ctl_wstrb[1:0]` is not
zero. A write that arrives while a read is busy is held before its response
until the core acknowledges the current read, and is then performed. Each
write therefore gives one read, in order. `TABLE_DATA_LO` and `TABLE_DATA_HI`
show the core's registered `table_entry`, which is cleared by a core reset
and kept through a control reset alone.

A counter read loads `counter_select` when AR is taken. The counter's
`counter_value` is valid two core cycles later and is captured at the
following `ctl_clk` edge. The value returned is the count one core cycle
after AR was taken.

`ctl_irq` is registered from `IRQ_STATUS` and `IRQ_ENABLE`. An event and a
write of 1 to the same `IRQ_STATUS` bit in one cycle leave the bit set.

Sequencer
---------

.. list-table::
   :header-rows: 1

   * - state
     - `accept`
     - `STATUS`
     - leaves when
     - next state
   * - DISABLED
     - 0
     -
     - a BIST request is pending, or `enable` is set and the core is quiet
     - BIST_CLOSE, or CLEARING
   * - CLEARING
     - 0
     - `clearing`
     - the table clear is done
     - RUNNING if `enable` is set, else DISABLED
   * - RUNNING
     - 1
     - `running`
     - a BIST request is pending, or `enable` is clear
     - BIST_CLOSE, or DRAINING
   * - DRAINING
     - 0
     - `draining`
     - the core is quiet
     - DISABLED
   * - BIST_CLOSE
     - 0
     - `bist_busy`
     - the core is quiet
     - BIST_FLUSH
   * - BIST_FLUSH
     - 0
     - `bist_busy`
     - after one cycle
     - BIST_TEST
   * - BIST_TEST
     - 0
     - `bist_busy`
     - `finished` from the BIST controller
     - BIST_CLEAR
   * - BIST_CLEAR
     - 0
     - `bist_busy`, `clearing`
     - the table clear is done
     - RUNNING if the inputs are to reopen, else DISABLED

The core is quiet when `up_idle`, `down_idle` and `table_idle` are high and
`accept` has been low for three cycles. The delay covers a first beat taken
in the cycle after `accept` fell, under the registered `tready`. A unit must
therefore drop `tready` for a new packet at the first edge after `accept`
falls, and must drive `idle` low from the second edge after it takes a
beat. On entry to CLEARING the sequencer loads
`cfg_*` from the registers and gives `flush_contexts` and `clear_start` in
the same cycle. BIST_FLUSH gives `flush_contexts`, and `bist_run` follows
one cycle later. A BIST_TEST exit gives `clear_start`. The BIST controller
must raise `finished` and the table must raise `clear_busy` no later than
the cycle after the start strobe, because that cycle is not examined.

`status_*`, `accept_up`, `accept_down` and the strobes are registered from
the next state. The quiet condition is registered too, to keep the idle
wires from the spine off the load enable of `cfg_*`. `cfg_*` is reset by `core_reset` to the reset values of the
registers. `IRQ_STATUS.ready` is set when CLEARING passes to RUNNING.
`STATUS.bist_done`, `STATUS.bist_fail` and `IRQ_STATUS.bist_done` are set
when BIST_CLEAR ends, and the two status bits are cleared when the next
BIST starts.

BIST requests
~~~~~~~~~~~~~

A BIST request is a change of `reg_bist_toggle` or a rising edge of the
registered `bist_start` pin. It is held as pending, and `bist_busy` is set
from then until BIST_CLEAR ends. Requests while `bist_busy` is set are
ignored. A pending request is taken from DISABLED or RUNNING. A request in
CLEARING waits for the clear to end, and a request in DRAINING waits until
the core is quiet and DISABLED is reached.

The inputs reopen after the test only if the sequencer was in RUNNING when
the request was taken and `enable` stayed set until the end. When `enable`
was cleared during the test, the sequencer passes to DISABLED. If `enable`
is set again by then, the normal clear follows and loads the configuration
written in the meantime.

The edge detector of the pin is reset to zero, so a `bist_start` held high
through a core reset starts one test after the reset ends. This is the start
used in the `bist` mode, where the pin is held at 1.

Table reads
~~~~~~~~~~~

A change of `reg_table_toggle` copies `reg_table_index` into
`table_read_index` and raises `table_read_valid`, which is held until
`table_read_ready`. On `table_read_done` the entry is stored in
`table_entry` and `table_ack_toggle` changes.

Counters
--------

Each of the 22 counters is split into 16-bit halves with a registered carry
between them, so one 16-bit increment is made per cycle. The count is the
high half plus the pending carry, followed by the low half. The read port
registers the selected low half in the first cycle and joins it with the
selected high half in the second, when the high half has taken the carry.
The pair is the count at one instant. `counter_select` must stay unchanged
for both cycles, which the register file ensures because a read holds it
until the next AR.

Configuration packing
---------------------

The 96-bit prefixes are packed with `SRC_PREFIX0` in bits 95:64,
`SRC_PREFIX1` in 63:32 and `SRC_PREFIX2` in 31:0, so bit 95 is the first bit
of the address on the wire. `DST_PREFIX0` to `2` are packed the same way.
The other configuration registers are passed at their register width.

Size
----

The units were synthesized alone with Yosys and mapped to the ASAP7 LVT
cells at the SS corner without scan replacement.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flip-flops
     - area (um2)
   * - `clat_reset_sync`
     - 5
     - 2
     - 1.0
   * - `clat_regfile`
     - 1,793
     - 441
     - 300
   * - `clat_control`
     - 1,284
     - 409
     - 237
   * - `clat_counters`
     - 3,894
     - 774
     - 587
