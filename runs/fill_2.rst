Fill that keeps clear of the critical nets
==========================================

With the release 1.2 fill drawn into the final database as grounded metal, the top's slow setup
in the functional mode was -0.021 ns on one end, a mapper path from ``u_link_rx.config_step[2]``
to ``u_mapper.stage2_burst_step[6]`` whose weak gates drive a 1.8 mm wire from the west strip
(runs/fill_1.rst). The fill_timing step of ``make signoff`` still passed, because ``make
fill-timing-top`` only printed the figure. The fill now keeps further from the nets of every path
with little slack, the filled timing is taken in the scan shift mode as well, and the step fails
on any negative figure. Every run below was made on the release 1.2 layouts of both levels (the
build of make signoff 4, commit 783e6cf), in the flow's extraction.

How much slack to keep
----------------------

The nets to keep clear are picked from the final layout without fill, so the threshold has to
cover the most that fill can take from a path. We timed every endpoint of both levels with and
without the release 1.2 fill (grounded), in both modes and at both corners, and compared them end
by end:

.. list-table:: Largest loss of slack that the release 1.2 fill caused on any endpoint (ns)
   :header-rows: 1

   * - level
     - slow setup
     - fast setup
     - slow hold
     - fast hold
   * - lane
     - 0.533
     - 0.059
     - 0.057
     - 0.044
   * - top
     - 0.809
     - 0.417
     - 0.076
     - 0.034

The top's largest setup loss is on ``u_drain.fifo_data[46]`` (+1.660 to +0.851 ns), and the
mapper end above lost 0.773 ns. The shift mode has the same hold figures and no setup end under
4 ns. The lane's setup comparison covered the ends under 3 ns. A path that starts with more slack
than the largest loss stays positive under the old fill, so the limits are rounded up from
these figures: 1.0 ns of setup slack and 0.1 ns of hold slack, at either corner, in either
mode. ``FILL_SETUP_SLACK`` and ``FILL_HOLD_SLACK`` in ``tools/backend.mk`` hold them.

The keep-clear rule
-------------------

``scripts/fill_nets.tcl`` reads the final database and the finish stage's extraction, sets the
mode's own constraints and takes up to ten paths an endpoint whose slack is under the limit. A
setup path gives its data nets. Fill on a hold path's data nets only adds to its hold slack, so a
hold path gives instead the nets of the clock branches that its launch and capture registers do
not share, which set its skew, and a hold path from a port gives its capture register's own clock
net. Make runs the script once a mode and joins the lists (``fill_nets.txt`` in each level's build
folder), so the list follows whatever final layout the build has. ``scripts/fill.py --keep-nets``
then keeps 2 um (``FILL_KEEP_SPACE``, plus the half width that the clock rule already adds)
between fill and those nets' wires, on the wire's own metal and on the metals directly above and
below it. The release 1.2 fill kept 0.42 um from these wires in the lane and 1 to 2 um at the top,
on their own metal only. Keeping 2 um from every wire of the top on its own metal had taken the
mapper path only to +0.027 ns (runs/fill_1.rst), so most of a long wire's added load comes from
the fill above and below it.

.. list-table:: Nets kept clear (``reports/fill_nets.func.rpt`` and ``fill_nets.shift.rpt`` of each level)
   :header-rows: 1

   * - level
     - nets
     - setup paths under 1.0 ns
     - hold paths under 0.1 ns
   * - lane
     - 963
     - 246 paths to 26 ends (809 nets), slow, functional: the twiddle products
       (``u_twiddle.out_re``, ``out_im``) and the phase ramp's products (``u_ramp.product_*``)
     - 65 paths (154 clock nets), fast, both modes: scan hops into ``SCD`` of the FFT delay
       lines and the sample port into ``u_buffer.write_data``
   * - top
     - 272
     - 17 paths to 3 ends (68 nets), slow, functional: ``u_link_rx.config_step[2]`` and ``[3]``
       to ``u_mapper.stage2_burst_step[6]``, ``[10]`` and ``[11]``
     - 162 paths (204 clock nets), fast, both modes: the beam link's input registers
       (``beam_data`` into ``u_link_rx.pin_data``, 103 paths) and scan hops between the bank pipes

The first trial kept the hold paths' data nets clear instead (912 nets in the lane, 807 at the
top). It left the fast hold where the release 1.2 fill had it (+0.064 and +0.057 ns), while the
clock branches bring it back to the figure without fill.

The kept zones cost density where a layer has little to spare. At the top, the 800 um window at
(2,000, 1,600) um over the crossbar strip held 25.048% of Metal4 with the release 1.2 fill, and
the first trial's kept zones took it to 24.954% in the kit's density deck (one M4Fil.h marker).
``fill.py`` therefore measures, on Metal2 to Metal5, every density window that a kept zone
touches, and fills the kept zones again inside any window left under 25.5% (MFil.h and half a
percent for the boxes dropped as crowded afterwards). Metal1 is not measured, since flattening the
cells' Metal1 in every window of the top took ten minutes, and is left to the deck. On the release
1.2 layouts this gave back the kept zones of one window, Metal4 at (2,000, 1,600) um, and no
other. The checks take about 9 of the 11 minutes that the top's fill now needs (2.5 before).

With the new options absent, ``fill.py`` writes the release 1.2 GDS of both levels byte for byte
(compared with ``cmp`` against the build of make signoff 4, again after the last change of the
script). The Activ and GatPoly fill of the new GDS is the release 1.2 fill shape for shape: a
comparison of every cell's own shapes on every layer but the seven metal fill datatypes found no
difference at either level, with 4,521 Activ and GatPoly fill shapes in the lane and 37,568 at the
top.

Timing
------

``make fill-timing-lane`` and ``make fill-timing-top`` now run ``flow/fill_timing.tcl`` once a
mode (``FILL_MODE``), each with the flow's constraints cleared by ``set_mode`` and the mode's own
read in their place, and ``scripts/check_fill_timing.py`` fails the target on any negative WNS or
TNS, and on a missing corner, check or mode.

.. list-table:: Worst slack (ns), flow's extraction, grounded fill, TNS 0 wherever not given
   :header-rows: 1

   * - level, mode, corner
     - setup without fill
     - setup, release 1.2 fill
     - setup, new fill
     - hold without fill
     - hold, release 1.2 fill
     - hold, new fill
   * - lane, func, slow
     - +0.544
     - +0.216
     - +0.533
     - +0.198
     - +0.269
     - +0.247
   * - lane, func, fast
     - +2.641
     - +2.607
     - +2.596
     - +0.070
     - +0.063
     - +0.070
   * - lane, shift, slow
     - +27.432
     - +27.306
     - +27.279
     - +0.198
     - +0.269
     - +0.247
   * - lane, shift, fast
     - +28.801
     - +28.767
     - +28.756
     - +0.070
     - +0.063
     - +0.070
   * - top, func, slow
     - +0.752
     - -0.021 (TNS -0.020, 1 end)
     - +0.650
     - +0.290
     - +0.227
     - +0.215
   * - top, func, fast
     - +4.950
     - +4.949
     - +4.962
     - +0.070
     - +0.057
     - +0.064
   * - top, shift, slow
     - +4.471
     - +4.220
     - +4.284
     - +0.290
     - +0.227
     - +0.215
   * - top, shift, fast
     - +7.426
     - +7.325
     - +7.354
     - +0.070
     - +0.057
     - +0.064

Without fill and with the release 1.2 fill, the figures come from the same script on the build of
make signoff 4 (the release 1.2 fill's functional figures match runs/fill_1.rst). The new fill's
figures are those of ``make fill-timing-lane`` and ``make fill-timing-top`` on commit 201fb7d.

The top's worst setup path is still the mapper path, now +0.650 ns against +0.752 ns without fill,
and its worst hold is a beam link input register (``beam_data[43]`` into
``u_link_rx.pin_data[43]``), +0.064 ns. The lane's worst setup is a phase ramp product
(``u_ramp.sine[1]`` to ``u_ramp.product_is[26]``), +0.533 ns against +0.544 ns, and its fast hold
is back at the +0.070 ns that it has without fill. The first trial, with the hold paths' data nets
kept clear, had the slow setup at +0.513 ns in the lane and +0.714 ns at the top, so keeping the
clock branches clear costs the top's mapper path 0.064 ns. Which branch moves it was not traced.
With 3 um instead of 2 um that trial gave +0.519 and +0.720 ns, for a further 0.34% of the lane's
area in Metal2 fill, the layer with the least room.

The check was seen failing on the release 1.2 fill itself::

   fill timing: func slow setup WNS -0.021 TNS -0.020 ends 1
   fill timing: FAIL, 1 faults

``make fill-timing-selftest`` keeps that report as ``tests/cases/fill_timing/negative.func.rpt``
beside a planted negative hold in the shift mode, a report without the shift mode and one with an
unread line and a ``none`` figure. It passes only when the clean pair passes and the other four
fail with their messages. It takes about a second, reads no database and runs in CI.

Density
-------

Each figure below comes from the kit's density deck (``run_drc.py --density_only``). The release
1.2 lane was run again for the comparison, and the release 1.2 top is the run of runs/fill_1.rst.
The new lane also passed the DRC of sign-off with density (``signoff run signoff/rcmc_lane.toml
--only drc --out build/signoff/lane_drc -j 4``, 341 s, 3 of 3 items, no marker).

.. list-table:: Global density (%), release 1.2 fill and new fill
   :header-rows: 1

   * - layer
     - minimum
     - lane, release 1.2
     - lane, new
     - top, release 1.2
     - top, new
   * - Activ
     - 35
     - 37.09
     - 37.09
     - 36.03
     - 36.03
   * - GatPoly
     - 15
     - 22.48
     - 22.48
     - 22.52
     - 22.52
   * - Metal1
     - 35
     - 46.09
     - 45.53
     - 45.87
     - 45.58
   * - Metal2
     - 35
     - 36.70
     - 35.67
     - 38.43
     - 37.84
   * - Metal3
     - 35
     - 40.98
     - 38.95
     - 41.08
     - 39.74
   * - Metal4
     - 35
     - 51.57
     - 46.85
     - 46.36
     - 43.68
   * - Metal5
     - 35
     - 55.15
     - 53.36
     - 46.54
     - 45.11
   * - TopMetal1
     - 25
     - 44.87
     - 41.32
     - 40.24
     - 38.32
   * - TopMetal2
     - 25
     - 31.41
     - 31.41
     - 52.38
     - 51.76

The lane gives up 0.6 to 4.7 points a metal and the top 0.3 to 2.7, most on the layers around the
long wires of the kept paths. The lane's Metal2 is the closest to its minimum, 0.67 points above
35%, so a longer list of kept nets in the lane will run into M2.j first. Every 800 um
window passes. The top's window at (2,000, 1,600) um is the one that the kept zones had pushed
under 25% of Metal4. With its zones filled again it holds 25.045% (25.048% with the release 1.2
fill), measured with a script of the same window grid that reproduced the deck's 24.954% marker.
The deck ran on the new top at 4 threads in about 13 minutes and left no marker.
What was not run
----------------

The top's DRC of sign-off was not run on the new GDS, only the kit's density deck, and neither
level's LVS or extra rules were run, though no shape but metal fill changed. The lanes are still
timed at the top through views without their fill, and no floating-fill extraction was made, so
every filled figure above is an upper bound on the fill's effect in the flow's extraction, not a
sign-off figure. The limits of 1.0 and 0.1 ns rest on the losses that the release 1.2 fill caused
on the release 1.2 layouts. A new layout is checked by the filled timing itself, which now fails
on any negative figure, not by a new derivation of the limits.

On the release 1.3 top
----------------------

The runs above used release 1.2's layouts. On the release 1.3 top (the changed database of
runs/change_1.rst, commit a421095's build) make listed the nets again from that database: 299 nets
of 184 paths in the functional mode, 95 on setup paths (the change's new paths into
``beam_error`` among them, with the mapper's) and 204 on hold paths' clock branches, and 204 in the
shift mode. The fill kept 2 um from them, and filled the kept zones back in one Metal4 window at
(2,000, 1,600) um as above. ``make fill-timing-top`` on that layout::

   fill timing func slow setup: WNS 0.493 TNS 0.000 ends 0
   fill timing func slow hold: WNS 0.219 TNS 0.000 ends 0
   fill timing func fast setup: WNS 4.961 TNS 0.000 ends 0
   fill timing func fast hold: WNS 0.066 TNS 0.000 ends 0
   fill timing shift slow setup: WNS 4.281 TNS 0.000 ends 0
   fill timing shift slow hold: WNS 0.219 TNS 0.000 ends 0
   fill timing shift fast setup: WNS 7.353 TNS 0.000 ends 0
   fill timing shift fast hold: WNS 0.066 TNS 0.000 ends 0
   fill timing: PASS, 8 figures of func, shift at or above zero slack

Without fill the same layout reads +0.552 ns of slow setup in the flow's extraction, on
``beam_error``'s release 1.2 data input. The top's whole sign-off with the density rules passed on
this GDS (runs/change_1.rst, make signoff 5).
