Mutants 7: the second draws on the 125 MHz grade's RTL
======================================================

Only the default draws had been run on the grade's RTL (runs/speed_125_pass_1.rst). We ran the
second draws (``--seed 2``) of both levels on it and ``make mutant-proofs`` once from a clean
clone. Both draws pass their bars, and every survivor is a survivor of the earlier second draws
by its text (runs/mutants_4.rst, runs/mutants_6.rst), so each already had a proof or a unit test.
All of them ran again against their mutants and passed. One rule that the proof of the top's
mutant 22 assumed without proof is now proved. No file in ``rtl/``, ``tb/``, ``tests/cases`` or
``signoff/`` changed.

The draws
---------

Both draws ran on commit fc0ae56, whose RTL is that of 417c867, side by side with
``make mutant-proofs`` and one after the other::

   signoff run signoff/rcmc_lane_125.toml --only mutants --seed 2 -j 4 --out build/signoff/lane_mutants_seed2
   PASS  mutants      2 of 2 items passed, 272 s
   90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

   signoff run signoff/rcmc_125.toml --only mutants --seed 2 -j 4 --out build/signoff/top_mutants_seed2
   PASS  mutants      2 of 2 items passed, 856 s
   90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The lane's draw is the one of runs/mutants_6.rst with the same numbers, since the lane's RTL has
not changed since then. The top's draw holds mutants of the grade's new RTL (its 17,
``lane_reset_q[1]`` stuck at 0, is caught by the ``pkt_reset`` run), and its numbers moved, so
the earlier 17 and 21 are now 18 and 22. Control mutant 100 (``sweep_write`` stuck at 1 in the
sweep's close) was proved equivalent by the command itself.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - text in the command's report
     - covered by
   * - top
     - 10
     - ``rtl/lane/lane_fft_twiddle.sv:83``: bit 2 of ``imag_cosine - real_sine`` inverted ahead of
       ``+ 1024``, in ``u_lane2.u_fft.g_stage[1]``
     - ``seed2_twiddle_sum``, proved equal
   * - top
     - 18
     - ``rtl/lane/lane_fft.sv:39``: ``u_lane1.u_fft.drain_count[0]`` stuck at 1 in
       ``drain_count != 9'd0`` of the clock enable
     - ``seed2_fft_control.py`` and the parts of mutant 17 of the default draw, proved in parts
   * - top
     - 22
     - ``rtl/common/rcmc_sync.sv:12``: ``u_fifo.u_read_reset_sync.stage1`` is never reset
     - ``seed2_read_reset_sync``, proved equal under two reset rules, now both proved or given
       by the interface (below)
   * - top
     - 103 (control)
     - ``rtl/top/rcmc_stacker.sv:72``: ``u_stacker.g_lane[2].push`` stuck at 1 in the logic of
       ``queue_first``
     - ``seed2_queue_first``, proved equal under the stacker's contract
   * - top
     - 109 (control)
     - ``rtl/top/rcmc_packetizer.sv:85``: ``u_packetizer.acknowledge`` is never reset
     - ``seed2_acknowledge_reset``, proved equal for packetizer resets over one ``pkt_clk`` edge
   * - lane
     - 0
     - ``rtl/lane/lane_buffer.sv:39``: bit 5 of the constant in ``write_index == 7'd127``
       inverted
     - ``lane_s2_m0_last_sample``, proved equal under the buffer's input rules
   * - lane
     - 4
     - ``rtl/lane/lane_power.sv:25``: ``u_power.square_im[20]`` stuck at 0
     - power detector's unit test (``lane_s2_m4_square_im``)
   * - lane
     - 14
     - ``rtl/lane/lane_buffer.sv:129``: ``u_buffer.release_pending`` is never reset
     - ``lane_s2_m14_release_pending``, proved equal for resets over one clock edge
   * - lane
     - 102 (control)
     - ``rtl/lane/rcmc_lane.sv:63``: ``start_valid`` inverted where it loads ``delta``
     - lane's unit test (``lane_s2_m102_delta``)
   * - lane
     - 103 (control)
     - ``rtl/lane/lane_buffer.sv:136``: ``drop_pipe[1]`` stuck at 0 in
       ``release_event_read && release_event_drop``
     - beam buffer's unit test (``lane_s2_m103_two_releases``)
   * - lane
     - 104 (control)
     - ``rtl/lane/lane_fft.sv:35``: bit 2 of ``drain_count - 9'd1`` stuck at 1
     - ``lane_s2_m104_cover`` and the parts of mutant 5, proved in parts

The testbench misses them for the reasons given in the earlier records. The top's five and the
lane's 0, 14 and 104 change registers only while nothing reads them: a sum bit that the rounding
drops (10), FFT data clocks that run on between frames (18, 104), a FIFO clear that ends one
cycle early after a core reset (22), a queue flag written into an entry that is not held (103), a
lost reset that the first clock edge in the reset repairs (109, 14), and a beam counted as
written 32 samples early (0). The lane's 4, 102 and 103 do change the lane's ports, but only in
cases that the top never makes: bit 20 of an imaginary square at lane 0, ``start_delay`` changed in
the cycle after a start, and a drop in the cycle in which a read releases its half. The lane's
unit tests make all three.

The drain rule of mutant 22
---------------------------

Mutant 22's proof assumed two rules (``seed2_reset_rules``). The first is the interface's minimum
core reset length. The second, that no drain request comes before the sixth ``clk`` edge after a
core reset, was taken from the scheduler and not proved. ``seed2_drain_quiet.py`` now proves it on
the link receiver, mapper, dispatch and scheduler, connected as in ``rcmc``, with the beam link,
the lanes' releases and windows and the drain's answers free. Every register starts free and the
reset may change at any step, so the proof covers a reset at any point of any traffic. It runs
at the end of ``make mutant-proofs``. In the clean clone at 95a26cc::

   $ python3 tests/mutants/seed2_drain_quiet.py
   PASS seed2_drain_quiet: proved, 23 s                      (PDR)
   PASS seed2_drain_quiet_control: counterexample found, 13 s
   2 passed, 0 failed

The control resets slot 0 closed, and its drain request comes at the second edge after the
reset. Two tries on copies were not kept. With the scheduler alone and its events free, PDR found
an event at the first edge followed by a drain request at the sixth, so the rule needs the
latency of the path ahead of the scheduler. Z3's k-induction on that scheduler-only copy had not
finished after 20 minutes, and Yices's k-induction on the whole path passed its base case to
depth 20 but not its induction step, so PDR is used.

``make mutant-proofs`` from a clean clone
-----------------------------------------

The target ran once on a clone of fc0ae56 with an empty build folder, at ``THREADS=4``, beside
the draws, in 104 min 7 s (exit 0, 12:54 to 14:38). It did not yet hold the new proof, which ran
alone afterwards as above.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``prove.py --all``
     - 18 passed, 0 failed (mutant 17's miter not run, as listed)
     - 45 min 48 s, of which ``seed2_read_reset_sync`` 28 min 36 s
   * - ``fft_control.py``
     - 5 passed
     - 3 min 25 s
   * - ``window.py``
     - ``fft_window``: every valid output known, gaps 0 to 300
     - 9 min 0 s
   * - ``window.py --control``
     - unknown output shown
     - 16 s
   * - ``lane_contract.py``
     - 12 passed
     - 33 min 35 s, of which ``lane_contract_promises`` 2,014 s
   * - ``top_contract.py --all``, three proofs
     - 6 passed
     - 55 s
   * - ``top_contract.py --control top_contract_queues``
     - counterexample found
     - 28 s
   * - ``lane_mutants.py``
     - 6 passed
     - 3 min 11 s
   * - ``seed2_fft_control.py``
     - 3 passed
     - 3 min 6 s
   * - ``seed2_bench.py``
     - both mutants caught (``limits``, ``core_reset``)
     - 1 min 31 s
   * - ``seed2_bench.py --clean``
     - 12 of 12 runs pass at 8.0 ns
     - 51 s
   * - ``lane_seed2.py -j 1``
     - 8 passed
     - 2 min 1 s
   * - ``seed2_drain_quiet.py`` (added after the run)
     - 2 passed
     - 36 s, alone

``lane_contract_promises`` took 2,014 s of its 3,600 s limit, against 382 s in
runs/mutants_2.rst, while the load average was 4 to 12 on 15 cores with our own tries of the drain
proof among it. The target took 26 minutes in runs/mutants_2.rst and has gained the second draws'
scripts, the grade's contract proofs and longer PDR runs since.

Not run or not checked
----------------------

- The default draws were not run again. Control mutant 110 of the top's default draw stays caught
  only by the link unit tests (runs/speed_125_pass_1.rst), and they were not run on it here.
- The patches are our own writing of the command's mutants, matched by file, line and change.
  The command's mutated design was not compared with them.
- The stacker's bank order rules (``top_contract_queues``) are still not proved, so mutant 103,
  like the default draw's 7 and 28, is proved only under them. The RTL asserts them in every
  testbench run.
- ``top_contract_phase``, ``top_contract_phase_lanes`` and mutant 17's miter stay outside the
  target and were not run.
- Every proof starts from registers at zero except ``seed2_drain_quiet``, so a power-up without a
  reset is outside them.
- The command's counts do not change, since it takes a survivor as equivalent only by its own
  proof.
