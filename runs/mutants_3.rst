Mutants 3: the lane's five survivors
====================================

The lane's sign-off draws its own mutants in ``rcmc_lane`` and runs the top's testbench on each,
with lane 0 mutated. Release 1.1 passed the check with five survivors that had not been examined
(build of make signoff 3)::

   90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   survivor 5 (all): rtl/lane/lane_fft.sv:33: bit 1 of the value after 'drain_count <= DRAIN_CYCLES;' stuck at 1
   survivor 10 (all): rtl/lane/lane_buffer.sv:73: u_buffer.oldest_half is never reset
   survivor 27 (all): rtl/lane/lane_buffer.sv:173: u_buffer.valid_pipe is never reset
   survivor 98 (control): rtl/lane/lane_buffer.sv:80: u_buffer.beam_written stuck at 0 in '!beam_written'
   survivor 101 (control): rtl/lane/lane_fft.sv:35: bit 0 of a constant inverted in 'drain_count - 9'd1'

The RTL stays at commit 5431353. The testbench gained one run and one case, and
tests/mutants gained the lane's kill and proofs (README, section Range lane).

Cause
-----

Mutant 98 makes the beam buffer count a beam as gone when a start or drop meets the last sample
of another beam in the same cycle. The count is then one short, and the next beam written while
another waits reloads ``oldest_half`` with its own half, so the waiting beam is read from the
wrong half. No run made the start and the last sample meet. A probe on the buffer's signals in a
separate simulation of the unchanged RTL showed why: when the lanes set the rate, the next beam's
last sample reaches the buffer 11 cycles after the waiting beam's start (78 of 80 starts of lane
0 in ``workload``), because its half is freed only 131 cycles after the start before it, and the
random link gaps of the other runs only push it later. The two meet only when the scheduler holds
the older beam back, as it does for the first beam of a burst that waits for a drain.

Mutants 10 and 27 are lost resets, which the sign-off's runs simulate as flip-flops that keep
taking their next value while ``rst_n`` is low. ``oldest_half`` is reloaded by the first beam
written into an empty buffer before anything reads it, and ``valid_pipe`` shifts in
``read_active``, which the reset holds at 0, so two clock edges in reset clear it. Neither shows
at the ports for a reset of the specification's length. Mutants 5 and 101 keep the FFT's data
clocks running (5 from the first cycle after reset, 101 after the first frame), which changes
only data that no valid output reads. Mutant 101 is the top's mutant 17, already proved in parts
(runs/mutants_2.rst).

Fix
---

A new bench run, ``start_sweep``, on a new case ``receding_pairs`` written by the model: 32 bursts
of beams 0 to 3 and 60 to 63 with a receding footprint, so that every burst's first beam waits for
a drain while the lane's next beam is written behind it. The bench holds the last sample of each
burst's second group back by 581 cycles in the first burst and one cycle less in each burst
after, down to 550, and compares every stack with the model's. In the probe the last sample met
the start at 566 cycles, and bursts after that write the next beam while the first one still
waits, which is what exposes the short count. Sweeping upward instead, the mutant passed, because
no later burst wrote a beam behind a waiting one.

The other four are proved with ``tests/mutants/lane_mutants.py``: 10 and 27 by miters of the beam
buffer with the mutated register free at the start, and 5 by the cover part of the FFT control
proof, the rest of mutant 17's argument carrying over.

Runs
----

The sign-off runs are on commit 4dad691, which adds the bench run, and the scripts' runs on
13d79d6, which adds them::

   signoff run signoff/rcmc_lane.toml --only mutants -j 4 --out build/signoff/lanemut_1      (5 min 35 s)
   PASS  mutants      2 of 2 items passed, 333 s
   90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   98,control,caught,test=start_sweep,"rtl/lane/lane_buffer.sv:80: u_buffer.beam_written stuck at 0 ..."

   signoff run signoff/rcmc_lane.toml --only bench,coverage -j 4 --out build/signoff/lanemut_2
   PASS  bench        14 of 14 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 52 s
   lines 100 % (224 of 224), branches 100 % (85 of 85)
   figures: bench_cycles_per_beam=63.63 bench_reversed_cycles_per_beam=71.24

   python3 tests/mutants/lane_mutants.py -j 3 --simulator "<the simulator's compile-and-run command>"
   PASS lane_m10_oldest_half: proved equal, 1 s
   PASS lane_m27_valid_pipe: proved equal, 2 s
   PASS lane_m98_beams_waiting rtl test=start_sweep: passes (BENCH PASS), 4 s
   PASS lane_m27_valid_pipe_control: difference found, 2 s
   PASS lane_m98_beams_waiting mutant test=start_sweep: caught (BENCH FAIL (20 errors)), 3 s
   PASS lane_m5_cover: proved, 0.5 min
   PASS lane_m10_oldest_half_control: difference found, 45 s
   PASS lane_m5_cover_control: fails at fft_control_pair: enable_covered, 3.2 min
   7 passed, 0 failed (3 min 19 s)

   python3 tests/mutants/lane_mutants.py fft_control_idle fft_control_mutant fft_control_mutant_control -j 3
   PASS fft_control_idle: proved, 0.7 min
   PASS fft_control_mutant_control: fails at fft_control_pair: enable_covered, 1.4 min
   PASS fft_control_mutant: proved, 1.5 min

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - mutants 3
   * - mutants caught, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - mutants caught, control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - survivors without a kill or proof
     - 5
     - 0
   * - bench runs
     - 10
     - 11, about 5.5 s of the sign-off's 40 s together
   * - line and branch coverage of the lane
     - 100%, 100%
     - 100%, 100%

The bench's throughput figures did not move, since ``workload`` and ``reversed`` are unchanged.

Not done or not checked
-----------------------

- The sign-off's count of the ``all`` draw stays at 27 of 30, because its three survivors (5,
  10, 27) are proved, not killed. The command lists them as survivors still.
- The sweep's range rests on the timing that the probe measured on the unchanged RTL. The bench
  cannot see inside the design, so it does not check that the meeting happened. A change of the
  scheduler's or the drain's timing by more than about 15 cycles could move the meeting out of
  the range, and the kill in ``lane_m98_beams_waiting`` would then fail.
- The proof of 27 assumes a reset over two rising clock edges. A shorter pulse on the lane's
  ``rst_n`` would show the mutant (its control), and only the specification's minimum length
  rules it out.
- Of the parts of the proofs of 5 and 101, the idle part and mutant 17's cover part were run
  again. The windows, frames and port rules parts were not. They are about the unchanged RTL,
  which has not changed since runs/mutants_2.rst.
- The ``--seed 2`` draw of the lane was not run.
- ``make mutant-proofs`` does not run ``lane_mutants.py`` yet, and the kill needs the simulator's
  command from the make include in tools/.
