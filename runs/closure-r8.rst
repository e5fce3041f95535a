Closure run R8
==============

R8 is one invocation of `make signoff NUM_CORES=8 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record` on a clean clone of ac7e5db with an empty build
folder, next to the project's shared folder so that the lock is compared.
Its flow is that of trial R7e (the ECO stage of def4207 and 1cfc52d on the
tree steps of 5dd3493), with R7e's views committed. Nothing else ran on the
machine, and nothing in the clone was changed during the run. It started at
17:03 and reached the final database at 19:48 (synthesis 3 minutes,
floorplan 1, placement 20, clock tree 9, global route 48, detailed route 71,
ECO 9, final 4); the views, the sign-off, the own checks and the hand-off
views took 34 minutes more, to 20:22.

.. image:: r8-final.png

The final picture is byte for byte R7e's.

Result
------

::

   SIGNOFF PASS clat: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Every check in every mode passed, at every corner. `record` is not
applicable in a run with `--record`, which writes runs/signoff.csv instead
of comparing it; the file it wrote equals the committed one (R7e's) byte for
byte. The own checks of `scripts/signoff.sh` passed::

   PASS  views
   SIGNOFF PASS clat: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  scan_bist
   PASS  xcheck
   PASS  cells
   PASS  clock
   PASS  handoff

`make signoff` still exited with status 1: the script compared the whole
verdict line with the words `SIGNOFF PASS`, and the line goes on after
them, a fault that no earlier run could show since none had passed.
Commit 6cc51ed compares the first two words only (seen to give 0 for
`SIGNOFF PASS` with and without the rest of the line and 1 for FAIL, OPEN,
ERROR and `SIGNOFF PASSED`). R8r below is the same clone's `make signoff`
again after that commit.

The run repeated R7e exactly: the tree stage moved 119 outlying registers,
gave 37 more 18 buffers of their own, removed 4 emptied leaves, split 149
leaves with 463 group buffers (5 port leaves kept, 10 splits undone) and
swapped 2,616 tree cells to SLVT, as in R7; the global-route stage ended at
setup +26.5 ps and hold +1.3 ps on estimates with no overflow, as in R7;
detailed routing ended with 0 violations; the ECO stage swapped the same 50
tree buffers for the port window and the same 2 for the launch-side hold;
and the four views that `rebuilt` compares came out byte for byte equal to
the committed ones. At a pinned 8 threads the flow repeats exactly from a
clean checkout.

Worst paths
-----------

::

   setup/func/SS   +7.141 ps  cfg_src_prefix[25]$_SDFFE_PP0P_/QN to u_downstream.u_checksum.sum_q[13]$_SDFF_PP0_/D
   hold/func/FF    +3.443 ps  counter_value[22]$_DFF_P_/QN to u_downstream.u_reasm.tick_count[28]$_SDFF_PP0_/SI
   hold/func/TT    +8.296 ps  u_downstream.u_buffer.error_marker[127]$_DFFE_PP_/QN to
                              u_downstream.u_buffer.u_beat_buffer.write_address[1]$_SDFFE_PP0P_/SI
   hold/func/SS   +11.662 ps  the same path as at TT
   port_skew/func/FF/clk  47.908 ps (at most 50), u_upstream.beat_data[44]$_DFF_P_/CLK at 268.2 ps, mean 220.3 ps
   port_skew/func/TT/clk  42.317 ps; SS 36.944 ps; ctl_clk 13.5 ps at worst (at most 100)
   slew/func/TT (clock pins)  42.72 ps (at most 60), 0 of 14,201 pins over
   slew/func/TT (signal pins) 257.4 ps at _079665_/A1 (at most 320), 0 pins over

`shift` and `bist` read the same hold and the same `bist` setup as `func`;
`shift` setup is +5.19 ns at SS at its 100 MHz.

Figures against the review of run R2
------------------------------------

.. list-table::
   :header-rows: 1

   * - class (review of R2)
     - R2
     - R8
   * - setup at SS
     - -148.8 ps, 793 endpoints
     - +7.1 ps
   * - hold at FF, TT (SS)
     - -12.0 ps, -2.8 ps
     - +3.4 ps, +8.3 ps (+11.7 ps)
   * - `clk` insertion and skew over all registers, SS (own check)
     - 453.4 ps, 199.6 ps
     - 395.8 ps, 76.8 ps (`ctl_clk` 313.8 ps, 32.4 ps)
   * - macro clock lead over the register mean (own check)
     - about 120 to 135 ps, unplanned
     - 91.2 to 115.5 ps, target 110 +/- 30 ps
   * - clock-pin slew at TT
     - 178.7 ps at 119 pins
     - 42.7 ps, no pin over
   * - hold buffers (tree stage; global-route stage's two rounds)
     - about 4,200
     - 3,940; 162 and 55
   * - signal pins over the slew limit at SS
     - 372 (worst 683.7 ps)
     - 0
   * - port skew of `clk`, worst corner
     - 32.4 ps
     - 47.9 ps (FF)
   * - static drop, worse rail, at the virus
     - 2.53% (27.9 mW)
     - 1.85% (46.3 mW, with an SLVT tree)
   * - RTL against the netlist
     - 1,794 registers and 590 macro inputs unmatched
     - passed; 138 of 45,190 compare points rest on 20,000 random cycles
   * - mutants, all modules; control logic
     - 24 of 30
     - 28 of 30; 17 of 20
   * - cells placed (taps and fill not counted); SLVT share
     - not compared
     - 73,952; 5.3%

Power at the virus is 46.34 mW (internal 34.57, switching 7.50, leakage
4.28; clock network 16.79, registers 7.45, logic 6.10, macros 16.00), an
estimate since the SRAM views are typical and abstract.

What the sign-off left out
--------------------------

Its notes, as written in this run: DRC ran on 65 of the die's 324 windows
and left 69,757 markers in 17 rules that stock blocks also break; LVS
traced the GDS's metal and vias to the cells' pins, since the kit has no
device deck; the macros are black boxes taken as their LEF pins, with
typical-only timing views, so timing, power and drop through them are
estimates; the RTL comparison ran with `scan_en` at 0 and left 138 compare
points (among them `wan_out_tkeep[0]`, behind its `[[retimed]]` entry, and
bit 50 of the bank write data) to 20,000 random cycles, not a proof; the
activity comes from a simulation without cell delays, so glitch power is
not counted; nets with a non-default rule were held to the LEF's spacing;
the resets are timed by `set_max_delay` with no port budget; one set of RC
rules serves every corner. The two surviving mutants are listed in the
mutants check's notes.

The port window holds by 2.1 ps at FF and hold at FF by 3.4 ps, on the
ECO's threshold swaps of the tree; a flat chip-level analysis may read
hold inside the block a few picoseconds worse than the block alone.

R8r: the sign-off script again
------------------------------

R8r is `make signoff NUM_CORES=8 SIGNOFF_JOBS=8` in R8's clone after it
was brought to 6cc51ed, from 20:25 to 21:07 with a CI dry run on the
machine. The flow's digests were unchanged, so no stage was rebuilt and
only `scripts/signoff.sh` ran: the views, the sign-off (without
`--record`, so that `record` compared the run's figures with
runs/signoff.csv), the own checks and the hand-off views::

   SIGNOFF PASS clat: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       19 of 19 items passed
   PASS  views
   PASS  scan_bist
   PASS  xcheck
   PASS  cells
   PASS  clock
   PASS  handoff

and `make signoff` exited with status 0. Every figure in its report equalled R8's but the bench's simulation time (1.76 s against 1.46 s, with the CI run beside it).

R8s: the added bench cases
--------------------------

Commit 4ad3ad4 added two bench cases for survivors of R8's draw:
`victim_all_sets` in the table run (every set filled, one set evicting
three times and then every set once, each newcomer's way read back) and
`each_context` in the reassembly run (four datagrams of one protocol open
at once, so that every context holds one of each protocol, the TCP
checksum in the first or the second fragment). On R8's saved mutant bench,
which reads the cases at run time, mutant 90 (set 3's victim pointer
following any set's eviction) failed the table run and mutant 107 (context
3 never taking the TCP checksum) failed the reassembly run, while the
unmutated design passed both. The table run grew from about 10,000 to
22,275 cycles.

R8s is `make signoff NUM_CORES=8 SIGNOFF_JOBS=14` in R8's clone after it
was brought to 4ad3ad4, from 21:10 to 21:49, with a CI dry run on the
machine; no flow stage was rebuilt, and `make signoff` exited with status 0::

   SIGNOFF PASS clat: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  mutants      2 of 2 items passed
         all | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
         control | 95 % (at least 70), 19 of 20 caught
         note: survivor 10 (all): rtl/clat_up_checksum.sv:120: ... echo_constant
         note: survivor 17 (all): rtl/clat_bank.sv:29: u_bist.bist_access stuck at 1 ...
         note: survivor 94 (control): rtl/clat_lookup_core.sv:386: ... idle
   PASS  record       19 of 19 items passed
   PASS  views
   PASS  scan_bist
   PASS  xcheck
   PASS  cells
   PASS  clock
   PASS  handoff

The control draw went from 17 to 19 of 20 caught; line and branch coverage
stayed at 99.2% and 98.8%, and every other figure equalled R8's but the
bench's simulation time. The three survivors are listed in the
specification's test section with the reason, read from the RTL and not
proved, that no test at the ports can see them.
