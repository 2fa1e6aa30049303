The kit's extra DRC rules on the 125 MHz grade's first layouts
===============================================================

The grade's configurations leave the kit's extra rules out (``[decks] extra_rules = false``), as a
design of over 10,000 cells does, and ``signoff/rcmc_lane_125.extra.toml`` and
``signoff/rcmc_125.extra.toml`` run them with the same locked limits. Their drc check ran once on the
filled layouts of the first full pass (runs/speed_125_pass_1.rst, the top's GDS refilled at
7e2465e), side by side::

   make THREADS=4 drc-extra-lane
   signoff run signoff/rcmc_125.extra.toml --only drc --out build/signoff/rcmc_125_extra -j 8

The top's run was started by hand, since a second make in the same build folder at once lost one of
its content stamps and stopped.

::

   rcmc_lane_125.extra:  PASS  drc          3 of 3 items passed, 812 s
                                 note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
                                 note: density was not checked
   rcmc_125.extra:       PASS  drc          3 of 3 items passed, 2564 s
                                 note: black boxes, not checked inside: rcmc_lane (passed in .../rcmc_lane_125/report.json)
                                 note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
                                 note: density was not checked

Both levels are clean under the extra rules. The density rules ran in the levels' own sign-off
runs, where both pass. The runs took 14 and 43 minutes.
