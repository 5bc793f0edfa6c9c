Protocol models
===============

Two Murphi models check the protocols of rx_deaggregator at the smallest
sizes at which requests collide. The window model (``model/window.m``) covers
the messages between the senders and the block: frames on a lossy link, the
window and slots of each source, cumulative acknowledgements and grants, and
closing and reopening a source. The pipeline model (``model/pipeline.m``)
covers the release engine, slot tracker and ordering engine cycle by cycle,
with the tables and stalls that the rx_deaggregator specification gives in
Release engine and slot tracker and in Ordering engine. ``make model``
generates each configuration with Rumur, compiles it with ``-O2 -mcx16`` and
runs it on at most four threads. It fails when a configuration that should
pass fails, when one that should fail passes or fails another property, and
when any run exceeds five minutes.

Window model
------------

Each sender numbers its frames, keeps up to four unacknowledged frames,
retransmits any of them at any time and takes the acknowledgements that it
gets back. The link holds two frames and one acknowledgement, and it drops,
duplicates and reorders frames and drops acknowledgements. The block applies
the window test of rx_deaggregator interface, Window and slots, to the
sequence number on the wire. An accepted frame holds its slot while it is
received, can end with ``frame_error`` and is then freed, and is otherwise
handed over in sequence order. Its TLPs issue whenever a credit of their class
is free, which stands for everything between hand-over and the issue bus. The
slot is freed, the base advanced and the acknowledgement marked only when
every TLP of the base frame has issued. Grants follow the rules of Credits and
grants, and the sender numbers its non-posted TLPs against them. The
controller may close a source once and reopen it, writing the new base and
restarting the sender at that base.

A frame carries a sequence number one bit wider than the wire and a session
number that the block never sees. They let the model catch a frame from an
earlier lap of the sequence space or from before a reopen. A frame or
acknowledgement is lost once the sender has moved eight numbers past it, which
is half the model's sequence space, as 32,768 is of the real one.

.. list-table::
   :header-rows: 1

   * - size
     - ``window``
     - ``window_two_sources``
   * - sources
     - 1
     - 2
   * - slots per source
     - 4
     - 2
   * - sequence space
     - 16
     - 8
   * - frame content
     - one posted TLP, or one posted and one non-posted TLP
     - one posted and one non-posted TLP
   * - posted and non-posted credits
     - 1 and 1
     - 1 and 2
   * - unused grants per source
     - 1
     - 2
   * - close and reopen
     - once
     - no

The two-source configuration gives the sources two non-posted credits that
each can hold alone, so that they compete for grants, the frame input, the
link and the acknowledgement path.

Pipeline model
--------------

One Murphi rule is one ``core_clk`` cycle. A cycle issues up to two TLPs from
the queue heads, takes the descriptor read of one release, writes the word of
the previous cycle's release into its queue, moves the cursors, frees a done
base slot and grants one credit of each request class. Every decision is taken
from the registers at the start of the cycle. The environment completes frames
anywhere in the window, returns credits and decides how many TLPs the
realigner takes. The released class among those ready, the order of the two
request heads and the source that the grant reaches are left free, so every
order that the arbiters can pick is covered. With grants on, the sender sends
a request only against an unused grant of its source.

Cursors hold a distance from the base (0 to 4) and a TLP index, and look
through the rest of their frame and the whole next frame in one cycle. Queue
words hold one or two entries with the posted stamps of Ordering engine. The
model keeps each stamp as its difference from the head index of the queue it
refers to, since only that difference is compared.

.. list-table::
   :header-rows: 1

   * - size
     - ``pipeline``
     - ``pipeline_two_sources``
   * - sources
     - 1
     - 2
   * - slots per source
     - 4
     - 2
   * - TLPs per frame
     - 1 or 2
     - 1 or 2
   * - classes
     - posted, non-posted, completion
     - posted, non-posted
   * - queue depth
     - 2 words (4 entries)
     - 2 words (4 entries)
   * - stamp and count space
     - 8
     - 8
   * - posted and request credits
     - 2 and 1
     - 2 and 1
   * - unused grants per source and class
     - 1
     - 1

Release 1.1 makes the caps programmable, and its patched copy of the model
(``eco/grant_caps_bench.patch``, run by ``make eco_model``) makes them two
variables. With ``CAP_WRITES`` a rule may set both to any value from 1 to
``GRANT_LIMIT`` between two cycles, so that a cap can be lowered below the
grants that a source holds, or raised while it is being granted. With
``IDLE_CAP`` each source is idle in each request class from the start,
becomes active when a request of the class issues, and may fall idle again at
any time, which stands for the 1,024 quiet cycles. A source is granted only
while it holds fewer unused grants than the cap of its state at the start of
the cycle. The configuration ``pipeline_caps`` turns both on with one source,
two slots, posted and request credits of 2 and 2, and up to two unused grants
per class, so that the caps decide how the credits are shared. With four
slots it had not finished after five minutes (4.4 million states). Its
invariants and drain check hold, and no deadlock was found: 1,722,528 states
in 104 s on four threads (``make eco_model``). The other configurations keep
their state counts and expected results in that run.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - model
     - property
     - what it means
   * - window
     - ``frame in at most one slot``
     - no two slots hold the same frame
   * - window
     - ``in-window frame dropped for a busy slot``
     - a frame inside the window finds its slot free, or holding the same frame
   * - window
     - ``frame from an earlier session accepted``, ``frame from an earlier lap
       accepted``, ``stale frame delivered``, ``frame delivered out of order``
     - every frame handed over is the sender's frame with that number, once
       and in order
   * - window
     - ``acknowledgement of an unsent frame``, ``acknowledgement from an
       earlier session accepted``, ``frame ahead of the window``, ``grant
       beyond the block's``
     - no message arrives that its receiver does not expect
   * - window
     - ``non-posted TLP issued without a grant``, ``grants backed by credits``
     - every accepted request has a grant, and every grant a credit
   * - window
     - ``sent frames acknowledged``, ``grants reach the sender``
     - from every state, every frame sent is acknowledged and every grant
       reaches its sender (liveness, checked after the reopen)
   * - pipeline
     - ``TLP released twice``, ``TLP issued without release``, ``slot freed
       with unissued TLPs``, ``outstanding count matches queued TLPs``
     - no TLP is released twice or lost, and no slot is freed early
   * - pipeline
     - ``TLP passed an earlier posted TLP``, ``class issued out of order``
     - the ordering rules of rx_deaggregator interface, Issue bus
   * - pipeline
     - ``queue overflow``, ``stamp within the queue size``
     - no queue overflows, and no stamp comparison can wrap
   * - pipeline
     - ``request issued without a grant``, ``grants backed by credits``
     - as in the window model
   * - pipeline
     - ``window drains``
     - from every state the window empties when the sender stops, posted
       credits return and the crossbar keeps its request credits for good

The window model checks its liveness properties with Rumur's own check, which
asks that a goal state stays reachable. The pipeline model checks
``window drains`` from every state by running the cycle on a copy of the state
until the window is empty, with the realigner taking two TLPs a cycle and any
frame still missing below a received one holding one posted TLP. Request
credits never return there, because PCIe guarantees only posted progress.

Results
-------

Passing configurations ran on four threads and expected failures on one, so
that their traces are shortest ones.

.. list-table::
   :header-rows: 1
   :widths: 28 32 24 10 6

   * - configuration
     - change from the defaults
     - expected
     - states
     - time (s)
   * - ``window``
     -
     - pass
     - 3,086,114
     - 127
   * - ``window_two_sources``
     - see the size table
     - pass
     - 1,728,076
     - 75
   * - ``window_reopen_old_base``
     - reopen at the old base
     - ``frame from an earlier session accepted``
     - 179
     - 0
   * - ``pipeline``
     -
     - pass
     - 893,286
     - 64
   * - ``pipeline_two_sources``
     - see the size table
     - pass
     - 587,880
     - 110
   * - ``pipeline_cursor_wrap``
     - no stop at distance 4, no drain check
     - ``TLP released twice``
     - 52,709
     - 6
   * - ``pipeline_stamp_at_issue``
     - stamp counts issued posted TLPs
     - ``window drains``
     - 55,031
     - 10
   * - ``pipeline_no_grants``
     - sender ignores grants
     - ``window drains``
     - 132
     - 0
   * - ``pipeline_room_without_read``
     - queue room ignores the read in flight
     - ``queue overflow``
     - 9,624
     - 1

What the models leave out
-------------------------

The models know nothing of beats, TLP lengths, descriptors, rows or lanes, so
the boundary tracker, the reorder buffer banks and the realigner are not
checked. Malformed frames and descriptor FIFO overflow behave like
``frame_error`` and are not modelled apart. Resets, the register port and the
acknowledgement FIFO and its clock crossing are left out, and an
acknowledgement reaches the link as soon as it is sent. Acknowledgements are
lost but never reordered. The pipeline model has no close, so the discard of
a closing source is covered only by the window model at message level. Frames
hold at most two TLPs, so the release of a second TLP is never cut short by
the descriptor word. The two-source window configuration has no reopen and
the two-source pipeline configuration no completions, because each of them
ran past five minutes with them. Rotating orders are replaced by free choices,
which covers every order for safety but says nothing about fairness. The
models give every open source the same cap of unused grants, and leave out the
idle cap of Credits and grants. The patched pipeline model of release 1.1
changes its caps only between 1 and 2 and leaves the quiet window of 1,024
cycles free, so a cap of 0 and the timing of the idle state are checked only
by the testbench.

What the specification leaves open
----------------------------------

These rules had to be decided to build the models. We propose adding each to
the specification.

* Reopening a source. The rx_deaggregator interface does not say which base
  the controller writes. Reusing the old base lets a frame sent before the
  close be taken as a new one, as shown below. The new base must be at least
  the closed source's base plus 4, and the sender must restart at it. Every
  frame that can still arrive then lies behind the window. This needs the
  link never to deliver a frame or acknowledgement once the sender has moved
  32,768 numbers past it, which is the same assumption that makes the
  behind-window range safe.
* A frame being received keeps its source from being empty. If a closed
  source could be reopened during the frame's last beats, the frame would end
  with its source open and be kept. The models count it as holding its slot.
* The sender's side. A sender takes an acknowledgement only when
  ``ack_sequence`` lies between its oldest unacknowledged number minus one
  and its last number sent. It ignores older ones, and it takes a grant only
  when that grant is ahead of its own in modulo-256 order by less than 128.
  The block repeats an acknowledgement only on the events of
  Acknowledgements, so an acknowledgement lost after a grant alone changed is
  never repeated. A sender that waits for a grant with nothing outstanding
  must therefore re-send the frame before its base, which lies behind the
  window and draws a fresh acknowledgement.
* Queue room. The descriptor read takes a cycle before the queue write, so
  "whose queue has room" must count the word whose read is in flight, or two
  releases in consecutive cycles overflow a queue with one free word.
* The second TLP of a release. For a request class it may go along only when
  it also lies before the posted cursor. A frame with a request, a posted TLP
  and a request would otherwise release both requests ahead of the posted
  TLP. Frames of two TLPs cannot show this.
* Entry indices. Write counts and stamps count entries, and the second entry
  of a word has the index after the first. The invariant ``stamp within the
  queue size`` confirms that the difference never exceeds the queue's
  entries, so a count of twice the entries never wraps.
* Order of the two request heads. Nothing ranks a non-posted head against a
  completion head when both are eligible. The models leave it free.

Two more rules that the models raised are now settled in the specification,
and are described under Settled rules below: how long a posted stream can hold
an eligible request back, and how many grants an idle source can hold.

The specification says that a stamp counting issued posted TLPs would wrap
after 256 of them. With the half-range comparison that a modular count needs,
the wrap comes after 128.

Settled rules
-------------

Posted first. The lane choice already put an eligible non-posted or
completion head ahead of the posted head, except where the posted head
continues the TLP loaded just before it. The rx_deaggregator specification,
Ordering engine, now states the bound that follows from the RTL: such a head
is loaded at the latest at the 64th offer load that finds it eligible with
credit. The simulation-only assertion ``request_head_loaded_in_time`` in the
ordering engine counts, per request class, the offer loads that pass over an
eligible head with credit and fails above 63. It is armed in every bench run.
The run ``posted_stream`` (chained after ``posted_hold`` in one simulation)
holds posted credits back for 300 cycles while seven sources send frames of 31
posted writes and source 0 sends frames that start with a read, often with a
second read inside. After the credits return, each read becomes eligible while
younger posted writes stand queued behind it. The lane figure of that run,
measured as ``beat_rate_pct`` is, was 96.78% (``posted_stream_lane_pct``,
sign-off run ``h1_bench``), and must reach 95.

The assertion was seen to fail once. A copy of the RTL outside the
repository, with a posted head preferred over a request head in both lanes,
stopped at cycle 619 of ``posted_stream`` with ``request_head_loaded_in_time``
failed. A build that also printed the counter's largest value saw at most one
pass in any of the bench's cases with the RTL as it stands, and none in
``posted_stream``, while the posted-first copy reached 57 in ``review_a`` and
23 in ``resets``.

Idle grants. As built, every open source was granted up to 32 unused grants
of a class whether or not it sent requests, and grants came only from credits
that no source held. The grant allocator now counts, per source and class,
the cycles since the last issue. A source that has issued nothing of a class
for 1,024 cycles, or that was just opened, is granted only while it holds
fewer than 4 unused grants, and an active source keeps the cap of 32. Grants
are never taken back. The rx_deaggregator interface, Credits and grants, gives
the rule, the link round trip that the window assumes and the sender's side of
it, and the reference model (``model/rx_deaggregator_model.py``) follows it,
with the time passed in by the case generator. Two simulation-only assertions
in the grant allocator check it against a count of their own:
``idle_within_reserve`` (an idle source is never granted while it holds 4 or
more) and ``idle_after_quiet_window`` (the idle flag is set exactly 1,024
cycles after the last issue). Each was seen to fail once, on copies of the
RTL outside the repository without the idle cap and with the window halved.

The run ``idle_grants`` (chained after ``credit_start``) opens all eight
sources with a crossbar that holds 64 non-posted credits and returns them at
once. Source 0 then sends two frames of 4 reads and 40 frames of 16 reads while
sources 1 to 7 stay open and send nothing. The run counts the reads of source
0 that issue in 1,000 cycles, 300 cycles after they start, and requires at
least 0.35 per cycle. It also reads each source's unused grants against the
model: 4 for every source after the open, 32 for source 0 after it falls idle,
32 after 700 quiet cycles and 4 after 1,100.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``busy_source_read_rate`` (reads per cycle)
     - run
   * - grant allocator as built
     - 0.000, then the run stalls with 24 reads issued
     - same testbench, built by hand with Verilator on the committed RTL
   * - with the idle cap
     - 0.480
     - sign-off run ``h1_bench``, ``test=credit_start,then=idle_grants``

As built, source 0 was granted 32 credits at the open, and every credit that
its reads returned went in rotating order to the idle sources, until they
held all 64 and source 0 could not send its fourth frame.

A newly opened source now starts with 4 grants of each class, so a sender that
opens and at once sends frames with several requests waits for its first ones
to issue. In ``four_starts``, where eight sources are opened together and
each frame holds four requests, the input figure over the measured window fell
from 87.70% to 76.76% and the lane figure from 84.86% to 83.69% (sign-off run
``h1_bench`` against the figures recorded before the cap). The record of the
sign-off figures (``runs/signoff.csv``) has held 76.76% since the sign-off run
of the designed-tree build.

Counterexamples and test cases
------------------------------

Each counterexample is printed by ``make model``. Frames are numbered here
from base 100 of source 0.

Reopen at the old base (``window_reopen_old_base``). Frame 100 is sent and
stays on the link. The source is closed, found empty and reopened at base 100.
The old frame 100 then arrives and is accepted as the new session's frame 100.
The block cannot tell the two apart, so the test checks the proposed
procedure. Open source 0 at base 100, send frame 100 and delay it on the link,
close the source, wait for ``SOURCE_STATUS`` to show it empty, write base 104
and open it. Then deliver the delayed frame 100. Expect it dropped as behind
the window, ``FRAMES_BEHIND`` incremented and an acknowledgement with
``ack_sequence`` 103 sent again.

Cursor without the stop (``pipeline_cursor_wrap``). Frames 101, 102 and 103
each hold one posted TLP and complete first, and frame 100 holds one
non-posted TLP and completes last. The non-posted cursor releases the read of
frame 100, runs through frames 101 to 103, which hold no request, and wraps
onto frame 100. Its read is still queued there, and it is released a second
time. Test: hold non-posted credits at zero, send frame 100 with one
non-posted TLP (beyond its grant) after frames 101, 102 and 103 with one
posted TLP each, and return one non-posted credit 50 cycles later. Expect each
of the four TLPs issued exactly once (the posted TLPs may pass the read), the
base at 104 and an acknowledgement with ``ack_sequence`` 103.

Stamp of issued posted TLPs (``pipeline_stamp_at_issue``). Frames 101 and 102
each hold two posted TLPs and complete before frame 100, which holds one
non-posted TLP with its grant. The read is released first and stamped with no
posted TLP ahead of it. The four posted TLPs then take both lanes for two
cycles under posted first, the issued count moves half the count space past
the stamp, and the read never becomes eligible again. Frame 100 holds the
window for good. Test: hold non-posted credits at zero, send a read from
source 0 beyond its grant, let sources 1 to 7 send 300 posted TLPs with posted
credits returned at once, then return one non-posted credit. Expect the read
to issue within a few cycles and its frame to be freed.

No grants (``pipeline_no_grants``). Frame 100 holds a read sent without a
grant while the crossbar keeps its request credits. The read is queued and can
never issue. Frames 101 to 103 can still be accepted and their posted TLPs
issued, but the base cannot move, so no later frame is accepted, and a posted
write that the crossbar may be waiting for never arrives. Test: hold
non-posted credits at zero from reset. Expect ``ack_nonposted_grant`` to stay
0 and every frame of posted TLPs to be accepted and acknowledged. Then send
one read beyond its grant and expect frames up to its number plus 3 to be
accepted, later ones counted in ``FRAMES_OUTSIDE``, until a non-posted credit
is returned.

Queue room without the read in flight (``pipeline_room_without_read``).
Frames 100, 101 and 102 hold one posted TLP each and posted credits are zero.
Releases in three consecutive cycles all find room, because the word of the
previous cycle's read is not yet written, and the third write finds the queue
full. Test: hold posted credits at zero while all eight sources send frames of
31 posted TLPs, enough to fill the posted queue. Expect the release to stop
with the queue full, and after the credits return, every TLP issued exactly
once and in frame order per source.

A frame in reception at a close (a decision, not a counterexample). Close
source 0 during the fourth beat of a 16-beat frame, and write its base and
open it before the frame's last beat. Expect the open ignored, the frame
discarded at its end, and a second open after that accepted.
