Fill of both levels
===================

Release 1.1 drew no fill, and the kit's density rules had never run. They were run once on the
release 1.1 lane as it was, with the kit's density deck as sign-off calls it, and every layer but
GatPoly was short: Activ 32.55% against 35%, Metal1 26.35%, Metal2 to Metal5 9.5% to 13.2%,
TopMetal1 7.14% and TopMetal2 0%. All work below was done on the release 1.1 layouts of both
levels (final DEF, GDS and views of make signoff 3), copied into the build folder, with the fill
stages of ``tools/backend.mk`` and ``tools/top_backend.mk``.

The kit's filler and the router's fill
--------------------------------------

The kit's ``filler.py`` was run first on the lane's GDS (``klayout -n sg13g2 -zz -r filler.py``).
It fills only inside the holes of a seal ring, which a block has not got::

   Start filling ActGatP ... Filling M5
   real 4m52.6s        (the written GDS holds no fill shape)

With a seal ring drawn just outside the die in a run-time copy, the same script took 4 min 41 s
and filled every layer, but its metal fill of 1 um and 3.5 to 4 um squares, 1.5 to 2 um apart,
does not fit between routed wires::

   M1.j 1  M2.j 1  M3.j 1  M4.j 1  M5.j 1      (density deck on the merged result)

The router's density fill (``density_fill`` with the platform's ``fill.json``) took 0.24 s on
the lane's final database. It drew no Activ or GatPoly, and the area that it added, summed with the
lane's own metal without running the deck, still left Metal1 to Metal4 short.

.. list-table:: Lane density (%) with each fill
   :header-rows: 1

   * - layer
     - no fill
     - kit's filler, with a seal ring
     - router's fill (added area)
     - ``scripts/fill.py``
   * - Activ
     - 32.55
     - 37.08
     - not filled
     - 37.07
   * - GatPoly
     - 20.47
     - 23.21
     - not filled
     - 22.53
   * - Metal1
     - 26.35
     - 31.42
     - 27.8
     - 46.12
   * - Metal2
     - 11.75
     - 20.88
     - 18.3
     - 36.68
   * - Metal3
     - 13.17
     - 21.17
     - 24.3
     - 40.84
   * - Metal4
     - 9.66
     - 26.62
     - 31.5
     - 51.86
   * - Metal5
     - 9.51
     - 26.06
     - 36.7
     - 45.51
   * - TopMetal1
     - 7.14
     - 29.61
     - 30.4
     - 38.06
   * - TopMetal2
     - 0.00
     - 47.06
     - 43.5
     - 0.00 (not filled)

``scripts/fill.py`` stands in for both. It uses KLayout's fill of a region, as the kit's script
does, with the kit's rule values read from the kit's JSON files: the kit's 5 x 2 um rectangles
first, then 2 um and 1 um squares in what is left. With the kit's 1.2 um between rectangles Metal2
reached 33.1%, and with MFil.b's 0.6 um it reaches the figures above. The lane takes 56 s and the
top about 3 minutes, merge included.

TopMetal2 over the lane
-----------------------

The top's TopMetal2 straps cross every lane, and the lanes stand 670.32 um apart while the straps
repeat every 50 um, so each lane sees them at another offset (strap centres 23.32, 3.00, 32.68
and 12.36 um above the south edges of lanes 0 to 3, modulo 50). Fill must keep 3 um from a
strap, and only 4.32 um in every 50 um is clear of the straps over all four lanes, less than the
5 um that TopMetal2 fill needs. The lane therefore has
no TopMetal2 fill and fails TM2.c on its own::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

That miss stands in ``signoff/pending``. The top fills TopMetal2 outside the lanes, and over the
banks (below).

The top's density with its final fill, from its sign-off DRC (no marker in ``density.lyrdb``):

.. list-table::
   :header-rows: 1

   * - layer
     - Activ
     - GatPoly
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
   * - top (%)
     - 36.00
     - 22.58
     - 45.87
     - 40.35
     - 42.69
     - 50.77
     - 49.58
     - 37.06
     - 35.79

Metal5 over the banks
---------------------

The top's first fill kept all eight bank outlines free on every layer. The top's density deck then
passed every global rule but found 10 windows of 800 x 800 um, all over the bank block, short of
Metal5::

   M5Fil.h  window (2400.000,400.000) - (3200.000,1200.000)  ratio_percent : 21.776
   ...      10 windows from 21.776 to 24.792%

The banks' layout ends at Metal4, and above them the top has only its own Metal5 straps, 2 um wide
about every 20 um. The fill now keeps out of a bank only on the layers that the bank's layout
draws, so the top fills Metal5, TopMetal1 and TopMetal2 over the banks, while the lanes stay clear
on every layer. The top's Metal5 fill grew from 14.50% to 22.27% of the die.

Timing
------

Sign-off times the DEF and its own extraction, which have no fill, so fill's effect was measured
in the flow. ``flow/fill_timing.tcl`` adds the level's metal fill to the final database as one
grounded net, extracts it with the flow's rules and times both corners, against the finish
stage's own figures on the same database. Grounded fill couples more than floating fill, so the
change is an upper bound. The flow's extraction also reads about 7% more capacitance than
sign-off's (specification, Extraction): the lane's worst recovery path is +0.012 ns in the flow
and +0.145 ns in sign-off.

The first fill kept only MFil.c (0.42 um) from every wire. It added 19% to the lane's wire
capacitance (111.4 to 132.5 pF) and took the lane's slow setup to -0.154 ns on 12 ends, all of
them recovery checks at the end of the 18-buffer string that repair laid along ``rst_n``
(lane route 2). Keeping fill 1 um from every wire instead gave -0.089 ns but left Metal1 at 33.8%
and Metal2 at 30.5%. Keeping it 2 um from the clock nets and the ``rst_n`` buffer tree alone gave
-0.076 ns and Metal2 at 34.5%. The fill now keeps 1 um from those nets (673 clock nets and 108 nets
of the reset tree in the lane, 1,285 clock nets at the top) and 0.42 um from the rest.

.. list-table:: Worst slack (ns) in the flow's extraction, without fill and with grounded fill
   :header-rows: 1

   * - level, corner
     - setup before
     - setup with fill
     - hold before
     - hold with fill
   * - lane, slow
     - +0.012
     - -0.094 (12 ends)
     - +0.220
     - +0.274
   * - lane, fast
     - +2.095
     - +2.069
     - +0.077
     - +0.049
   * - top, slow
     - +1.105
     - +0.346
     - +0.185
     - +0.158
   * - top, fast
     - +4.942
     - +4.923
     - +0.033
     - +0.016

With the fill as it now stands the lane's wires carry 131.2 pF (+18%) and the top's 651.2 pF
(+13%). The lane's 12 failing ends are the same recovery checks at the end of ``rst_n``'s buffer
string, 0.094 ns short in the flow's extraction. The worst register-to-register path of the
lane, in the phase ramp's multiplier, goes from +0.535 to +0.224 ns. On the top, the worst setup
path is now a mapper path from ``u_link_rx.config_step[1]`` to ``u_mapper.stage2_burst_step[12]``,
whose weak gates drive long wires through the west strip (+0.346 ns). The top's figures time the
lanes through their views, which have no fill.

Sign-off
--------

DRC and LVS of sign-off ran on the filled GDS of each level, with ``density = true``, at 3 threads
in all:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time
     - result
   * - lane DRC
     - ``signoff run signoff/rcmc_lane.toml --only drc -j 1 --out build/signoff/fill_lane_drc``
     - 11 min 36 s
     - every main rule and every density rule passes but TM2.c
   * - lane LVS
     - ``signoff run signoff/rcmc_lane.toml --only lvs -j 1 --out build/signoff/fill_lane_lvs2``
     - 3 min 27 s
     - passes, 10 of 10 items
   * - top DRC
     - ``signoff run signoff/rcmc.toml --only drc -j 2 --out build/signoff/fill_top_drc``
     - 57 min 27 s
     - passes, every main rule and every density rule, no marker
   * - top LVS
     - ``signoff run signoff/rcmc.toml --only lvs -j 1 --out build/signoff/fill_top_lvs2``
     - 17 min 50 s
     - 11 of 12 items pass: no open, short, port or device fault over 149,443 instances,
       44,396 nets and 241 ports, and no fault at the edge of a lane or bank. ``inside/rcmc_lane``
       is an error, since no run of the lane passed both drc and lvs on this GDS

The top's LVS error follows from the lane's TopMetal2 miss. The top takes a block as checked
only from a run of the block in which drc and lvs both passed on the same GDS, and the lane's drc
stays open on TM2.c. Both stand in ``signoff/pending``. The error goes once the lane can draw its
own TopMetal2 fill, or once the top is given the lane's SPICE netlist to compare it at transistor
level.

What was not run
----------------

The kit's extra rules (``extra_rules = false``) were not run on the fill, so the fill's minimum
widths and spaces of that deck (AFil.a1, GFil.b, M1Fil.a1 and the like) are met by its sizes but
were not checked. The top's density before fill was not measured. The lanes' own fill is not in
their timing views, so the top's figures leave it out, and the lane's figures above stand for it.
No floating-fill extraction was made, and the slack at sign-off's extraction with fill is not
known.

Release 1.2 layouts
-------------------

The runs above were on release 1.1's layouts. On release 1.2's, three things changed.

- The top's TopMetal2 straps now repeat every 95.76 um for each net, a seventh of the lane pitch,
  so every lane sees them centred 22.26 um above its origin and every 47.88 um. The lane fills
  TopMetal2 outside those straps and 3 um around them (``--keep-bands``), and over its SRAMs on the
  layers that their layout does not draw. Its TopMetal2 density is 31.41%, and TM2.c passes.
- Fill boxes that stand closer than the fill spacing to a box of a neighbouring free area are
  dropped (runs/extra_rules_1.rst).
- With the fill kept 0.42 um from the top's wires, the top's slow setup with grounded fill was
  -0.219 ns on mapper paths that drive 1.8 mm wires from the west strip. Keeping 2 um from every
  wire on Metal2 to TopMetal1 gave +0.027 ns, but two windows of 800 x 800 um over the crossbar
  strip, (2,000, 1,600) to (2,800, 2,400), held under 25% of Metal2 and Metal3 in the top's
  recording sign-off. The top now keeps 1 um on Metal2 and Metal3 and 2 um on Metal4 to TopMetal1.

``make fill-timing-lane`` and ``make fill-timing-top`` now time the functional mode, as sign-off
does, against an extraction of the same layout without fill. The flow's own mode had timed
``scan_en`` into the clock gates, which sign-off holds constant.

.. list-table:: Worst slack (ns), functional mode, flow's extraction, release 1.2 layouts
   :header-rows: 1

   * - level, corner
     - setup without fill
     - setup with grounded fill
     - hold without fill
     - hold with grounded fill
   * - lane, slow
     - +0.544
     - +0.216
     - +0.198
     - +0.269
   * - lane, fast
     - +2.641
     - +2.607
     - +0.070
     - +0.063
   * - top, slow
     - +0.752
     - -0.021 (one end)
     - +0.290
     - +0.227
   * - top, fast
     - +4.950
     - +4.949
     - +0.070
     - +0.057

The density of the lane comes from its recording sign-off (density deck, no marker) and that of
the top from the kit's density deck run on its final GDS at 8 threads (606 s, no marker). The
whole sign-off of make signoff 4 runs both again.

.. list-table:: Density (%) of release 1.2
   :header-rows: 1

   * - level
     - Activ
     - GatPoly
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
   * - lane
     - 37.09
     - 22.48
     - 46.09
     - 36.70
     - 40.98
     - 51.57
     - 55.15
     - 44.87
     - 31.41
   * - top
     - 36.03
     - 22.52
     - 45.87
     - 38.43
     - 41.08
     - 46.36
     - 46.54
     - 40.24
     - 52.38

No floating-fill extraction was made, and the top's one grounded-fill end at -0.021 ns is listed
in the README.
