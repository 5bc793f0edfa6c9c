Counter events at a core reset
==============================

The frame counters (``FRAMES_ACCEPTED`` to ``FRAMES_MALFORMED``) count
one-cycle event registers. ``count_accepted``, ``count_behind``,
``count_outside``, ``count_duplicate`` and ``count_error`` are in
``frame_input.sv``, and ``count_malformed`` is in ``boundary_tracker.sv``. The
core reset clears each of them. Suppose one of these registers kept its value
through the reset. The event of the cycle before the reset's first
synchronized cycle would then reach its counter in the first cycle after the
reset. The counter would read 1 with no frame sent, where the interface
document (Resets) says that every counter is zero.

The fault and why no run showed it
----------------------------------

At ``c17c7ed``, the fault ``count_duplicate <= 1'b0;`` → ``;`` at
``frame_input.sv`` line 263 passed all twelve bench runs. Scratch runs found
the same for the other event registers. Each run of ``design.json`` was made
on a copy with the line emptied, in the simulator with seed 1.

.. list-table::
   :header-rows: 1

   * - fault: the register keeps its value through a core reset
     - bench runs at ``c17c7ed``
   * - ``count_accepted``, ``frame_input.sv:260``
     - 12 of 12 pass
   * - ``count_behind``, ``frame_input.sv:261``
     - 12 of 12 pass
   * - ``count_outside``, ``frame_input.sv:262``
     - 12 of 12 pass
   * - ``count_duplicate``, ``frame_input.sv:263``
     - 12 of 12 pass
   * - ``count_error``, ``frame_input.sv:264``
     - 12 of 12 pass
   * - ``count_malformed``, ``boundary_tracker.sv:574``
     - 12 of 12 pass
   * - ``count_issued``, ``ordering_engine.sv:564``
     - ``resets`` fails on ``TLPS_ISSUED`` (``021c``)

The frame input registers a beat and finds the frame's start in the next
cycle. It raises the event one cycle after that. The core reset pin passes two
flops, so logic sees the reset from the third rising edge after the pin falls.
A kept event therefore shows only if a frame starts in the cycle in which the
pin falls.

The bench drops the pin ``phase`` ps after a rising edge, and its sender stops
at the next falling edge. So the frame must start on the falling edge just
before the pin falls, which needs a phase above half a period. In none of the
bench's core resets was the sender's beat on that edge the first beat of a
counted frame. The ``count_issued`` fault was caught, since TLPs keep issuing
for cycles after their frames.

The test
--------

The run ``counter_resets`` (``model/generate_cases.py``) has five core resets.
Each cuts a run of one-beat frames of one kind, sent back to back, 12 cycles
after the run starts, and drops the pin 600 to 800 ps after an edge. After
each reset it checks all eight counters, every source's control, base and
status, and the credits, as ``resets`` does after its core resets. The runs
are:

* frames that end with ``frame_error``, four in each source's window, for
  ``FRAMES_ACCEPTED`` and ``FRAMES_ERROR``;
* frames that count no TLP, for ``FRAMES_MALFORMED``;
* frames behind source 0's window, for ``FRAMES_BEHIND``;
* frames for the closed source 7, for ``FRAMES_OUTSIDE``;
* copies of four frames of source 0 that hold their slots, for
  ``FRAMES_DUPLICATE``. The posted credits are held back across a reset
  first, so no credit comes for the frames' TLPs.

The bench and the cases of the twelve runs are locked copies. ``design.json``
holds twelve runs, the most that the sign-off's design check allows. So
``counter_resets`` is a run of its own with 408 steps, within the bench's
512-step script table. The generator writes it with the other cases
(``EXTRA_RUNS``), and the model tests check it against its committed case.
The sign-off configurations of releases 1.0, 1.1, 2.2 and 2.3 give it as an
extra bench (``[[extra_bench]]``). Coverage and mutants therefore run it, and
it must pass with no mutant on. The ``bench`` check runs only the twelve
runs.

The bench reads a script longer than its table with no more than a warning,
and drops the rest. The generator therefore stops with an error when a case
outgrows any of the bench's four tables. It was seen to stop on a 708-step
case, the five cuts added to ``resets``: ``resets: 708 steps, more than the
testbench's 512``.

Measured
--------

These are scratch runs of ``82ff054``'s bench and case in the simulator, seed
1, at 1 ns.

* The unchanged RTL passes ``counter_resets`` (3,979 cycles, 95 frames sent,
  no error).
* ``make counter_reset_bad`` plants the six faults
  (``tests/faults/*_event_kept_over_reset.patch``) and runs
  ``counter_resets`` on each copy. Each fault must fail the run on the
  register that its header names, and each does:

  .. list-table::
     :header-rows: 1

     * - fault
       - register read after the reset
       - cut that shows it
     * - ``accepted_event_kept_over_reset``
       - ``0200`` reads 1, expected 0
       - frames ending with ``frame_error``
     * - ``error_event_kept_over_reset``
       - ``0210`` reads 1, expected 0
       - frames ending with ``frame_error``
     * - ``malformed_event_kept_over_reset``
       - ``0214`` reads 1, expected 0
       - frames that count no TLP
     * - ``behind_event_kept_over_reset``
       - ``0204`` reads 1, expected 0
       - frames behind the window
     * - ``outside_event_kept_over_reset``
       - ``0208`` reads 1, expected 0
       - frames for a closed source
     * - ``duplicate_event_kept_over_reset``
       - ``020c`` reads 1, expected 0
       - copies of frames that hold their slots

* The target was seen to fail on a bad input. The case was written with the
  first three cuts' pins falling before the falling edge (200 to 450 ps), and
  there the accepted fault's run passed.
* The sign-off command on release 1.0's configuration with the extra bench
  (``--only design,bench,coverage,mutants``, workspace) passed all four
  checks.

  * The extra bench passed its run (3,981 cycles).
  * Coverage: 100% of lines and 99.41% of branches.
  * Mutants: 96.7% and 90%, with the same three survivors.

* ``signoff lock`` in the workspace: LOCK PASS.
* CI (``.ci/run`` on a clean clone of ``f0476be`` with an empty HOME): 16 of
  16 targets passed in 871 s, ``counter_reset_bad``
  among them. The benches of releases 1.0, 1.1, 2.2 and 2.3 each ran
  ``counter_resets`` as their extra bench, and it passed in 3,981 cycles
  (1.0, 1.1) and 4,006 cycles (2.2, 2.3).
* Release 2.3's patched copy, made by applying the patches of releases 1.1,
  2.2 and 2.3 to this tree (offsets alone):

  * Its generator reproduced every committed case, and its 32 model tests
    passed.
  * At 909 ps it passed ``counter_resets`` (4,006 cycles).
  * With ``count_duplicate``'s reset line removed it failed on ``020c``.
  * With ``count_malformed``'s reset removed (line 679 of its
    ``boundary_tracker.sv``) it failed on ``0214``.

* Clean ``make -j2 signoff`` of ``f0476be`` (fresh clone, empty HOME, 04:37
  to 06:11 UTC, make exit 0). It rebuilt release 2.0's DEF ``6814434d...``
  and release 2.3's final DEF ``576fefe1...``, and gave SIGNOFF PASS with 31
  checks, every own check passing (``runs/clean_signoff.txt``).

  * Its mutants check ran ``counter_resets`` on release 2.3's copy as the
    extra bench, and it passed (4,006 cycles).
  * Coverage: 99.87% of lines and 99.64% of branches.
  * Mutants: 96.7% and 90%, with the same three survivors.
  * Setup +9.6 ps, hold +11.6 ps, power 255.63 mW, as at ``3299762``.

* The four-state ``credit_start`` run passes with the duplicate fault. The
  register is unknown from power-up through the first reset. The counter's
  update is an ``if`` on an unknown event, so it leaves the counter at zero.
  Only a core reset after traffic shows the fault.

Not covered
-----------

``count_overflow`` exists only in the descriptor FIFO below four starts per
beat: line 522 of ``boundary_tracker.sv``, and line 642 in release 2.3's
copy. At the delivered four starts per beat it is not elaborated, so no output
can show its fault. Below four, no run makes an overflow drop in the cycle
before a core reset, and no such run was tried.
