Integration notes
=================

These notes are for the chip's integration team. The block is ``rcmc``, a rectangle of about
3.6 x 2.9 mm on IHP SG13G2 with four copies of the hardened lane ``rcmc_lane`` inside. Ports,
formats and reset behaviour are in the interface document; the numbers below are what the chip
around the block must respect.

Placement in the chip
---------------------

The beam link enters on the west edge and the stack link leaves on the east edge. The scan inputs,
``scan_en`` and ``test_mode`` are on the west edge and the scan outputs on the east edge. The chip's
process and temperature monitor takes the block's north-east corner, a fifth of its width by a fifth
of its height, where the block has no cells and no routing below TopMetal2. The block is placed R0
or MX, since its supply pins must meet the chip's straps.

The block uses Metal1 to TopMetal1 for signals and TopMetal2 for power only. Its supply pins are its
TopMetal2 straps. The static IR drop inside the block is held to 1.25% of the supply on each rail,
half of the chip's 2.5%, so the chip's own grid may drop at most 1.25% up to the block's pins.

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

Every beam and stack link port is registered next to its pin, except ``stack_ready``, which drives
the load enable of the stack link's output registers. The block's budgets assume that the far side
of the beam link takes 3.8 ns of the core period and the far side of the stack link 7.2 ns of the
packetizer period, in both directions, counted from the mean clock arrival at the block's port
registers. In functional mode the scan ports get 2.4 ns outside, and in scan shift every port gets a
quarter of the 40 ns period. The block's timing assumes a ``sg13g2_buf_4`` driving each input and 20
fF on each output.

Resets
------

``rst_n`` and ``pkt_rst_n`` are asserted asynchronously and released through the block's own
synchronizers. Each must be held low for at least 4 periods of ``clk`` and 4 periods of
``pkt_clk``. Either reset may be applied alone, for example to restart the stack receiver, and the
interface document says what the other domain does then.

Test
----

There are 17 scan chains: chains 0 to 15 in the ``clk`` domain, each running through one lane and a
segment of the top's flip-flops, and chain 16 in the ``pkt_clk`` domain. In scan shift, ``scan_en``
and ``test_mode`` are high and both clocks run at 40 ns. ``test_mode`` makes the internal resets
follow the reset ports, so the reset synchronizers cannot reset the design while it shifts. The
SRAMs' BIST ports are tied off inside their wrappers.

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
Liberty and LEF are the views that the top is built and signed off with. Unlike the top's, that
Liberty is timed on the flow's own extraction at nominal capacitance, in which vias have a tenth of
the kit's resistance. Written from the max SPEF instead, the lane's slow view of this build gives a
clock insertion delay of 1.247 ns against 1.128 ns.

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
kit's layout of that name. On commit ee95967 every view passed:

.. list-table::
   :header-rows: 1

   * - level
     - netlists and DEFs (instances)
     - GDS (cell and SRAM instances)
     - result
   * - ``rcmc_lane``
     - synthesis 20,370, placed 22,843, final 23,746, final with fill 59,314
     - 59,314
     - pass, 666 clock-only cells all on clock nets
   * - ``rcmc``
     - synthesis 34,705, placed 40,765, final 46,251, final with fill 180,452
     - 417,704 with the four lanes entered
     - pass, 1,140 clock-only cells all on clock nets

The hand-off netlists and GDS are copies of, or written from, the final layouts and gave the same
counts. ``make check-abstracts`` passed at both levels: the top's LEF is 3608.64 x 2887.92 um with
239 signal pins (153 west, 86 east) and the supply straps on TopMetal2, and it blocks every layer
over the keep-out.
