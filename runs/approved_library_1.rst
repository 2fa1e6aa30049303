Sign-off with the approved library
==================================

Synthesis and layout map both levels to the approved library (``build/lib``), which
``scripts/derive_library.py`` cuts from the installed kit's cell Liberty (revision 0.1.4). Until
now the sign-off command timed them with its default corners, which read the flow platform's copy
of the cell Liberty (revision 0.1.3), and that copy is faster. Releases 1.0 to 1.3 and the grade's
first pass were all signed off that way. Both grade configurations now give each of the kit's three
corners a ``[[corner]]`` entry whose ``lib`` is the approved library of that corner, so timing,
power and every other check read the cells that the netlists hold. The lane's Liberty views, the
flow's own timing, flat timing and filled timing already read the approved library.

Sign-off was run again on the first pass's layouts (commit 417c867 with the fill of 7e2465e, the
working build of runs/speed_125_pass_1.rst) with nothing else changed, at commit a904d4f::

   signoff run signoff/rcmc_lane_125.toml
   signoff run signoff/rcmc_125.toml

The corners check now notes, for each corner, that it "takes the project's own
build/lib/sg13g2_stdcell_<corner>.lib as given". The command took the library at every corner and
check, so no ``tool:`` row is needed.

Slack before and after
----------------------

.. list-table:: Worst slack in ns, first pass layouts, platform copy (before) and approved library (after)
   :header-rows: 1

   * - level
     - mode
     - check
     - slow before
     - slow after
     - typical before
     - typical after
     - fast before
     - fast after
   * - lane
     - func
     - setup
     - +0.474
     - +0.143
     - +1.753
     - +1.675
     - +2.186
     - +2.132
   * - lane
     - func
     - hold
     - +0.238
     - +0.187
     - +0.215
     - +0.171
     - +0.101
     - +0.064
   * - lane
     - shift
     - setup
     - +27.805
     - +27.710
     - +28.553
     - +28.475
     - +28.986
     - +28.932
   * - lane
     - shift
     - hold
     - +0.238
     - +0.187
     - +0.215
     - +0.171
     - +0.101
     - +0.064
   * - top
     - func
     - setup
     - +0.644
     - +0.567
     - +3.003
     - +2.930
     - +3.317
     - +3.257
   * - top
     - func
     - hold
     - +0.355
     - +0.317
     - +0.206
     - +0.159
     - +0.105
     - +0.058
   * - top
     - shift
     - setup
     - +3.266
     - +3.250
     - +5.136
     - +5.124
     - +6.184
     - +6.174
   * - top
     - shift
     - hold
     - +0.355
     - +0.317
     - +0.206
     - +0.159
     - +0.105
     - +0.058

Setup at the slow corner loses 0.331 ns in the lane (+0.474 to +0.143 ns) and 0.077 ns at the top
(+0.644 to +0.567 ns), and hold at the fast corner loses 0.037 and 0.047 ns. The lane's worst path
is still a twiddle product, and the top's hold is now +0.058 ns. The lane's power reads 35.05 mW
against 34.50, and the top's 201.3 mW against 198.6.

Both levels still passed every check of timing. The lane's run ended in SIGNOFF FAIL on ``record``
alone, since its setup moved more than the 2% that the check allows from the row that the first
pass recorded; the top's ended in SIGNOFF FAIL on ``levels`` (the lane's report) and on the new
outline goal ``die_area_um2`` (11,288,598 um2 against 9,016,000). The grade's records in
runs/signoff.csv are renewed with ``--record`` on the closed layouts (runs/speed_125_closure_1.rst).

Release 1.3
-----------

Release 1.3 was signed off at 9.6 ns with the platform's copy: lane +1.041 ns and top +0.873 ns of
setup. Timed with the approved library on the same layouts (runs/speed_125_baseline.rst), its lane
and its flat design read +0.689 ns at 9.6 ns. Its margins were therefore about a third smaller
than signed off, but positive.
