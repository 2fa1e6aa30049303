Scan enables of the lane's clock gates
======================================

The first lane layout at 8.0 ns (bafe88a) met every sign-off path, but the flow's own mode failed
clock-gating checks from ``scan_en`` to the SCE pins of the lane's 13 clock gates
(``sg13g2_slgcp_1``), and the ECO stage stopped with ``still missed after repair``::

   final slow setup WNS -0.471 TNS -1.570 ends 13
   scan_enable        4229 sinks, insertion 1.712 to 2.099 ns

Cause
-----

In the flow mode ``scan_en`` is free and arrives 4.8 ns after the mean clock arrival at the
registers (6.42 ns at the port). The clock gates sit at the root of the register tree, so their
clock comes about 1 ns before the registers' (0.535 ns against a mean of 1.526 ns). That leaves
about 1.5 ns from the port to an SCE pin. The gates' enables hung on the general ``scan_en`` tree,
which reaches 4,229 pins through five levels of mostly ``sg13g2_buf_1`` and takes about 2.0 ns::

   0.092    6.419 ^ scan_en (in)
   0.368    6.786 ^ clkbuf_0_scan_en/X (sg13g2_buf_4)
   0.328    7.114 ^ clkbuf_2_1_0_scan_en/X (sg13g2_buf_1)
   0.425    7.539 ^ clkbuf_4_4_0_scan_en/X (sg13g2_buf_1)
   0.362    7.901 ^ clkbuf_6_26__f_scan_en/X (sg13g2_buf_1)
   0.501    8.402 ^ clkbuf_leaf_176_scan_en/X (sg13g2_buf_1)
   0.011    8.412 ^ u_fft.g_stage[1].u_quarter.u_clock_gate.u_cell/SCE (sg13g2_slgcp_1)
  -0.471   slack (VIOLATED)

Fix
---

A control tree can now have branches (``control_branches`` in the lane's settings). Before the
tree is built, the sinks on a given cell pin, here every SCE pin of ``sg13g2_slgcp_1``, are taken
off the net. They are found by master and pin, not by name. After the tree is built they get a
branch of ``sg13g2_buf_4`` from the tree's driver. A trunk buffer stands at the port and then one
about every 800 um along the wider side of the gates' spread. Each run of at most four gates along
that side gets a leaf buffer at its centre, fed from the last trunk buffer before it. The branch's
nets and buffers are kept from repair like the tree's. The top's settings name no branch, so its
trees are built and reported as before.

The gates lie from 190 um to 1,700 um along the lane, and the data wires cost about 2 ohm a
micron, so the wire itself decides the spacing. At placement, a single port buffer driving four
leaf buffers reached the farthest SCE pin 1.57 ns after the port's budget, because its 1.5 mm net
has about 1 ns of slew at the far end. A trunk buffer every 300 um gave 1.94 ns, since each stage
costs about 0.27 ns at the slow corner. Every 500 to 1,000 um gave 1.51 to 1.71 ns, and 800 um
(six buffers in three levels) was kept. After routing the branch adds 0.72 to 1.08 ns::

   trees: clock_gates (scan_en) 13 sg13g2_slgcp_1/SCE sinks, 6 buffers in 3 levels
   clock_gates          13 sinks, insertion 0.717 to 1.080 ns

   0.088    6.296 ^ scan_en (in)
   0.297    6.594 ^ clkbuf_clock_gates_trunk_0_scan_en/X (sg13g2_buf_4)
   0.349    6.943 ^ clkbuf_clock_gates_trunk_1_scan_en/X (sg13g2_buf_4)
   0.321    7.264 ^ clkbuf_clock_gates_leaf_1_scan_en/X (sg13g2_buf_4)
   0.010    7.274 ^ u_fft.g_stage[0].u_quarter.u_clock_gate.u_cell/SCE (sg13g2_slgcp_1)
   0.717   slack (MET)

Results
-------

The lane was built from its floorplan with ``make THREADS=4 ECO_MISSES=record
build/rcmc_lane/final.odb`` and then once more without ``ECO_MISSES``. The ECO stage passed and
wrote no misses, and both builds gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure, flow mode
     - before
     - after
   * - slow setup WNS (ns)
     - -0.471
     - +0.019
   * - slow setup TNS (ns)
     - -1.570
     - 0.000
   * - slow setup failing ends
     - 13
     - 0
   * - clock-gate checks, worst slow setup slack (ns)
     - -0.471
     - +0.717
   * - clock-gate checks, worst fast hold slack (ns)
     - +0.683
     - +0.343
   * - slow hold WNS (ns)
     - +0.223
     - +0.245
   * - fast hold WNS (ns)
     - +0.080
     - +0.089

The worst flow path is now a twiddle multiplier of stage 2
(``u_fft.g_stage[2].g_twiddle.u_twiddle.out_im[11]``), met by 0.019 ns after ECO repair. The
clock-gate figures were read from the final databases of both layouts with the saved extraction.

On the new layout the floorplan check and the scan shift of the placed netlist pass (4 chains of
1,054 flip-flops, 508 bits compared), and the placed netlist is equivalent to the RTL with
``scan_en`` at 0. ``signoff run signoff/rcmc_lane_125.toml --only slack,electrical`` passed 42 of
42 slack items and 19 of 19 electrical items, with setup slack 0.524 ns (func, slow) and hold slack
0.111 ns (func, fast).

Not checked
-----------

As committed, the sign-off command stops with ``SIGNOFF ERROR: there are two lists of open items,
tb/pending and signoff/pending; keep one``. The run above was made with ``tb/pending`` moved aside
for its duration, which changes no figure. The whole sign-off, the GDS with fill, the filled
timing, the lane's views and the top were not run. The top takes the unchanged path of the tree
code, and the lane's reset tree, which takes that path too, came out as before (168 sinks, 27
buffers in 3 levels).
