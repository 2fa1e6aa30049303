Change 1: the reserved-bit rule in metal alone
==============================================

Release 1.3 wires the rule that a one in a beam header's reserved bits sets ``beam_error``
(interface, Errors) into the top's spare cells, on release 1.2's final database, with no cell
added, removed, moved or resized (specification, Release 1.3 change). This record covers the
change stage's runs, from the first plan to the layout that release 1.3 keeps, and the sign-off
of that layout before the fill was redrawn.

Plan and review
---------------

Before the patch was written we read the crossbar and west strips' congestion from top route 3:
the west strip routes at 77% of its free Metal4 tracks at its worst cut and the crossbar strip at
89.5%, while the lane channels carry 5 to 34 of their 57 horizontal tracks. The first plan took
the group pop where it is decoded for ``in_group`` (net ``_05517_``, an and2 in the crossbar
strip) and brought it west through cluster 30's buf_2. The review (design review, Findings of
release 1.3) showed that this term is ``in_group``'s set term and not the beam branch, and that
its main term starts in the west strip anyway.

Runs of the change stage
------------------------

Each run is ``make change-top`` at 8 threads on the same release 1.2 ``final.odb``. A dry run of
each patch wrote its netlist without routing, and sign-off's equiv check compared it with the
patched synthesis before the stage was run.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - result
   * - 1
     - ``_05517_`` from the crossbar strip through cluster 30's buf_2, final gate o21ai
     - 0 routing violations; the pop's path kept 0.441 ns (flow extraction, slow), since
       cluster 30's buf_2 drove 0.51 pF with a 1.61 ns slew into cluster 29
   * - 2
     - the pop's early term brought west, the late one taken where it starts
     - 0.555 ns, now on ``D_1.2``
   * - 3
     - the beam branch from ``net8858`` and ``config_pending``'s own Q
     - stopped by the stage: ``config_pending``'s Q at a fanout of 9 against the limit of 8
   * - 4 (kept)
     - ``net8858`` gated by the inverter beside ``config_pending`` (net ``_01473_``)
     - 97 pins rewired, 72 nets routed again, 0 routing violations, no antenna violation, all
       limits met, 0.552 ns

The stage's own extraction of run 4 against release 1.2's final stage::

   final  slow setup WNS 0.752 TNS 0.000 ends 0      change slow setup WNS 0.552 TNS 0.000 ends 0
   final  slow hold  WNS 0.298 TNS 0.000 ends 0      change slow hold  WNS 0.298 TNS 0.000 ends 0
   final  fast setup WNS 4.919 TNS 0.000 ends 0      change fast setup WNS 4.92  TNS 0.000 ends 0
   final  fast hold  WNS 0.07  TNS 0.000 ends 0      change fast hold  WNS 0.07  TNS 0.000 ends 0

The worst path is ``beam_error``'s release 1.2 data input, which now passes the mux2 of cluster
29 and about 450 um of wire::

   _37664_/Y (sg13g2_a22oi_1)                        9.814
   _55530_/Y (sg13g2_nand2b_1)         0.037 pF      10.226
   spare_29_mux2_1_0/X (sg13g2_mux2_1)               10.679
   u_link_rx.beam_error$_DFFE_PP0P_/D                10.684
   slack (MET)                                        0.552

The OR of the reserved bits and the pop keep 1 ns or more. The three north-south nets went to
TopMetal1 as asked (``eco_reserved_11`` 293 um, ``eco_reserved_none_south`` 616 um,
``eco_reserved_36`` 301 um), and the cluster-local nets to Metal2 and Metal3. The one new net on
the west strip's Metal4 is ``beam_error``'s new data input, 163 um.

Sign-off of the changed layout
------------------------------

``signoff run signoff/rcmc_change.toml`` on run 4's layout with the release 1.2 fill (commit
f4e777f, 6 threads, before the bench patch and the redrawn fill) passed every check but two:
``goals`` was open on the outline alone, and ``record`` had no row yet for the new configuration.

::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  goals        7 of 8 items passed
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 82

Sign-off read +0.873 ns of slow setup and +0.105 ns of fast hold, against +0.967 and +0.105 in
release 1.2, and the same power (165.24 mW) and IR drop (0.144%). ``nets_rerouted`` counts the
72 nets that the stage routed again and ten neighbours whose wires the router moved.

The release 1.2 bench, unchanged, also passed ``gatesim`` on the changed netlist (``signoff run
signoff/rcmc.toml --only design,gatesim``, 24 of 24 items), since no stimulus of release 1.2 sets a
reserved bit (runs/beam_reserved_1.rst).

Not run here
------------

The filled layout's timing and the base-layer XOR of this layout are in runs/fill_2.rst and the
whole sign-off of release 1.3 (runs/make_signoff_5.rst).
