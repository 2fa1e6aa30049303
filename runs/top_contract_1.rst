Top contract 1: the stacker's contract and the lanes' port rules from the top
=============================================================================

The proofs of mutants 7 and 27 assume the stacker's contract (``stacker_rules`` in
tests/mutants/rules.v), and the lanes assert port rules that no proof covered. Here we prove them
on ``rcmc`` itself, from its ports, with ``tests/mutants/top_contract.py``. The harness
(``top_contract.sv``) instantiates ``rcmc`` and reads the properties through hierarchical names,
as ``stacker_path.sv`` does.

Model
-----

Every proof reads the RTL with the assertions dropped and builds its model in
``top_contract_model.py``:

- ``scan_en``, ``test_mode`` and ``scan_in`` are tied to 0 (functional mode). The first cycle is
  in reset, and ``rst_n`` is free after it. The beam link's pins and ``stack_ready`` are free, with
  no rule on them. No other assumption is made.
- One clock, ``clk``, with ``multiclock off`` and ``async2sync``. A flip-flop behind a latch clock
  gate is turned into a flip-flop on ``clk`` with the gate's enable, which is what the gate does
  while its test enable is 0. Five gates reach the cone (the drain's and the four beam buffers'
  write side) and 38 bits move onto enables.
- The packetizer's domain is cut where it reaches the core (``u_fifo.read_gray``,
  ``packet_rst_n``, ``stack_acknowledge``), so its signals are free.
- The scheduler's table is cut at the lookup that feeds the decision (``lookup_code``,
  ``lookup_marked``, ``lookup_behind``, ``same_location``). Every grant, drop or hold that the
  table could give is then covered, and the drain, FIFO, packetizer and bank pipes leave the
  model. The phase, bank spacing and event handshake of the scheduler stay.
- The kit's SRAMs are cut out (``expose -evert``), so their data is free.
- Output ports are dropped and unused logic is removed, so that only the cone of the properties
  stays. ``coi.txt`` in each proof's folder lists the flip-flop bits that remain, by instance. No
  data register of the ramp, FFT, power detector or bank pipes remains (the FFT keeps its valid
  and position registers, 104 bits a lane), and the script fails if a bit of the packetizer, the
  drain or bank 0's pipe does.

Results
-------

``python3 tests/mutants/top_contract.py --all`` builds each proof under
``build/mutant_proofs/NAME/``.

.. list-table::
   :header-rows: 1

   * - proof
     - properties
     - lanes
     - engine
     - bits
     - result
   * - top_contract_ports
     - the port rules of ``rcmc_lane`` and ``lane_buffer`` on start, drop and sample (24)
     - real
     - k-induction, smtbmc with Yices, depth 6
     - 1,185
     - proved in 13 s
   * - top_contract_phase
     - grants on even cycles, lane words on odd ones, neither while the stacker's reset is low
     - timing model
     - abc pdr
     - 1,189
     - proved in 28 s
   * - top_contract_phase_lanes
     - as above
     - real
     - abc pdr
     - 1,561
     - time-out at 1,200 s; grants and reset closed at frame 1, the words' phase did not
   * - top_contract_queues
     - no word to an empty queue, order kept, no queue or order overflow
     - timing model
     - k-induction, smtbmc with Yices, depth 1
     - 1,521
     - not proved: no answer to the induction step after 2,800 s

Each proof but ``top_contract_phase_lanes`` has a control, a patch to a copy of ``rtl/`` that
breaks a property, checked on the properties alone by bounded model checking from reset:

.. list-table::
   :header-rows: 1

   * - control
     - change
     - result
   * - top_contract_ports_control
     - dispatch counts one complete beam for each lane from reset
     - counterexample in 11 s (a start to a buffer with no written beam)
   * - top_contract_phase_control
     - the scheduler grants on odd cycles too, and each lane starts with one beam counted, so that
       the first grant comes within 20 cycles of reset
     - counterexample in 6 s (a grant on an odd cycle)
   * - top_contract_queues_control
     - lane 0's grants never enter its stacker queue, and each lane starts with one beam counted
     - counterexample in 46 s, on the queue invariants, which this control keeps (lane 0's queue
       count against its frames)

The port rules needed invariants, which the same run proves (``lane_port_invariants`` in
``top_contract_rules.v``): the link receiver's sample count against the buffer's write index with
the samples in flight, dispatch's complete beams against the buffer's written beams with the
starts and drops in flight, two credits a lane shared by dispatch's credit, the busy halves, the
releases in flight and a group whose first sample is not yet written, the halves that the
oldest, read and written beams occupy, and dispatch's start spacing against the buffer's read
count. abc pdr had not closed the port rules without them after 30 minutes (12 of 24 outputs).

Lane timing model
-----------------

With the real lanes the FFT's position counters, 104 bits a lane, stay in the cone, and PDR did
not find the phase of the words in 20 minutes. ``top_contract_lane.sv`` replaces ``rcmc_lane``
for the other proofs. It keeps the lane's input registers and the real ``lane_buffer``, so the
releases are the buffer's own, and gives ``out_valid`` ``LANE_LATENCY`` (282) cycles after
``start_valid``, then on every second cycle for 128 words, through a delay, a hold and a window
stage of one frame each. It stands in for the lane only while starts are 256 cycles or more
apart, which ``top_contract_ports`` proves.

That the model agrees with ``rcmc_lane`` at ``out_valid`` and ``buffer_release`` under the lane's
port rules is a separate obligation, not proved here. The interface document states the latency,
but no proof covers it, so the phase and queue results hold for the real lanes only as far as
that agreement does.

Queue invariants
----------------

The queue rules need the age of every granted window. ``queue_invariants`` counts every window
as a frame in one stage of its lane (dispatch's start register, the model's delay, hold and word
window, the stacker's ``lane_ended``) and asserts: a frame's age has the parity of the phase, the
lane's queue holds exactly its frames with their banks in order, dispatch's spacing and the
scheduler's bank wait follow from the youngest frame, frames of one lane and of one bank are 256
cycles or more apart, and each bank's order queue lists the lanes of its frames by age with its
``lane`` register at the head. The stacker's own invariants of proof 27
(``stacker_invariants`` in rules.v) are asserted with them.

The base case passes, and the induction step was not decided:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - abc pdr, no invariants
     - time-out at 1,800 s, none of the four outputs proved
   * - k-induction, Yices, depth 3
     - time-out at 3,615 s, waiting for the solver in the last induction step
   * - k-induction, Yices and z3, depth 1, before the invariant that a startable lane has no
       spacing left
     - induction failed in 31 s and 86 s, on a state where dispatch showed a beam to a lane that
       still had a frame in its delay stage; the invariant was added
   * - k-induction, Yices and z3, depth 1
     - no answer from z3 after 2,800 s (stopped); the Yices run ended without a result after 15
       minutes, its folder having been reused
   * - the same with dispatch's head value and the link receiver's head word cut (848 bits)
     - no answer from Yices or z3 after 2,300 s (stopped)
   * - abc pdr with the invariants
     - not run: the AIGER writer stops on undefined bits that the flow's optimization leaves in
       the invariants' unused counter bits

So the stacker's queue rules (no word to an empty queue, order kept, no overflow) stay assumed
by the proofs of mutants 7 and 27. A counterexample from reset to a real queue failure needs
about 300 cycles, and ``abc bmc3`` had reached 103 of 340 frames after 470 s, so the queue
control checks the invariants instead, whose failure comes within 30 cycles.

Not checked
-----------

- The agreement of the lane timing model with ``rcmc_lane``.
- The words' phase and the queue rules with the real lanes.
- The FFT's unbroken frames (``frame_unbroken``, the assumption of proof 17) follow from the
  buffer's read sequence and the start spacing, but are not among these properties.
- The cut scheduler table covers more behaviour than the design has, so a failure there could be
  spurious; none was seen. The cut packetizer domain and SRAM data are free in the same way.
- Scan shift (``scan_en`` or ``test_mode`` high) is outside every proof.
