The release engine's source turn
================================

The release engine picks one cursor a cycle. Up to release 2.3 it kept a
single turn, ``last_source``, set to the source of every pick, and took the
lowest ready source at or above it. While the posted queue is full, only
request cursors are ready. A source whose read stood at the front of its frame
(source 0 in the case below) was then picked for the read, and the turn went
back to it. When posted room came back, the search started at source 0 again,
source 0 kept the turn while it was ready and source 1 got it next. Before the
turn passed source 1, the posted queue was full again and source 0's next
read was ready. Sources 2 to 7 held complete frames at their window bases and
were not released while the traffic lasted, so their windows stayed full and
their senders stopped.

The fix
-------

Release 2.4 (``eco/corrected/4_source_turn.patch``) keeps a turn for each
class, ``turn_source``, which only a handover to a source of that class
moves. The source that takes a turn in a handover is the first ready source
after the turn of the class that it would release; if there is none, the
lowest ready source takes it. The last pick (``last_pick``, one-hot) keeps its
turn while it is ready, which keeps the three-cycle frame advance that
``next_frame_within_three_cycles`` checks, but only in the classes whose
queues had room at the handover or that it has been picked for since
(``room_at_pick``). A read picked while the posted queue is full therefore
gives its source no hold on the posted stream when room comes back.

Three forms were run before this one:

* The per-class turn alone, with the keep on any ready class. ``source_turn``
  passed (931 cycles), but a source whose read was picked while the posted
  queue was full then kept the turn into its writes, and took a turn between
  every two other sources (in a scratch run with 30 frames from each source,
  source 0 held 51% of the turn until its frames were done).
* The keep judged on the queues' room at every pick. A source whose reads
  outlasted the full posted queue then recorded posted room on a read and
  carried into the posted stream as before (a scratch run with ten reads and
  completions in each of source 0's frames: 64 such carries).
* A separate wrap for each class, with the classes taking turns. It lowered
  ``four_starts_open``'s input figure from 87.70% to 81.64%, below the 87%
  that the run requires, and was dropped.

Keeping ``last_source`` unchanged on a request pick was not taken: a source
whose read leaves its frame must be picked again in the next cycle, and with
the turn still on the posted source it would not be.

The other rotating orders were read for the same fault. The grant allocator
keeps one turn for each pool, moved only by that pool's grants, and the
acknowledgement crossing and the slot tracker each serve one resource with a
turn that only their own picks move. The turn of the two request classes in
the ordering engine flips only when both classes compete for one lane and
neither continues the last TLP. None can be moved by a pick for another class
or resource, so none changed.

The test
--------

The run ``source_turn`` (``model/generate_cases.py``) follows the traffic of
the fault. The crossbar holds 255 credits of each class and returns what it
owes at most one a cycle, in four cycles of five (the bench's new credit mode
``CREDIT_PACED``), that is 0.8 posted credits a cycle against about 1.9 TLPs a
cycle in the frames. All eight sources are open, and every frame has 16
beats.

* Source 0 sends 100 frames. TLP 0 is a one-unit read and TLPs 1 to 30 are
  64-byte writes. In 6 frames of 10 a second read stands at a random index
  from 3 to 20 in place of a write.
* Sources 1 to 7 send 20 frames each of 31 writes of 64 bytes.

The bench's sender sends the queued frames in turn, each when its source's
window has room and its grants cover its reads. The bench measures, for each
source, how long it waits while it holds a complete frame with TLPs still to
issue, from the later of that frame's last beat and the source's last issue.
The run fails when a source waits more than 2,000 cycles (``WAIT_LIMIT``), and
prints the longest wait of each source and ``FIGURE longest_wait_cycles``.
``source_turn`` follows ``idle_grants`` on the ``credit_start`` line of
``design.json``, so the bench, gate-level, coverage and mutants checks run it.
``make source_turn_before`` runs it alone on release 2.3's RTL, where it must
fail, and on release 2.4's, where it must pass, at four, three and two starts
per beat. ``eco/faults/turn_shared_by_classes.patch``, which moves every
class's turn on each handover, is the planted fault.

Measured
--------

``make source_turn_before`` (workspace, ``6fb2a3d``'s patches; simulator,
seed 1, 1 ns). The run lasts 9,810 cycles on both RTLs, and 7,440 TLPs issue.

.. list-table:: Longest wait with a complete frame, cycles
   :header-rows: 1

   * - RTL, starts per beat
     - source 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - verdict
   * - release 2.3, 4
     - 160
     - 180
     - 1,610
     - 3,260
     - 5,600
     - 5,940
     - 6,057
     - 6,195
     - fail
   * - release 2.4, 4
     - 928
     - 1,078
     - 1,009
     - 1,008
     - 1,008
     - 1,008
     - 1,008
     - 1,008
     - pass
   * - release 2.3, 3 and 2
     - 162
     - 184
     - 1,537
     - 3,223
     - 5,529
     - 5,981
     - 6,098
     - 6,233
     - fail
   * - release 2.4, 3 and 2
     - 926
     - 1,077
     - 1,012
     - 1,007
     - 1,007
     - 1,007
     - 1,007
     - 1,007
     - pass

On release 2.3's RTL the run fails on sources 3 to 7 (``source 4 holds a
complete frame and has issued no TLP for 2001 cycles, more than 2000``).
About 1,000 cycles is a full round of the turn: with writes alone and the
same credits (a scratch run, ``probe_paced``, not kept) every source waits
at most 1,086 cycles on both RTLs, because each keeps the turn until it has
released its window and then waits while the other seven release theirs.
With credits returned at once (``probe_hold``, three sources of 80 frames,
not kept) no source waits more than 18 cycles.

The planted fault fails ``source_turn`` on sources 3 to 7, with the same
waits as release 2.3's RTL. With only the shared turn put back, the keep of
release 2.4 alone stops the fault and the run passes; the fault therefore
puts back both halves.

The twelve lines of ``design.json`` pass on release 2.4's RTL at four starts
per beat, and its bench figures are unchanged: workload lanes 96.75%, four
starts 83.69% of lanes and 76.76% of beats, 87.70% of beats after an open. At
three and two starts per beat the same lines fail on release 2.4's RTL as on
release 2.3's (``window`` and ``four_starts``, and at two also
``nonposted_hold``, ``review_a`` and ``review_b``), because their cases are
written for four starts.

The new layout
--------------

Release 2.4 is built anew by ``flow/corrected.mk``, as release 2.3 was. Four
builds were made in the workspace, one for each form of the RTL and of the
flow, before the kept one.

* The first form of the mend: global route at +4.6 ps. The clock trim left
  the worst macro pin at -72.7 ps against the plan's -55 ps, because two
  macro buffers of one early leaf each blocked the other's move. Moving such
  pairs together, with twelve moves allowed, brought it to -67.8 ps but
  raised the latest sink from 344.6 to 350.8 ps and put 16 issue-register
  pins outside their tolerance. A sign-off run of that database failed
  ``crossings`` (``txf_reset_n`` reaching 44 ``txf_clk`` registers of the ack
  crossing past its synchronizer, through a test-mode mux that synthesis had
  merged into an OA332) and ``slack`` (output setup -15.1 ps at func SS, hold
  -7.0 ps at FF).
* With the reset synchronizers kept as written (``kept_wrappers``), the
  second form: global route at -8.0 ps on the release engine's pick path,
  and a routed tree whose issue branch sat 15.0 ps from its plan before any
  trim move.
* The kept form, with ``room_at_pick``: global route at +11.8 ps. The routed
  tree, against release 2.3's targets, put the macros at -53.1 ps (-64.5 to
  -45.3), the issue branch at -111.7 ps (-122.5 to -102.5) and the reset
  release at -104.3 ps. The release's plan takes these offsets (-55, -112 and
  -104 ps) while the stages keep aiming at release 2.3's, since the three
  builds' issue means (-128.9, -127.6, -111.7 ps) scatter beyond the
  schedule's 15 ps. The trim made one move and left the worst macro pin at
  -64.4 ps.
* Its sign-off run failed ``electrical`` on one pin: ``_050155_/A2`` at
  0.3211 ns against the 0.32 ns slew limit, at the far end of a 298 um net
  from a BUFx3, where the router's timing read 176 ps from the same
  parasitics. The long-wire stage (``flow/long_wires.tcl``) gives that driver
  a BUFx12f; the final DEF is ``89787aab...``.

.. list-table:: Routed tree and checks of the kept build (own checks, SS)
   :header-rows: 1

   * - figure
     - release 2.3
     - release 2.4
   * - insertion, ``core_clk``; skew without offset
     - 335.3 ps; 34.8 ps
     - 321.2 ps; 33.1 ps
   * - macros: plan, mean, worst pin
     - -55, -55.4, -66.9 ps
     - -55, -53.6, -64.4 ps
   * - issue registers: plan, mean, worst pin
     - -124, -123.2, -133.7 ps
     - -112, -111.7, -122.5 ps
   * - reset release: plan, offset
     - -120, -118.7 ps
     - -104, -104.3 ps
   * - hold buffers; SLVT share
     - 2.60%; 25.42%
     - 2.97%; 25.07% of 69,209 cells

Sign-off
--------

The clean ``make -j2 signoff`` of ``b0a6398`` rebuilt release 2.0's DEF
``6814434d...`` and release 2.4's ``89787aab...`` and gave SIGNOFF FAIL on
``record`` alone, with 30 checks and every own check passing:

.. code-block:: text

   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_longest_wait_cycles
   fail bench_quiet_holders_busy_read_rate: 0.033, recorded as 0.035 (within 0.0007)
   fail excepted_endpoints: 11216, recorded as 11178 (within 0.02)

``signoff run signoff/rx_deaggregator_corrected.toml --only bench,exceptions
--record`` on the workspace build of the same DEF renewed the bench and
exceptions figures. The configuration's other rows in ``runs/signoff.csv``
are release 2.3's, within the check's 2% of release 2.4's. The clean run of
``b351461`` followed, on the same DEF, and gave SIGNOFF PASS with 31 checks
and every own check passing (README, ``runs/clean_signoff.txt``).

.. list-table:: Release 2.3 and 2.4 at sign-off
   :header-rows: 1

   * - figure
     - release 2.3 (``f0476be``)
     - release 2.4 (``b0a6398``)
   * - setup WNS, func SS / TT / FF
     - +10.1 / +69.2 / +99.4 ps
     - +6.7 / +65.5 / +95.9 ps
   * - SS setup endpoints within 10 ps
     - 0
     - 47, all issue-bus outputs
   * - hold WNS, func SS / TT / FF
     - +27.6 / +17.2 / +11.6 ps
     - +27.6 / +17.3 / +11.6 ps
   * - setup / hold WNS, shift SS
     - +9.6 / +27.6 ps
     - +20.7 / +27.6 ps
   * - power at the workload; cell area
     - 255.63 mW; 11,090 um2
     - 255.08 mW; 11,224 um2
   * - coverage lines / branches; mutants all / control
     - 99.87% / 99.64%; 96.7% / 90%
     - 99.87% / 99.64%; 96.7% / 90%, the same three survivors
   * - planted faults
     - 16 of 16
     - 17 of 17
   * - busy source's read rate beside quiet holders
     - 0.035 a cycle
     - 0.033 a cycle
   * - static IR drop
     - 1.45%
     - 1.45%

The issue registers are clocked 12 ps later than in release 2.3, which leaves
the issue bus's outputs with less setup slack; the worst, ``issue_data[593]``,
has +6.7 ps.

Not covered
-----------

* The second traffic of the fault, with the posted output limited by the
  realigner (held credits, then 1,984-byte frames of writes of one to six
  lanes), was not run: its frames and TLPs do not fit the bench's tables
  beside ``source_turn``.
* The design review's rows T2 (the shared wrap), T3 (a source whose frames
  arrive faster than it releases them keeps the turn, on release 2.3's RTL as
  on 2.4's) and T6 (the keep judged on any ready class) stay open.
* No committed run fails with the keep's room rule taken out; the review's
  scratch runs show what it does, and the planted fault puts back both halves
  of release 2.3's rule.
* The long-wire stage is a rule for the one net seen, not a slew check of its
  own, and the router's slew on long wires stays lower than sign-off's.
* Below four starts per beat only ``source_turn`` was run on release 2.4's
  RTL beside the twelve lines, which fail there as they did on release 2.3's.
