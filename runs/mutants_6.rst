Mutants 6: the lane's second draw, and the top's control survivors 103 and 109
==============================================================================

The lane's sign-off had only been run on its default draw, and the top's second draw
(``--seed 2``) had left two control survivors, 103 and 109, that had not been examined
(runs/mutants_4.rst). We ran both second draws on release 1.2's RTL and testbench, and each
survivor now has a test that catches it or a proof that it changes nothing at the ports. No file
in ``rtl/``, ``model/`` or ``tb/`` changed. The new kills, proofs and controls are in
tests/mutants (README, sections Second draw of the lane and Second draw).

The draws
---------

Both draws ran on commit 98b6e38, one after the other, each in its own folder::

   signoff run signoff/rcmc_lane.toml --only mutants --seed 2 -j 4 --out build/signoff/lanemut_seed2
   PASS  mutants      2 of 2 items passed, 269 s
   90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

   signoff run signoff/rcmc.toml --only mutants --seed 2 -j 4 --out build/signoff/topmut_seed2
   PASS  mutants      2 of 2 items passed, 829 s
   90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The top's draw gave the same count and the same survivors as in runs/mutants_4.rst (10, 17 and 21
of all modules, 103 and 109 of control logic), so it is the same draw. The lane's draw set aside
its mutant 6 (the beam buffer's write clock gate held open) without a proof, by the sign-off's rule
for mutants that change only a RAM's idle pins, and left these survivors:

.. code-block:: text

   survivor 0 (all): rtl/lane/lane_buffer.sv:39: bit 5 of a constant inverted in 'write_index == 7'd127'
   survivor 4 (all): rtl/lane/lane_power.sv:25: u_power.square_im[20] stuck at 0
   survivor 14 (all): rtl/lane/lane_buffer.sv:129: u_buffer.release_pending is never reset
   survivor 102 (control): rtl/lane/rcmc_lane.sv:63: start_valid inverted as the condition of 'delta <= start_delay;'
   survivor 103 (control): rtl/lane/lane_buffer.sv:136: drop_pipe[1] stuck at 0 in 'release_event_read && release_event_drop'
   survivor 104 (control): rtl/lane/lane_fft.sv:35: bit 2 of 'drain_count - 9'd1' stuck at 1

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - what it changes
     - verdict
     - test or proof
   * - lane
     - 0
     - a beam counts as written at its sample 95, so the buffer's count is one ahead while samples
       96 to 127 are written
     - proved equal under the buffer's input rules and the credit rule
     - ``lane_s2_m0_last_sample``
   * - lane
     - 4
     - bit 20 of the imaginary square is lost, so a bin with an imaginary part of 1024 or more
       can lose power
     - caught by the power detector's unit test
     - ``lane_s2_m4_square_im`` (unit ``power``)
   * - lane
     - 14
     - ``release_pending`` keeps its value through a reset until the first clock edge in it
     - proved equal for resets over at least one clock edge
     - ``lane_s2_m14_release_pending``
   * - lane
     - 102
     - ``delta`` follows ``start_delay`` in every cycle but a start
     - caught by the lane's unit test
     - ``lane_s2_m102_delta`` (unit ``lane``)
   * - lane
     - 103
     - a drop that meets a read's release gives one ``buffer_release`` instead of two
     - caught by the beam buffer's unit test
     - ``lane_s2_m103_two_releases`` (unit ``buffer``)
   * - lane
     - 104
     - the FFT's drain count cycles through 7 to 4 after the first frame, so its data clocks run
       on
     - proved in parts, as lane mutant 5
     - ``lane_s2_m104_cover`` and the parts of mutant 17
   * - top
     - 103
     - lane 2 of the stacker writes the first flag of its queue's tail entry in every cycle
     - proved equal under the stacker's contract
     - ``seed2_queue_first``
   * - top
     - 109
     - ``acknowledge`` keeps its value through a packetizer reset until the first ``pkt_clk`` edge
       in it
     - proved equal for packetizer resets over at least one ``pkt_clk`` edge
     - ``seed2_acknowledge_reset``

Three of the lane's survivors do change its ports, but only in cases that the top never makes,
which is why the top's testbench passes with them. The top holds ``start_delay`` from one start
to the next (102). No run of the top drops a beam in the cycle in which a read releases its half,
128 cycles after the start (103), or sets bit 20 of an imaginary square at lane 0 (4). The lane's
unit tests reach all three: ``tb_rcmc_lane`` changes ``start_delay`` after every start,
``tb_lane_buffer`` makes every second drop meet a release, and ``tb_lane_power`` drives the
whole 12-bit range. We did not add a run to the top's testbench, which is frozen.

The other five change registers only while nothing reads them. Lane mutant 0 counts a beam early,
but no start or drop can come before the unchanged buffer counts it, and both take the same half
as the oldest. Mutant 14 is the lane's mutant 27 again, a lost reset that the first edge in any
reset repairs. Mutant 104 is mutant 5 with a count that never falls below 4 instead of 2. The top's mutant
103 writes an entry that is not held, and mutant 109 holds ``acknowledge`` up only while the
drain's view of the packetizer reset (``fifo_clear``) overrides it.

Two proofs needed more than the first harness gave. Lane mutant 0's first induction failed on
states in which a waiting beam and the beam being written shared a half, which the interface's
credit rule forbids. The unchanged copy now assumes that rule, one of the lane's port rules that
``top_contract_ports`` proves the top keeps, and asserts how the halves are held. Before those
invariants were written, ABC's PDR had not closed the proof in 1,800 s. With them, k-induction on
z3 closes it in about a second. Mutant 14's first aid compared ``release_pending`` only after the
first reset, and induction failed at the next reset, where the mutant keeps the value until an
edge. The rule became a reset over one edge at every reset.

Runs of the proofs and kills
----------------------------

Each proof has a control, a change of the same signals that does reach a port, which must fail.
The top's proofs ran on b833182 and the lane's script on 4d0a607:

.. code-block:: text

   $ python3 tests/mutants/prove.py seed2_queue_first
   PASS seed2_queue_first: proved equal                                (k-induction, z3, 2 min 9 s)
   $ python3 tests/mutants/prove.py seed2_queue_first --control
   PASS seed2_queue_first_control: difference found
   $ python3 tests/mutants/prove.py seed2_acknowledge_reset
   PASS seed2_acknowledge_reset: proved equal                          (k-induction, z3, 3 min 50 s)
   $ python3 tests/mutants/prove.py seed2_acknowledge_reset --control
   PASS seed2_acknowledge_reset_control: difference found

   $ python3 tests/mutants/lane_seed2.py -j 1                          (2 min 31 s)
   PASS lane_s2_m4_square_im rtl power: passes (PASS tb_lane_power: 512 words), 9 s
   PASS lane_s2_m4_square_im mutant power: caught ([90000] %Error: tb_lane_power.sv:51: ...
        word 0: got 0042e7100033b869, expected 0052e7100043b869), 8 s
   PASS lane_s2_m102_delta rtl lane: passes (PASS tb_rcmc_lane: 13 beams, 1664 words), 9 s
   PASS lane_s2_m102_delta mutant lane: caught ([11750000] %Error: tb_rcmc_lane.sv:75: ...
        word 0 of beam 0: got 000005f5000000e9, expected 0000005500000d9d), 9 s
   PASS lane_s2_m103_two_releases rtl buffer: passes (PASS tb_lane_buffer: 103 starts (35 abutting),
        57 drops (41 during a read), 4 releases held a cycle, 26368 samples), 9 s
   PASS lane_s2_m103_two_releases mutant buffer: caught ([7800000] %Error: tb_lane_buffer.sv:108: ...
        cycle 777: 3 releases seen, 4 to 4 expected), 7 s
   PASS lane_s2_m0_last_sample: proved equal, 1 s
   PASS lane_s2_m0_last_sample_control: difference found, 64 s
   PASS lane_s2_m14_release_pending: proved equal, 1 s
   PASS lane_s2_m14_release_pending_control: difference found, 2 s
   PASS lane_s2_m104_cover: proved, 0.5 min
   8 passed, 0 failed

Two checks of the proofs' reach were made on copies and not kept. The 103 proof with the bank
order rules taken out of the contract passed its base case and failed its induction, so like the
proofs of the default draw's mutants 7 and 27 it rests on those rules, which are not proved
(runs/mutants_5.rst) and which the RTL asserts in every bench run. The 109 proof without its
reset rule failed its induction as well. The 103 proof also failed, in its base case, when given
its control patch as the mutant.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lane, ``--seed 2``, all modules
     - not run
     - 27 of 30 (90%), 1 set aside
   * - lane, ``--seed 2``, control logic
     - not run
     - 17 of 20 (85%)
   * - lane, ``--seed 2``, survivors without a test or proof
     - not run
     - 0 of 6
   * - top, ``--seed 2``, control survivors without a test or proof
     - 2 (103, 109)
     - 0
   * - top, ``--seed 2``
     - 27 of 30, control 18 of 20
     - the same
   * - run time of ``make mutant-proofs``
     - 26 minutes from a clean clone (runs/mutants_2.rst), more since
     - 2.5 minutes more for ``lane_seed2.py``, and about 6 for the two new proofs and their
       controls in ``prove.py --all``

The sign-off's counts do not move, since it counts a survivor as caught only by the top's
testbench and as equivalent only by its own proof.

Default draw, mutant 93
-----------------------

Control mutant 93 of the lane's default draw (``u_fft.g_stage[3].u_quarter.out_position`` never
reset) had been taken as equivalent by the sign-off's own proof, but in a later run on a loaded
machine that proof did not decide within its time limit and the mutant stood as a survivor. It now
has a proof of our own, ``lane_m93_out_position``, on the FFT and power detector with free inputs
(tests/mutants, README, Range lane). Both ran on the files of 6d81620:

.. code-block:: text

   $ python3 tests/mutants/prove.py lane_m93_out_position
   PASS lane_m93_out_position: proved equal                   (k-induction, z3, depth 3, 30 s)
   $ python3 tests/mutants/prove.py lane_m93_out_position --control
   PASS lane_m93_out_position_control: difference found       (step 6, 67 s)

The first two tries had fewer cuts. With nothing cut, and with only the multipliers' operands cut,
z3 had not closed the induction after about 4 and 5 minutes, and both were stopped. The control's
first difference is in a cut register of the power detector. On a copy of the control run with
the cuts taken out, the lane's ``out_valid`` differed at step 8. The proof run with the control
patch as its mutant failed in its base case. Neither copy was kept. The lane's default draw was not
run again, and the proof starts from registers at zero, so a power-up without a reset is outside
it.

Not done or not checked
-----------------------

- The whole ``make mutant-proofs`` target was not run. Its new lines were run alone, as above.
- The top's 103 rests on the stacker's bank order rules, as 7 and 27 do.
- The 109 proof needs the packetizer reset to span a ``pkt_clk`` edge at the packetizer's
  synchronizer output. In functional mode the reset synchronizer gives that, and in test mode the
  interface's minimum of four periods does. The lane's 14 rests on the same kind of rule for
  ``rst_n``. All proofs start from registers at zero, so a power-up without a reset is outside
  them.
- The lane's 4, 102 and 103 are caught by unit tests only. The top's testbench, which the sign-off
  runs, still lets them pass, and nothing was added to CI: ``make unit`` already runs the three
  unit tests on the unchanged RTL.
- Lane mutant 104 rests on the idle, windows, frames and port rules parts of mutant 17, which were
  not run again. Its control is the one of lane mutant 5, which was not run again either.
- The default draws of both levels were not run again.
