Release bars at both levels
===========================

After make signoff 2, the sign-off command ran once more at each level with ``--release`` on the
same build (the clean clone of ef0adb3, 8 threads). A release run allows nothing open, so the
pending list does not count there.

::

   SIGNOFF PASS rcmc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL rcmc (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
           fail die_area_um2: 1.0421e+07 (at most 8.87e+06)

The lane passes the release bars. The top fails them on its outline goal alone, the item that the
whole run listed as open, and every other check passed with the same figures as in make signoff 2
(record: 17 items passed). Both runs left out the kit's extra DRC rules, as the command does at a
release of over 10,000 cells::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells

The lane's run took 7 minutes and the top's 20. The reports are lane_release_1.txt and
top_release_1.txt beside this file.
