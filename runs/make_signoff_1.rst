First whole sign-off from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of 61f4780 at 8 threads, with an empty home folder. It took
both levels from the RTL to GDS in 73 s, ran the sign-off command on each level in turn and then
the project's own checks on the final layouts.

::

   PASS handoff (73 s)
   PASS signoff_lane (419 s)      SIGNOFF PASS rcmc_lane: 28 passed
   PASS signoff_top (865 s)       SIGNOFF PASS rcmc: 30 passed
   PASS audit_lane, audit_top, floorplan_lane, hold_area, scan_shift, layout_checks
   FAIL xprop_netlists            xprop rcmc_netlist: FAIL, unknown after reset: scan_out
   9 passed, 1 failed

The lock check read N/A there, because the clone stood apart from the locked limits; CI runs it
beside them. The one failure is the open item of the pending list: the stitched chains end on data
flip-flops without reset, so ``scan_out`` is unknown in functional mode after reset. The lane's
netlist passes the same check, since its control outputs are ``buffer_release`` and ``out_valid``.

An earlier clone (4751883) reached the same two SIGNOFF PASS verdicts, but its own checks failed
because the reset check's netlist variable had the same name as the top flow's input, which made the
flow start again from the final netlist. The variables were renamed in 94f3dc6.
