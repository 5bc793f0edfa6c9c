Counter events at a core reset
==============================

The frame counters (``FRAMES_ACCEPTED`` to ``FRAMES_MALFORMED``) count one-cycle
event registers: ``count_accepted``, ``count_behind``, ``count_outside``,
``count_duplicate`` and ``count_error`` in ``frame_input.sv``, and
``count_malformed`` in ``boundary_tracker.sv``. Each register is cleared by
the core reset. A register that kept its value through the reset would add
the event of the cycle before the reset's first synchronized cycle to its
counter in the first cycle after the reset. The counter would then read 1 after
the reset with no frame sent, where the interface document (Resets) says that
every counter is zero.

The fault and why no run showed it
----------------------------------

At ``c17c7ed``, the fault ``count_duplicate <= 1'b0;`` → ``;`` at
``frame_input.sv`` line 263 passed all twelve bench runs. The scratch runs
(the simulator, seed 1, each run of ``design.json`` on a copy with the line
emptied) showed the same for the other event registers:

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

The frame input registers a beat, finds the frame's start in the next cycle
and raises the event one cycle later. The core reset pin passes two flops, so
logic sees the reset from the third rising edge after the pin falls. A kept
event shows only if a frame starts in the cycle in which the pin falls. The
bench drops the pin ``phase`` ps after a rising edge and stops its sender at
the next falling edge. So the frame must start on the falling edge just before
the pin falls (a phase above half a period). In none of the run's earlier core
resets was the sender's beat on that edge the first beat of a counted frame.
TLPs keep issuing for cycles after their frames, so ``count_issued``'s fault was
caught.

The test
--------

The ``resets`` run (``model/generate_cases.py``) ends with five core resets.
Each cuts a run of one-beat frames of one kind, sent back to back, 12 cycles
after the run starts. Each reset drops the pin 600 to 800 ps after an edge.
After each reset, all eight counters, every source's control, base and status
and the credits are checked, as after the run's other core resets. The runs:

* frames that end with ``frame_error``, four in each source's window, for
  ``FRAMES_ACCEPTED`` and ``FRAMES_ERROR``;
* frames that count no TLP, for ``FRAMES_MALFORMED``;
* frames behind source 0's window, for ``FRAMES_BEHIND``;
* frames for the closed source 7, for ``FRAMES_OUTSIDE``;
* copies of four frames of source 0 that hold their slots, for
  ``FRAMES_DUPLICATE``. Posted credits are held back across a reset first, so
  no credit comes for the frames' TLPs.

The run grew to 708 steps, more than the bench's 512-step script table, and
the bench reads a longer file with no more than a warning. The table now holds
1,024 steps. The generator stops with an error when a case outgrows any of
the bench's four tables. With the step limit set back to 512, it stopped on
this run: ``resets: 708 steps, more than the testbench's 512``.

Measured
--------

Scratch runs at ``765365e``, the simulator, seed 1, 1 ns:

* The unchanged RTL passes ``resets`` (8,263 cycles, 413 frames sent, no
  error).
* Each fault fails it on its own counter. ``make counter_reset_bad`` plants
  the six faults (``tests/faults/*_event_kept_over_reset.patch``), runs
  ``resets`` on each copy and requires the failure on the register that the
  fault's header names:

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

* The target failed on a bad input: with ``c17c7ed``'s ``resets`` case, the
  accepted fault's run passed, and the target failed.
* Release 2.3's patched copy: the scratch copy had the patches of releases
  1.1, 2.2 and 2.3 applied to this tree, with offsets alone. Its generator
  reproduced every committed case, and its 32 model tests passed. At 909 ps it
  passed ``resets`` (8,308 cycles). With line 263 emptied, it failed on
  ``020c`` at the same step.
* CI (``.ci/run`` on a clean clone of ``ed6d75c`` with an empty HOME): 16 of
  16 targets passed in 774 s. ``make counter_reset_bad`` was among them, and
  so were the benches of releases 1.0, 1.1, 2.2 and 2.3, each with the new
  ``resets``, with coverage and mutants.
* Clean ``make -j2 signoff`` of ``ed6d75c`` (fresh clone, empty HOME, 02:29
  to 03:42 UTC, make exit 0). It rebuilt release 2.0's DEF ``6814434d...``
  and release 2.3's final DEF ``576fefe1...`` and gave SIGNOFF PASS with 31
  checks, every own check passing (``runs/clean_signoff.txt``). Its bench
  passed 17 of 17 items and its gate-level runs 24 of 24, both with the new
  ``resets``. Coverage stayed at 99.87% of lines and 99.64% of branches,
  mutants at 96.7% and 90% (29 of 30 and 18 of 20 caught), with the same
  three survivors. Setup is +9.6 ps, hold +11.6 ps and power 255.63 mW, as at
  ``3299762``.
* The four-state ``credit_start`` run passes with the duplicate fault. The
  register is unknown from power-up through the first reset, and the
  counter's update, an ``if`` on an unknown event, leaves the counter at
  zero. So only a core reset after traffic shows the fault.

Not covered
-----------

``count_overflow`` (``boundary_tracker.sv`` line 522) exists only in the
descriptor FIFO below four starts per beat. At the delivered four starts per
beat it is not elaborated, so no output can show its fault. Below four, no run
makes an overflow drop in the cycle before a core reset, and no such run was
tried.
