Change stage after routing
==========================

Both levels now have a change stage between routing and fill (``flow/eco.tcl``, doc/specification,
Changes after routing). It extracts the routed database, writes and reads back its timing and limit
reports with the route stage's routing check, and either keeps the database as it is or applies a
patch and repairs with incremental routing. We ran it in the make chain at both levels, where it
found nothing, and then on a damaged copy of the routed top outside the chain, where it did the
repair that it is there for.

In the make chain
-----------------

::

   make clean; make THREADS=8 handoff     (08db96b, 83 s for both levels from the library to GDS)

The stage took about 1 s on the lane and 2.4 s on the top (8 threads, timed on copies of the
routed databases). Both logs end in the same way, here the top's::

   eco: 0 routing violations in build/top/reports/route.check.rpt
   eco: fast hold WNS 0.065 ns, TNS 0.000 ns, 0 ends failing
   eco: slow max slew worst 0.419 against 0.595 at u_stacker.g_bank[0].u_pipe.u_bank.u_macro/A_ADDR[5], 0 pins over
   eco: nothing to repair at either corner and no patch .../eco/rcmc.tcl, so the routed database is kept as it is

The figures that the stage read, on the flow's own extraction of ``route.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - lane, slow
     - lane, fast
     - top, slow
     - top, fast
   * - setup WNS (ns)
     - +0.804
     - +2.391
     - +1.718
     - +4.815
   * - hold WNS (ns)
     - +0.166
     - +0.094
     - +0.307
     - +0.065
   * - worst slew against limit (ns)
     - 0.323 / 0.595
     - 0.136 / 0.380
     - 0.419 / 0.595
     - 0.178 / 0.380
   * - worst capacitance against limit (pF)
     - 0.017 / 0.064
     - 0.017 / 0.064
     - 0.029 / 0.064
     - 0.029 / 0.064
   * - worst fanout against limit
     - 8 / 8
     - 8 / 8
     - 8 / 8
     - 8 / 8
   * - pins over a limit, failing ends
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - routing violations (route stage)
     - 0
     -
     - 0
     -

The worst slews are on SRAM and bank address pins, the worst loads on SRAM read data pins, and the
fanout of 8 is one gate at each level (``_16280_/Y``, ``_28880_/Y``). The final DEF and netlist
of both levels are byte for byte those of the same build without the stage, and the top's GDS is
the same layout by KLayout's comparison (the files differ only in their time stamps).

Sign-off on the final layouts::

   signoff run signoff/rcmc_lane.toml --only slack,electrical,routing --out build/signoff/eco_lane -j 4
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=7.7507e+05 period_ns=9.6 setup_slack_ns=0.83824 hold_slack_ns=0.11145

   signoff run signoff/rcmc.toml --only slack,electrical,routing --out build/signoff/eco_top -j 4
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=3.5228e+06 period_ns=9.6 setup_slack_ns=1.8219 hold_slack_ns=0.098532

These are the figures of lane sign-off 2 and top sign-off 2. At the slow corner sign-off's
electrical check finds the same worst pins as the stage, with 0.315 ns of 0.595 slew, 17.7 fF of
64 and a fanout of 8 of 8 in the lane, and 0.437 ns, 32.2 fF and 8 at the top. No pin is over a
limit at any corner in either mode.

A damaged copy of the routed top
--------------------------------

To see the stage work, we took a copy of the routed top (``build/scratch_top``, outside the
chain) and damaged it with a scratch script that is not kept. It took out the hold chains in
front of two bank data pins (five buffers before ``u_stacker.g_bank[0]...A_DIN[16]`` and five
before ``u_stacker.g_bank[4]...A_DIN[51]``), put ``sg13g2_buf_1`` in place of the
``sg13g2_buf_4`` ``rebuffer12884`` that drives ``u_stacker.g_bank[2]...A_ADDR[0]``, and routed
the touched nets again, with no routing violation. The stage then read::

   eco: fast hold WNS -0.111 ns, TNS -0.180 ns, 2 ends failing
   eco: slow max slew worst 1.360 against 0.595 at u_stacker.g_bank[2].u_pipe.u_bank.u_macro/A_ADDR[0], 1 pins over
   eco: fast max slew worst 0.562 against 0.380 at u_stacker.g_bank[2].u_pipe.u_bank.u_macro/A_ADDR[0], 1 pins over
   eco: to repair: fast hold -0.111 ns, slow max slew at 1 pins, fast max slew at 1 pins

and repaired it in 5.2 s::

   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: 7 cells added
   eco: 1 cells resized
   eco: 2 cells rewired
   eco: 11 nets rerouted, listed in build/scratch_top/reports/eco.changes.rpt
   eco: 0 routing violations after detailed routing

``eco.changes.rpt`` names ``rebuffer12884`` (back to ``sg13g2_buf_4``), the seven new hold
buffers and the two bank pins. Comparing the DEFs before and after the stage, 7 components and 7
nets are new, one component changed (the resized buffer) and the wiring of exactly four existing
nets changed, the two ``store_sum`` nets, ``net12884`` and ``_00954_`` on the resized buffer. Every
other cell kept its place and every other net its wires.

.. list-table::
   :header-rows: 1

   * - figure
     - routed top
     - damaged copy
     - after the stage
   * - ``g_bank[0]`` ``A_DIN[16]`` hold, fast (ns)
     - +0.075
     - -0.066
     - +0.018
   * - ``g_bank[4]`` ``A_DIN[51]`` hold, fast (ns)
     - +0.076
     - -0.111
     - +0.018
   * - ``g_bank[2]`` ``A_ADDR[0]`` slew, slow (ns, at most 0.595)
     - 0.369
     - 1.360
     - 0.363
   * - hold WNS, slow and fast (ns)
     - +0.307, +0.065
     - +0.001, -0.111
     - +0.307, +0.018
   * - setup WNS, slow and fast (ns)
     - +1.718, +4.815
     - +1.718, +4.815
     - +1.718, +4.815
   * - cell area (um2)
     - 810,099
     -
     - 810,075

The repaired copy went through the final stage and, with its DEF put in place of
``build/rcmc/final.def`` for the run and the real one put back afterwards, through sign-off::

   signoff run signoff/rcmc.toml --only slack,electrical,routing --out build/signoff/eco_demo_top -j 4
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=3.5228e+06 period_ns=9.6 setup_slack_ns=1.8221 hold_slack_ns=0.098516

Sign-off reads the two repaired bank pins at +0.134 and +0.150 ns of hold at fast, against +0.192
and +0.204 before the damage. The flow's extraction reads hold about 0.12 ns lower than sign-off at
these pins, so the repair's aim just past zero is safe here.

The first try used a hold margin of +0.02 ns. Hold repair then added 361 buffers for the two
failing ends, because at any margin of zero or more it also pads ends that already meet hold, and
the old rule of marking every net of a rewired cell sent 3,469 nets to the router. The margin is
now -0.001 ns and only the nets of pins that changed are rerouted.

Checks seen to fail, and a patch
--------------------------------

- With ``route.check.rpt`` taken away, the stage stopped: ``eco: report
  build/scratch_missing/reports/route.check.rpt is missing``.
- A patch that lays a piece of VDD Metal5 across a VSS strap stopped it after routing:
  ``eco: 1 routing violations remain, listed in build/scratch_short/reports/eco.check.rpt``, and
  no ``eco.odb`` was written.
- A patch on a copy of the routed lane that puts a ``sg13g2_buf_2`` before
  ``u_buffer.u_sram.u_macro/A_DIN[13]`` with ``insert_buffer`` gave 1 cell added, 1 rewired and 2
  nets rerouted, 0 routing violations, with the lane's setup and hold unchanged. Run through make
  (``make THREADS=8 ECO_DIR=FOLDER finish-lane``) it gave the same. make does not see a change of
  ``ECO_DIR`` by itself, so ``eco.odb`` had to be removed before the normal build came back, whose
  final DEF and netlists were then again the same as before.

Equivalence and what was not run
--------------------------------

The sign-off command's equivalence check passed on the final netlists of both levels and on the
repaired copy of the top::

   signoff run signoff/rcmc_lane.toml --only equiv --out build/signoff/eco_lane_equiv -j 4
   PASS  equiv        6 of 6 items passed, 11 s
   signoff run signoff/rcmc.toml --only equiv --out build/signoff/eco_top_equiv -j 4
   PASS  equiv        6 of 6 items passed, 22 s
   (repaired copy, build/signoff/eco_demo_top_equiv)
   PASS  equiv        6 of 6 items passed, 20 s

The project's own checks read the final DEF and netlists, which the stage left unchanged in the
make chain, and the placed-netlist equivalence comes before the stage, so none of them was run
again. The sign-off command's other groups were not run (drc and lvs are run one at a time
elsewhere). The damaged and repaired copies were not simulated, and no ``[frozen]``
configuration was written. The stage has been seen on hold, slew and a resize only; a setup miss
and a fanout miss were not produced.
