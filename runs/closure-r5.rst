Closure run R5
==============

R5 is one invocation of `make signoff NUM_CORES=8 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record` on a clean clone of 5f1fa29 with an empty build
folder, next to the project's shared folder so that the lock is compared.
Nothing in the clone was changed during the run. Its flow is that of run R4
with the tree script's later naming fix (86c624e), and the views committed
from R4. It started at 18:55 and reached the final database at 21:21 (synthesis
3 minutes, placement 15, clock tree 7, global route 36, detailed route 76
with other runs on the machine, ECO 4, final 5); the sign-off took 34 minutes
with its views.

.. image:: r5-final.png

Result
------

::

   SIGNOFF OPEN clat (not signed off): 28 passed; open: clocks; not applicable:
   frozen, antenna, levels, faults, record
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   OPEN  clocks       21 of 24 items passed
         fail slew/func/TT: 97.253 ps (at most 60),
         u_table.g_slice[5].u_slice.write_data_queue[1][50]$_DFFE_PP_/CLK; 84 of 14201 pins over

The only class that fails is the one on the pending list, so the verdict is
OPEN, not PASS. Every figure that the sign-off wrote equals R4's: setup
+9.374 ps at SS, hold +0.007 ps at FF, +15.6 ps at TT and +26.2 ps at SS,
port skew 46.3 ps, 39.73 mW, VDD 1.31% and VSS 1.74%, 72,320 placed cells,
coverage 99.2% and 98.8%, mutants 28 of 30. The net names that 86c624e
changed did not change the layout (the final picture is byte for byte R4's),
so the flow repeats exactly at 8 threads, and the views committed from R4
pass `rebuilt`. `runs/signoff.csv`, written again by `--record`, is unchanged.

Own checks: scan shift through all eight chains and memory BIST on the
final netlist pass, the four-state reset check passes, SLVT 1.9%,
utilization 49.5%; the clock check fails on `clk` insertion (433.1 ps
against 400 ps, pending) and passes skew (98.2 ps), `ctl_clk` and every
macro lead (103.1 to 123.7 ps).
