The lanes' TopMetal2 fill under the top's straps
================================================

The filled top of aa80eee broke the kit's rule TM2Fil.c (TopMetal2 fill at least 3.0 um from
TopMetal2) inside every lane, for example at (176.160, 52.490), (124.160, 914.330) and
(150.160, 1,776.170) um. The sign-off's DRC of the top did not report it.

Cause
-----

Each lane fills its own TopMetal2 and keeps the fill clear of the top's supply straps, which cross
every lane 10 um wide every 47.88 um. Up to aa80eee the lane's fill took the straps' centres as a
fixed figure, 22.26 um above the lane's origin, which held for the outline of release 1.2. The
top's power grid placed its straps 23.94 um above the core's edge, whatever the lanes' places; with
the outline of the 125 MHz grade the lanes stand at y = 23.10 + k x 670.32 um and the core's edge at
22.68 um, so the straps' centres fell 23.52 um above every lane's origin, 1.26 um off. The fill
that the lane left 3 um from a strap's edge then stood 1.74 um from it.

The sign-off's runs of the top take the lane as a block whose inside its own run has judged
(``signoff/rcmc_125.extra.toml`` says so for the extra rules). The lane's own GDS holds no
TopMetal2 drawing, so the lane's runs found nothing either.

Measured on the layout of aa80eee, rebuilt in the working build by ``make THREADS=4 gds-top`` from a
fresh build folder (the top's DEF is the one that the clean ``make signoff`` of 0600b2c reproduced):

- A probe with KLayout's region separation on the whole flattened merged GDS (not kept in the
  project): 9,096 pairs of TopMetal2 drawing and TopMetal2 fill closer than 3.0 um, 8,528 of them
  1.74 um apart and the rest 1.75 to 2.81 um, the same before and after the top's fill; none on
  TopMetal1.
- ``scripts/drc_cut.py`` on the filled GDS, 8 windows (below), 8 jobs of one thread, 14.5 minutes:
  every window FAIL on TM2Fil.c alone, 91 markers in each west window and 78 in each east one; no
  other rule of either deck had a marker inside a window.

Changes
-------

- ``flow/top/settings.tcl`` holds the straps' centre above every lane's origin,
  ``lane_strap_centre`` = 23.52 um. The top's power grid (``flow/top/pdn.tcl``) takes its strap
  offset from that setting and the lanes' places, stops if one lane would see the straps at another
  place than the others, and after the grid stops if any TopMetal2 strap is not centred there or is
  not 10 um wide. Both stops were seen to fail in a scratch session on the top's scan-stage
  database: with the offset 1.26 um low ("a VDD strap on TopMetal2 centred at 2774.52 um and
  10.0 um wide is not where the fill of u_lane0 leaves room") and with lane 3 moved up by 0.42 um
  ("u_lane3 would see the TopMetal2 straps 0.42 um from where the other lanes see them").
- The lane's fill reads the same setting and the top's strap pitch and width from that file
  (``--parent-straps TopMetal2:23.52:47.88:10.0``) and keeps the kit's fill space (TM2Fil_c, 3 um)
  from the straps as from its own metal. With the old centre the new option gives the old lane GDS
  byte for byte.
- ``make drc-cut-top`` (``scripts/drc_cut.py``) runs the kit's main deck (``ihp-sg13g2.drc``) and
  extra deck (``sg13g2_maximal.drc``) on windows cut flat out of the filled top: one across each
  lane's west edge and one across its east edge, 160 um wide, over the lane's height and 12 um
  beyond it, each cut with 30 um round it. Only markers that reach into a window count; the cut's
  own edges make markers in the margin (2,262 to 3,557 a window), which are counted and printed
  apart. Density is not judged on a window. It is a step of ``make signoff``, and its self-test
  (``make drc-cut-selftest``, in CI) must fail a fill box 1.74 um from a strap inside the window,
  and pass the same fault in the margin and a box at 3.0 um.

Results
-------

Working build, ``make THREADS=4 gds-top`` after the changes:

- The top's DEF is byte-identical to that of aa80eee: the grid's offset on this outline is the old
  one, 23.94 um above the core's edge ("power: TopMetal2 straps 23.94 um above the core's edge and
  every 47.88 um, 23.52 um above every lane's origin"; "59 straps on TopMetal2, each where the
  lanes' fill leaves room").
- The lane's TopMetal2 fill was drawn again round bands 1.26 um higher and kept its figures:
  7,261 boxes, 31.41% of the lane's area. The other layers are unchanged.
- The region probe on the whole filled top: no pair of TopMetal2 (or TopMetal1) drawing and fill
  closer than 3.0 um.
- ``make THREADS=4 drc-cut-top``: PASS, no marker of either deck in any of the 8 windows; 403 to
  909 s of the two decks a window, about 20 minutes at 4 jobs.
- ``signoff run signoff/rcmc_lane_125.toml``: SIGNOFF PASS, 30 checks, setup +0.340 ns, hold
  +0.064 ns.
- ``make drc-extra-lane``: the kit's extra rules pass on the lane's new GDS (1,410 s).

``make THREADS=4 signoff`` of de31b95, from a clean checkout with an empty build folder and an
empty home folder, took 83 minutes (4,978 s) and passed all 17 steps. The lane gave SIGNOFF PASS
with 30 checks (setup +0.340 ns, hold +0.064 ns), and the top SIGNOFF OPEN on ``goals`` alone, 30
passed (``die_area_um2``, setup +0.278 ns, hold +0.073 ns). The top's final DEF is byte-identical to
that of aa80eee. From the step logs::

   PASS signoff_top (2058 s)
   drc cut: PASS, 8 windows, no marker of the main or the extra deck in any
   PASS drc_cut (706 s)
   flat timing func slow: clk at the registers, mean: top 2.229 ns, u_lane0 2.209 ns (-0.019), u_lane1 2.209 ns (-0.019), u_lane2 2.227 ns (-0.001), u_lane3 2.248 ns (+0.019)
   17 passed, 0 failed

``make THREADS=4 drc-extra-top`` in the same build afterwards: the drc check passed (SIGNOFF
PARTIAL, since that configuration runs drc alone), 1,877 s. It takes the lane as a black box that
its own run has judged, as the sign-off's top runs do.

The releases' layouts
---------------------

Each release that draws fill was rebuilt from its commit in a build folder of its own with ``make
THREADS=4 gds-top`` (783e6cf, a421095 and c755128, 5 to 15 minutes each). The lanes' places and the
straps' centres were read from each final DEF, and the region probe above ran on each filled top.

.. list-table::
   :header-rows: 1

   * - release
     - lanes' origins (um)
     - straps above each lane's origin
     - lane's fill bands centred at
     - TopMetal2 fill under 3.0 um from TopMetal2
   * - 1.2 (783e6cf)
     - y = 24.36 + k x 670.32
     - 22.26 um
     - 22.26 um
     - none
   * - 1.3 (a421095)
     - y = 24.36 + k x 670.32
     - 22.26 um
     - 22.26 um
     - none
   * - 2.0 (c755128)
     - y = 23.10 + k x 670.32
     - 23.52 um
     - 22.26 um
     - 9,096 pairs, 8,528 of them 1.74 um apart and the rest 1.75 to 2.81 um

Release 2.0's lane GDS has the same checksum as that of aa80eee. Its fill has 1,781 TopMetal2 boxes
that overlap the bands 16 um high centred 23.52 um above the lane's origin. With them deleted
from the lane's cell, the region probe finds no pair under 3.0 um in the flattened top, the lane
alone holds 23.71% of TopMetal2 (31.41% before) and the flattened top 47.78% (51.15%
before), against the 25% of TM2.c. The mended lane's GDS (de31b95) differs from Release 2.0's
on no layer but the TopMetal2 fill, which is not Release 2.0's moved by 1.26 um alone (their XOR
after that move leaves 3,452 um2).

``scripts/drc_cut.py`` with the 8 windows of ``make drc-cut-top``, 4 jobs, on release 1.3's filled
top: PASS, no marker of either deck in any window, 191 to 432 s a window and 12 minutes in all. On
Release 2.0's: FAIL in all 8 windows on TM2Fil.c alone, 91 markers in each west window and 78 in
each east one, as on aa80eee (11 minutes). Releases 1.0 and 1.1 draw no fill.

What these runs leave out
-------------------------

- The windows cover the lanes' west and east edges, 160 um of each lane's 1,788 um width. The rest
  of each lane's width under the straps is judged by the power grid's stop and by the region
  probe above, which covers TM2Fil.c and TM1Fil.c alone; the kit's decks were not run on the whole
  filled top flat.
- Density is not judged on the windows; the sign-off's density rules on each level judge it.
- The releases were rebuilt on this machine, and no checksum of their own runs' GDS was kept to
  compare with. Release 1.2's filled top had the region probe only, not the kit's decks.
