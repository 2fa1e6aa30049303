Lane contract 1: frames and output timing proved from the lane's port rules
============================================================================

The proof of mutant 17 assumes that the FFT's input frames are unbroken (``frame_unbroken`` in
lane_fft.sv), and the proofs of mutants 7 and 27 assume that a lane's words come ``LANE_LATENCY``
cycles after its start and then on every second cycle. Both are properties of the lane. This run
proves them from the rules that the top keeps at the lane's ports, on ``rcmc_lane`` with its
buffer, ramp, FFT and power detector. ``tests/mutants/lane_contract.py`` builds each proof and
control under ``build/mutant_proofs/NAME/`` and prints one PASS or FAIL line each. It exits 0 only
when every proof closes and every control finds its counterexample.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - statement
   * - frame
     - in ``u_fft``, ``input_valid && input_position != 255`` implies ``in_valid``
   * - latency
     - ``out_valid`` is high in cycle ``s + 282 + 2k`` (``k`` from 0 to 127) after every cycle
       ``s`` with ``start_valid`` and ``rst_n`` high, unless a reset comes in between, and in no
       other cycle
   * - buffer promises
     - at the buffer's inputs, start and drop never together, a start only when no read is active
       or in its last cycle, and never three releases outstanding

Each property is checked in every cycle with ``rst_n`` high from the first reset on. ``rst_n`` is
otherwise free: it may fall or rise in any half period, also together with a clock edge. The state
before the first reset is free.

For the latency property the harness keeps the ages of the last three starts (cycles since each,
from 1 in the cycle after the start, held at 600 once past every window). Starts are at least 256
cycles apart and a start's words end 536 cycles after it, so no older start can have a word due.

Port rules
----------

These are all that the proofs assume.

.. list-table::
   :header-rows: 1

   * - rule
     - written in
     - form in the proof
   * - ``scan_en`` is 0
     - interface, lane partition (functional use)
     - at the port, in every half period
   * - ``start_valid`` and ``drop_valid`` are never high together
     - assertions of rcmc_lane.sv and lane_buffer.sv
     - at the ports
   * - ``start_valid`` comes at least 256 cycles after the previous one
     - interface, and the buffer's assertion ``!read_active || read_count == 255``
     - at the ports, counted by the harness since the last reset
   * - a start or a drop only with a written beam waiting
     - lane_buffer.sv (``beams_waiting != 0``)
     - at the buffer's inputs, over ``beams_waiting``
   * - a beam's first sample only into a free half
     - lane_buffer.sv (``half_busy != 2'b11``)
     - at the buffer's inputs, over ``write_index`` and ``half_busy``

The buffer sees ``sample_valid`` one cycle and ``start_valid`` and ``drop_valid`` two cycles after
the lane's ports. The last two rules are stated as the RTL states them, over the buffer's state,
which in each cycle follows from the port inputs of earlier cycles, so they act as rules on the
inputs. The fourth is one cycle looser than the interface, which allows a start from the cycle
after the beam's last ``sample_valid``: at the buffer a start may also come in the same cycle. The
buffer's fifth assertion, no three releases outstanding, is not assumed but proved (buffer
promises). The frame and latency properties need only the spacing of starts, and they are proved
a second time with that rule alone (``*_spacing_only``).

Method
------

The harness (``lane_contract_path.sv``) holds the lane, the start history and the property
modules, which are formal Verilog in ``lane_contract_rules.v`` because the RTL is read with its
assertions dropped. Every step is half a clock period (``clock_toggles`` of ``rules.v``), so the
asynchronous reset and the buffer's gated write clock are modelled as built, with the latch model
of the clock gates. The kit's SRAM cells are deleted after flattening, so their read data is free.

None of the lane's outputs is a port of the harness, so after flattening only logic that reaches
an assertion or an assumption is left. The script lists the registers before and after and fails
if any of twelve data path registers (input data, delay, buffer data, ramp phase and output, FFT
input data, drain count, delay pointer, power) is left, or is missing before. What is left:

.. list-table::
   :header-rows: 1

   * - job
     - register bits left (lane and harness)
     - lane registers
   * - frame
     - 85
     - start and drop pipes, buffer control and write address, ramp valid pipe, FFT input valid
       and position
   * - latency
     - 185
     - as for frame, and every butterfly's valid and position, the twiddle positions and the
       power detector's valid bits
   * - buffer promises
     - 69
     - start and drop pipes, buffer control and write address

The write address stays because the free-half rule reads ``oldest_half``, which takes its
top bit. The script also checks that the model holds exactly the assumptions that the job names. Both
checks were seen to fail, the first with a control register and an unknown name added to the list,
the second with the rules file read without the job's defines, a mistake that an early run made
unnoticed.

PDR did not close either property on its own. We therefore wrote where every start must be in the
pipeline as invariants over the start ages, and k-induction closes with them at a depth of four
half periods. Every invariant is asserted beside the property, so it is proved and not assumed.
A frame lasts 256 cycles from the offset below.

.. list-table::
   :header-rows: 1

   * - register
     - first cycle after ``start_valid``
   * - ``start_pipe[0]``, ``start_pipe[1]``
     - 1, 2 (one cycle each)
   * - buffer ``read_active``, ``read_count``
     - 3
   * - buffer ``valid_pipe``, ``out_valid``
     - 4, 5, 6
   * - ramp ``valid_pipe``
     - 7 to 11
   * - FFT ``input_valid``, ``input_position``
     - 12
   * - stage 0 half, quarter, twiddle position
     - 141, 206, 207
   * - stage 1 half, quarter, twiddle position
     - 240, 257, 258
   * - stage 2 half, quarter, twiddle position
     - 267, 272, 273
   * - stage 3 half, quarter (FFT ``out_valid``)
     - 276, 278
   * - power ``square_valid``, ``power_valid``
     - 279, 280
   * - lane ``out_valid``
     - 282, then every second cycle to 536

Positions count from 0 at the offset and rest at 0 between frames, and ``odd_position`` is bit 0
of the power detector's position.

Controls
--------

Each control must fail on the property it belongs to, not on another assertion. They run bounded
model checking (ABC's ``bmc3``) with every port rule, from a stimulus that only narrows the
search: a reset in the first cycle, the samples of two beams in the next 256 cycles, and starts
and drops only in the eight cycles after each beam's last sample and 256 cycles after the first.

.. list-table::
   :header-rows: 1

   * - control
     - change
     - counterexample
   * - ``frame_short_read``
     - the buffer's read ends after 128 cycles (``lane_contract_short_read.patch``)
     - frame fails at step 534, when the FFT's input stops at position 127
   * - ``frame_no_spacing``
     - the start spacing rule is dropped
     - a second start restarts the active read at ``read_count`` 126, the frame runs 383 cycles
       and frame fails at its end, step 1046
   * - ``latency_early_start``
     - the start bypasses the pad register (``lane_contract_early_start.patch``)
     - the first word comes after 281 cycles, step 820
   * - ``promises_early_drop``
     - the drop bypasses the pad register (``lane_contract_early_drop.patch``)
     - a start at the port followed by a drop meet at the buffer, step 260
   * - ``back_to_back``
     - none: asserts that no start comes exactly 256 cycles after the previous one
     - refuted, so the rules admit back-to-back frames

Results
-------

Run with ``tests/mutants/lane_contract.py -j 11`` (logs in ``build/mutant_proofs/*/sby.log``; a
register wire holds one or more bits)::

   PASS lane_contract_frame_spacing_only: proved, 2 s, 13 register wires
   PASS lane_contract_frame: proved, 2 s, 22 register wires
   PASS lane_contract_promises_early_drop: counterexample found, 4 s, 19 register wires
   PASS lane_contract_back_to_back: counterexample found, 10 s, 18 register wires
   PASS lane_contract_frame_short_read: counterexample found, 12 s, 23 register wires
   PASS lane_contract_latency: proved, 16 s, 45 register wires
   PASS lane_contract_latency_spacing_only: proved, 20 s, 36 register wires
   PASS lane_contract_frame_no_spacing: counterexample found, 28 s, 20 register wires
   PASS lane_contract_promises: proved, 74 s, 18 register wires
   PASS lane_contract_latency_early_start: counterexample found, 563 s, 46 register wires
   10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - job
     - engine
     - result
     - time
   * - frame, with invariants
     - k-induction, smtbmc with z3, depth 4
     - proved (also with the spacing rule alone)
     - 2 s
   * - latency, with invariants
     - k-induction, smtbmc with z3, depth 4
     - proved (also with the spacing rule alone)
     - 16 s (20 s)
   * - buffer promises
     - ABC ``pdr``
     - proved
     - 74 s (295 s in an earlier run on a busier machine)
   * - controls
     - ABC ``bmc3``
     - each fails on its own property
     - 4 to 563 s
   * - frame, PDR alone
     - ABC ``pdr``
     - time-out at 3,600 s in frame 452
     - 3,600 s
   * - latency, PDR alone
     - ABC ``pdr``
     - time-out at 3,600 s in frame 201
     - 3,600 s

The two PDR runs were made by hand from the proofs' folders with the invariants left out, and the
script does not repeat them. An earlier PDR run of frame alone timed out at 600 s in frame 104.

Not checked
-----------

The proofs cover the RTL in functional mode (``scan_en`` at 0), not the netlist or scan shift.
The two buffer rules on beams and halves are taken over from the RTL's assertions as they stand.
The latency property is the lane's part of the stacker's contract, so that part now rests on the
spacing of starts alone, which dispatch keeps but no proof covers. The rest of that contract
(grants on even cycles, the stacker's queue assertions) is still assumed. The controls search
from one stimulus, so they show that the properties can fail under the rules, not every way in
which they can.
