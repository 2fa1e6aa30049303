Flat timing and TopMetal2 spacing on the placed top
===================================================

We timed the placed top (``build/top/detail.odb`` and ``detail.v`` as they stood, before its clock
tree) flat with four copies of the routed lane (``build/rcmc_lane/final.odb`` and ``final.v``), and
measured the TopMetal2 spacing of its grid, with the rules of fc9040d:

::

   make flat-timing-placed tm2-spacing-placed tm2-spacing-lane ir-drop-sum layout-checks-selftest

Each mode and corner is one session of about 5 s, and the whole run with extraction took 21 s at 4
threads. Every figure below rests on estimated top wires and ideal top clocks, so none of it is a
sign-off of the top.

Results
-------

Worst slack in ns, over all paths and over the paths through the lanes' input and output pins.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - setup into lanes
     - setup out of lanes
     - hold
     - hold into lanes
     - hold out of lanes
   * - func
     - slow, max RC
     - +0.934
     - +3.398
     - +1.035
     - +0.199
     - +0.896
     - +0.624
   * - func
     - fast, min RC
     - +5.275
     - +6.730
     - +5.744
     - +0.051
     - +0.370
     - +0.189
   * - shift
     - slow, max RC
     - +3.170
     - +3.632
     - +31.435
     - +0.199
     - +0.897
     - +0.624
   * - shift
     - fast, min RC
     - +6.850
     - +7.068
     - +36.144
     - +0.051
     - +0.370
     - +0.189

The worst setup path is inside every lane, the ramp's multiplier (``u_ramp.sine[2]`` to
``u_ramp.product_qs[26]``). The worst crossings are the lane's valid register into the bank pipes'
fetch registers for setup, and a lane output register into the dispatch for hold (slow, then fast)::

   max 1.035 u_lane0/u_power.out_valid$_DFF_PN0_ -> u_stacker.g_bank[7].u_pipe.fetch_data[16]$_DFF_P_
   min 0.189 u_lane3/u_power.odd_word[23]$_DFFE_PP_ -> u_dispatch.lane_start_delay[60]$_DFFE_PP_

The lane alone, timed the same way with sign-off's own parasitics, reads +1.070 ns against
sign-off's +1.214 ns, so these figures run about 0.14 ns pessimistic against sign-off.

What we changed on the way
--------------------------

Our first run propagated the top's clock through its untreed ``clk`` net (4,762 loads). The port's
driver then put about 16 ns in front of each lane's tree, and every crossing path failed by tens of
ns. The estimate now leaves that net out, the top's own clock pins stay ideal at the lane's
insertion delay (1.216 ns slow and 0.578 ns fast, from the lane's views), the banks 0.9 ns earlier,
and only each lane's tree is propagated.

The kit's own max and min extraction rules read 2.6 times the capacitance of the platform's rules
that the flow and sign-off extract with (285 pF against 109 pF on the lane). With them the lane's
multiplier missed by 2.542 ns at the slow corner, where the lane signs off at +1.214 ns. We now
extract with the platform's rules and scale them by the kit's spread between its corner and
nominal rules on the same layout: capacitance x1.117 and resistance x1.015 at max RC, x0.878 and
x0.985 at min RC. The slow lane then has 121.9 pF of wire, near sign-off's 114.1 pF. The database
also holds 2 ohm a via from the flow's wire settings, so the kit's 20 ohm is put back before
extraction.

.. list-table:: Mode func, slow corner
   :header-rows: 1

   * - setting
     - setup (ns)
     - hold (ns)
   * - top clock propagated through the untreed net, kit's max rules
     - -18.613
     - -18.576
   * - top clocks ideal at the lane's insertion delay, kit's max rules
     - -2.542
     - +0.191
   * - as above, platform's rules with the kit's spread
     - +0.934
     - +0.199

TopMetal2 spacing
-----------------

The placed top's grid has 56 TopMetal2 lines, 55 of them wider than 5 um, and 111 pairs that face
each other within 100 um over more than 50 um. The closest pair passes::

   tm2 spacing: closest, VDD line (0.00, 1392.68)-(3732.00, 1402.68) 10.00 um wide and VSS line
   (112.66, 1379.50)-(2006.66, 1384.50) 5.00 um wide, 8.18 um apart over 1894.00 um

The lane has no TopMetal2.

Bad cases
---------

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - ``tests/cases/flat_timing``: lanes that clock their register through twelve buffers
     - ``flat timing func slow: FAIL, hold all -1.209 ns, hold into -1.085 ns``
   * - ``tests/cases/tm2_lines.py``: two 6 um lines 4 um apart over 100 um
     - ``FAIL, 1 pair closer than 5.0 um``, with both lines, 4.00 um apart over 100.00 um
   * - the same generator: 5 um lines, and 6 um lines over a run of exactly 50 um, 4 um apart
     - ``PASS``
   * - ``tests/cases/ir_drop``: 1.10% and 1.45%
     - ``FAIL, 2.550% over the 2.5% of a rail``
   * - ``tests/cases/ir_drop``: the top without a figure
     - ``FAIL, 1 of 2 levels without a figure``

Not checked
-----------

- 2,714 of the top's nets get no wire from the placement estimate, nearly all east of the lanes
  around the banks and the keep-out, and are timed without wire. Paths into the stacker are
  optimistic by that much.
- ``make flat-timing`` stops until the routed top writes ``build/rcmc/final.odb`` and ``final.v``.
  ``tm2-spacing-top`` waits for ``build/rcmc/final.gds``.
- ``ir-drop-sum`` fails: the lane's ir check is open without a figure (its workload bench does not
  build yet), and the top has no sign-off report.
- No constraint sets ``set_max_transition -clock_path``, so there is no clock slew check of our own.
