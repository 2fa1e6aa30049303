Mutants 5: the stacker's queue rules on the top
================================================

Mutants 7 and 27 are proved equal under the stacker's contract, and the contract's queue rules
were the part that no proof covered: ``top_contract_queues`` (runs/top_contract_1.rst) passed its
base case and left the induction step undecided. This run rewrites the queue invariants. The
lanes' two rules now close on the whole top in seconds and join ``make mutant-proofs``. The
banks' two order rules still do not close. No RTL changed (the RTL is that of 5431353), and no
draw or configuration changed.

The rule as it stood
--------------------

We first ran the proof unchanged, with a budget of 25 minutes::

   $ timeout 1500 python3 tests/mutants/top_contract.py top_contract_queues
   engine_0.basecase: Status returned by engine for basecase: pass
   engine_0.induction: Trying induction in step 0..
   engine_0.induction: waiting for solver (1 minute)
   (stopped by the budget at 1,500 s, no answer)

So there was no counterexample to read. The solver never answered the induction step, on the
1,521-bit model or on a 558-bit one with dispatch's head, its complete beams and the link
receiver's last-sample flag cut (``TIMEOUT`` at 1,217 s). ABC on the same model did no better:
``pdr`` proved 80 of the 377 separate assertions in 40 s and was stopped soon after, and ``ind -F 2`` (the
one-step induction on all of them together) gave no answer in 600 s.

Cause
-----

Two things made the step hard for every solver, and neither was a missing invariant.

- The invariants picked fields by a computed index (``lane_slots[24*l + 6*index +: 3]``,
  ``order_lane[8*b + 2*index +: 2]``). Each becomes a shift of the whole vector by a 32-bit
  amount. Rewriting the same lookups as a compare for each index made counterexamples to
  induction appear in 3 to 11 s where there had been no answer for 20 minutes.
- The old invariants ranked every frame of a bank against the others and counted held entries
  (the stacker's own ``stacker_invariants`` sums 16 entries a bank). Such counting arguments
  are slow for SAT solvers, and the new invariants avoid it.

New invariants
--------------

The harness now counts the age of every entry of the lanes' queues and of the banks' order
queues, in cycles since its grant, and notes for each entry its partner, the entry that the
same grant wrote into the other queue. With the lane timing model a frame sits in dispatch's
start register at age 1, in the model's delay at 2 to 257, its hold at 258 to 282 and its word
window at 283 to 537, and in the stacker's ``lane_ended`` at 538. ``queue_invariants`` asserts:

.. list-table::
   :header-rows: 1

   * - group
     - invariant
   * - lane stages
     - a lane queue holds at most three entries, exactly one for each active stage, each held
       entry's age is odd on odd cycles and picks out its stage and that stage's count, and an
       entry is 256 cycles or more older than the next one in its queue
   * - dispatch and stacker
     - dispatch's spacing is 255 in the start stage, 254 less the delay count while that is 253
       or less, else 0, a startable lane has no spacing left, the word index is half the window
       count rounded up, the head entry's bank is in ``head_bank``, and ``window_ended`` is the
       head bank of each ending lane
   * - head entry
     - words and the window's end come from the lane's head entry, and a head entry of age 283
       or more has its partner at the head of its bank's order queue
   * - partners
     - every held entry of either queue has its partner held, with the same age, bank, lane and
       entry numbers, checked pair by pair
   * - bank order
     - an order queue holds at most three entries, an order entry is 256 cycles or more older
       than the next one, entries behind the head are 282 cycles old or less and the third 26 or
       less, ``bank_wait`` is 256 less the youngest entry's age while that is under 256, else 0,
       and the bank's ``lane`` register names its head entry's lane
   * - rules
     - no word to an empty lane queue and no lane queue overflow (``STACKER_LANE_QUEUES``), a
       bank's words only from the head of its order and no order queue overflow
       (``STACKER_BANK_ORDER``)

The stacker's own invariants (``stacker_invariants``, rules.v) are no longer asserted on the
top. Proof 27 still carries them.

The lanes' queues close
-----------------------

``top_contract_queue_lanes`` asserts the first three groups (without the head entry's partner)
and the lanes' two rules. It reads the whole top with the lane timing model, the link receiver,
mapper and dispatch included (1,541 flip-flop bits), and closes by k-induction of depth 1 on
Yices. No sum in it is wider than 11 bits. Its control reuses ``top_contract_queues_control.patch``
(lane 0's grants never enter its queue and each lane starts with one beam counted), keeps the
invariants and fails on lane 0's queue count against its stages (``count == stages``). The top
contract lines of ``make mutant-proofs``, run on this branch::

   $ python3 tests/mutants/top_contract.py --all top_contract_ports top_contract_phase top_contract_queue_lanes
   PASS top_contract_ports: proved in 11 s
   PASS top_contract_phase: proved in 56 s
   PASS top_contract_queue_lanes: proved in 10 s
   PASS top_contract_ports_control: counterexample found in 11 s
   PASS top_contract_phase_control: counterexample found in 4 s
   PASS top_contract_queue_lanes_control: counterexample found in 8 s
   6 passed, 0 failed
   $ python3 tests/mutants/top_contract.py --control top_contract_queues
   PASS top_contract_queues_control: counterexample found in 25 s

The whole ``make mutant-proofs`` target was not run.

The banks' order does not close
-------------------------------

``top_contract_queues`` asserts every group and all four rules, on the model with dispatch's
head, complete beams and last-sample flag cut (1,122 bits), so that any beam event may come
whenever its lane may start. Each attempt below is k-induction of depth 1 on Yices unless said.

.. list-table::
   :header-rows: 1

   * - invariants
     - result
   * - as before this run (frames ranked by age, ``stacker_invariants``)
     - no answer at 1,500 s; with the cuts ``TIMEOUT`` at 1,217 s; ABC ``ind -F 2`` no answer in
       600 s
   * - entry ages on both queues, order entries matched to lane entries by age, lookups by a
       computed index
     - stopped without an answer after 5 minutes; the lane half alone proved in 3 s, which
       showed the bank half to be the slow one
   * - the same without ``stacker_invariants``
     - counterexample in 13 s, a bank popping its order queue with no window ending;
       ``window_ended`` and ``head_bank`` were added to the lane group
   * - partner numbers instead of matching by age, with head entry lemmas
     - stopped without an answer after 2 minutes, twice
   * - lookups by a compare for each index
     - counterexample in 3 s, a 3-bit head pointer compared with a 2-bit entry number (fixed),
       then no answer after 5 minutes, nor from Yices or z3 without presat after 2 minutes
   * - order entries with their own age
     - stopped without an answer after 3 minutes
   * - partners and ages checked pair by pair (the final form)
     - base case passed, then no answer to the step: Yices stopped at 1,000 s, ABC ``ind -F 2``
       at 400 s

To see which part was slow, we removed groups or turned them into assumptions in copies of the
model. Removing any one bank group gave a counterexample to induction within 5 to 11 s (without
the order ages' spacing it failed the head entry lemma, without the partners the bank wait,
without the bank wait the spacing), so each group is needed. With every other assertion assumed
at both steps, the bank order group alone and the partner group alone each timed out at 240 s,
and so did the rules alone. We read this as a step that the solvers cannot decide in this time
rather than a missing invariant, but that is not shown: no counterexample was found, and no
proof either.

So the banks' order rules (a bank takes words only from the lane at the head of its order, and
no grant beyond an order queue's depth) stay assumed by the proofs of mutants 7 and 27. The RTL
asserts both in every bench run.

Not checked
-----------

- The banks' order rules, as above.
- The lane timing model's agreement with ``rcmc_lane`` at ``buffer_release`` was read, not proved
  (runs/mutants_2.rst). ``out_valid`` is covered by ``lane_contract_model_latency``.
- The full ``top_contract_queues`` run of record read the invariants before two unused lookup
  functions and some comments were removed from ``top_contract_rules.v``, with the same
  assertions.
- Scan shift is outside every proof.
