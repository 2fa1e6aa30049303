XOR of the base layers
======================

Release 1.3 changes only the metals of release 1.2, so every other mask layer of both levels must
stay exactly as it was. The sign-off command's frozen check (``keep = base_layers``) compares the
cells and their places in the database. It cannot see what only the GDS carries: the Activ and
GatPoly fill that ``scripts/fill.py`` draws into ``final.gds``, the layouts of the kit's cells and
SRAMs as the merge put them in, and the texts. ``scripts/base_layer_xor.py`` covers these by an XOR of
two GDS files of one level.

What it compares
----------------

The script reads the kit's KLayout layer map (``sg13g2.map``) and leaves out every datatype of the
GDS layer numbers that it gives for Metal1 to Metal5, TopMetal1, TopMetal2, Via1 to Via4, TopVia1
and TopVia2 (8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125 and 133). Every other layer and
datatype that holds a shape under the named top cell of either file is compared as if flat. A layer
that only one file holds fails. The top cells' bounding boxes, over every layer, must also be equal.
For each layer the script prints the flat shape count of each file, the area of the XOR and its
number of markers. A layer passes only with no marker and equal shape counts. The release 1.2 files
hold the same 12 such layers at both levels:

.. list-table::
   :header-rows: 1

   * - layer
     - kit name
     - lane shapes
     - top shapes
   * - 1/0
     - Activ.drawing
     - 715,021
     - 11,437,184
   * - 1/22
     - Activ.filler
     - 4,521
     - 55,652
   * - 5/0
     - GatPoly.drawing
     - 545,865
     - 8,962,856
   * - 5/22
     - GatPoly.filler
     - 4,521
     - 55,652
   * - 6/0
     - Cont.drawing
     - 2,391,879
     - 23,062,566
   * - 14/0
     - pSD.drawing
     - 180,653
     - 2,285,948
   * - 16/0
     - DigiBnd.drawing
     - 26,624
     - 737,528
   * - 25/0
     - SRAM.drawing
     - 19,008
     - 675,072
   * - 31/0
     - NWell.drawing
     - 103,903
     - 1,727,424
   * - 63/0
     - TEXT.drawing
     - 296,670
     - 7,548,618
   * - 99/31
     - Recog.diode
     - 6
     - 1,738
   * - 189/4
     - prBoundary.boundary
     - 59,470
     - 388,501

A polygon XOR does not see texts. Each text is therefore also drawn as a square on a scratch
layer, centred on its origin, with a size taken from a hash of its string, and these squares are
XORed as well. A text that moves, appears, goes or is renamed leaves a marker.

By default the XOR is hierarchical (KLayout's deep mode), which maps the cells of the new file onto
those of the old one by their places. ``--tiles`` XORs flat instead, in tiles of 200 um on the
given threads. We kept it to cross-check the hierarchical result, and both modes gave the same
areas and marker counts on every case below.

The check is called as::

   make base-layer-xor OLD_GDS=base/rcmc_lane/final.gds NEW_GDS=build/rcmc_lane/final.gds \
     CELL=rcmc_lane XOR_REPORT=build/base_layer_xor/rcmc_lane.rpt

which runs ``scripts/base_layer_xor.py OLD NEW --cell CELL --threads 4 --report REPORT`` under a
time-out of 900 s. The script exits 0 only with every compared layer equal, and 1 on a difference,
a layer in one file only, another bounding box, a missing file or top cell, or any error. Its last
line is ``base layer XOR: PASS`` or ``base layer XOR: FAIL`` with the reasons, and make then stops
with its own exit status 2.

Timings
-------

The release 1.2 GDS files of make signoff 4 (sha256 ``49ca6a6f...`` lane, ``45e6a2f7...`` top) were
compared with themselves and with copies in which one cell was moved east by one placement site
(0.48 um). The copies are made by ``tests/cases/base_layer_xor_case.py --move``, which moves the
lowest, then leftmost logic cell placed in the top cell. That was ``sg13g2_sdfrbpq_1`` at (1174.56,
22.68) in the lane and ``sg13g2_buf_2`` at (89.76, 166.32) at the top. They were not committed.
Every run had 4 threads on an otherwise idle machine.

.. list-table::
   :header-rows: 1

   * - files
     - hierarchical (s)
     - flat in tiles (s)
     - verdict
     - peak memory, hierarchical (MB)
   * - lane against itself
     - 11.0
     - 20.2
     - PASS
     - 214
   * - lane against its moved copy
     - 40.4
     - 22.2
     - FAIL
     - 251
   * - top against itself
     - 124.8
     - 286.7
     - PASS
     - 780
   * - top against its moved copy
     - 148.4
     - 263.1
     - FAIL
     - 811

The times include reading both files (3 s for the lane, 8 s for the top). The hierarchical XOR runs
mostly on one thread. It is quickest where both files share their hierarchy and slower where a
cell of the top differs, but it stays under two and a half minutes for the top. A first version that
matched texts flat in Python took 346 s for the top against itself, 143 s of which went on the 7.5
million texts that the SRAMs' bit cells carry on 63/0.

Failing demonstration
---------------------

The lane with its moved flip-flop fails on five layers, and the fill, the texts and the outline
are untouched::

   bounding box (0,0;1788,646.38) same
   layer    name                 old shapes   new shapes        XOR um2  markers  result
   1/0      Activ.drawing            715021       715021         11.355       37  DIFFERENT
   1/22     Activ.filler               4521         4521          0.000        0  same
   5/0      GatPoly.drawing          545865       545865         14.178       26  DIFFERENT
   5/22     GatPoly.filler             4521         4521          0.000        0  same
   6/0      Cont.drawing            2391879      2391879          3.457      147  DIFFERENT
   14/0     pSD.drawing              180653       180653          1.204        6  DIFFERENT
   16/0     DigiBnd.drawing           26624        26624          0.000        0  same
   25/0     SRAM.drawing              19008        19008          0.000        0  same
   31/0     NWell.drawing            103903       103903          0.456        4  DIFFERENT
   63/0     TEXT.drawing             296670       296670          0.000        0  same
   99/31    Recog.diode                   6            6          0.000        0  same
   189/4    prBoundary.boundary        59470        59470          0.000        0  same
   read 2.7 s, XOR 37.7 s, 40.4 s in all, hierarchical, 4 threads
   base layer XOR: FAIL, 1/0 differs; 5/0 differs; 6/0 differs; 14/0 differs; 31/0 differs

At the top the moved ``sg13g2_buf_2`` changes four layers. The n-well of its row runs on
unbroken on both sides, so the merged NWell stays the same::

   bounding box (0,0;3651.36,2706.48) same
   layer    name                 old shapes   new shapes        XOR um2  markers  result
   1/0      Activ.drawing          11437184     11437184          1.786        7  DIFFERENT
   1/22     Activ.filler              55652        55652          0.000        0  same
   5/0      GatPoly.drawing         8962856      8962856          1.422        7  DIFFERENT
   6/0      Cont.drawing           23062566     23062566          0.642       29  DIFFERENT
   14/0     pSD.drawing             2285948      2285948          0.460        1  DIFFERENT
   31/0     NWell.drawing           1727424      1727424          0.000        0  same
   read 7.8 s, XOR 140.6 s, 148.4 s in all, hierarchical, 4 threads
   base layer XOR: FAIL, 1/0 differs; 5/0 differs; 6/0 differs; 14/0 differs

Self-test
---------

``make base-layer-xor-selftest`` runs in CI and takes about 4 s. ``tests/cases/base_layer_xor_case.py``
writes small cases into the build folder from the kit's cell layouts, read at run time: a block
with two rows of seven cells that the top places twice, a row of the top's own, Activ and GatPoly
fill squares, a Metal2 wire, a text and an outline on prBoundary. The check must pass a copy and a
change of the metals alone (the wire moved and a Via1 cut added). It must fail a cell of the top
moved by one site (in both modes), a cell moved inside the placed block, one fill square taken
out, a renamed text, a shape on a layer that the base does not hold (44/0), a wire that widens the
outline, a top cell that is not there and a file that is not there. Each failure must name its
cause in the output.

What it does not check
----------------------

- The metals and vias are not compared at all, since that is where a metal-only change is made.
- Texts are compared by string and origin only, not by orientation, size or font. Two texts with
  one origin give nested squares, so renaming the one with the smaller square can go unseen.
- A layer whose geometry is equal but whose shapes are cut up differently fails as ``COUNT
  DIFFERS``, which is stricter than the masks need.
- Cell names, instance names and properties are not compared, only geometry.
- No release 1.3 GDS exists yet, so the check has been run only on the release 1.2 files and the
  copies above. It is not yet part of ``make signoff``.
