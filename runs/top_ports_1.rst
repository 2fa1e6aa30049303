Top ports 1: port registers at their pins and a scan enable tree
=================================================================

The third review left two findings at the top's edge open (doc/design_review.rst, R3-5 and R3-7).
The link ports' registers stood up to 927 um from their pins, and ``scan_en`` was a chain of
buffers that nothing timed. Both are fixed in ``flow/top/place.tcl``, and two own checks now
cover them. The layout was built and checked at commit 74ac1c5 (flow) and 5d9c50a (checks)::

   make THREADS=8 handoff
   signoff run signoff/rcmc.toml --only slack,clocks,electrical,routing,placement --out build/signoff/ports_top -j 4
   make check-floorplan-top scan-shift-top    (final netlists and DEFs, as scripts/signoff_all.sh passes them)
   make THREADS=8 scan-enable-top flat-timing hold-area-top

The layout before is that of floorplan review 1, rebuilt at d86da53 with the same DEF, and its
sign-off figures are those of make signoff 1.

Port registers
--------------

The floorplan places the pins before any cell is placed, so the pin placer orders them by a trial
placement of its own. Global placement then puts each register where its other loads pull it. The
register of ``beam_data[30]`` feeds the header decode through the parser's head multiplexer and
stood at (21, 1017) um, while its pin was at (0, 1917) um. The register of ``stack_valid`` also
feeds the packetizer's load logic and stood 700 um west of the east edge. The stack data registers
stood 180 um inside the edge, where the packetizer sits between the banks and the keep-out.

After global placement the pins are now placed again with the same sides, spacing and keep-out
limit, so that each pin moves along its edge to its register. Then each flip-flop whose data input
a port drives, or which drives an output port, is moved with any buffer between them to the core
edge at its pin's height, and detailed placement legalizes it there (198 registers). The top's
floorplan check measures the distance from each pin to its register's centre along both wire
directions, by port group, and fails any register over 80 um from its pin. On the layout before
it fails::

   port registers beam_data: 128, median 115.5 um, worst 927.3 um (beam_data[30]), limit 80 um
   port registers stack_valid: 1, median 805.4 um, worst 805.4 um (stack_valid), limit 80 um
   FAIL 143 port registers over 80 um from their pins, such as beam_data[30] at 927.3 um
   top floorplan check: FAIL, 1 faults

``stack_ready`` has no register. It goes straight into the load enable of the stack link's output
registers (``rcmc_packetizer``), so the integration notes no longer say that every port is
registered. The RTL is frozen and the stack budgets are met, so it stays so.

Scan enable
-----------

The flow holds ``scan_en`` at 0, so the timing-driven global placement and the repairs buffered it
for fanout and slew alone: 1,347 buffers and inverters after global placement, 1,277 at the routed
top, 47 deep. Right after global placement these cells are now removed, every enable is joined to
the port again, and the clock tree builder gives the net a tree from ``sg13g2_buf_4`` with 8 loads
a buffer and a slew aim of 0.4 ns, without non-default rules and without timing. Its nets are set
back to signals and its buffers kept from later repairs. The tree has 1,115 buffers, 6 deep to
every enable (931 leaf buffers). Later repairs added 3 buffers on its nets. The tree builder makes
every clock propagated, so the stage sets them ideal again before repair.

The lane's ``scan_en`` is left free in the lane flow's own mode, so the lane's placement and repair
built and timed a tree of 794 buffers and inverters, 10 deep. Timed alone at the slow corner with
max RC, it reaches the lane's 4,229 enables 0.5 to 1.8 ns after the pin. It was not changed.

The new check ``make scan-enable-top`` times the switch flat at the slow corner with max RC, with
10 ns of the 40 ns shift period outside, as the specification's Scan section derives. Its
self-test fails on a case with one enable behind a 100 kohm line and one tied low, and stops on a
missing SPEF. On the routed top::

   scan enable: 24238 enables, 24238 reached from scan_en
   scan enable: 7322 enables in the top, delay from the port 3.202 to 4.870 ns at the slow corner
   scan enable: 16916 enables in the lanes, delay from the port 4.304 to 5.762 ns at the slow corner
   scan enable: worst slack 23.533 ns at u_lane0/u_fft.g_stage[0].u_quarter.g_flop_delay.line[0][19]$_DFF_P_/SCE, with 10.0 ns of the 40.0 ns shift period outside
   scan enable: PASS

On the layout before, the same check gives 0.442 to 17.176 ns at the top and 1.660 to 7.354 ns in
the lanes, 12.127 ns of slack, and passes too. The bound catches a broken or unbuffered enable net,
not a slow tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``beam_data`` register to pin, median and worst (um)
     - 115.5, 927.3
     - 30.9, 48.8
   * - ``beam_valid``, ``beam_sop``, ``beam_ready``, ``beam_error`` (um)
     - 198.6, 127.9, 198.3, 160.3
     - 29.3, 32.1, 32.5, 43.2
   * - ``stack_data`` median and worst, ``stack_sop``, ``stack_valid`` (um)
     - 202.4, 294.9, 227.4, 805.4
     - 31.2, 41.4, 31.5, 47.5
   * - ``scan_en`` cells, depth
     - 1,277 buffers and inverters, 47
     - 1,115 buffers and 3 from repair, 7
   * - ``scan_en`` to the top's and the lanes' enables, slow (ns)
     - 0.44 to 17.18, 1.66 to 7.35
     - 3.20 to 4.87, 4.30 to 5.76
   * - sign-off setup WNS, slow func and shift (ns)
     - +1.822, +3.601
     - +1.698, +2.841
   * - sign-off hold WNS, fast (ns)
     - +0.099
     - +0.100
   * - port skew, clock slew, router violations
     - 0.100 ns, 84 ps, 0
     - 0.086 ns, 86 ps, 0
   * - flat timing setup and hold (ns)
     - +0.704, +0.021
     - +0.704, +0.031
   * - cell area, utilization of the free area, hold buffers
     - 810,099 um2, 26.7%, 3.15%
     - 819,534 um2, 27.0%, 2.92%

The worst setup path now ends at bank 2's ``A_MEN`` (+1.698 ns) instead of a bank read word
(+1.822 ns). The change stage found nothing to repair, and the scan shift passed through all 17
chains (3,517 bits compared).

What failed on the way
----------------------

- Marking the tree's nets as kept, and not only its buffers, stopped the clock tree stage, whose
  antenna step joins a diode to the net at each lane pin (ODB-0373).
- With the tree built at detailed placement from the repaired chain, three of five trial layouts
  stopped at the change stage on bank 2's ``A_REN``: 0.70 to 0.80 ns of slew on extracted wires
  against the bank's 0.595 ns. The clock tree stage's repair had rebuilt the pin's logic cone and
  left a ``sg13g2_buf_4`` in the pin channel of banks 4 to 7 to drive it over 1.8 mm of wire around
  the bank column, where its wire estimate saw 0.15 ns. The change stage's repair did not see the
  miss either. The layout before escaped this by chance, and bank 2's address and enable pins stay
  the top's weakest inputs.
- With the tree at placement the change stage passed, but at a slew aim of 0.5 ns sign-off's clocks
  group failed: 173 ps against 150 ps at ``u_link_rx.config_origin[1]`` at the typical corner. The
  clock tree builder had put that register, east of the lanes, under one leaf buffer with three
  registers of the west strip, 1.9 mm of wire. Of three more trials at placement (fanout 6, a tree
  with ``sg13g2_buf_2`` as well, and the aim of 0.4 ns), the first two showed such a leaf too (205
  and 149 ps on the flow's own extraction), and the last, which is the one kept, did not. Leaf
  clusters across the lane column are a weakness of the clock tree stage. A limit on the cluster
  span (``-sink_clustering_max_diameter``) in ``flow/top/cts.tcl`` may remove them, which was not
  tried here. The trials at detailed placement were not checked for such leaves.

Not run: the sign-off's drc, lvs, antenna, power and ir groups and the whole sign-off. The lane
was not rebuilt. README, the specification's utilization figures and ``signoff/pending`` still
give the earlier layout's 810,099 um2 and 26.7%.
