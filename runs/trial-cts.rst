Trial clock tree, run C1
========================

C1 took the placed database of P4 (5e18d5e) through the flow's stock clock
tree step with 6 threads, to see what the full pass must change. The flow
does not yet hang the macro clocks on the register tree, read the SDC again
after the tree, or hold the scan enable free for shift paths, so this is not
the plan's tree.

The step stopped in hold repair::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 7520 endpoints with hold violations.
   [WARNING RSZ-0066] Unable to repair all hold violations.
   [INFO RSZ-0032] Inserted 13276 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Setup repair after the tree ended at -245.7 ps on 710 endpoints, the worst
at `lan_in_tready`. The port budgets count from the mean clock arrival, and
the SDC read before the tree gives them no reference pin, so every port path
carries the whole insertion delay. Hold repair ended at -375.7 ps, the worst
at a scan input (`u_counters.low[265]$_SDFF_PP0_/SI`), on paths that join
flops of differently delayed gated branches.

The full pass therefore needs, before anything else: `SKIP_CTS_REPAIR_TIMING`
with a POST_CTS_TCL that sets `clock_tree_built`, sources the SDC again and
repairs; the macro clock gates hung on the register tree beside their
slices; and the tree's skew between gated and free branches read before hold
repair. No routing was run.
