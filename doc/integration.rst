Integration notes
=================

These notes are for the chip's integration team. The block is ``rcmc``, a rectangle of about
3.6 x 2.9 mm on IHP SG13G2 with four copies of the hardened lane ``rcmc_lane`` inside. Ports,
formats and reset behaviour are in the interface document; the numbers below are what the chip
around the block must respect.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - core (um)
     - signal layers
     - supply pins
   * - ``rcmc``
     - 3,608.64 x 2,887.92
     - 3,568.32 x 2,842.56
     - Metal2 to TopMetal1
     - ``VDD``, ``VSS`` straps on TopMetal2
   * - ``rcmc_lane``
     - 1,676.16 x 687.96
     - 1,636 x 642.6
     - Metal2 to Metal5
     - ``VDD``, ``VSS`` straps on TopMetal1

The beam link, ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan inputs enter on the west
edge. The stack link, ``pkt_clk``, ``pkt_rst_n`` and the scan outputs are on the east edge, below
the keep-out. Every signal pin is on Metal3, and neighbouring pins are 4.2 um apart or more. The
table comes from ``scripts/pin_table.py`` on the final DEF of each level (positions in um from the
south-west corner, along the pin's edge). The block is placed R0 or MX, since its supply straps must
meet the chip's.

Top level:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - side
     - layer
     - span along the edge (um)
   * - ``beam_data``
     - input
     - 128
     - west
     - Metal3
     - 963.5 to 2269.7
   * - ``beam_error``
     - output
     - 1
     - west
     - Metal3
     - 2030.3 to 2030.3
   * - ``beam_ready``
     - output
     - 1
     - west
     - Metal3
     - 2114.3 to 2114.3
   * - ``beam_sop``
     - input
     - 1
     - west
     - Metal3
     - 1984.1 to 1984.1
   * - ``beam_valid``
     - input
     - 1
     - west
     - Metal3
     - 2101.7 to 2101.7
   * - ``clk``
     - input
     - 1
     - west
     - Metal3
     - 1942.1 to 1942.1
   * - ``pkt_clk``
     - input
     - 1
     - east
     - Metal3
     - 1984.1 to 1984.1
   * - ``pkt_rst_n``
     - input
     - 1
     - east
     - Metal3
     - 1971.5 to 1971.5
   * - ``rst_n``
     - input
     - 1
     - west
     - Metal3
     - 2126.9 to 2126.9
   * - ``scan_en``
     - input
     - 1
     - west
     - Metal3
     - 1223.9 to 1223.9
   * - ``scan_in``
     - input
     - 17
     - west
     - Metal3
     - 26.9 to 2601.5
   * - ``scan_out``
     - output
     - 17
     - east
     - Metal3
     - 207.5 to 2286.5
   * - ``stack_data``
     - output
     - 64
     - east
     - Metal3
     - 1782.5 to 2059.7
   * - ``stack_ready``
     - input
     - 1
     - east
     - Metal3
     - 2063.9 to 2063.9
   * - ``stack_sop``
     - output
     - 1
     - east
     - Metal3
     - 1778.3 to 1778.3
   * - ``stack_valid``
     - output
     - 1
     - east
     - Metal3
     - 2068.1 to 2068.1
   * - ``test_mode``
     - input
     - 1
     - west
     - Metal3
     - 1711.1 to 1711.1
   * - ``VDD``
     - supply
     - 84 shapes
     - all
     - TopMetal2
     - straps
   * - ``VSS``
     - supply
     - 87 shapes
     - all
     - TopMetal2
     - straps

The lane's pins, for a chip that uses the lane on its own:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - side
     - layer
     - span along the edge (um)
   * - ``buffer_release``
     - output
     - 1
     - east
     - Metal3
     - 207.5 to 207.5
   * - ``clk``
     - input
     - 1
     - west
     - Metal3
     - 404.9 to 404.9
   * - ``drop_valid``
     - input
     - 1
     - west
     - Metal3
     - 211.7 to 211.7
   * - ``out_data``
     - output
     - 64
     - east
     - Metal3
     - 194.9 to 505.7
   * - ``out_valid``
     - output
     - 1
     - east
     - Metal3
     - 371.3 to 371.3
   * - ``rst_n``
     - input
     - 1
     - west
     - Metal3
     - 400.7 to 400.7
   * - ``sample_data``
     - input
     - 32
     - west
     - Metal3
     - 182.3 to 316.7
   * - ``sample_valid``
     - input
     - 1
     - west
     - Metal3
     - 320.9 to 320.9
   * - ``scan_en``
     - input
     - 1
     - west
     - Metal3
     - 396.5 to 396.5
   * - ``scan_in``
     - input
     - 4
     - west
     - Metal3
     - 409.1 to 425.9
   * - ``scan_out``
     - output
     - 4
     - east
     - Metal3
     - 182.3 to 472.1
   * - ``start_delay``
     - input
     - 16
     - west
     - Metal3
     - 325.1 to 388.1
   * - ``start_valid``
     - input
     - 1
     - west
     - Metal3
     - 392.3 to 392.3
   * - ``test_mode``
     - input
     - 1
     - west
     - Metal3
     - 421.7 to 421.7
   * - ``VDD``
     - supply
     - 81 shapes
     - all
     - TopMetal1
     - straps
   * - ``VSS``
     - supply
     - 84 shapes
     - all
     - TopMetal1
     - straps

Supplies and IR drop
--------------------

The top's supply pins are its TopMetal2 straps, 10 um wide at a 100 um pitch, running across the
whole die (``VDD`` and ``VSS`` alternating). Below them the top has TopMetal1 straps, Metal5 straps
over the banks, and the lanes' own TopMetal1 straps, which the TopMetal2 straps join. TopMetal2
lines keep 5 um apart where one is wider than 5 um over more than 50 um, and the chip's own
TopMetal2 must keep that spacing to the block's straps.

The static IR-drop limit of 2.5% a rail is shared: 1.25% inside the lane and 1.25% in the top, so
the chip's grid must deliver the supply to the block's TopMetal2 straps within its own budget. The
sign-off model feeds every TopMetal2 strap along its whole length. The third design review found
0.159% at the top with that model, 0.294% with the straps fed only at the west and east die edges
and 0.438% with the west edge alone (design review, R3-10). The chip must therefore connect each
strap at both ends at least, and preferably along its length.

Keep-out
--------

The chip's process and temperature monitor takes the block's north-east corner, from x = 2,886.72
to 3,608.64 um and y = 2,309.58 to 2,887.92 um (721.92 x 578.34 um, a fifth of the die's width and
of its height, rounded outward to the row grid). The block has no cells there and no wires below
TopMetal2. Its TopMetal2 straps cross the corner. The LEF abstract blocks every layer below
TopMetal2 there, as elsewhere over the block, and ``make check-floorplan-top`` checks the final DEF
for cells and wires in the corner.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``clk``
     - 9.6 ns (``func``), 40 ns (``shift``)
     - core, beam link
   * - ``pkt_clk``
     - 16 ns (``func``), 40 ns (``shift``)
     - packetizer, stack link, asynchronous to ``clk``

The block's own trees are built and balanced inside it. The chip delivers each clock to the block's
pin with its own skew budget, and its tree is balanced against the insertion delays below, which
the top's Liberty gives as its clock tree paths. The shortest ``clk`` paths are the banks' early
branches, which run about 0.9 ns ahead of the registers by design (specification, Clocks). The
lanes' registers are balanced to the top's within 38 ps at the slow corner and 50 ps at the fast
corner, both early (flat timing of the release build, runs/, make signoff 2).

.. list-table::
   :header-rows: 1

   * - clock pin
     - slow, min to max (ns)
     - typical (ns)
     - fast (ns)
   * - ``rcmc`` ``clk``
     - 1.337 to 2.592
     - 0.918 to 1.708
     - 0.632 to 1.191
   * - ``rcmc`` ``pkt_clk``
     - 0.757 to 0.856
     - 0.480 to 0.560
     - 0.325 to 0.390
   * - ``rcmc_lane`` ``clk``
     - 0.230 to 1.300
     - 0.154 to 0.870
     - 0.112 to 0.621

The figures are from the hand-off Liberty of the release build (``make handoff``, make signoff 2),
behind a sharp edge. The lane's shortest path is the SRAMs' early branch.

Every beam and stack link port is registered next to its pin, except ``stack_ready``, which drives
the load enable of the stack link's output registers. The block's budgets assume that the far side
of the beam link takes 3.8 ns of the core period and the far side of the stack link 7.2 ns of the
packetizer period, in both directions, counted from the mean clock arrival at the block's port
registers. In
functional mode the scan ports get 2.4 ns outside, and in scan shift every port gets a quarter of
the 40 ns period. The block's timing assumes a ``sg13g2_buf_4`` driving each input and 20 fF on
each output. The resets have no budget, since they assert asynchronously and are released through
the block's synchronizers.

Resets
------

``rst_n`` and ``pkt_rst_n`` are asserted asynchronously and released through the block's own
synchronizers. Each must be held low for at least 4 periods of ``clk`` and 4 periods of
``pkt_clk``. Either reset may be applied alone, for example to restart the stack receiver. When
both are applied together, ``pkt_rst_n`` must be released at least 4 ``pkt_clk`` periods before
``rst_n``, so that the packetizer is running when the core announces its reset with an empty cut
stack (interface, Resets).

Test
----

Every flip-flop is a scan flip-flop. There are 17 chains, each from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 are in the ``clk`` domain, each running through one lane's chain
and then a segment of the top's flip-flops. Chain 16 is in the ``pkt_clk`` domain. Every chain ends
on a flip-flop with a reset, so the scan outputs are known after reset in functional mode.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - lane
     - flip-flops each
   * - 0 to 3
     - ``clk``
     - ``u_lane0``
     - 1,500 to 1,502 (1,054 in the lane)
   * - 4 to 7
     - ``clk``
     - ``u_lane1``
     - 1,500 to 1,502
   * - 8 to 11
     - ``clk``
     - ``u_lane2``
     - 1,500 to 1,502
   * - 12 to 15
     - ``clk``
     - ``u_lane3``
     - 1,500 to 1,502
   * - 16
     - ``pkt_clk``
     - none
     - 155

In scan shift, ``scan_en`` and ``test_mode`` are high and both clocks run at 40 ns. In capture,
``scan_en`` is low and ``test_mode`` stays high. ``test_mode`` makes the internal resets follow the
reset ports, so the reset synchronizers cannot reset the design while it shifts, and it is low in
functional mode. The clock gates take ``scan_en`` as their test enable. Chain lengths are from the
stitch report of the release build, and ``make scan-shift-top`` shifts a pattern through
every chain of the routed netlists.

The SRAMs' BIST ports are tied off inside their wrappers (BIST enable and every BIST input tied low),
and their ``A_DLY`` and ``B_DLY`` pins are tied high, as the SRAM datasheet asks. The block offers no
memory test of its own.

Views handed over
-----------------

``make THREADS=8 handoff`` builds both levels from a clean checkout with the installed tools and
writes their views to ``build/handoff/rcmc`` and ``build/handoff/rcmc_lane``. None of them is
committed. ``build/handoff/manifest.txt`` lists every view with its size, its sha256 checksum and
the commit that built it, and says whether the tree was clean. ``SHA256SUMS`` beside it serves
``sha256sum -c``. From a clean checkout the whole build took 2 minutes on 8 threads, and a second
build of the same sources in another checkout gave the same checksums for all 24 views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - top, lane
     - notes
   * - GDS
     - ``LEVEL.gds``
     - 88.8 MB, 28.0 MB
     - the top's lanes are filled from the lane's own GDS
   * - LEF abstract
     - ``LEVEL.lef``
     - 111 kB, 66 kB
     - pins on their layers and edges, every layer in use blocked over the whole outline, the
       monitor keep-out included; supply pins on TopMetal2 (top) and TopMetal1 (lane)
   * - Liberty
     - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 0.8 MB, 0.4 MB each
     - timing model of each corner, written in a session of its own
   * - netlist
     - ``LEVEL.v``
     - 6.1 MB, 3.5 MB
     - final netlist without fill cells
   * - netlist for LVS
     - ``LEVEL.lvs.v``
     - 15.4 MB, 6.3 MB
     - with ``VDD``, ``VSS`` and the fill cells
   * - SPEF
     - ``LEVEL_max.spef``, ``_typ.spef``, ``_min.spef``
     - 73.9 MB, 30.5 MB each
     - the extraction corners that sign-off times
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - 107 kB, 61 kB each
     - one file for each mode, with every value resolved

Each Liberty corner pairs the cells, the SRAMs and an extraction as sign-off does: slow is
``slow_1p08V_125C`` for both with the max extraction, typical is ``typ_1p20V_25C`` with the typical
one, and fast is ``fast_1p32V_m40C`` for the cells and ``fast_1p32V_m55C`` for the SRAMs with the
min one. The typical SPEF is extracted from the final DEF with the kit's via resistances. The max
and min SPEF scale every capacitance by 1.12 and 0.88 and keep the resistances, which is the spread
that sign-off puts on its own extraction. The top's Liberty is the block's timing model for the
chip. It gives setup and hold for every beam, stack and scan input and clock-to-output for every
output, against ``clk``, or against ``pkt_clk`` for the stack link and scan chain 16. The lane's
Liberty and LEF are the views that the top is built and signed off with. Like the top's, each lane
Liberty corner is timed on its own extraction corner, with the kit's via resistances, and the
lane's SPEF of the hand-off is the same extraction. The lane's slow view gives a clock insertion
delay of 1.300 ns behind a sharp edge, where the views of commit 0d4cf04, timed at nominal
capacitance with a tenth of the via resistance, gave 1.208 ns (runs/, extraction 1).

Each SDC holds the mode's constraints as the timer read them from ``constraints/LEVEL.sdc`` on the
final layout, with the slow and fast corners loaded. Port delays count from the register nearest
the mean clock arrival at both corners (``-reference_pin``), the driving cell names no library, and
nothing is sourced. On the views of commit ee95967, timing the final layout with these files gave
the same worst setup and hold slack in every path group as the source constraints, at both corners,
in both modes and at both levels.

To rebuild and check the views::

    make THREADS=8 handoff      # views and manifest
    make check-abstracts        # each LEF read back against its final DEF
    make audit-all              # cell audit of every netlist, DEF and GDS of both levels

Approved cells
--------------

``scripts/derive_library.py`` (``make lib``, or ``python3 scripts/derive_library.py --out
build/lib``) cuts the removed cells out of the kit's slow, typical and fast Liberty and writes
``approved_cells.txt``, ``clock_only_cells.txt`` and ``removed_cells.txt``. It stops if the corners
would lose different cells. It removes 8 of the kit's 84 cells and keeps 76.

.. list-table::
   :header-rows: 1

   * - removed class
     - cells
     - count
   * - delay cells (unloaded delay over twice the fastest buffer's)
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
     - 3
   * - flip-flops with asynchronous set
     - ``sg13g2_sdfbbp_1``
     - 1
   * - gates of more than four inputs
     - ``sg13g2_a221oi_1``, ``sg13g2_mux4_1``
     - 2
   * - 4:1 muxes
     - ``sg13g2_mux4_1``
     - 1
   * - drive above 4, other than buffers and inverters
     - ``sg13g2_ebufn_8``, ``sg13g2_einvn_8``
     - 2

``sg13g2_mux4_1`` falls in two classes. The drive 8 and 16 buffers and inverters
(``sg13g2_buf_8``, ``sg13g2_buf_16``, ``sg13g2_inv_8``, ``sg13g2_inv_16``) stay for clock nets
only.

``scripts/cell_audit.py`` fails on any instance outside the approved list and on a clock-only cell
that drives a data net. It reads a netlist (``--top MODULE``), a DEF or a GDS, and takes the SRAMs
and the lanes as ``--macro``. A GDS has no nets, so there it checks names alone. It enters the
lanes (``--block rcmc_lane``), and with ``--kit-gds`` every cell and SRAM must also match the
kit's layout of that name. In make signoff 2 (ef0adb3) every view passed:

.. list-table::
   :header-rows: 1

   * - level
     - netlists and DEFs (instances)
     - GDS (cell and SRAM instances)
     - result
   * - ``rcmc_lane``
     - synthesis 20,370, placed 22,843, final 23,709, final with fill 59,097
     - 59,097
     - pass, 664 clock-only cells all on clock nets
   * - ``rcmc``
     - synthesis 34,705, placed 40,733, final 45,663, final with fill 178,807
     - 415,191 with the four lanes entered
     - pass, 1,310 clock-only cells all on clock nets

The hand-off netlists and GDS are copies of, or written from, the final layouts and gave the same
counts. ``make check-abstracts`` passed at both levels: the top's LEF is 3608.64 x 2887.92 um with
239 signal pins (153 west, 86 east) and the supply straps on TopMetal2, and it blocks every layer
over the keep-out.

What is not signed off
----------------------

The lane is signed off (SIGNOFF PASS in make signoff 2 and with the release bars). The top is not:
its outline of 10,421,500 um2 misses the specification's goal of 8,870,000 um2, and its cells fill
27.1% of the free area against the 52% target. Both stand in ``signoff/pending`` and the release
notes give their cause. Every other check of the top passes. The kit's extra DRC rules and the
density rules were not run, and the block has no metal fill, so the chip's fill must cover it and
its density check must include it.
