Top after the scan, clock and port changes together
===================================================

The scan ends, the lane clock balance and the port registers were each built on their own base. Put
together at 3fed448 (``make THREADS=8 handoff``), the top stopped in the route stage:

::

   balance: 2 buffers ahead of the lane branch: sg13g2_buf_4 sg13g2_buf_8
   balance: routed, the last buffer sg13g2_buf_8, worst lane skew 0.058 ns at slow and 0.021 ns at fast
   Error: route.tcl, 116 balance: u_lane0 registers +0.058 ns from the top's at the slow corner, over 0.050

The trials time the new buffers without wire. Routed, the lane branch came out 30 ps later than the
trial said, and resizing only the buffer next to the root could not take it back (0.058 to 0.099 ns
over the four sizes). The balance now tries every added buffer in every size on the extracted
wires, one after the other. The first buffer became a ``sg13g2_buf_8`` and the worst skew 0.026 ns
at slow and 0.009 ns at fast.

The next sign-off of that layout (``--only slack,clocks,electrical,routing,placement``) failed on
one clock pin:

::

   fail slew/func/typ_1p20V_25C: 156.07 ps (at most 150), u_link_rx.sample_count[0]$_DFFE_PP0P_/CLK

The tree builder had put that register, which placement had moved east of the lanes, under one leaf
with registers of the west strip, 1.9 mm of wire, as the port run had seen in three of its trials.
The register tree now holds each leaf cluster to a span of 100 um
(``-sink_clustering_max_diameter``). With it the tree came out faster at the top, the lane branch
needed no buffer, and every check below passed (3b9912b and the commit after it).

.. list-table::
   :header-rows: 1

   * - figure
     - ports alone (74ac1c5)
     - merged, balance resized (3fed448 + fix)
     - merged, leaf span 100 um
   * - sign-off setup / hold (ns)
     - +1.698 / +0.100
     - +1.873 / +0.103
     - +1.859 / +0.094
   * - sign-off clocks
     - pass
     - fail, slew 156 ps at the typical corner
     - pass
   * - lane registers against the top's, slow / fast (ns)
     - not read
     - +0.009 / -0.016
     - -0.035 / -0.041
   * - flat setup at slow / hold at fast (ns)
     - +0.704 / +0.031
     - +0.616 / +0.057
     - +0.616 / +0.052
   * - flat hold into / out of the lanes, fast (ns)
     - not read
     - +0.260 / +0.259
     - +0.168 / +0.205

With the shorter leaves the lanes sit 35 ps early at slow, inside the 50 ps aim but further from
zero than the resized balance had left them. The balance adds a buffer only where one brings the
skew down by 5 ps over both corners, and here none did. Not run on these layouts: drc, lvs, antenna,
power and IR, which the whole sign-off runs.
