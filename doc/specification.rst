rx_deaggregator specification
=============================

The rx_deaggregator is the receive side of one port of a PCIe-over-Ethernet
switch adapter. It takes 1,024-bit frames from an 800GbE MAC, puts each
source's frames back into sequence order, splits them into PCIe TLPs and issues
the TLPs onto the 1,024-bit crossbar issue bus in PCIe order. The adapter has
two of them. What the ports and registers do is in the interface document;
this document is how the block does it, and how it is laid out, clocked and
powered. It is built flat in ASAP7 at 1.0 GHz.

Data flow
---------

Frames flow west to east through one pipeline:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - job
   * - frame input
     - ``frame_input``
     - registers each beat, decodes the header, applies the window test,
       picks the slot and the bank, and holds each source's base and open
       flag and the received flags of its four slots
   * - boundary tracker
     - ``boundary_tracker``
     - finds every TLP start of a beat, classifies each TLP and writes up to
       ``STARTS_PER_BEAT`` descriptors per cycle
   * - reorder buffer
     - ``reorder_buffer``
     - 16 ``sram_256x128`` in two banks; one write and one read per cycle,
       in different banks
   * - descriptor store
     - ``descriptor_store``
     - four ``regfile_128x64``; four writes and four reads per cycle
   * - release engine
     - ``release_engine``
     - hands each source's complete frames to the ordering engine in
       sequence order, two TLPs per cycle, with one cursor per class; its
       slot tracker frees slots in sequence order and advances the window
   * - ordering engine
     - ``ordering_engine``
     - three ``regfile_64x64`` queues, the ordering rules, credits and
       grants; picks up to two TLPs per cycle
   * - issue realigner
     - ``issue_realigner``
     - reads TLP data, moves each TLP onto a lane boundary and packs up to
       two TLPs per issue beat
   * - ack crossing
     - ``ack_crossing``
     - coalesces acknowledgements per source and carries them to
       ``txf_clk`` through an 8-entry asynchronous FIFO
   * - register port
     - ``register_port``
     - the asynchronous handshake, control and status registers and counters

The wrappers ``sram_256x128``, ``regfile_128x64``, ``regfile_64x64``,
``clock_gate``, ``clock_mux``, ``synchronizer`` and ``reset_synchronizer`` are
the only modules that name a kit cell or macro.

Throughput
~~~~~~~~~~

The block takes one 128-byte beat per cycle and issues two 64-byte lanes per
cycle. A 16-beat frame carries at most 1,984 bytes of TLPs after its 32-byte
header, which is 31 lanes in 32 offered, so the ceiling of the lane rate is
96.9%. The figure ``beat_rate_pct`` is measured by the testbench's workload
as lanes carrying data per 200 offered, over at least 2,000 cycles with a
beat in every cycle, 16-beat frames of exactly 1,984 bytes of TLPs in
multiples of 64 bytes, credits returned at once and no frame dropped. It must
reach 95. Frames of 128-byte TLPs would cap the figure at 93.75%, which is why
the workload's frame content is fixed.

The release engine hands over two TLPs per cycle. A frame of 31 TLPs of 64
bytes therefore needs 16 release cycles for 16 beats, and a source that sends
at line rate alone must change frames with no lost cycle. The class of every
TLP of every slot is held in flip-flops, so a cursor finds the next TLP of its
class, in its frame or the next one, in the cycle it needs it, and the
descriptor read that follows is pipelined behind it. A source thus advances to
its next frame within three cycles, and with no lost release cycle. The
assertion ``next_frame_within_three_cycles`` in the release engine checks this
in the bench runs: when a release leaves its frame and the next frame is
complete, holds a TLP of the class and may be released, descriptors of the same
source must arrive three cycles later.

Frame input
-----------

The first beat's header gives source, sequence number and TLP count. The
window test compares the sequence number with the source's base. The slot is
``{source, sequence[1:0]}``. A beat of an accepted frame is written to the
reorder buffer at word ``{slot, beat[3:1]}`` of bank ``beat[0] xor b``, where
``b`` is the frame's first-beat bank.

The first-beat bank comes from a parity that toggles on every written beat,
whatever the frame lengths. Writes therefore alternate banks whenever beats
arrive back to back, and the realigner reads the bank that is not being
written. Choosing the bank by a frame's own beat number would fail: a stream
of one-beat frames would write bank 0 in every cycle, and the only readable
bank would hold nothing to read.

Boundary tracker
----------------

A beat has four unit positions. The tracker decodes the TLP size at all four
in parallel, from the beat alone, and then follows the chain of starts from
the carry that the previous beat left. Only a four-way select and a small
adder lie in the one-cycle loop that carries the next start into the
following beat. The assertion ``start_carried_in_one_cycle`` checks this in the
bench runs: a beat that follows the previous beat of its frame back to
back must take the start that beat left. For each TLP it writes a 32-bit
descriptor:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[5:0]``
     - first unit within the frame, 1 to 63
   * - ``[11:6]``
     - size in units, 1 to 63
   * - ``[13:12]``
     - class
   * - ``[31:14]``
     - zero

``STARTS_PER_BEAT`` sets how many descriptors are written per cycle. Below
4, every start is still found, a 32-entry descriptor FIFO absorbs bursts, and
a frame is dropped, and counted, only when that FIFO would overflow, never for
its content. The FIFO writes up to ``STARTS_PER_BEAT`` descriptors a cycle
across frame boundaries, so one write can end a frame and start the next,
each lane of the descriptor store taking its own slot. A descriptor whose
lane is taken, or a second frame end, waits one cycle in a carry register and
is written ahead of the next cycle's descriptors, so a cycle can write one
more than ``STARTS_PER_BEAT``. When a frame's group
of starts does not fit, the entries that the frame has already placed in the
FIFO are taken back. A frame is complete when its last descriptor has been written.
The tracker then hands the frame's TLP count and the class of each of its
TLPs to the release engine, or drops a malformed frame.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - organisation
   * - reorder buffer
     - fakeram_256x128, single port, 16.72 x 84 um
     - 16
     - bank from the running parity; macro = 128-bit slice of the beat;
       word = ``{slot, beat[3:1]}``
   * - descriptors
     - fakeregfile_128x64, 1R1W, 8.36 x 33.6 um
     - 4
     - TLP index ``i`` in macro ``i mod 4``, word ``{slot, i[4:3]}``, half
       ``i[2]`` by write mask
   * - ordering queues
     - fakeregfile_64x64, 1R1W, 8.36 x 28 um
     - 3
     - one per class; a word holds the one or two TLPs of that class that
       were released in one cycle

The reorder buffer holds 32 slots of 2 KB, which is 64 KB. Writes take
priority: a write goes to the bank of its parity whenever a beat arrives, and
a read is only ever issued to the other bank. Each slice registers its read
data behind the bank select, in the pin channel between its two macros, so
read data arrives two cycles after the request. The fakeram Liberty views are
typical only, so every figure that rests on them is an estimate. The kit's
simulation models do not fit: the RAM's ORs each write into the old word, and
the register files' have the wrong ports, so the project has its own models
with the LEF's pins. While ``scan_enable`` is high every macro's enables are
held low.

Release engine and slot tracker
-------------------------------

Each slot keeps a complete flag, its TLP count, the class of each TLP, its
first-beat bank, and an outstanding count. Each source keeps the slot of its
window base and one cursor per class. A cursor holds a frame distance from the
base (0 to 4) and a TLP index. It stops at distance 4 until the base
advances, whatever the slot's complete flag says, so it can never wrap onto a
frame that it has not finished. The non-posted and completion cursors never
run ahead of the posted cursor in frame order, so a TLP of those classes
enters its queue only after every posted TLP before it in its frame stream.

Each cycle the engine picks one cursor that stands on a TLP of its class in
a complete frame and whose queue has room. Within a source the ready class
whose cursor stands earliest in the frame goes first. Sources take turns. The
last pick keeps its turn while it is ready, into its next frame as well, but
only in a class whose queue had room when it was picked. Otherwise the turn
passes to the next ready source in source order, and each class counts from
the source that its own turn last passed to. When no ready source lies beyond
its class's turn, the lowest ready source takes it.

One turn for all classes would not do. A source whose reads are picked while
the posted queue is full would draw the turn back to itself each time, and
the sources after the next one would never be released. With a turn per
class, such a pick moves only the turn of its own class, and it gives its
source no hold on the posted stream when room comes back.

The engine releases the picked TLP, and with it the next TLP of the frame when
that one has the same class. TLPs therefore reach the realigner in frame order
wherever the rules allow, which matters because a row shared by two TLPs is
read once only when they follow each other. The descriptor read takes one
cycle, and the queue write follows.

A TLP is outstanding from its release until the realigner has read its last
row. A slot is done when it is complete, every cursor has passed it and
nothing is outstanding. The tracker frees the base slot of each source when it
is done, advances the base and marks the acknowledgement. Slots are freed in
sequence order only, so a frame whose non-posted TLP waits keeps the base
while later posted frames are issued. That wait is bounded by the grants.

Closing a source stops acceptance at the frame input. Its complete frames
that have not been fully released are discarded: the cursors jump to the end
of the window, and each slot is freed, without a window advance, once its
outstanding TLPs have been read.

Ordering engine
---------------

Each queue is a ``regfile_64x64`` of 64 words, a word holding one or two TLP
entries released in one cycle:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[17:0]``
     - first entry: slot (5), first-beat bank (1), first unit (6), size in
       units (6)
   * - ``[35:18]``
     - second entry
   * - ``[36]``
     - second entry valid
   * - ``[44:37]``
     - posted words only: non-posted queue write count at entry
   * - ``[52:45]``
     - posted words only: completion queue write count at entry

Nothing may pass a posted TLP. Each posted word carries the write counts of
the non-posted and completion queues at the moment it was written. A
non-posted entry at the head of its queue is eligible when the posted queue is
empty or its own index is below the count that the posted head carries. The
completion queue works alike. Because an entry behind a waiting posted TLP
cannot leave its queue, the head index never passes that count, and the
distance between them is at most the queue's 128 entries, so the comparison
never wraps however many posted TLPs pass a waiting request. A stamp that
counted issued posted TLPs would wrap once 256 of them had passed a read that
waits for credit, and the read could then wait for ever.

Each cycle the engine offers the realigner up to two TLPs, lane 0 being the
older, from the eligible queue heads that have credit. A request head whose
source holds more unused grants of its class than it has TLPs of the class on
offer has credit while the class has any. A head beyond its grant has credit
only while the credits that no source holds exceed the TLPs on offer, the
cycle's grant and a lane 0 TLP of its class, so a grant always stays backed
by a credit. The head that
continues the last offered TLP in its frame goes first, and otherwise an
eligible non-posted or completion head goes before the posted head, since it
is the older. Where both request heads are eligible and neither continues, the
non-posted and completion queues take turns. The offer register is loaded in
every cycle in which the realigner takes the offer or the register is empty,
and a TLP's credit is taken when the realigner accepts it.

A continuation can hold a request head back only within one frame, so its
wait is bounded. An eligible non-posted or completion head with credit is
loaded at the latest at the 64th offer load that finds it eligible with
credit. Of the 63 loads that can pass it over, 31 continue the frame of the
last TLP loaded, which holds at most 32 TLPs, one goes to the other request
class by its turn, and 31 continue the frame that this turn reached. The turn
then favours the waiting head, so no second turn is lost. When every
continuing load takes two TLPs of the frame, the bound is 33 loads. A load
takes a single continuing TLP only while the next posted entry is still being
fetched from the queue's register file.

Credits count TLPs per class and hold up to 255. Grants come from the part of
the non-posted and completion credits that no source holds and that no offered
TLP beyond its grant will take: each cycle one
open source in rotating order that holds fewer unused grants of a class than
its cap is granted one credit of that class. The cap is the active cap of
``GRANT_CAPS`` while the source is active in the class and the idle cap while
it is idle, as the interface defines, and each source compares its unused
grants with the cap of its own state. That comparison is registered a cycle
ahead: from the next unused count, the next idle state and the next caps,
with the cycle's own grant chosen last, so the grant choice reads one
registered bit per source and class, as it did with fixed caps. A write
therefore reaches the grants in the cycle after the access, which is the
cycle in which ``reg_acknowledge`` rises. A
10-bit
saturating counter per source and class counts the cycles since the source's
last issue of the class, and a flag that is set as the counter saturates holds
the idle state, so the grant choice sees one registered bit. Opening a source
saturates both of its counters. A source's unused grants fall when its TLPs of
that class issue, and a source that falls idle keeps the grants it holds.

Issue realigner
---------------

The realigner takes each TLP's rows from the reorder buffer, one row per cycle
from the bank that is not being written. Consecutive rows of a slot alternate
banks, so when the next row lies in the busy bank it fetches the row after it,
and puts the two back in order in its staging registers. A row shared by the
end of one TLP and the start of the next is read once. From a window of rows
it builds each output lane from two units, shifting the TLP by 32 bytes where
it started in an odd unit, and packs a second TLP into lane 1 when the first
ends in lane 0. The issue registers are not clock gated, and sit within about
150 um of the ``core_clk`` pin. When a TLP's last row has been read, it
reports the TLP's slot to the release engine.

Ack crossing
------------

Each source has a dirty flag and its latest acknowledgement in core-domain
registers that only the core reset clears. Each cycle the first dirty open
source in rotating order is written into the FIFO, with its current base minus
one and grants, and its flag is cleared. The FIFO has 8 entries with Gray
pointers, synchronized by two flip-flops in each direction. The FIFO is held in
reset while either domain is in reset. The end of a ``txf_reset_n`` is
synchronized into the core domain and marks every open source.

Register port
-------------

``reg_request`` passes a two-flop synchronizer into the core domain. Address,
direction and data are held stable by the controller while the request is
high, so they are sampled only after the synchronized request is seen. The
access then takes one cycle, ``reg_acknowledge`` is set from a register, and it
is cleared after the synchronized request falls.

``GRANT_CAPS`` is two 6-bit registers in the register port, reset with the
core and loaded in the access cycle of a write to ``0x0008``. Each field is
written from 8 bits, and a value above 32 is stored as 32, so that a write of
64 limits a class rather than stopping it, and the allocator never sees a cap
above the 6-bit unused-grant count that it compares with. Its 12 flip-flops
and the allocator's 16 comparison flip-flops are scan flops like the others,
each stitched into the chain that passes nearest to it. The block was first released with
the caps fixed at 32 and 4, and the register was added to that routed layout
as a functional ECO, described in the README.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - reaches
   * - ``core_clk``
     - 1.000 ns
     - east, mid-height
     - all logic and all 23 macros
   * - ``txf_clk``
     - 1.280 ns
     - north
     - read side of the ack FIFO and the ack outputs
   * - ``scan_clk``
     - 10.0 ns
     - south
     - every flip-flop in ``shift``, through a ``clock_mux`` per functional
       clock

In ``func``, ``scan_mode`` and ``scan_enable`` are 0 and the two functional
clocks are asynchronous. In ``shift`` both are 1 and only ``scan_clk`` runs.

No ASAP7 scan flip-flop has an asynchronous reset, so every flip-flop resets
synchronously. A reset that is asserted asynchronously into such logic can
fall inside the setup window of some flip-flops and not others: an ack being
loaded could then leave with the old sequence and a new source. We therefore
synchronize each reset when it is asserted as well as when it is released,
through a two-flop ``reset_synchronizer`` clocked in its domain, and into the
other domain through a second one. In test modes the synchronizer is bypassed
so that the pin controls the reset. The reset synchronizers are the only
flip-flops outside the scan chains.

Clock gates are ICG cells behind ``clock_gate``, one per register bank of
about 128 bits, with the test enable on ``scan_enable``. The layout copies
each gate so that a copy drives at most 24 registers within 60 um (the 80
gates of the RTL become about 770 cells).

Timing budgets
--------------

Budgets are at SS, 0.63 V, 100 C, with 5% derate early and late.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - register to register, ``core_clk``
     - 1000 - 30 uncertainty = 970 ps, less about 97 ps clock to output, 36
       ps setup and 45 ps of derate: about 790 ps of logic and wire
   * - SRAM read
     - 218 ps typical, 240 ps with the 10% typical-view derate; we design to
       about 315 ps (an estimate of the SS delay) and register the data in
       the pin channel
   * - west input
     - 1000 - 450 - 30 = 520 ps from mean arrival to the input register
   * - credit input
     - 1000 - 650 - 30 = 320 ps to a register at the east edge
   * - issue output
     - 1000 - 650 - 30 = 320 ps (305 ps after derate) for insertion, clock to
       output and wire, so the issue registers sit near the clock pin on a
       branch of their own
   * - ack output
     - 1280 - 510 - 38 = 732 ps from the ``txf_clk`` pin
   * - crossings and register port
     - 1.0 ns ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold``

The one-cycle carry of the boundary tracker and the advance of a source to
its next frame are the two fixed latencies. Simulation assertions check both,
as the sections on the boundary tracker and on throughput describe. Copies
with either path one cycle longer (the patches ``start_carry_two_cycles`` and
``next_frame_one_cycle_late`` in ``tests/faults``) fail 12 and 10 of the 12
bench runs on those assertions in the sign-off faults check.
The assertions watch functional invariants, which shift mode does not keep,
because it runs the logic on ``scan_clk`` with the macros' enables held low.
``scan_mode`` therefore disarms them, and the first reset with ``scan_mode``
low arms them again.

Floorplan
---------

Utilization is the area of standard cells, taps and macros over the core,
measured on the placed scan netlist before the clock tree and repair, and
starts at 52%. The 23 macros cover 16 x 1,404.5 + 4 x 280.9 + 3 x 234.1 =
24,298 um2. The core follows from the first synthesis, at about 3:2 with its
long edges west and east.

The 16 SRAMs sit in rows across the south and middle of the core. The two
macros of one 128-bit slice face each other across a shared pin channel of
about 10 um, one of them mirrored, and the channel holds the slice's write
drivers, read select and read register. Write data crosses the field from the
west on M6, the free horizontal layer above the macros' M1 to M4 blockage,
and read data leaves east to the realigner. The north band holds the four
descriptor register files between the boundary tracker and the release engine,
and the three queue register files near the realigner. The frame input and
boundary tracker fill the west band, the realigner and issue registers the
east band. Macros are R0 or MY, on the placement grid, with halos. Pins follow
the port table.

Spare cells
~~~~~~~~~~~

Release 2.1 is release 2.0 with spare cells in its free sites, so that a
functional fix after the base layers are fixed can be made by rewiring alone.
The figures below come from ``make spare_plan`` (``scripts/spare_plan.py`` on
release 2.0's routed DEF, sha256 ``6814434d...``), whose tables stand in
``runs/spare_plan.rst``, and the cluster's cells from
``flow/spare_cluster.csv``.

The kinds of change that the spares serve come from the block's own history
(the ``GRANT_CAPS`` change of release 1.1) and from the review table's rows:

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - a register bit in the register port, loaded by a write and reset with
       the core (as ``GRANT_CAPS`` needed)
     - 6: a scan flop, an AO22 load multiplexer with an inverter for the
       write enable's complement, an AND2 with an inverter for the
       synchronous reset (the core reset is active high), and an inverter
       for the true output (the flop has only QN)
   * - a compare in the grant allocator (a cap compare such as
       ``below_cap`` moved by one, registered as the allocator's comparison
       flops are)
     - 5: AO21, OA21, NAND2 and an inverter for one term of a 6-bit
       magnitude compare, and a scan flop
   * - a gate in the ordering engine's pass rules
     - 2: an AND2 or NAND2 and an inverter
   * - a window or sequence compare in the frame input (one more bit of an
       equality, or a bound moved by one)
     - 4: XNOR2, XOR2, NOR2 and NAND2
   * - a term of the release engine's ack
     - 2: an AO21 or OA21 and an inverter
   * - an inverted or gated control
     - 1: an inverter, AND2 or OR2

One cluster holds any of these changes, and the register bit and the compare
together (11 cells, both flops and all four inverters). A change of the size of ``GRANT_CAPS``
itself (918 cells added in release 1.1, 28 of them flops) is beyond a metal-only
change and needs new base layers.

The cluster takes the masters that release 2.0's netlist uses most for such
logic, in the LVT flavour that it uses for most logic (uses in the final
netlist in ``runs/spare_plan.rst``): 2 ``SDFHx1`` scan flops (11,099 in the
netlist), 1 ``AO22x1``, 1 ``OA22x2``, 1 ``XNOR2x2``, 1 ``XOR2x2``, 1
``AO21x1``, 1 ``OA21x2``, 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AND2x2``, 1
``OR2x2``, 4 ``INVx1``, 1 ``BUFx4``, and a ``TIELOx1`` and a ``TIEHIx1``: 21
cells (19 spares and 2 tie cells) on 165 sites, 2.406 um2 and about 26 nW of
leakage at TT by the Liberty's default state. The gates are the netlist's
usual small sizes, so a change that reaches 25 um to its cluster and back
(about 50 um of wire) costs an ``AO21x1`` about 28 ps at SS over a local load,
more than release 2.0's worst setup slack of 15.3 ps: such a change drives
its long wire through the ``BUFx4``, or takes a cluster on a path with room.

Clusters lie on a 40 um grid over the standard-cell rows, with points at 20 um
over the control logic of the register port, the grant allocator, the
ordering engine, the frame input and the release engine (the middle 80% of
each unit's named cells, without the frame input's and the slots' wide data
registers), each snapped to the nearest standard-cell site; a cluster is then
added at the worst-served site until every site outside the east issue band
lies within 25 um (Manhattan) of a cluster point. The band (30 um along the
east edge, the issue registers and their branch of the tree) and the macros
with their halos keep no spare. That gives 94 clusters: 15 beside the named
units, 39 on the grid and 40 added for reach, 1,974 cells (1,786 spares and
188 tie cells) and 226.1 um2, 2.09% of release 2.0's 10,841.6 um2 of standard
cells, adding about 0.0025 mW of leakage at TT and 0.024 mW at SS. The
largest distance from a standard-cell site to the nearest cluster point is
22.9 um outside the band and 50.9 um inside it. The distance is taken
through the macros, and a wire that goes around them from the worst site,
between the north register files at (50.1, 282.6) um, runs about 33 um. Once
a cluster is used up, the next one can lie up to about 42 um away.

In the layout each cell takes the free site nearest its cluster's point,
widest first, where free means no cell but filler, inside a row, west of the
band and at least two sites clear of an M5 supply strap, whose via stack to
the M2 rails takes the M3 and M4 tracks above the cell's pins. A site is
also free only where release 2.0's wiring lets the router reach the cell
without moving a wire: the cell's own M2 shapes (the flop's ``D``, ``SI`` and
``SE`` pins) lie clear of release 2.0's M2 by the layer's end-to-end spacing,
and each pin that is tied has a V1 place with clear M2 on at least two M2
tracks. Where the router still moves a wire of release 2.0, the round is taken
back, the stretch within 0.5 um of the moved shapes keeps no spare, and the
cells are placed again. The flop, whose ``SE`` pin takes a clear M2 stretch of
about 1 um, can then lie further from its point than the other cells. Fillers
under a spare are removed and the gaps filled again after routing; no other
cell or wire of release 2.0 moves. Each input of a spare, the flop's clock pin included, is
tied to its cluster's ``TIELOx1`` (43 pins on about 31 fF, with no Liberty or
constraint limit on the tie cell's load);
the ``TIEHIx1`` output and every spare output stay open. Instances are named
``spare_<cluster>_<cell>`` with ``_<index>`` where a cluster has two or more (``spare_c07_nand2_1``), and tie nets
``spare_<cluster>_lo``.

A spare flop used by a change takes its clock from a ``core_clk`` leaf that
matches the register it stands for: an ungated leaf buffer outside the offset
groups, or a clock gate copy whose enable is the new bit's own. The nearest
leaf is not always right. For 58 of the 94 cluster points the nearest leaf
is a gate copy, for 6 an issue-band leaf that runs about 115 ps early, and for
2 a ``txf_clk`` leaf. The nearest ungated leaf outside the offset groups lies
a median 22 um from a cluster point, over 25 um for 45 clusters and up to
158 um for ``c08`` beside the band. The new sink adds a pin of about 0.6 fF
and its wire to a leaf of 1 to 16 registers (buffer leaves) or 1 to 21 (gate
copies), a few ps more insertion at that leaf against release 2.0's 327.5 ps
of 350 and 33.2 ps of skew of 80. Its reset is synchronous, as every flop's
is: the change feeds D through the cluster's AND2 and an inverter from the
unit's reset. The clock tree check and a timing run must follow any change
that uses a flop.

Spare flops stay out of the scan chains: their clock, scan enable and scan
input are tied low with the rest. Spare cells are therefore untested until
used. A flop that a change uses is outside the chains unless the change also
restitches it into the chain of its leaf, so its state is unknown to the
pattern generator and must be masked, and its logic goes untested by scan.
Restitching adds one flop to that chain, changes ``scan_chains.txt`` and
needs shift-mode hold (+11.6 ps at FF in release 2.0) signed off again.

The goals of release 2.1 (``signoff/rx_deaggregator_spares.toml``): no cell
of release 2.0 moved, removed or resized (filler aside), at most the planned
1,974 cells added and the 94 tie nets routed, setup and hold worst slack in
every mode and corner not below release 2.0's sign-off figure less 2 ps,
standard-cell area at most release 2.0's plus the spare area (11,067.8 um2),
and power at most release 2.0's plus the planned leakage (256.2135 mW).

Metal-only changes
~~~~~~~~~~~~~~~~~~

Release 2.2 adds bit 1 of ``STATUS``, ``frames_dropped``, to release 2.1 by
rewiring spare cells, with release 2.1's base layers unchanged. The edit is
listed pin by pin in ``flow/metal_eco_change.csv``, and ``make
metal_eco_plan`` times it on release 2.1's routed database (DEF
``1fb6cc50...``) before any layout run, with placement estimates for the nets
that it adds or changes and release 2.1's extracted parasitics for the rest
(``runs/metal_eco_plan.rst``).

The change needs six signals of release 2.1's netlist, all found in the
register port's corner of the north band. The drop events are registered
pulses, and their flops have only ``QN``, so we take them low.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - signal
     - net
     - found as
   * - ``count_behind``, ``count_outside``, ``count_duplicate``, ``count_error``
       (low)
     - ``_012549_``, ``_012550_``, ``_012551_``, ``_012552_``
     - ``QN`` of the frame input's four count flops, at (53.1 to 54.9, 286.7
       to 291.6) um
   * - ``count_malformed`` (low)
     - ``_012553_``
     - ``QN`` of ``u_boundary_tracker.count_malformed``, at (54.8, 289.2) um
   * - ``count_overflow``
     - none
     - a constant 0 in this build, since the boundary tracker is built
       without its descriptor FIFO, so synthesis left no net
   * - ``status_hit`` (the ``STATUS`` read select)
     - ``_033501_``
     - ``AND3x1`` ``_066636_`` of the decoded address bits, which already
       feeds bit 0 and the credit bits of the read data
   * - write strobe (``access`` and ``captured_write``)
     - ``net15581``
     - ``BUFx2`` ``rebuffer17141`` of ``_020544_``, the ``NOR2`` of the two
       flops' ``QN``
   * - write data bit 1 (low)
     - ``_000561_``
     - ``QN`` of ``u_register_port.captured_data[1]``
   * - core reset (low)
     - ``net24166``
     - a branch of the register port's reset tree, which already gates the
       read data registers
   * - read data bit 1, before its register's enable
     - ``_033531_``
     - ``OR5x1`` ``_066666_``, into pin ``A1`` of ``AO32x1`` ``_066667_``
       in front of ``u_register_port.reg_read_data[1]``

All of it is taken from cluster ``c84`` (point (61.6, 304.2) um, placed for
the register port), 13 of its 19 spares and its ``TIEHIx1``:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - cell
     - function
     - inputs
   * - ``spare_c84_nand2_0``
     - behind or outside
     - ``_012549_``, ``_012550_``
   * - ``spare_c84_nand2_1``
     - duplicate or error
     - ``_012551_``, ``_012552_``
   * - ``spare_c84_or2``
     - a frame input drop
     - the two NAND2 outputs
   * - ``spare_c84_inv_0``
     - malformed
     - ``_012553_``
   * - ``spare_c84_and2``
     - a write to ``STATUS``
     - ``net15581``, ``_033501_``
   * - ``spare_c84_inv_1``
     - its complement
     - the AND2 output
   * - ``spare_c84_nor2_0``
     - clear (the write with bit 1 set)
     - the complement, ``_000561_``
   * - ``spare_c84_nor2_1``
     - bit set and not cleared
     - the flop's ``QN``, clear
   * - ``spare_c84_ao21``
     - kept or malformed
     - the NOR2 output and the ``TIEHIx1`` (``A1``, ``A2``), malformed (``B``)
   * - ``spare_c84_oa21``
     - next state, reset low
     - frame input drop, kept or malformed, ``net24166`` (``B``)
   * - ``spare_c84_sdfh_0``
     - ``frames_dropped``
     - next state, ``clock_leaf_167_output``, scan input ``_003835_``,
       scan enable ``net175``
   * - ``spare_c84_inv_2``
     - the bit, true
     - the flop's ``QN``
   * - ``spare_c84_ao22``
     - read data bit 1
     - ``_033501_`` and the bit, ``_033531_`` and the ``TIEHIx1``

So the flop takes ``reset ? 0 : drop | (bit & !clear)``, where a drop in the
clearing cycle wins, and read data bit 1 becomes the old value or the bit
under ``status_hit``. No other register reads bit 1 as 1 under that select,
so the OR leaves every other read as it was. The cells lie within about 2 by
3 um, so the 14 new nets need about 53 um of wire in all, 23.6 um of it
for the one from the ``AO22x1`` to ``_066667_``. The nets of release 2.1 gain
about 130 um, most of it from the five event nets, which run 8.5 to 21.3 um
from the cluster, and from ``_000561_`` (19.4 um) and ``_033531_`` (18.5 um).
``_033501_``, ``net15581`` and ``net175`` pass within 3 um.

The estimates leave every new path with room. The flop's ``D`` has 418 ps of
setup at SS and 55 ps of hold at FF, the hold path coming from the
``count_duplicate`` flop through the NAND2, the OR2 and the OA21.
Read data bit 1 loses 80 ps of its 341 ps of setup at SS and keeps its hold
(37 ps at FF). The new scan link holds 18.3 ps at FF, as the link that it
splits did.

The flop's clock is ``clock_leaf_167_output``, an ungated ``BUFx12f`` leaf
outside the offset groups that clocks 15 bits of the register port's counters
around (59.7, 303.9) um, 3.1 um from the flop, with 16 registers once the flop
joins. The estimates put the new sink 0.1 ps before the leaf's latest sink at
SS, and the leaf's spread from 1.0 to 0.3 ps, so the tree's insertion (327.5
ps of 350 in release 2.1) and skew (33.2 ps of 80) stay as they were. The
flop's hold against its launching registers is the 55 ps above.

The block is full scan, so the flop joins chain ``scan_in[7]`` between
``u_register_port.counter[26]`` and ``counter[44]``, the chain of its leaf,
which then shifts 866 flops (865 before) and turns from inverted to true
polarity. The other 15 chains keep their lengths (847 to 867 flops). The chain
view, the scan flush and the shift mode's timing run again on release 2.2.

The change routes 28 nets: the 14 new ones and 14 of release 2.1 whose pins
change (the five event nets, ``_033501_``, ``net15581``, ``_000561_``,
``net24166``, ``_033531_``, the clock leaf, ``net175``, ``_003835_`` and the
tie net ``spare_c84_lo``). Each net of release 2.1 whose pins change loses its
wire and is routed again whole, because a pin that leaves a net would keep
that net's old wire on it. The router moves wires that are already in the
design to make way, whatever their wire type, so the stage runs in three
sessions (``flow/metal_eco.mk``): the edit on release 2.1's database
(``flow/metal_eco.tcl``); the route of the 28 nets in a scratch session read
from the edited DEF, in which every other routed net is a special net whose
shapes are special wires that the router neither routes nor moves
(``flow/metal_eco_route.tcl``); and the splice of the 28 nets' wiring into the
edited database, which lists any other net whose wire changed, runs the
router's rule check and the wiring check on the whole design, and stops if a
cell moved (``flow/metal_eco_splice.tcl``). The new logic is idle in the power workload, which
has no drop and no register access, so the power that it adds is the flop's
clock, 0.00154 mW at 1.1 GHz at TT with the leaf's added wire, and the
switching that the new wire adds to its neighbours, 0.0007 mW for 183 um at
release 2.1's measured rate (0.00517 mW for its 1,366 um of tie wire): 0.00224
mW in all.

The goals of release 2.2 (``signoff/rx_deaggregator_metal_eco.toml``): no
cell added, removed, moved or resized, at most the 28 planned nets rerouted,
no more standard-cell area than release 2.1's 11,067.75 um2, setup and hold
worst slack in every mode and corner not below release 2.1's sign-off figure
less 2 ps, and power at most release 2.1's 256.2184 mW plus twice the
estimate, 256.2229 mW. The frozen check keeps ports, pins, pin order, the
outline, the base layers (every cell and filler in its place) and the clock
tree, the used flop excepted as a new sink, and holds V7 and every layer above
it unchanged, so that the signal layers M1 to M7 with their vias V1 to V6 are
the ones that may change.

Power
-----

M1 rails run under the rows, M5 and M6 straps cross the core, and M7 straps
are the block's supply pins. Each SRAM's M4 pins are crossed by M5 straps in a
macro grid. Static IR drop must stay within 3% on each rail with 5, 2 and 1.5
mW on each 256x128, 128x64 and 64x64 macro, fed where the adapter top's
straps cross the M7 pins. The drops of the block and the adapter top add, so
the block is designed to 2% and leaves 1% to the top.

Clock tree and skew schedule
----------------------------

One tree per functional clock is built from its ``clock_mux``, with the
macros' clock pins on the register tree. The clock enters at mid-height on
the east edge, which keeps the farthest sink about 350 um of path away and the
issue registers close to the root. The design targets at SS are 320 ps of
insertion and 60 ps of skew, against limits of 350 and 80.

The leaf level of ``core_clk`` is designed. Clock gate copies and leaf
buffers each drive a compact group of at most 24 registers, and each macro
clock pin has a buffer of its own. The tree builder joins these loads from a
root buffer beside the mux. The issue output registers and ``credit_ready``
are placed in a 30 um band along the east edge and get a branch of their own
from the mux, three buffers deep against about eight for the rest.

The skew schedule (``flow/skew_schedule.csv``) has two offsets. The SRAM and
register file clock pins run 50 ps early, because their inputs need 50 ps of
hold and their reads need time. The issue output registers and
``credit_ready`` run about 120 ps early, to meet the pin budget. Any further
offset needs a failing path from a report.

Scan
----

Full scan with 16 chains of about 650 flip-flops, stitched by location after
global placement, within one tree and one offset group or across a lockup
latch. ASAP7 scan flip-flops have only an inverted output, so chains invert.
