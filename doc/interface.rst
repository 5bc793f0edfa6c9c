rx_deaggregator interface
=========================

The block receives aggregated frames from one 800GbE MAC, returns a cumulative
acknowledgement per source to the transmit framer, and issues PCIe TLPs in
order onto the crossbar issue bus. This document is what a user of the block
sees at its ports and registers. Every rule that a testbench needs is stated
here once.

Conventions
-----------

Bit 0 is the least significant bit. Byte ``k`` of a bus is bits
``[8k+7:8k]``. A unit is 32 bytes, a lane is 64 bytes and a beat is 128
bytes. A beat holds units 0 to 3 in bits ``[255:0]`` to ``[1023:768]``, and
lanes 0 and 1 in bits ``[511:0]`` and ``[1023:512]``. Sequence numbers are
16 bits and compare modulo 2^16. "Cycle" means a ``core_clk`` cycle unless
another clock is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``core_reset_n``
     - in
     - async
     - core reset, active low
   * - ``txf_clk``
     - in
     -
     - transmit framer clock, 781.25 MHz
   * - ``txf_reset_n``
     - in
     - async
     - transmit framer side reset, active low
   * - ``frame_valid``
     - in
     - core_clk
     - a beat is present
   * - ``frame_first``
     - in
     - core_clk
     - first beat of a frame
   * - ``frame_last``
     - in
     - core_clk
     - last beat of a frame
   * - ``frame_error``
     - in
     - core_clk
     - the frame failed its check at the MAC; read on the last beat only
   * - ``frame_data[1023:0]``
     - in
     - core_clk
     - beat data
   * - ``issue_valid``
     - out
     - core_clk
     - the beat carries at least one lane of a TLP
   * - ``issue_start[1:0]``
     - out
     - core_clk
     - bit ``l``: a TLP starts at lane ``l``
   * - ``issue_end[1:0]``
     - out
     - core_clk
     - bit ``l``: a TLP ends in lane ``l``
   * - ``issue_class[3:0]``
     - out
     - core_clk
     - bits ``[2l+1:2l]``: class of the TLP in lane ``l``
   * - ``issue_data[1023:0]``
     - out
     - core_clk
     - lane 0 and lane 1
   * - ``credit_posted[1:0]``
     - in
     - core_clk
     - posted credits returned this cycle (0 to 3)
   * - ``credit_nonposted[1:0]``
     - in
     - core_clk
     - non-posted credits returned this cycle
   * - ``credit_completion[1:0]``
     - in
     - core_clk
     - completion credits returned this cycle
   * - ``credit_ready``
     - out
     - core_clk
     - the credit counters are counting
   * - ``ack_valid``
     - out
     - txf_clk
     - an acknowledgement is present, for one ``txf_clk`` cycle
   * - ``ack_source[2:0]``
     - out
     - txf_clk
     - source of the acknowledgement
   * - ``ack_sequence[15:0]``
     - out
     - txf_clk
     - last frame delivered in order (window base minus one)
   * - ``ack_nonposted_grant[7:0]``
     - out
     - txf_clk
     - cumulative non-posted grant of the source, modulo 256
   * - ``ack_completion_grant[7:0]``
     - out
     - txf_clk
     - cumulative completion grant of the source, modulo 256
   * - ``reg_request``
     - in
     - async
     - register access request
   * - ``reg_write``
     - in
     - async
     - 1 for a write, 0 for a read
   * - ``reg_address[15:0]``
     - in
     - async
     - byte address
   * - ``reg_write_data[31:0]``
     - in
     - async
     - write data
   * - ``reg_acknowledge``
     - out
     - core_clk
     - access done
   * - ``reg_read_data[31:0]``
     - out
     - core_clk
     - read data, valid while ``reg_acknowledge`` is high
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - static
     - 1 in every test mode; 0 in functional mode
   * - ``scan_enable``
     - in
     - scan_clk
     - 1 while shifting
   * - ``scan_in[15:0]``
     - in
     - scan_clk
     - chain inputs; in release 1.2 they may change only after the falling
       edge of ``scan_clk`` (integration notes, Release 1.2)
   * - ``scan_out[15:0]``
     - out
     - scan_clk
     - chain outputs; low in the RTL, driven by the chains after insertion;
       in release 1.2 they change after the falling edge

Frames
------

A frame is 1 to 16 beats, from a beat with ``frame_first`` to a beat with
``frame_last`` (both on a one-beat frame). Beats arrive with no backpressure,
and ``frame_valid`` may fall between the beats of a frame.

Unit 0 of the first beat is the frame header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - sequence number
   * - ``[18:16]``
     - source
   * - ``[29:24]``
     - TLP count, 1 to 32
   * - others
     - reserved, ignored

TLPs follow the header at 32-byte boundaries, each padded to a whole number of
units, with no gap between them. A TLP uses the non-flit PCIe header with no
prefix. Its size in doublewords is 3 or 4 header doublewords (Fmt bit 0), the
Length field if Fmt bit 1 is set (0 meaning 1,024), and one more if TD is set.
Its size in units is that size times 4, divided by 32 and rounded up. In the
first doubleword, Fmt is byte 0 bits 7:5, Type is byte 0 bits 4:0, TD is byte
2 bit 7 and Length is byte 2 bits 1:0 with byte 3.

The class of a TLP follows from Fmt and Type:

.. list-table::
   :header-rows: 1

   * - class
     - code
     - TLPs
   * - posted
     - 0
     - memory write (Type 00000 with data), message (Type 10xxx)
   * - non-posted
     - 1
     - every other request
   * - completion
     - 2
     - Type 0101x

A frame is malformed, and dropped, when its TLP count is 0 or above 32, when a
TLP runs past the frame's last beat, when the last beat ends before the
counted TLPs do, or when it has more than 16 beats. Units after the last
counted TLP are padding, and must all lie in the last beat.

A frame of more than 16 beats is dropped at its 17th beat, and its later beats
are ignored: it counts in ``FRAMES_MALFORMED``, also when it ends with
``frame_error``, and its slot is free from the fourth cycle after that beat.
The rules below on ``FRAMES_ERROR`` and on when a dropped frame's slot is free
apply to the other frames.

Window and slots
----------------

Each of the 8 sources has a window base and an open flag, and owns four slots,
``{source, sequence[1:0]}``. A frame is accepted when all of these hold:

* its source is open,
* its sequence number lies in ``[base, base + 3]``,
* its slot holds no other frame.

A frame with a sequence number in ``[base - 32768, base - 1]`` is behind the
window. It is dropped, and its source's acknowledgement is sent again. Any
other frame that is not accepted is dropped and counted. A frame inside the
window whose slot already holds a frame is a duplicate, and is dropped and
counted.

A frame that ends with ``frame_error``, is malformed or finds the descriptor
FIFO full is dropped after acceptance, and its slot is free again. After
``frame_error`` the slot is free from the next cycle, and after the other two
from the fifth cycle after the frame's last beat. The window base, and with
it the acknowledgement, moves past a frame only when every TLP of the frame
has been issued. A frame inside the window therefore always finds its slot
free unless it is a duplicate.

Issue bus
---------

Each TLP starts at a lane boundary and takes consecutive lanes of the beats
with ``issue_valid`` high, half a lane of padding following a TLP of an odd
number of units. ``issue_valid`` may fall between the beats of a TLP, which
then goes on in the next beat with ``issue_valid`` high. Up to two TLPs start
in one beat, lane 0 being the older. A lane carries data when it holds a TLP
start or continues a TLP that did not end in an earlier lane. A beat with
``issue_valid`` low carries nothing, and every other output is then zero. In
a beat with ``issue_valid`` high, a lane that carries nothing has class 0 and
zero data.

TLPs are issued in PCIe order with relaxed ordering and ID-based ordering off:

* TLPs of one class from one source keep their frame order.
* No TLP passes a posted TLP that arrived before it from the same source.
* A posted TLP passes a non-posted TLP or completion that waits for credit or
  for queue space.
* A completion may pass a waiting non-posted TLP, and a non-posted TLP a
  waiting completion.
* TLPs of different sources have no order between them.

The order among TLPs that these rules leave free is the block's choice, and a
checker must accept any such order. Sources take turns in each class. A
source's wait for its turn has no fixed bound: the source that holds the turn
keeps it while it has complete frames ready to release, so the wait depends on
the frames that the other sources hold and on the credit rate.

Credits and grants
------------------

Credits count TLPs of each class and are zero after a core reset. The block
raises ``credit_ready`` one cycle after its credit counters leave reset, and
the crossbar returns credits only while ``credit_ready`` is high. Credits
returned while it is low are ignored. Each counter holds up to 255 credits. A
TLP issues only against a credit of its class.

A TLP is issued when the issue realigner, the stage that drives the issue
bus, takes it, and its credit is taken then. The credit fields of
``STATUS``, ``TLPS_ISSUED``, the unused grants and the idle state below
follow this instant, not the issue bus. TLPs start on the bus in the order in
which they issued, the first lane of each 6 or more cycles after its issue.
The gap has no fixed bound. A TLP waits behind the beats of every TLP issued
before it that has not yet started, and five or more TLPs of up to 16 beats
each can be ahead of it. A run of one-beat frames that are not accepted, in
consecutive cycles, can also stall the issue bus for as long as it lasts.

A source may send a non-posted TLP or a completion only against a grant. The
block grants, per source and class, crossbar credits that it holds and has not
yet granted, so every accepted non-posted TLP and completion can issue, and
its frame can be freed, whatever the posted traffic behind it. The grant is
cumulative, modulo 256, and reaches the sender in the acknowledgement. The
sender numbers its non-posted TLPs and completions from zero when its source
is opened, and may send number ``n`` only while ``n`` is below the grant in
modulo-256 order; a retransmitted frame keeps its numbers. A TLP that arrives
beyond its grant still issues, against an ungranted credit, once one is free
that the cycle's grant does not take.
Such a TLP is a fault of the sender. It holds its request queue until a credit
that no source holds is free, so when the sources hold every credit of the
class and their granted TLPs stand behind it, the class stalls. It is also
taken from the source's unused grants, which do not go below zero, so the
source can be left holding a grant that its sender has already used.

How many unused grants a source can hold depends on whether it is busy. A
source is idle in a class from the moment it is opened, and from 1,024 cycles
after the cycle in which its last TLP of that class issued. It is active again
from the cycle after one issues. An active source is granted until it holds
the active cap of unused grants of the class, an idle one only until it holds
the idle cap. Both caps are fields of ``GRANT_CAPS`` and are 32 and 4 after a
core reset. Grants are never taken back, because the grant is cumulative, so a
source that falls idle keeps what it holds until it sends TLPs against it or
is closed. At the reset values, seven sources that have sent no requests
since they were opened thus hold at most 28 grants of a class.

Caps and starvation
~~~~~~~~~~~~~~~~~~~

The firmware trades a fast start against the protection of busy sources. A
higher idle cap lets a sender that opens a source send frames with more
requests at once, and leaves fewer credits to a busy source while other
sources are quiet.

A source is compared with the cap of its state in the cycle of the grant. A
source that holds as many unused grants as that cap, or more, gets no grant.
It keeps what it holds, and is granted again once its TLPs have brought it
below the cap. Lowering a cap therefore frees no credit at once: sources above
the new cap give their grants back only by using them, or when they are
closed and empty. Raising a cap lets sources at the old cap be granted from
the cycle in which ``reg_acknowledge`` rises for the write. The idle cap may be above the active cap. A source that was
granted up to the idle cap and then issues becomes active, and gets no new
grant until it holds fewer than the active cap.

A busy source is granted whenever it is below its cap and the crossbar's
credits of the class exceed the unused grants that all sources hold and the
offered TLPs beyond their grants. That sum is taken a cycle early, so after a
granted TLP issues, or a source's grants return to the pool, the next grant
can come one cycle later than the credits alone would allow. The
other sources can hold up to the largest cap under which they were granted,
and a source that was active and then went quiet, or that is closing, keeps
what it holds. With seven other sources the busy source is therefore never
starved when the credits of the class exceed seven times the largest cap in
force since the other sources were granted, that is 224 at the reset values. With fewer credits it is starved
only while the other sources hold all of them and send nothing against them.
Seven sources that have sent no requests since they were opened hold at most
seven times the idle cap.

Caps of 0 stop or throttle a class. With an idle cap of 0 a source is granted
nothing while it is idle: a source that was just opened can never send a
request of the class, and an active source that uses its grants and then
waits 1,024 cycles is locked out until it is closed. With an active cap of 0 a
source is granted only while it is idle, up to the idle cap, so it issues at
most the idle cap of requests in each quiet period of 1,024 cycles or more.
The posted-first bound of the ordering engine does not depend on the caps,
because it counts only the offer loads that find a request head eligible
with credit.

The window of 1,024 cycles assumes a link on which an acknowledgement reaches
the sender, and the frames that it allows arrive back, within 64 cycles. That
is the time in which one source at line rate fills its window of four 16-beat
frames, so a busy source issues again long before its TLPs in flight could let
it fall idle. A source whose TLPs wait longer than the window for crossbar
credit falls idle, but keeps its grants.

A sender never waits for more grants than it holds. It sends what its grants
cover, and is granted more once those TLPs issue. A frame that needs more
grants than the cap of its source would never be sent.

Acknowledgements
----------------

An acknowledgement carries ``ack_sequence`` equal to the source's window base
minus one, and the source's current grants. A source's acknowledgement is
marked to be sent when its base advances, when a frame behind its window
arrives, when its grants change, when it is opened, and, for every open
source, when a ``txf_reset_n`` ends. Marks coalesce: one acknowledgement
carries the latest values. A closed source never sends an acknowledgement.
Acknowledgements of different sources are sent in a rotating order.

Register port
-------------

The management controller raises ``reg_request`` with ``reg_write``,
``reg_address`` and ``reg_write_data`` stable, and holds them until
``reg_acknowledge`` rises. It then lowers ``reg_request``, and the block
lowers ``reg_acknowledge``. A new request starts only after
``reg_acknowledge`` has fallen. ``reg_read_data`` is valid while
``reg_acknowledge`` is high. No request is served while the core is in
reset; a request raised then is served after the reset ends.

Registers
~~~~~~~~~

Addresses are byte addresses of 32-bit registers. An address that is not
listed, and a bit that a register does not name, read as zero and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - address
     - name
     - access
     - contents
   * - ``0x0000``
     - ``IDENTITY``
     - RO
     - ``0x52584431``
   * - ``0x0004``
     - ``STATUS``
     - RO, bit 1 RW1C
     - bit 0: ``credit_ready``; bit 1: ``frames_dropped``, reset value 0;
       bits 15:8: posted credits; bits 23:16: non-posted credits; bits 31:24:
       completion credits. ``frames_dropped`` is set by every frame that one
       of the counters ``FRAMES_BEHIND`` to ``FRAMES_OVERFLOW`` counts. A
       write with bit 1 set clears it, and the other bits ignore writes. The
       bit is clear from the cycle in which ``reg_acknowledge`` rises for the
       write.
   * - ``0x0008``
     - ``GRANT_CAPS``
     - RW
     - bits 7:0: active cap, reset value 32; bits 15:8: idle cap, reset value
       4. A field written with a value above 32 takes 32. Grants from the
       cycle in which ``reg_acknowledge`` rises for the write use the new
       caps.
   * - ``0x0100 + 16s``
     - ``SOURCE_CONTROL``
     - RW
     - bit 0: open. Writing 1 opens a closed and empty source; writing 0
       closes an open one. Other writes change nothing. Reads give the open
       flag.
   * - ``0x0104 + 16s``
     - ``SOURCE_BASE``
     - RW
     - bits 15:0: window base. A write takes effect only while the source is
       closed and empty.
   * - ``0x0108 + 16s``
     - ``SOURCE_STATUS``
     - RO
     - bit 0: open; bit 1: empty, no slot of the source holds a frame, one
       in reception included; bit ``4 + q``: slot ``q`` holds a frame; bits
       23:16: non-posted grant; bits 31:24: completion grant
   * - ``0x0200``
     - ``FRAMES_ACCEPTED``
     - RW
     - frames accepted
   * - ``0x0204``
     - ``FRAMES_BEHIND``
     - RW
     - frames behind the window
   * - ``0x0208``
     - ``FRAMES_OUTSIDE``
     - RW
     - frames ahead of the window or for a closed source
   * - ``0x020C``
     - ``FRAMES_DUPLICATE``
     - RW
     - frames inside the window whose slot was taken
   * - ``0x0210``
     - ``FRAMES_ERROR``
     - RW
     - accepted frames ended with ``frame_error``; a frame that is also
       malformed counts here and not in ``FRAMES_MALFORMED``
   * - ``0x0214``
     - ``FRAMES_MALFORMED``
     - RW
     - accepted frames dropped as malformed
   * - ``0x0218``
     - ``FRAMES_OVERFLOW``
     - RW
     - accepted frames dropped because the descriptor FIFO was full
   * - ``0x021C``
     - ``TLPS_ISSUED``
     - RW
     - TLPs issued

Here ``s`` is the source, 0 to 7. The counters wrap at 2^32. A write loads a
counter with the written value, and an event in the same cycle is added to
it.

After a core reset ``GRANT_CAPS`` reads ``0x00000420``, so the block grants
exactly as it did with fixed caps of 32 and 4. Release 1.0 has those fixed
caps, and reads ``0x0008`` as zero. Releases before 2.2 read bit 1 of
``STATUS`` as zero.

Opening and closing a source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset every source is closed and empty, with base 0. To open a
source, the controller writes its base and then writes 1 to its control
register. Opening sets the grants to zero, makes the source idle in both
request classes and marks the acknowledgement, which then carries the base
minus one.

A close or an open applies to frames whose first beat comes in or after the
cycle in which ``reg_acknowledge`` rises for the write. A frame being received
at a close continues, and is discarded at its end. Frames that were
received and not yet handed to the ordering queues are discarded. TLPs
already queued are issued, and when the last one has been issued the source's
slots are free and ``SOURCE_STATUS`` shows it empty. Its unused grants then
return to the pool. A source that is closed and not yet empty ignores a base
write and an open. A closed source keeps the base that it had at the close,
and frames freed after the close do not advance it.

Resets
------

Each reset is synchronized, both when it is asserted and when it is released,
into the clock domain that it resets, and into the other domain. Logic sees a
reset two to three cycles of its own clock after the pin changes. Each reset
pin must stay low for at least four ``txf_clk`` periods while ``core_clk`` and
``txf_clk`` both run.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``core_reset_n`` low
     - Every frame is ignored, ``issue_valid``, ``credit_ready`` and
       ``reg_acknowledge`` are low, and the acknowledgement queue is emptied
       and held, so ``ack_valid`` stays low. After the reset every source is
       closed and empty, every slot is free and every counter and credit is
       zero. ``GRANT_CAPS`` holds 32 and 4 from the reset's first
       synchronized cycle. A request that the controller holds across the
       reset is served after it ends, but a write whose acknowledge the reset
       cuts short may have been made or not. Firmware writes ``GRANT_CAPS``
       again after every core reset and reads it back.
   * - ``txf_reset_n`` low alone
     - The acknowledgement queue is emptied and held, and ``ack_valid`` is
       low. The core goes on receiving and issuing, and keeps each source's
       latest acknowledgement. When the reset ends, every open source's
       acknowledgement is sent again.

A port accepts no transfer while the logic behind it is in reset. The core
leaves reset in the cycle before ``credit_ready`` rises. A beat or a register
request from that cycle on is taken, and a credit from the first cycle in
which ``credit_ready`` is high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests in one cycle
     - outcome
   * - a register write to a counter and a counted event
     - the counter takes the written value plus the event
   * - a ``STATUS`` write that clears ``frames_dropped`` and a dropped frame
     - the drop wins, and the bit stays set
   * - two frames for one slot
     - the first accepted frame keeps the slot; the second is a duplicate
   * - a frame and the slot's release
     - a frame starting in the cycle the slot is freed sees the old window;
       one starting later sees the new one
   * - a frame and a core reset
     - the frame is ignored from the reset's first synchronized cycle; a frame
       cut by the reset is never issued
   * - credit return and issue of the same class
     - both count: the counter adds the returned credits and removes the
       issued TLPs
   * - a close and a frame's completion
     - the frame is discarded
   * - a grant and a close of the same source
     - the grant is withdrawn when the source becomes empty
   * - a ``GRANT_CAPS`` write and a grant
     - grants before the cycle in which ``reg_acknowledge`` rises are judged
       against the old caps, and grants from that cycle on against the new
       ones
   * - acknowledgement marks for several sources
     - each is sent once, in a rotating order; their order is free
