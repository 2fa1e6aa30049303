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

Every port is registered next to its pin. The block's budgets assume that the far side of the beam
link takes 3.8 ns of the core period and the far side of the stack link 7.2 ns of the packetizer
period, in both directions, counted from the mean clock arrival at the block's port registers. In
functional mode the scan ports get 2.4 ns outside, and in scan shift every port gets a quarter of
the 40 ns period. The block's timing assumes a ``sg13g2_buf_4`` driving each input and 20 fF on
each output.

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

``make`` builds the views of both levels: GDS, LEF, Liberty at the slow, typical and fast corners,
the final netlist, SPEF and the SDC of each mode. They are built from a clean checkout and never
committed. The lane's views are the ones the top was built with.
