Release 2.3: four faults mended, built anew
============================================

Release 2.3 is release 2.2's function with four faults of the RTL mended,
built from synthesis with the 1.1 GHz grade's stages in release 2.2's outline
and pins. The mends are the patches of ``eco/corrected`` on release 2.2's
patched copy (``make corrected_source``), the stages are ``flow/corrected.mk``
and the sign-off configuration is ``signoff/rx_deaggregator_corrected.toml``.

The faults and their tests
--------------------------

Each mend came with bench runs written from the interface document, chained
onto the existing runs so that the bench keeps its 12 runs, and a planted
fault that undoes it. ``make corrected_before`` runs the new cases on release
2.2's RTL with release 2.3's bench, where each must fail, and on release 2.3's
copy, where each must pass (workspace run at ``d766da2``, 3.3 minutes):

.. list-table::
   :header-rows: 1

   * - run
     - starts per beat
     - release 2.2's RTL
     - release 2.3's RTL
   * - ``beyond_grant``
     - 4 and 2
     - BENCH FAIL, 8 errors (the request beyond its grant issues against
       another source's grants: ``STATUS`` reads ``0505ff01`` where
       ``0606ff01`` is due)
     - BENCH PASS
   * - ``padding_beat``
     - 4 and 2
     - BENCH FAIL, 1 error (the first frame with a padding beat is dropped
       as malformed, and the window stops there)
     - BENCH PASS
   * - ``scan_shift``
     - 4
     - ``release_engine.sv:600: Assertion failed ... release_of_own_class``
       during the shift
     - BENCH PASS
   * - ``paced_starts``
     - 2
     - BENCH FAIL, 1 error (frames dropped for descriptor overflow at 1.9
       starts a cycle are never resent)
     - BENCH PASS

Grants beyond the grant (``1_beyond_grant.patch``). The ordering engine took a
non-posted or completion head whenever the class's credits exceeded what was
on offer, so a TLP beyond its grant took a credit that another source held as
a grant. A head now issues against a grant when its source holds more unused
grants of the class than it has TLPs of the class on offer, and otherwise only
while the credits that no source holds exceed the offer, the cycle's grant
and a lane-0 TLP of its class. The grant allocator keeps that count of free
credits in a register, a cycle old, which can only make it smaller than the
true count, so a grant stays backed; the assertion ``grants_backed`` holds
the class's credits at or above the unused grants. Two parts of the mend are
reached by no run: the allocator's hold-back against an offered TLP beyond
its grant (every run passes with it taken out), and lane 1 taking a request
behind a posted TLP.

Padding beat (``2_boundary_tracker.patch``). A frame whose TLPs end exactly at
a beat's end may now run one more beat of padding, also when the last TLP
runs across beats. Padding in two beats stays malformed (six such frames in
``padding_beat``).

Descriptor rate below four starts per beat (``2_boundary_tracker.patch``). The
FIFO stopped each write at a frame's last descriptor, so a frame of 11 TLPs
drained at 1.83 a cycle at two starts per beat. It now writes up to
``STARTS_PER_BEAT`` descriptors a cycle across frame ends, each lane of the
descriptor store with its own slot, and an entry that finds its lane taken
waits one cycle in a carry register. With the faster drain, a refused frame's
entries filled the FIFO and the next frames overflowed one after another at
three starts per beat, so a refused frame now takes back its entries. The
take-back has no run of its own. ``scripts/sim_starts_per_beat.sh`` (dense
frames of 32 one-unit TLPs, overflow allowed), run in copies of release 2.2's
and release 2.3's sources, read:

.. list-table::
   :header-rows: 1

   * - starts per beat
     - lanes, release 2.2 / 2.3
     - frames overflowed, release 2.2 / 2.3
     - beats offered, release 2.2 / 2.3
   * - 4
     - 83.69% / 83.69%
     - 0 / 0
     - 94.34% / 94.34%
   * - 3
     - 82.42% / 83.89%
     - 20 / 12
     - 92.97% / 87.70%
   * - 2
     - 15.62% / 42.87%
     - 78 / 46
     - 57.81% / 76.17%

The script's closing lines, the reference model's drops for the same frames
sent back to back (30 at three and 78 at two starts per beat), are the same
for both copies, since they come from the model alone. At three starts per beat fewer beats are offered because the source window
waits on the resends of the 12 overflowed frames. The logic at four starts
per beat is unchanged by this part, which a Yosys equivalence run of the
module with and without it showed (847 of 847 points).

Checks in shift mode (``3_checks_in_test_mode.patch``). ``scan_mode`` clears
the arming of the simulation checks in every module that has them and of the
reorder buffer's bank check, and the first reset with ``scan_mode`` low arms
them again. The code stays inside the simulation guards, and the reference
netlist of synthesis is byte for byte the same. ``scan_shift`` catches the
arming of the release engine and the slot tracker, each with a planted fault;
in 48 variants of the run the checks of the other five modules never fired,
so their mends rest on the code alone.

With the mends the whole bench passes (``make corrected_bench``: 12 runs, 17
items, coverage and mutants pass; the three survivors are release 2.2's), and
``make corrected_starts`` runs paced_starts and padding_beat at three and two
starts per beat at 1.904 and 1.905 starts a cycle with no overflow.

Layout
------

The first builds kept the grade's skew schedule. The tree of the new netlist
came out with a later main tree, so the offset groups, whose branches are
designed, read earlier against it, and the clock tree check, which now judges
every pin, failed:

.. list-table::
   :header-rows: 1

   * - build
     - reference (mean of the sinks without offset)
     - macros, mean / worst pin (plan -50)
     - issue registers, mean / worst pin (plan -115)
     - reset release (plan -105)
   * - release 2.2's RTL, grade schedule
     - 319.2 ps
     - -47.9 / -29.7 ps
     - -132.3 / -141.9 ps
     - -126.0 ps
   * - with the grant mend, grade schedule
     - 312.7 ps
     - -56.5 / -67.4 ps
     - -123.6 / -133.5 ps
     - -121.3 ps

The issue and reset offsets are by design the built branch's at SS, as in
release 2.0, so the release's schedule (``flow/corrected_1100_skew_schedule.csv``)
takes -124 and -120 ps. The macros' mean came out at -55 to -57 ps with a
spread of about 25 ps, and their plan moved to -55 ps, which still leaves the
SRAM inputs 50 ps of hold and every macro path more than 80 ps of setup.

Macro clock trim. Single macro pins sat up to 20 ps off their group in every
build, because the tree builder hangs some macro buffers a level deeper or on
long nets, and routing moves them further than the estimates show. A trim on
the routed database (``flow/clock_trim.tcl``, 5 minutes) takes the pin
furthest from the plan, moves its buffer's input to a tree net within 60 um
whose arrival brings the pin nearer, routes the two nets again, extracts, and
keeps the move only if the pins' summed excess over 8 ps falls and the worst
pin gets no further off. On the release's build it made three moves and left
five other candidates where they were:

.. code-block:: text

   clock trim: worst macro pin u_reorder_buffer.g_slice[1].g_bank[0].u_sram.u_macro/clk at -40.8 ps against the plan's -55 ps
   clock trim: clock_macro_2 from clknet_leaf_6_clock_root_output to clknet_4_1_0_clock_root_output, ... from -40.8 to -50.5 ps
   clock trim: clock_macro_12 from clknet_leaf_6_clock_root_output to clknet_4_4_0_clock_root_output, ... from -43.7 to -66.5 ps
   clock trim: clock_macro_25 from clknet_leaf_7_clock_root_output to clknet_leaf_3_clock_root_output, ... from -46.0 to -55.1 ps
   clock trim: reference 313.9 ps, 3 macro buffers moved, worst macro pin at -66.9 ps against the plan's -55 ps

The worst pin came from 14.2 to 11.9 ps off the plan. The trim's estimate of a
move missed by up to 22 ps in its first form, which moved all out-of-band
buffers at once, so each move is now routed and measured before it stays.

The spare stage of release 2.1 then placed its 94 clusters (1,974 cells, 4,042
inputs tied, 2,188 fillers taken out) on the trimmed database; its second
round moved no net of the trimmed build.

Own checks of the release (``make corrected_checks``, workspace build of
``d766da2``):

.. code-block:: text

   insertion delay core_clk: 335.3 ps at u_issue_realigner.unit_select[32]$_DFF_P_/CLK over 13705 sinks, limit 350 ps: PASS
   skew core_clk: 34.8 ps over 12636 sinks without offset (300.5 to 335.3 ps), limit 80 ps: PASS
   skew schedule macros (core_clk, 23 members, 30 pins): mean offset -55.4 ps (min -66.9, max -47.0), worst pin u_reorder_buffer.g_slice[5].g_bank[0].u_sram.u_macro/clk at -66.9 ps, 0 pins outside, plan -55 ps +/- 15 ps: PASS
   skew schedule issue_ports (core_clk, 1038 members, 1038 pins): mean offset -123.2 ps (min -133.7, max -116.1), worst pin u_issue_realigner.u_staging.issue_data_complement[456]$_DFF_P_/CLK at -133.7 ps, 0 pins outside, plan -124 ps +/- 15 ps: PASS
   skew schedule reset_release (core_clk, 1 members, 1 pins): mean offset -118.7 ps (min -118.7, max -118.7), worst pin u_core_reset_sync.u_second/CLK at -118.7 ps, 0 pins outside, plan -120 ps +/- 15 ps: PASS
   hold buffers: 4166 cells, 288.3 of 11090.0 um2 standard-cell area (2.60%), limit under 10%: PASS
   SLVT cells: 17204 of 67671 standard cells (25.42%), limit 28%: PASS
   SCAN FLUSH PASS: 16 of 16 chains shift as listed

The floorplan check, the spare check and the ECO floorplan check pass too.
Synthesis gives 46,770 cells against release 2.0's 46,632.

Sign-off
--------

The first run, ``signoff run signoff/rx_deaggregator_corrected.toml -j 4
--record`` on the workspace build of ``d766da2`` (04:13 to 05:19 UTC), gave
SIGNOFF FAIL with 29 checks passing and two failing:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 2074 s
           fail final/test=resets,then=dropped_reset,write_cut_by_reset,scan_shift,cases=: fails from seed2, seed3: BENCH FAIL: 5 errors in run scan_shift, after: ERROR at 12323.8 ns, cycle 9070, step 83 (operation 2e): acknowledgement of source 0 went back from 0341 to fe9e
   FAIL  faults       15 of 16 items passed, 496 s
           fail descriptor_writes_one_frame_a_cycle: the command exited with 0 and did not print 'a run failed or dropped a frame'
   SIGNOFF FAIL rx_deaggregator_corrected (not signed off): 29 passed; failed: gatesim, faults; not applicable: antenna, levels, record

Both were faults of the project's tests, not of the design. In the netlist the
shift fills the acknowledgement registers with scan data, which reaches the
ack outputs until the reset lands in the ``txf_clk`` domain two to three of
its cycles after the pins, and ``scan_shift`` judged the ports again after four
``core_clk`` cycles. It now waits four ``txf_clk`` cycles (``4cc6883``); a
scratch run of design, bench and gatesim on the changed copy passed 24 of 24
gate-level runs. The descriptor FIFO's planted fault ran ``make
corrected_starts``, which in the fault's copy of the project wrote the patched
copy anew from the patches and so lost the fault; it now runs
``scripts/sim_descriptor_rate.sh`` itself, and on a copy with the fault the
script failed at two starts per beat (``3299762``).

The run's other figures, recorded in ``runs/signoff.csv``: setup +10.1 ps
(func, SS, on ``issue_data[713]``) and +9.6 ps (shift, SS, a ``core_reset_n``
path held to 909 ps), hold +11.6 ps (FF), no endpoint within 10 ps of either
limit (``scripts/slack_histogram.py``), power 255.63 mW at the workload
against release 2.2's 256.2204, standard-cell area 11,090 um2 against
11,067.75, and 46,747 cells at synthesis. The ``rtl`` check proves the netlist
against the RTL except 16 of 45,476 compare points, the grant allocator's
``credit_free`` count, which rest on 20,000 random cycles. The worst paths
of each mode and corner are in ``runs/paths/2.3``.

The clean ``make -j2 signoff`` of ``3299762`` (fresh clone, empty HOME, 05:21
to 06:30 UTC) rebuilt release 2.0's DEF (``6814434d...``) and release 2.3
with the same final DEF as the workspace build (``576fefe1...``) and the same
figures, and gave:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2244 s
   PASS  faults       16 of 16 items passed, 388 s
   PASS  record       41 of 41 items passed, 0 s
   SIGNOFF PASS rx_deaggregator_corrected: 31 passed; not applicable: lock, antenna, levels

with every own check passing and make exiting 0 (``runs/clean_signoff.txt``).
The worst paths of each mode and corner come from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - setup WNS, func SS / shift SS
     - +15.3 / +18.1 ps
     - +10.1 / +9.6 ps
   * - hold WNS, func FF
     - +7.7 ps
     - +11.6 ps
   * - endpoints within 10 ps, SS setup / FF hold
     - 0 / 28
     - 0 / 0
   * - power at the workload
     - 256.2204 mW
     - 255.63 mW
   * - standard-cell area
     - 11,067.75 um2
     - 11,090 um2
   * - worst clock pin off its plan, macros / issue registers
     - 17.0 / 14.6 ps (2 macro pins outside)
     - 11.9 / 9.7 ps
