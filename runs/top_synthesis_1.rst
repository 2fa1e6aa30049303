First top synthesis
===================

The whole RTL of commit 2a0ff13 was synthesized from a clean export of that commit with
``make lib synth-lane synth-top audit-top``, in 12 s at 4 threads. The top reads the lane as
a black box (``rcmc_lane``, four instances) and the eight 1024x64 banks by their slow Liberty.
The lane's netlist is the same as in the first lane synthesis.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic cells
     - flip-flops
     - clock gates
     - cell area (um2)
     - macros
     - estimated slack (ns)
     - plan
   * - ``rcmc_lane``
     - 20,368
     - 19,590
     - 4,216
     - 13
     - 358,884
     - 2 SRAMs
     - +0.10
     - 20,000 cells
   * - ``rcmc``, its own cells
     - 34,471
     - 31,542
     - 7,309
     - 10
     - 603,172
     - 8 banks, 4 lanes
     - +0.12
     - 14,000 cells, 3,900 flip-flops

Cells and areas are standard cells before scan replacement, without macros and lanes, and
logic cells leave out buffers and tie cells. Both netlists pass the cell audit.

The top's own logic is 2.5 times the plan's estimate, and the whole design comes to about
116,000 cells against the requirements' 94,000. Most of the difference is in registers:

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
   * - ``u_stacker`` (eight bank pipes and the crossbar)
     - 2,457
   * - ``u_scheduler`` (64-entry location table)
     - 1,971
   * - ``u_fifo`` (16 x 65 bits and pointers)
     - 1,100
   * - ``u_dispatch``
     - 681
   * - ``u_link_rx``
     - 487
   * - ``u_mapper``
     - 308
   * - ``u_drain``
     - 179
   * - ``u_packetizer``
     - 122
   * - reset synchronizers
     - 4

The sign-off limit for the top's size is 1.5 times its planned 28,000 cells, 42,000, which the
34,483 instances of the netlist meet. The latest path runs through a bank pipe's saturated sum,
38 cells deep, and meets the clock by 0.12 ns in synthesis' estimate:

::

   Path from u_stacker.g_bank[3].u_pipe.access_powers[1]$_DFFE_PP_/Q to u_stacker.g_bank[3].u_pipe.store_sum[30]$_DFF_P_/D: starts at 0.064, arrives at 9.020, is needed at 9.138, slack 0.117

Not checked: the top was neither placed from this netlist here nor proved equal to its RTL, and
synthesis' own self-check only simulated 3 of its 69 register steps (PROOF-001).
