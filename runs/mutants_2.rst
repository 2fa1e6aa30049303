Mutants 2: mutant 17 proved in parts, and the contracts behind the stacker proofs
=================================================================================

After mutants 1, three of the default draw's four survivors were proved equal to the RTL (7 and
27 only under the stacker's contract), and the miter of mutant 17 had timed out. This run splits
mutant 17's proof into parts that close, and proves the rules that the earlier proofs assumed at
the lane's ports and at the stacker. No RTL, test, draw or configuration changed, so the sign-off
command's own figures are those of mutants 1 (26 of 30, control 20 of 20).

Mutant 17
---------

The mutant keeps lane 0's FFT drain count at its load value, so the FFT's data clocks, its delay
SRAM's ports and the SRAM's word pointer run in every cycle after the first frame. The delay lines
of the two designs then differ after every frame, which is why no register-for-register
induction closes. tests/mutants/README.rst gives the argument. It rests on four parts:

- ``fft_control.py``: whenever the unchanged FFT's enable is low, its 22 registers on ``clk``
  (all but the pointer) are at reset, and the mutant's enable covers the original's with the
  other 21 registers equal.
- ``window.py``: a three-valued simulation of the unchanged FFT and power detector over every
  window of two frames, from a data state that is wholly unknown.
- ``lane_contract.py``: the FFT's input frames are unbroken, from the lane's port rules
  (runs/lane_contract_1.rst).
- ``top_contract.py``: the top keeps the lane's port rules.

::

   $ python3 tests/mutants/window.py --gaps 300 --jobs 6
   structure: 931 selects, addresses, enables and resets; 709 register bits, 28 registers with a reset; 0 faults
   gaps 0 to 300: one window up to a gap of 269 cycles; 0 faults in 0 runs
   PASS fft_window: every valid output known

   $ python3 tests/mutants/window.py --control --gaps 10
     gap 0: cycle 9: FFT output 8 unknown
   PASS fft_window_control: unknown output shown

   $ python3 tests/mutants/fft_control.py
   PASS fft_control_idle: proved, 0.1 min
   PASS fft_control_mutant: proved, 0.4 min
   PASS fft_control_mutant_control: fails at fft_control_pair: enable_covered, 0.6 min
   PASS fft_control_idle_control: fails at fft_control_idle: idle_reset, 2.2 min
   PASS fft_control_mutant_pointer: fails at fft_control_pair: registers_equal, 2.8 min
   5 passed, 0 failed, 2.8 min

The window simulation took 4 min 10 s at six runs in parallel. Its checks were each seen to fail
once on a copy of the RTL changed for the purpose:

.. list-table::
   :header-rows: 1

   * - check
     - change in the copy
     - result
   * - a select, address, enable or reset reads a data register
     - a butterfly's ``combine`` taken with bit 0 of its input
     - 108 faults
   * - data passes only through arithmetic and select inputs
     - a power square masked by its valid bit
     - 1 fault
   * - a valid output is written while the enable is high
     - the drain cut to ``FFT_LATENCY - 2``
     - 1 fault, at cycle 780
   * - the delay SRAM uses rows 0 to 127 only
     - write row ``{pointer[0], pointer}``
     - 1,211 faults
   * - registers with a reset are known after it
     - ``odd_position`` reset to an unknown value
     - 835 faults
   * - nothing unknown is left once the second frame is in
     - the same check at cycle 100 instead of 514
     - 465 unknown registers and words, and 7 of 8 memories wholly unknown
   * - every valid output is known (``--control``)
     - ``window_control.patch``
     - unknown from the eighth FFT output on

The contracts
-------------

Mutant 17's proof and the first part of the stacker's contract rest on the lane's port rules and
on its output timing. runs/lane_contract_1.rst proves, on ``rcmc_lane``, that the FFT's frames are
unbroken and that the lane gives its words exactly ``LANE_LATENCY`` cycles after a start and then
on every second cycle, given the lane's port rules. runs/top_contract_1.rst proves on ``rcmc``
that the top keeps those port rules at every lane (``top_contract_ports``), and that grants come on
even cycles and lane words on odd ones (``top_contract_phase``), with the lanes replaced by a
timing model. That record leaves open whether the model agrees with the lane. Here
``lane_contract_model_latency`` closes it: the lane's latency property, proved on ``rcmc_lane``,
holds on the model as well (k-induction with the model's stage invariants, 1 s), and fails on a
copy of the model whose words come one cycle early (counterexample in 346 s). Both equal the
same reference under the same rules, so the model's ``out_valid`` is the lane's. The model's
``buffer_release`` comes from the same beam buffer behind the same input registers, which was
read, not proved.

The stacker's queue rules are still not proved (``top_contract_queues`` left its induction step
undecided), so mutants 7 and 27 remain equal only as far as the stacker's interface assertions
hold. Those are asserted in every bench run.

The contract scripts were run again on this branch after the merges::

   $ python3 tests/mutants/lane_contract.py -j 8
   PASS lane_contract_frame: proved, 1 s
   PASS lane_contract_latency: proved, 17 s
   PASS lane_contract_promises: proved, 382 s
   ... 10 passed, 0 failed (before the model jobs were added)
   $ python3 tests/mutants/lane_contract.py lane_contract_model_latency
   PASS lane_contract_model_latency: proved, 1 s
   $ python3 tests/mutants/lane_contract.py lane_contract_model_latency_early
   PASS lane_contract_model_latency_early: counterexample found, 346 s
   $ python3 tests/mutants/top_contract.py --all top_contract_ports top_contract_phase
   PASS top_contract_ports: proved in 12 s
   FAIL top_contract_phase: not proved (TIMEOUT) in 1207 s
   PASS top_contract_ports_control: counterexample found in 11 s
   PASS top_contract_phase_control: counterexample found in 6 s
   $ python3 tests/mutants/top_contract.py top_contract_phase
   PASS top_contract_phase: proved in 90 s
   $ python3 tests/mutants/top_contract.py --control top_contract_queues
   PASS top_contract_queues_control: counterexample found in 33 s

``top_contract_phase`` read the same model in all three runs (the AIGER files are identical), but
PDR's search depends on its own time limits: it closed in 21 s in the run of record
top_contract_1, timed out at 1,200 s in a run beside other proofs, and closed
in 90 s on the idle machine. Its result is a proof whenever it closes, but the script may need a
second run on a loaded machine. The same PDR engine, given the phase control's model in place of
bounded model checking, found the control's counterexample, so the engine is not vacuous on this
model.

Whole run
---------

``make mutant-proofs THREADS=4`` ran on a clean clone of 5811016 with an empty build folder and
an empty ``HOME``, beside a CI run, and took 25 min 46 s::

   NOT RUN m17_drain_count: the miter timed out at 1,200 s (runs/mutants_1.rst); mutant 17 is
   proved in parts (README)
   8 passed, 0 failed           (prove.py --all)
   5 passed, 0 failed, 2.6 min  (fft_control.py)
   PASS fft_window: every valid output known
   PASS fft_window_control: unknown output shown
   12 passed, 0 failed          (lane_contract.py)
   PASS top_contract_ports: proved in 11 s
   PASS top_contract_phase: proved in 46 s
   4 passed, 0 failed           (top_contract.py, with the two controls)
   1 passed, 0 failed           (the queue control)

Every step passed: 32 proofs and controls, and the miter that the split proof replaces is
listed as not run.

Not checked
-----------

The window simulation covers two frames a window and relies on the check that nothing of the
window's start is left before a third frame can begin. The word pointer is not varied; the
argument that any start value acts alike rests on the delay's use of the pointer's difference
only. Every part is about the RTL in functional mode with registers starting at zero or at
reset. Scan shifting is not covered. The ``--seed 2`` draw's survivors were not examined.
