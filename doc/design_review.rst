Design review
=============

The plan was reviewed by engineers with no part in it, who worked concrete
cases through it and reported the faults they could show. A second reading of
the plan and the requirements added cases R1 to R5. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run that
covers it. A row stays open until that test exists and passes. The status of
rows 1 to 12 and R1 to R5 comes from the sign-off run of the first full pass
(``runs/first_full_pass.rst``), with row 8 renewed by the sign-off run of the
designed-tree build (``runs/closure.rst``).

The planted-fault column names a patch in ``tests/faults`` that puts the row's
failing case back into a copy of the design, and says what the bench then
reports. The sign-off faults check applies each patch and requires a bench run
to fail, except for row 4, where the starts-per-beat simulation script must
report its failed run at 3 starts per beat. The results in the column come from
that check (``signoff run ... --only lock,design,faults``), and the figures
after "with that assertion off" from a hand run of the patched copy. Where the
column says "none", no fault is planted because the bench cannot show it, and
the row's fault item stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 20 16 18 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - planted fault
     - status
   * - 1
     - Choosing the bank by a frame's own beat number starves reads: a stream
       of one-beat frames writes bank 0 every cycle, the only free bank holds
       nothing to read, and the 32 slots fill in 32 cycles.
     - high
     - Bank from a parity that toggles on every written beat; each slot keeps
       its first-beat bank.
     - bench run of back-to-back one-beat and three-beat frames
     - ``bank_by_beat_number``: ``short_frames`` fails, 101 beats in 200 cycles
     - closed: ``short_frames`` passes
   * - 2
     - A full non-posted queue blocks posted requests: with no non-posted
       credit, four frames of 32 reads fill the queue and the posted writes
       behind the next read wait.
     - high
     - One release cursor per class and source; a full queue stops only its
       class; posted stamps at queue entry.
     - pipeline model; bench run withholding non-posted credits
     - ``nonposted_queue_blocks_posted``: ``nonposted_hold`` and ``review_b``
       stall
     - closed: model and ``nonposted_hold`` pass
   * - 3
     - A frame inside the window is dropped while its slot drains, if the ack
       is sent at hand-over.
     - high
     - Window and ack advance when the slot is freed.
     - window model; bench run withholding posted credits past the ack loop
     - ``slot_freed_at_hand_over``: nine runs fail on an ack ahead of its TLPs,
       ``posted_hold`` among them
     - closed: model and ``posted_hold`` pass
   * - 4
     - With fewer than four starts per beat, a beat of more starts is a
       framing error, the retransmission fails alike, and the source stops.
     - high
     - Every start is found; a descriptor FIFO writes the set number per
       cycle; a frame drops only on FIFO overflow, counted.
     - own simulation script at 2 and 3 starts per beat
     - ``full_beat_refused_below_four_starts``: the simulation script's run at
       3 starts per beat stalls
     - closed: lanes 84.2%, 51.2%, 19.2% at 4, 3, 2
   * - 5
     - Acks after a reset are wrong or lost: the reset value is sent before a
       source opens, and a txf reset alone loses the coalescing state.
     - high
     - Coalescing state in core registers; opening marks the ack; the end of
       a txf reset marks every open source; a closed source never acks.
     - bench runs of each reset alone
     - ``txf_reset_marks_nothing``: ``resets`` stalls waiting for the acks to
       be sent again
     - closed: ``resets`` passes
   * - 6
     - Credits returned as the reset ends can be lost, since the two reset
       synchronizers release in different cycles.
     - high
     - ``credit_ready`` output, high one cycle after the counters leave
       reset.
     - bench run returning credits in the first cycle of ``credit_ready``
     - ``first_ready_credits_lost``: ``credit_start`` fails on ``STATUS``, and
       every other run too
     - closed: ``credit_start`` passes
   * - 7
     - One source at line rate overruns release: the three-cycle advance
       costs 3 of every 19 cycles.
     - high
     - Class of every TLP held in flip-flops, so a cursor moves to the next
       frame at once and the descriptor read is pipelined behind it.
     - single-source window of the workload run
     - ``next_frame_through_descriptor_read``: every run fails on
       ``next_frame_within_three_cycles``; with that assertion off, the
       paired-class window of ``workload`` falls to 71.1%
     - closed: 96.88%
   * - 8
     - Issue registers cannot get an early enough clock from a south clock
       pin.
     - high
     - ``core_clk`` at mid-height on the east edge; issue registers ungated
       and near it.
     - latency script at SS on the routed design; sign-off slack on
       ``issue_*``
     - none. The bench cannot catch it: the fault is a pin moved in the layout,
       which only a layout rebuild and its timing show. Open.
     - closed by timing: the issue outputs pass at SS (worst setup at SS
       +13.7 ps) in the sign-off run of the designed-tree build
       (``runs/closure.rst``); the planted fault stays open
   * - 9
     - The stage budget was about 90 ps too generous.
     - medium
     - Stages sized to 790 ps; SRAM read carried as 315 ps, an estimate.
     - placed timing at SS
     - none. The bench cannot catch it: the fault is a stage budget, which only
       the timing of a rebuilt layout shows. Open.
     - closed: +45.9 ps placed
   * - 10
     - The throughput figure could be out of reach or too kind.
     - medium
     - The figure counts 64-byte lanes over fixed 1,984-byte frames; the
       96.9% ceiling is stated.
     - workload run's ``beat_rate_pct``
     - ``workload_of_128_byte_tlps``: ``workload`` falls to 93.75% against its
       95%. A figure that counts too kindly is not caught, because nothing
       compares it with the 96.9% ceiling, so that half stays open.
     - closed: 96.75%
   * - 11
     - The block took the whole IR-drop budget, though block and top drops
       add.
     - medium
     - Block designed to 2%, 1% left to the adapter top.
     - sign-off ``ir``
     - none. The bench cannot catch it: IR drop follows from the power grid of
       a rebuilt layout. Open.
     - closed: sign-off ``ir``, 1.32%
   * - 12
     - Write data cannot cross the macros on M5 or M7, which run north to
       south.
     - low
     - Write bus on M6.
     - global-route congestion map of the first placement
     - none. The bench cannot catch it: the write bus layer shows only in a
       rebuilt route. Open.
     - closed: routes with no marker
   * - R1
     - A non-posted read waiting for crossbar credit keeps its slot, so the
       window closes after three more frames. A later posted write that the
       far device needs before it returns the credit is never accepted, and
       the system deadlocks.
     - high
     - Per-source non-posted and completion grants in the ack, backed by
       crossbar credits that the block holds, so every accepted request can
       issue.
     - window model; bench case A
     - ``grants_beyond_credits``: nine runs fail on the ``grant_within_pool``
       assertion; ``review_a``, the row's own case, passes with it
     - closed: model and ``review_a`` pass
   * - R2
     - The posted cursor finishes frame 103 and moves to frame 104, which is
       slot 0 again, where frame 100 still waits for its read. The complete
       flag is set, so the posted write is issued twice and the slot freed
       before the read.
     - high
     - Each cursor holds a distance from the base and stops at 4 until the
       base advances.
     - pipeline model; bench case B
     - ``cursor_past_distance_four``: ``review_b`` and five other runs fail on
       a TLP issued twice
     - closed: model and ``review_b`` pass
   * - R3
     - A posted stamp that counts issued posted TLPs wraps after 256 of them
       pass a waiting read, and the read then waits for ever.
     - high
     - Posted words carry the other queues' write counts; a head entry is
       compared with the count of the oldest waiting posted entry, which it
       can never pass.
     - pipeline model; bench case C
     - ``posted_stamp_counts_issued``: ``four_starts`` and the ``posted_hold``
       run fail once the count wraps and a read passes a posted write;
       ``nonposted_hold`` passes with it, so the read that waits for ever is
       not shown
     - closed: model and ``nonposted_hold`` pass
   * - R4
     - A reset asserted asynchronously into synchronously reset flops can
       land inside their setup window, so an ack leaves with the old sequence
       and a new source.
     - high
     - Each reset is synchronized on assertion as well as release before
       any flop uses it.
     - structure of the reset synchronizers in the crossing check; bench
       case D
     - none run. The bench cannot catch it: ``reset_asserted_at_pin`` passes
       every bench run, because simulation has no setup window. Only the
       crossing check on a resynthesized netlist could see the bypass, and
       that needs a rebuild. Open.
     - closed: ``crossings`` and ``resets`` pass
   * - R5
     - Reopening a source after its far end restarts issues a stale frame
       left in a slot, and drops the new frame of the same slot.
     - high
     - Closing discards unreleased frames and drains released TLPs; base
       write and open are taken only when the source is empty.
     - window model; bench case E
     - ``closed_source_keeps_frames``: ``review_e`` and ``registers`` stall
       waiting for the source to empty
     - closed: model and ``review_e`` pass

Closure items
-------------

The closure of the routed design added these items, each with the run or test
that covers it. Figures come from the sign-off run of the designed-tree build
(commit ``b3b84a0``, ``runs/signoff.csv``) and the project's checks on the
same database.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - covered by
     - status
   * - insertion delay at most 350 ps, skew at most 80 ps, schedule within
       15 ps
     - ``make check_clock_tree`` (fails on ``tests/cases/skew_schedule_far.csv``)
     - closed: 332.0 ps, 32.2 ps, macros -54.9 ps, issue -120.6 ps
   * - issue and ``credit_ready`` outputs at SS with margin
     - sign-off ``slack`` (output_setup)
     - closed: worst setup at SS +13.7 ps over every endpoint
   * - hold buffers under 10% of standard-cell area
     - ``make check_cells`` (fails on ``tests/cases/extra_hold_buffers.tcl``)
     - closed: 2.94%
   * - an eligible request head behind a posted stream
     - assertion ``request_head_loaded_in_time``; bench run
       ``posted_stream`` (seven sources stream posted writes)
     - closed: loaded within 64 offer loads; lane rate 96.78%
   * - a busy requester behind idle sources' grants
     - assertions ``idle_within_reserve`` and ``idle_after_quiet_window``;
       bench run ``idle_grants``
     - closed: busy source 0.48 reads a cycle with 64 credits
   * - one-cycle start carry; next frame within three cycles
     - assertions ``start_carried_in_one_cycle`` and
       ``next_frame_within_three_cycles``; faults
       ``start_carry_two_cycles`` and ``next_frame_one_cycle_late``
     - closed: both faults fail the bench (sign-off ``faults``)
   * - surviving mutants
     - bench runs ``slow_framer`` and ``one_unit_stream``; sign-off
       ``mutants``
     - open: three survivors, listed with the reasons in the README


Programmable grant caps
-----------------------

The change that adds ``GRANT_CAPS`` was reviewed in the same way, from the
change to the requirements and the edited interface and specification only.
Rows G1 to G9 are its findings. Rows G2 and G3 describe behaviour that the
first release has as well; its caps are kept at reset, so the fix is in the
text and not in the logic. The runs named in the last columns are in the
ECO's testbench (chained after existing runs with ``+then=``), and the
status column comes from the ECO configuration's sign-off run. The fault
``cap_compare_by_equality`` (a source stays eligible above a lowered cap)
belongs to the lowered-cap rule of Caps and starvation rather than to a row,
and fails ``caps_lowered`` and eight other runs.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 20 16 18 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - planted fault
     - status
   * - G1
     - The starvation rule counted only sources that never sent a request. At
       the reset caps with 96 credits, three sources that were active and
       went quiet keep 32 grants each, and a busy source gets none.
     - high
     - The rule counts every source at the largest cap under which it was
       granted: a busy source is never starved above seven times the larger
       cap (224 at reset), and otherwise only while the others hold every
       credit and send nothing.
     - bench run ``quiet_holders``: at 96 credits source 0 gets no grant for
       2,000 cycles and is granted once source 1 issues; at 225 credits it
       issues 0.033 reads a cycle
     - none: the case shows a stated limit, not a fault of the logic
     - closed: ``quiet_holders`` passes
   * - G2
     - A request sent beyond its grant while the sources hold every credit
       stands at the head of the shared queue, the granted requests behind
       it cannot pass, and the class stalls until credits return or a source
       that holds grants is closed and empty.
     - high
     - Stated as a fault of the sender, which must never send beyond its
       grant. Keeping a credit in reserve would change the granting at the
       reset caps, which must be that of the first release.
     - Murphi counterexample ``pipeline_no_grants`` (one source); bench run
       ``beyond_grant`` (the request waits while another source holds every
       credit as grants, and issues once that source is closed)
     - none
     - open: a sender rule, not enforced by the block
   * - G3
     - A request beyond its grant is taken from the unused count, which
       stops at zero, so at caps of 1 a source can be left holding a grant
       that its sender has used, and the sender waits for ever.
     - medium
     - Stated as a result of the sender's fault. Counting such a TLP as a new
       grant would change the first release's behaviour at reset.
     - none
     - none
     - open: a sender rule, not enforced by the block
   * - G4
     - The sender's rule still named a cap of 4, so with an idle cap of 2 a
       sender that fills a frame with 3 reads waits for a grant that never
       comes.
     - medium
     - The sender never waits for more grants than it holds; a frame needing
       more than its source's cap is never sent.
     - bench runs ``caps_lowered`` and ``caps_zero``, whose frames need no
       more grants than the lowered caps
     - none: the bench's sender follows the rule
     - closed: both runs pass
   * - G5
     - A write whose acknowledge is cut by a core reset may or may not have
       been made, and the text gave only one outcome.
     - medium
     - Both outcomes are allowed; firmware writes ``GRANT_CAPS`` again after
       every core reset and reads it back.
     - bench run ``caps_reset`` (reset in mid-traffic, register read raised
       during the reset and served in the first cycle after it, both reads
       0x00000420)
     - ``caps_without_reset``: the caps come up unknown and every run stalls
     - open: the write that a reset cuts short has no run
   * - G6
     - "The cycle after the write" is not seen at any port, so the meeting of
       a write and a grant could not be tested.
     - low
     - Grants from the cycle in which ``reg_acknowledge`` rises use the new
       caps, and earlier ones the old caps.
     - bench run ``caps_meet_grant``: a cycle-exact grant predictor read at
       13 ``SOURCE_STATUS`` reads around writes that raise and lower both
       caps
     - ``caps_applied_late``: the predictor reads 11 where the caps in force
       give 12, and ``active_within_cap`` fails
     - closed: ``caps_meet_grant`` passes
   * - G7
     - The zero caps were described wrongly: an idle cap of 0 also locks out
       an active source once it pauses, and an active cap of 0 throttles a
       source rather than starving it.
     - low
     - Both cases restated.
     - bench run ``caps_zero``: 4 reads in each quiet period with an active
       cap of 0; no grant for 2,000 cycles with an idle cap of 0
     - ``idle_cap_for_every_source``: every run fails, ``workload`` first
     - closed: ``caps_zero`` passes
   * - G8
     - A write of 64 to a 6-bit field keeps bit 6 off and sets the cap to 0,
       which stops the class.
     - low
     - Fields of 8 bits, values above 32 stored as 32.
     - bench run ``caps_registers`` (reads back 16 written values, 0x40 and
       0xFF as 32)
     - ``caps_clamped_from_six_bits``: 0x40 reads back 0
     - closed: ``caps_registers`` passes
   * - G9
     - The new flip-flops were not said to be in the scan chains, where the
       specification says that only the reset synchronizers are outside them.
     - low
     - They are scan flops, each stitched into the nearest chain.
     - scan flush of every chain on the ECO's routed netlist (``make
       eco_checks``)
     - none: the scan flush has its own bad inputs
     - closed: 16 of 16 chains shift, the 28 new flops in chains 5, 9 and 10

Power and area recovery
-----------------------

The analysis of release 1.1 and the plan of the recovery
(``runs/power_recovery.rst``) were reviewed in the same way before the first
recovery run that sign-off judged, from the record, the stage scripts and the
constraints.
Rows P1 to P8 are its findings. None of them changes the function, so no
fault is planted, and the status comes from the recovery's sign-off run and
the project's own checks on its database.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 22 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - Two hold buffers stacked around an inverter pair (``hold21154``, then
       ``_072542_``, then ``hold21155``) were judged one at a time, since the
       plan linked a delay cell only to the cells that it drives directly.
       Removing both left 6.7 ps at FF on
       ``u_issue_realigner.u_staging.g_row[2].g_bank[2].data[17]`` by the
       flow's extraction, and ten endpoints under the 20 ps margin.
     - high
     - The analysis links delay cells through buffers and inverters, and the
       stage checks each removal again on the live timing of both corners,
       with every earlier removal in place, and puts the cell back where a
       load would fall under the margin.
     - sign-off ``slack`` of the recovery; the stage's count of cells put
       back (``build/recovery/reports/kept_delay_cells.txt``)
     - closed: the plan removes 228 cells and the live check puts 3 back; hold at FF +3.0 ps, at SS +19.9 ps
   * - P2
     - The ``scan_clk`` feed (``load_slew20269``, ``load_slew20270``, into
       both clock muxes) is a signal net that the functional mode holds at 0,
       so its buffers read as having endless slack and were down-sized.
     - high
     - A cell that the functional mode does not time keeps its master, as do
       the clock network, registers, clock gates, delay cells and port cells.
     - sign-off ``slack``, ``electrical`` and ``clocks`` in the shift mode;
       ``build/recovery/reports/resized_cells.txt``
     - closed: neither feed buffer nor any scan-enable buffer is in the swapped or resized lists; shift-mode slack and electrical pass
   * - P3
     - The ``scan_enable`` tree is constant in the functional mode, so its 380
       BUFx12f cells would be halved with no slew check; ``rebuffer61`` drives
       63 scan-enable pins and its slew at SS would rise from 102 to 186 ps.
     - medium
     - As P2: untimed cells keep their master.
     - sign-off ``electrical`` in the shift mode
     - closed: as P2
   * - P4
     - ``scan_in`` moved to the falling edge while the integration notes still
       gave the rising-edge budget; under that budget the head flops of chains
       0 and 8 would miss hold at FF by about 40 ps once their padding goes.
     - medium
     - The integration notes (Release 1.2) give the rule for the top:
       ``scan_in`` changes only after the falling edge, ``scan_out`` changes
       after the falling edge; the shift SDC view of release 1.2 carries it.
       The testbench drives ``scan_in`` and samples ``scan_out`` in the low
       phase already.
     - scan flush of every chain on the recovery's netlist (``make
       recovery_checks``); sign-off ``slack`` and ``sdc`` in the shift mode
     - closed: 16 of 16 chains flush; shift-mode hold at FF +10.5 ps, ``scan_in`` hold +4.90 ns at SS
   * - P5
     - 71 of the planned removals were slew buffers that repair had made from
       delay cells (``load_slew*``, ``rebuffer*``), not hold padding; the
       repair put six buffers back.
     - medium
     - Only cells that hold repair put in (``holdN``) are removed.
     - the plan's list (``build/recovery/plan/remove.txt``); sign-off
       ``electrical``
     - closed: 225 removed cells, all named ``holdN``; electrical passes
   * - P6
     - The tail latches cost more than the tail cells that they free (about
       21 uW and 3.50 um2 against 5.5 uW and 2.33 um2), and each one reroutes
       its clock leaf, one of which clocks frame-input flops with 7.5 ps of
       hold at FF.
     - low
     - Kept: with a latch at each tail, ``scan_out`` changes after the falling
       edge, so one block's ``scan_out`` can feed the other block's
       ``scan_in`` with no latch at the top. The cost stands in the record.
     - sign-off ``slack`` at FF (frame inputs) and the clock tree check of the
       recovery
     - open by choice: the latches stay for the interface; hold at FF +3.0 ps, the tree checks pass
   * - P7
     - No stage checked the margins after the edits, and setup after routing
       was guarded only by the repair's 5 ps, below the 7.2 ps by which the
       flow reads optimistic.
     - medium
     - The removals come first and the swaps and sizes are timed on their
       result; the repair stage requires 10 ps of setup and hold in the
       functional mode and the shift stage in the shift mode, by the flow's
       extraction. Cells on shift-mode paths with under 200 ps keep their
       master, since the functional session does not see those paths.
     - the stages' own checks; sign-off ``slack``
     - closed: both stage checks pass; sign-off setup at SS +14.2 ps
   * - P8
     - Port buffers were swapped although the plan keeps port cells; sizes
       changed before the router's incremental session began; the frozen
       table's reason left out the sizes; the window in which ``scan_out`` is
       valid was not stated.
     - low
     - Port cells keep their master; every edit is made inside the
       incremental session; the reason names the sizes; the integration notes
       give the window.
     - sign-off ``frozen``; ``doc/integration.rst``
     - closed: no port cell is swapped or resized; frozen passes

1.1 GHz grade
-------------

The analysis of release 1.2 at 909 ps and the plan of release 2.0
(``runs/speed_grade.rst``) were reviewed in the same way before the grade's
first flow run, with timing sessions of the review's own on release 1.2's
routed database. Rows S1 to S12 are its findings. None changes the function,
so no fault is planted; the status comes from the grade's sign-off run, its
analysis by class (``make grade_analysis_final``) and the project's own checks
on its database.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 22 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - With the reset path cut, 84 issue registers of release 1.2 still fail
       at 909 ps, the worst by 55.2 ps from
       ``u_issue_realigner.unit_select[36]``, a 256-load select that runs
       through 435 ps of inverter chains to the east band; the class table
       filed all 652 under the reset, since it keeps one path an endpoint.
     - high
     - The grade synthesizes at 909 ps, gives placement the schedule's
       offsets as ideal latency (S5) and seeds every issue register at its
       pin's height, so that the select logic is placed against the real
       capture time. An RTL copy of the select stays in reserve.
     - the class "paths into the issue registers" of the grade's analysis;
       sign-off ``slack``
     - closed: the class has no endpoint under 100 ps at SS in build D; sign-off setup at SS +15.3 ps
   * - S2
     - Release 1.0's flow orders the ``issue_data`` pins by their registers'
       heights after placement, so a new placement gives a new pin order and
       the frozen pins and pin order fail.
     - high
     - The grade takes the ``issue_data`` pins from release 1.2's committed
       abstract at the floorplan (``issue_pin_abstract``) and skips the
       reorder; its build needs no 1.x database, and its sign-off compares
       pins and pin order with release 1.2's routed DEF.
     - sign-off ``frozen`` (ports, pins, pin order, outline)
     - closed: frozen passes against release 1.2's DEF
   * - S3
     - The class rules matched the carry of the next start by its endpoint
       and the source advance by a macro startpoint, so both fixed-latency
       loops read +56.6 and over +100 ps on release 1.2, where they fail by
       50.0 and 71.0 ps.
     - high
     - Both classes take both ends; the record's table was made again.
     - ``make grade_analysis``; ``make grade_classes_bad``
     - closed: the carry fails on 61 endpoints and the source advance on 566
       in the corrected table of release 1.2
   * - S4
     - BUFx4f port buffers take the worst east path of release 1.2 from -14.7
       to -11.6 ps and SDFHx4 registers to -9.3 ps, so the faster issue
       branch must give at least 20 ps, and its 25 ps is an estimate.
     - medium
     - The branch was measured after the tree before the offset was set;
       the registers sit at their pins, which takes the repeater chains off
       the east paths.
     - the class "issue outputs" of the grade's analysis; sign-off ``slack``
     - closed: every issue register lies within 0.4 um of its pin's height; the east outputs keep +20.6 ps by the flow and +15.3 ps by sign-off at SS
   * - S5
     - Synthesis, global placement and the placement repair time with ideal
       clocks, so the paths into the issue registers look 145 ps easier than
       the tree makes them.
     - medium
     - The schedule's offsets go to global placement and the placement repair
       as ideal latency (``ideal_schedule_latency``); synthesis still times
       with ideal clocks.
     - the placement report against the routed analysis of the same build
     - partly closed: placement and its repair see the offsets; synthesis does not (open, runs/speed_grade.rst)
   * - S6
     - The plan judged slack by sign-off before detailed routing, which an
       early run does not time.
     - medium
     - Each build is judged on the flow's reports after placement, the tree
       and global routing, and on the routed database by
       ``make grade_analysis_final``, one session a mode and corner, before a
       sign-off run.
     - ``runs/speed_grade.rst``, attempts A to D
     - closed
   * - S7
     - On the issue branch the reset synchronizer costs 70 to 90 ps of hold
       at FF, not 120; the worst such path keeps 82.1 ps. A leaf of its own
       would be judged at 15 ps against its plan.
     - low
     - The second stage joins the east band, so it shares an issue leaf, and
       its planned offset is that leaf's.
     - the clock tree check (schedule); sign-off hold at FF
     - closed: the reset synchronizer shares an issue leaf, -112.9 ps against its plan of -105; hold at FF +8.0 ps
   * - S8
     - The bound rule matched ``scan_lockup_*`` as ports, so lockup-latch
       paths read as crossing bounds.
     - low
     - Port rules match names without an instance part; latch paths have
       their own class.
     - ``make grade_classes_bad``; the grade's analysis
     - closed
   * - S9
     - The record called the four inverters on the worst frame input hold
       cells; they are setup repeaters, and that path keeps over 100 ps of
       hold.
     - low
     - The record says so.
     - ``runs/speed_grade.rst``
     - closed
   * - S10
     - Release 1.2's tree reaches 333.4 ps of the 350 allowed, and the tree
       builder's result moves by up to 40 ps with its thread count.
     - low
     - The builder runs at its fixed thread count; the grade's tree is
       measured at every sink by the clock tree check.
     - the clock tree check (insertion)
     - closed: insertion 327.5 ps at SS
   * - S11
     - IR drop with 10% more macro power was not in the plan.
     - low
     - Judged by sign-off on the routed grade.
     - sign-off ``ir``
     - closed: 1.46% (10.2 mV) against 3%
   * - S12
     - 909 ps suits the write pointer's bound; comments and documents still
       gave 1,000 and 650 ps figures.
     - low
     - The grade's constraints, comments and integration notes give its own
       figures.
     - sign-off ``sdc``; ``doc/integration.rst``
     - closed: sdc passes; the grade's figures stand in its constraints and integration notes

Spare cells
-----------

The spare-cell plan of release 2.1 (the specification's Spare cells part,
``runs/spare_plan.rst``, the stage scripts and the sign-off configuration at
``159b799``) was read against release 2.0's routed database before the first
spare run, with scripts of the review's own that repeat the stage's placement
rules on release 2.0's DEF and match each cluster point to the clock leaves.
Rows SP1 to SP10 are its findings. None changes the function of release 2.0,
so no fault is planted; the status comes from release 2.1's sign-off run and
the project's own checks on its database.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 22 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - SP1
     - The stage tied only inputs of type SIGNAL, and the flop's ``CLK`` is
       of type CLOCK, so the 188 spare clock pins would float (3,666 pins
       tied of 3,854) and fail ``structure``, ``constrained`` and the spare
       check.
     - high
     - Every input that is not a supply pin is tied.
     - the spare check (every input on its tie net); sign-off
       ``structure`` and ``constrained``
     - closed: 4,042 inputs tied (43 a cluster), clock pins included; structure, constrained and the spare check pass
   * - SP2
     - The ``[[allow]]`` entry for constant outputs named ``spare_*``, but
       the structure check looks for constant outputs at the block's ports
       only, so the entry would match nothing and fail.
     - high
     - The entry is left out; the configuration says why.
     - sign-off ``structure``
     - closed: structure passes with no entry
   * - SP3
     - "The nearest ``core_clk`` leaf" for a spare flop is a clock gate copy
       for 58 of 94 cluster points, an issue-band leaf (115 ps early) for 6
       and a ``txf_clk`` leaf for 2. The nearest ungated leaf outside the
       offset groups lies a median 22.1 um away, over 25 um for 45 clusters
       and 158.4 um for ``c08``. Leaves hold 1 to 16 or 1 to 21 registers,
       not 16 to 24.
     - high
     - The specification names the leaf to take (an ungated one outside the
       offset groups, or a gate copy with the bit's own enable), with these
       figures, and asks for the clock tree check and a timing run on each
       change that uses a flop.
     - the specification's Spare cells part; the clock tree check on a
       change
     - closed in the text; no change uses a flop yet
   * - SP4
     - The power goal left 0.2 uW above release 2.0's rounded 256.211 mW and
       the planned leakage; about 4 fF of new switched capacitance would use
       it.
     - medium
     - Kept as the goal that the change asks for, on the new cluster's
       leakage (256.2135 mW). The tie nets do not switch, and a rerouted
       net of release 2.0 would show in ``nets_rerouted`` (SP5).
     - sign-off ``power`` and ``goals``
     - open: power 256.2184 mW against 256.2135 in the clean ``make signoff`` of ``f0015f0``; leakage +0.0023 mW as planned, switching +0.0052 mW from the tie wires' neighbours, with no net of release 2.0 moved (``signoff/pending``); a trial at quieter points (``make spare_quiet_trial``) read 256.2169 mW and broke the reach bound
   * - SP5
     - Slack was bounded only as the worst over all modes and corners, and
       no goal bounded the nets that the router touches.
     - medium
     - ``make spare_slack`` compares 24 setup and hold items with release
       2.0's, at most 2 ps under; the goal ``nets_rerouted`` is at most 94,
       the tie nets.
     - ``make spare_slack``; sign-off ``goals``
     - closed: every slack item within 2 ps (the largest change -0.1 ps) and nets rerouted 94 against 94, in the clean ``make signoff`` of ``f0015f0``, since the stage places spares clear of release 2.0's M2 and takes back a round that moves a wire of 2.0 (the first build had 250)
   * - SP6
     - A register bit takes 5 to 6 cells (the write enable's complement, the
       active-high reset's complement, the flop's true output), so the bit
       and a compare need 3 to 4 inverters against 2 in a cluster; an
       ``AO21x1`` driving the 45.8 um round trip of the reach takes about
       28 ps more at SS than on a local load, over release 2.0's 15.3 ps of
       setup slack.
     - medium
     - 4 inverters a cluster and a ``BUFx4`` in place of the ``BUFx2`` (21
       cells, 1,974 in all, 226.1 um2); the specification says how a far
       change keeps its timing.
     - ``runs/spare_plan.rst``; the spare check's counts
     - closed in the plan
   * - SP7
     - At ``159b799`` the strap keep-out took every M5 column over the whole
       core height, the macro grid's too (8.7% of the free sites west of the
       band). After the fix ``c80`` has 137 free sites within its first
       window against 157 and no gap for a flop, so its flops land about
       12.6 um away.
     - low
     - The keep-out holds only the rows under each strap; the stage widens
       its window for such a cluster, and the spare check bounds the reach
       from each site to the farthest cell of a cluster.
     - the spare check (reach)
     - closed: ``c80``'s flops lie 13.1 um from its point (27.3 um for ``c63``'s, which need clear M2); reach 30.0 um against the check's 35 um
   * - SP8
     - The reach is a Manhattan distance through the macros; around them the
       worst site is 33.2 um away, 4,534 sites (0.25%) lie over 25 um, and
       the next cluster after a used one can be 42.2 um away.
     - low
     - The specification gives these figures beside the planned reach.
     - the specification's Spare cells part
     - closed in the text
   * - SP9
     - A used spare flop left out of the chains is an unknown state for the
       pattern generator, and restitching it changes ``scan_chains.txt`` and
       shift-mode hold.
     - low
     - The specification says both.
     - the specification's Spare cells part
     - closed in the text
   * - SP10
     - Leakage at SS is 9.7 times that at TT, not about seven; the area goal
       left 0.013 um2 of room over the sum.
     - low
     - The plan gives the SS figure (0.024 mW); the area goal is release
       2.0's 10,841.6151 um2 plus the planned 226.1358 um2, rounded up to
       11,067.8 um2.
     - ``runs/spare_plan.rst``; sign-off ``goals``
     - closed: area 11,067.75 um2 against 11,067.8

Metal-only change
-----------------

The plan of release 2.2 (the specification's Metal-only changes part,
``runs/metal_eco_plan.rst``, ``flow/metal_eco_change.csv``, the stage
scripts and the sign-off configuration at ``d2c2216``) was read against
release 2.1's netlist and DEF before the first ECO run, with scripts of the
review's own that trace each named net's cone to its registers and evaluate
it with the Liberty pin functions (the address decode over all 65,536
addresses, the read value by 200,000 random vectors), and a timing session of
its own at func SS, func FF and shift FF. Rows ME1 to ME9 are its findings.
The function's faults are planted in the change's copy
(``eco/faults/dropped_*.patch``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 22 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - ME1
     - Nothing pairs the spare flop ``spare_c84_sdfh_0`` with the RTL's
       ``u_register_port.frames_dropped``, which has another name and is
       built from a flop with ``QN`` alone.
     - high
     - None before the run: the equivalence check matches renamed
       registers by structure, and an undecided point fails it.
     - sign-off ``equiv`` and ``rtl``
     - closed: ``equiv`` 6 of 6 and ``rtl`` 6 of 6 pass in the sign-off run of the build of ``387fa67``'s stage
   * - ME2
     - The nets-rerouted goal equals the plan's 28 nets exactly, so a single
       neighbour that the router moves fails it.
     - medium
     - The goal stays as planned; the stage routes the 28 nets with release
       2.1's other nets held as special wires, and lists every net that
       moved.
     - the stage's "other nets moved" line; sign-off ``frozen`` and ``goals``
     - closed: 28 nets rerouted and no other net moved (``runs/metal_eco.rst``); the first build, which routed in the edited database with the other nets routed first, moved two
   * - ME3
     - A pin that leaves a net (31 spare pins off ``spare_c84_lo``,
       ``_066667_/A1`` off ``_033531_``, ``counter[44]/SI`` off
       ``_003835_``) keeps that net's old wire on it unless the wire goes,
       which would short the two nets.
     - medium
     - The stage takes the wires of the 14 changed nets off and routes them
       again whole.
     - sign-off ``routing``, ``drc``, ``lvs``, ``antenna``
     - closed: ``routing`` 5 of 5, ``drc`` 3 of 3 and ``lvs`` 7 of 7 pass in the sign-off run of the build of ``387fa67``'s stage; ``antenna`` is not applicable (the kit has no antenna rules)
   * - ME4
     - The plan timed four endpoints and the paths through the new nets, not
       the other loads of the changed nets. The review's estimate puts
       ``_000561_`` into ``below_cap[7]`` at 118.9 ps of setup at SS (from
       152.8) and the event nets at 209 ps or more.
     - low
     - None: the room is large.
     - sign-off ``slack``; ``make metal_eco_slack``
     - closed: ``slack`` 36 of 36 in the sign-off run of the build of ``387fa67``'s stage; every item of ``make metal_eco_slack`` within 2 ps of release 2.1's
   * - ME5
     - The slack goals hold the worst over all modes and corners; the
       comparison mode by mode and corner by corner is outside the sign-off.
     - low
     - ``make metal_eco_slack`` is one of the own checks.
     - ``make metal_eco_checks``
     - closed: ``make metal_eco_checks`` passes, ``metal_eco_slack`` among them
   * - ME6
     - The specification put the flop's FF hold path on the reset
       synchronizer; it starts at ``count_duplicate``. It also put the
       cells within 1.4 um of each other; they span about 2 by 3 um.
     - low
     - Both corrected before the first run.
     - the specification's Metal-only changes part
     - closed in the text
   * - ME7
     - The tie-high cell now drives logic (``AO21`` ``A2``, ``AO22``
       ``B2``), which no check of release 2.1 saw.
     - low
     - None: a constant input of a gate is no constant output of the block.
     - sign-off ``structure``
     - closed: ``structure`` 7 of 7 in the sign-off run of the build of ``387fa67``'s stage
   * - ME8
     - The configuration kept none of release 2.1's planted faults and had
       none for the new bit.
     - medium
     - Six faults of the bit: a class left out, a clear by any write, a
       clear that ignores the data bit, a clear on a read, a clear that wins
       over a same-cycle drop, and a bit that a reset leaves set.
     - sign-off ``faults``
     - closed: ``faults`` 6 of 6, each caught by the bench, in the sign-off run of the build of ``387fa67``'s stage
   * - ME9
     - The named nets, the pin functions of the masters, the clock leaf (7
       ``BUFx12f`` to the ``core_clk`` mux, no gate, no offset group), the
       scan enable and the chain position were found as the plan says.
     - none
     - None.
     - the review's tracing
     - closed

Mended release
--------------

The four mends of release 2.3 (``eco/corrected`` at ``3299762``, with the
specification's Ordering engine and Boundary tracker parts and the
interface's grant rules) were read after the mends and their tests had been
written, by a reviewer who had not written them. The review traced the grant
allocator and ordering engine by hand and ran two scratch benches of its own:
the boundary tracker at four, three and two starts per beat against a frame
parser written from the interface (39 runs of 20,000 frames, about 40% of
them malformed, cut or in error), and the ordering engine with senders that
ignore their grants, checking every cycle that the credits cover the unused
grants and the offered TLPs beyond their grants (16 seeds of 100,000 cycles).
Both passed. Rows C1 and C2 are its findings. Cases that held: a grant left
unbacked, both lanes taking the last free credit, a return, an issue, a grant
and a close in one cycle, a request beyond its grant that waits while a credit
is free, two frame ends in one write, a refused frame's take-back while part
of it was written, class bits at frame ends, frames with padding in one and in
two beats, 16 beats plus padding, and ``frame_error`` on the padding beat. Not
read: the slot-free timing of the frame input with the FIFO's later writes,
the timing of the new compares, and the shift-mode patch beyond its text.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 22 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - Non-posted capacity 6, active cap 32, source 0 holding 5 unused
       grants. Source 0 issues a granted TLP in cycle t: at t+1 the credits
       are 5 and the unused grants 4, so the interface's rule grants, but the
       registered count of free credits subtracts the unused grants from
       before the issue and reads 0, and the grant comes at t+2.
     - low
     - The interface states the lag (Caps and starvation). Release 2.2's
       registered total had the same lag. No grant is left unbacked.
     - the review's ordering engine bench (0 to 187 such cycles a seed)
     - closed in the text
   * - C2
     - Two starts per beat, a carried TLP 0 of frame B and B's TLPs 1 and 2
       at the head: three descriptors are written in one cycle, where the
       specification says up to ``STARTS_PER_BEAT``.
     - low
     - The specification states the carried entry on top of
       ``STARTS_PER_BEAT``; each write takes a lane of its own.
     - the review's boundary tracker bench (at most 3 writes a cycle at two
       starts per beat, 4 at three)
     - closed in the text


Source turn
-----------

The release engine's turn of release 2.4 (``eco/corrected/4_source_turn.patch``
and the specification's Release engine and slot tracker part) was read twice
by a reviewer who had not written it, each time with a bench copy and scratch
runs of its own built on the ``source_turn`` measure: a source that streams
frames slower than they arrive, readers and writers on both sides of a class's
turn, source 0 with long reads or completions, and every source at the same
share. T1 to T4 are the findings of the first reading, of the turn per class
with a keep on any ready class; T5 to T7 those of the second, after
``room_at_pick``. Cases that held: a source closed or reset while it holds the
turn or while a turn points at it, a turn moved only by picks of its own
class, a source ready in both request classes, the stepping cursor's tie
rule, the three-cycle advance in every run with the assertion armed, and the
original starvation in every run (no wait above 1,100 cycles). Not read: the
timing of the new terms, and starts per beat below four.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 22 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - While the posted queue is full, source 0's read is picked and source
       0 becomes the last pick. When room comes back it is ready in posted
       and keeps the turn into its writes, so it takes a turn between every
       two other sources (51% of the turn with 30 frames from each source).
     - medium
     - The keep holds only in classes whose queues had room at the handover
       or that the source has been picked for since.
     - scratch runs of the review; ``source_turn`` (source 0 waits its round
       like the others, 928 cycles)
     - closed
   * - T2
     - The wrap is shared by the classes. With the posted turn at source 7,
       a writer at source 1 loses every wrap to a reader at source 0, and
       the readers above the non-posted turn hand over first: passed over at
       9 and 10 handovers where a round of eight allows 7.
     - medium
     - A wrap for each class with the classes taking turns lowered
       ``four_starts_open``'s input figure from 87.70% to 81.64%, below its
       87%, and was not taken.
     - scratch run of the review (longest wait 200 cycles on release 2.4)
     - open
   * - T3
     - Source 0 streams frames whose classes alternate, so it releases one
       TLP a cycle, slower than its frames arrive, and stays ready: source
       1's complete frame waits 4,606 cycles, on release 2.3's RTL as on
       2.4's.
     - high
     - None in this release. A handover at a frame end is what the
       three-cycle advance forbids, and one inside a frame reads a row shared
       by two TLPs twice.
     - scratch run of the review, which fails
     - open
   * - T4
     - The specification said that the posted turn goes round every source
       that holds complete frames, and the interface that such a source
       issues while the others keep sending; T2 and T3 contradict both.
     - low
     - Both documents state the rule as built and say that the wait has no
       fixed bound.
     - the review's reading
     - closed in the text
   * - T5
     - ``room_at_pick`` taken again at every kept pick: a source whose reads
       outlast the full posted queue records posted room on a read and
       carries into the posted stream (64 carries with ten reads and
       completions in each of source 0's frames).
     - medium
     - The room is taken at the handover and grows only by the classes that
       the source is picked for.
     - scratch run of the review (source 0's longest wait 910 cycles, as the
       others', against 160 with the carries)
     - closed
   * - T6
     - The keep is judged on any ready class with room, but the pick takes
       the earliest class; a read on the stepping cursor's lower bound can
       earn a keep in which the posted cursor is picked. It needs posted room
       to return in the cycle after the read.
     - low
     - Judging the keep on the picked class puts the class compares on the
       pick path, whose routed slack is a few ps; not taken.
     - the review's unit bench
     - open
   * - T7
     - After a reset ``last_pick`` names source 0 with room in every class,
       so the first pick is a keep whatever the queues hold.
     - low
     - ``last_pick`` and ``room_at_pick`` reset to none, so the first pick is
       a handover.
     - the review's unit bench
     - closed
