Integration notes
=================

The adapter top holds two rx_deaggregator blocks, one for each 800GbE port.
The block is hard and flat, 216.00 x 317.52 um, and is clocked from its own
pins. Its ports behave as the interface document states. Every figure below
comes from the routed build of 67ee83f's flow and the full sign-off run of
that build, which passed, unless it names another run. ``make pictures``,
``make clock_latency_report`` and ``make worst_paths`` renew them on a later
build.

Outline and pins
----------------

.. figure:: images/floorplan.png
   :width: 70%

   Floorplan of the routed build of 67ee83f's flow (``make pictures``, from
   ``1_floorplan``). Sn.b is bank b of reorder-buffer slice n, Dn the
   descriptor register file of lane n and Qn the ordering queue n. The dark
   bar marks each macro's pin edge, the grey rim its 1.08 um halo, and the
   red and blue lines are the VDD and VSS straps on M7. The coloured bars
   outside the die show where each group of pins lies.

Signal pins sit on M4 on the west and east edges and on M5 on the north and
south edges, each 0.24 um deep from the die edge. Coordinates are in um from
the die's south-west corner. The ``issue_data`` bits are not in bit order:
placement hands out their slots in the order of the heights of the registers
that drive them, so the top must take each bit's place from the LEF abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span
   * - west (M4)
     - ``frame_data[511:0]`` from the south up, the four beat controls at
       mid-height (``frame_valid`` at y = 158.03), ``frame_data[1023:512]``
       above them
     - y = 4.48 to 313.07
   * - east (M4)
     - 512 ``issue_data`` pins from the south up, the issue controls just
       below mid-height, ``core_clk`` at y = 158.75, ``credit_ready`` and the
       credit returns just above, the other 512 ``issue_data`` pins above
       them
     - y = 4.48 to 313.07
   * - north (M5)
     - the register port
     - x = 48.35 to 105.66
   * - north (M5)
     - ``txf_clk`` (x = 107.00) and ``txf_reset_n`` (x = 109.02)
     -
   * - north (M5)
     - the acknowledgements
     - x = 110.51 to 147.47
   * - south (M5)
     - ``core_reset_n``, ``scan_clk`` (x = 8.08), ``scan_mode`` and
       ``scan_enable``
     - x = 5.58 to 13.07
   * - south (M5)
     - ``scan_in[15:0]`` and ``scan_out[15:0]``, in and out of each chain
       side by side
     - x = 17.24 to 198.73

Clocks
------

Each functional clock has one tree, built from its ``clock_mux``, and the
macros' clock pins are on the ``core_clk`` tree. In the ``shift`` mode the same
muxes put ``scan_clk`` on both trees. The layout rebuilds the ``core_clk`` mux
as an AO22, because its select is static in every mode. Each of the 80 clock
gates of the RTL is copied by placement, one copy for every compact group of
its registers, so 772 gate cells each drive their registers directly. The
issue registers, ``credit_ready`` and the lockup latches behind them hang on a
branch of their own from the ``core_clk`` mux, and reach their clock about
120 ps before the other registers at SS, as the skew schedule plans. The
macros are clocked about 50 ps early, which the tree builder builds as skew.

.. list-table::
   :header-rows: 1

   * - pin
     - edge and layer
     - place (um)
     - period
   * - ``core_clk``
     - east, M4
     - (215.88, 158.75)
     - 1.000 ns
   * - ``txf_clk``
     - north, M5
     - (107.00, 317.40)
     - 1.280 ns
   * - ``scan_clk``
     - south, M5
     - (8.08, 0.12)
     - 10.0 ns

The table gives the clock arrival at the register and macro clock pins, in ps
after the edge at the block's pin, at each corner. It was measured by
``scripts/clock_latency.tcl`` (``make clock_latency_report``) on the final
database of the routed build of 67ee83f's flow, with the flow's own
extraction and without on-chip derates, so the top can apply its own. "Other
registers" are those outside the skew schedule's offset groups. Without the
derate the issue registers lead the other registers by 114.8 ps at SS and the
macros by 52.3 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - pins
     - SS min / mean / max
     - TT min / mean / max
     - FF min / mean / max
   * - ``core_clk``
     - all registers
     - 13,632
     - 167.9 / 288.6 / 316.2
     - 130.7 / 223.4 / 248.2
     - 111.3 / 189.8 / 213.7
   * - ``core_clk``
     - issue registers (offset group)
     - 1,038
     - 167.9 / 182.5 / 197.8
     - 130.7 / 145.0 / 160.4
     - 111.3 / 126.6 / 142.2
   * - ``core_clk``
     - other registers
     - 12,594
     - 285.6 / 297.3 / 316.2
     - 220.1 / 229.9 / 248.2
     - 186.0 / 195.0 / 213.7
   * - ``core_clk``
     - macro clock pins
     - 30
     - 236.7 / 245.0 / 260.7
     - 181.4 / 189.4 / 202.6
     - 152.9 / 160.5 / 171.9
   * - ``txf_clk``
     - all registers
     - 57
     - 157.9 / 167.9 / 168.4
     - 119.6 / 127.3 / 127.8
     - 99.2 / 106.1 / 106.6
   * - ``scan_clk`` (``shift``)
     - all registers and latches
     - 13,689
     - 466.1 / 585.6 / 613.7
     - 338.7 / 430.8 / 455.9
     - 272.0 / 350.1 / 374.3
   * - ``scan_clk`` (``shift``)
     - macro clock pins
     - 30
     - 534.2 / 542.5 / 558.2
     - 389.2 / 397.2 / 410.3
     - 313.5 / 321.1 / 332.4

With the block's 5% late derate the latest ``core_clk`` register is reached at
332.0 ps at SS, the figure of the clock tree check, and the skew among the
registers outside the offset groups is 32.2 ps. The sign-off run measures
the mean register arrival on its own extraction, midway between early and
late, and gets 283.2, 220.5 and 188.1 ps for ``core_clk`` and 165.6, 125.9 and
105.1 ps for ``txf_clk`` at SS, TT and FF. The block's input budgets count from
that mean.

.. figure:: images/clock_tree.png
   :width: 75%

   The ``core_clk`` tree of the routed build of 67ee83f's flow
   (``make pictures``, from the final DEF). Each wire is coloured by its
   level, the number of buffers and clock gates between it and the clock mux
   (the square at the east edge), and the 772 clock gate cells are the black
   squares. The tree runs 10 levels deep. The blue and teal branch along the
   east edge is the early branch of the issue registers.

Port budgets
------------

The top must meet the budgets below at every corner. They are set in
``constraints/func.sdc``. An input delay counts from the clock at the block's
registers: it names ``core_clk`` with the register clock pin nearest the mean
arrival as reference pin (``at_mean_arrival`` of the sign-off command's SDC
helper), so the MAC and the crossbar must launch on a clock that the top has
balanced to that mean. An output delay counts from the edge at the clock pin,
so the block's own insertion delay is spent inside its share. This is why the
issue registers are clocked early: of the 350 ps that ``issue_data`` has at
SS, about 190 ps is insertion delay. The crossbar's 650 ps must cover its
wire, its setup and any lag of its capture clock behind the block's
``core_clk`` pin.

The worst slack of each group comes from the sign-off run's endpoint tables,
in ps at SS / TT / FF.

.. list-table::
   :header-rows: 1

   * - ports
     - constraint
     - setup slack
     - hold slack
   * - ``frame_*`` in
     - input delay 450 ps max, 0 min, from the mean ``core_clk`` arrival
     - 152.3 / 260.1 / 310.3
     - 29.6 / 16.2 / 3.0
   * - ``credit_posted``, ``credit_nonposted``, ``credit_completion`` in
     - input delay 650 ps max, 0 min, from the mean ``core_clk`` arrival
     - 119.6 / 178.0 / 210.5
     - 24.3 / 19.9 / 6.7
   * - ``issue_*`` and ``credit_ready`` out
     - output delay 650 ps max, 0 min, on ``core_clk``
     - 13.7 / 81.0 / 113.5
     - 218.3 / 167.0 / 140.5
   * - ``ack_*`` out
     - output delay 510 ps max, 0 min, on ``txf_clk``
     - 313.1 / 433.0 / 498.5
     - 290.1 / 212.0 / 168.0
   * - register port in and out
     - 1,000 ps from the pin, clock latency left out, no hold check
     - 854.5 / 897.7 / 919.6 in, 772.1 / 846.2 / 887.9 out
     -
   * - ``core_reset_n``, ``txf_reset_n`` in
     - 1,000 ps from the pin, no hold check
     - 697.1 / 784.0 / 832.2
     -

The tightest ports are the issue outputs at SS, 13.7 ps on ``issue_data[663]``,
and the frame inputs' hold at FF, 3.0 ps on ``frame_data[614]``. The ten
worst setup and hold paths of each mode and corner of the same sign-off run
are in ``runs/paths`` (``make worst_paths``).

Register port and resets
------------------------

The register port is a four-phase handshake across clock domains, and its
sequence is in the interface document, section Register port: the
controller holds address, direction and data from the rise of
``reg_request`` until ``reg_acknowledge`` rises, then lowers the request, and
starts the next one only after the acknowledge has fallen. The block takes
the request through a two-flop synchronizer (specification, section Register
port), so the top needs only the 1,000 ps bound above on these wires.

Each reset is synchronized into both clock domains, when it is asserted and
when it is released, and logic sees it two to three cycles of its own clock
after the pin changes. The interface document, section Resets, gives what
each reset does. A ``txf_reset_n`` alone keeps the core running and resends
the acknowledgement of every open source when it ends. After a core reset
every source is closed, and the controller opens one by writing its base and
then its control register (interface document, section Opening and closing a
source).

From release 1.1 the firmware also sets the grant caps in ``GRANT_CAPS``
(interface document, sections Registers and Caps and starvation). They are
32 and 4 after every core reset, so the firmware writes them again after each
one and reads them back. A deployment that raises the idle cap to let senders
start with full frames must give each request class more crossbar credits
than seven times the larger cap, or accept that a busy source can wait while
quiet sources hold every credit.

Release 2.2: frames_dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 adds bit 1 of ``STATUS``, ``frames_dropped``, so that the firmware
can poll one register instead of six counters. The bit is set by every frame
that ``FRAMES_BEHIND``, ``FRAMES_OUTSIDE``, ``FRAMES_DUPLICATE``,
``FRAMES_ERROR``, ``FRAMES_MALFORMED`` or ``FRAMES_OVERFLOW`` counts, and is 0
after a core reset. Writing ``STATUS`` with bit 1 set clears it. The other bits
of ``STATUS`` are read-only, so the firmware can write ``0x00000002`` without
reading the register first.

When a poll reads the bit as 1, the firmware first writes ``0x00000002`` to
``STATUS`` and then reads the six counters, comparing each with its previous
reading (they wrap at 2^32). The order matters. A frame dropped between the
last counter read and a later clear would be counted but leave the bit at 0,
and the firmware would not look again until the next drop. With the clear
first, a drop during the counter reads sets the bit again, and at worst the
next poll finds nothing new in the counters.

A drop in the same cycle as the clearing write is not lost, because the drop
wins over the clear (interface document, section Where requests meet).

Release 2.3: the mended release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 takes release 2.2's slot with the same outline, pins, pin order,
supply grid, constraints and spare clusters, and is a new layout, so the top
reads its timing views and skew schedule from ``views/2.3``. Its schedule
keeps the grade's groups at the offsets of its own tree: macros -55 ps, issue
registers -124 ps and the reset synchronizer's second stage -120 ps at SS,
with every clock pin within 15 ps of its group's plan (the worst pin of each
group is in ``skew_schedule.csv``).

Four changes can be seen at the ports. A non-posted TLP or completion sent
beyond its grant waits until a credit that no source holds is free, so the
grants of other sources stay backed (interface document, Credits and grants).
A frame whose TLPs end exactly at the end of a beat may carry one more beat of
padding. Below four starts per beat, which no release builds, the descriptor
FIFO drains at the full rate across frames. The simulation checks are off
while ``scan_mode`` is high, which matters only to a top that simulates the
block's RTL through a scan test.

Release 2.4: the source turn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.4 is release 2.3 with a fifth mend, built anew in the same way and
taking the same slot, so the top reads its timing views and skew schedule
from ``views/2.4``. Its schedule has the same groups at the offsets of its
own tree: macros -55 ps, issue registers -112 ps and the reset synchronizer's
second stage -104 ps at SS, every clock pin within 15 ps of its group's plan.
The issue registers are thus clocked 12 ps later than in release 2.3, which
the Liberty views carry.

The release engine keeps a turn for each class. In release 2.3, while the
posted queue was full, a source whose reads stood at the front of its frames
could keep the turn between itself and the next source, and the other
sources' windows then stayed full for thousands of cycles. Nothing else
changes at the ports.

The crossbar and the transmit framer
------------------------------------

The crossbar returns credits only while ``credit_ready`` is high, and may
return them in its first cycle. ``ack_valid`` is high for one ``txf_clk``
cycle per acknowledgement and has no backpressure, so the transmit framer must
take an acknowledgement in every cycle. The framer and the far adapter's
sender must follow these rules (interface document, sections Credits and
grants, and Acknowledgements):

- A source sends at most four frames past its last acknowledged sequence
  number (``ack_sequence``, the window base minus one).
- Non-posted TLPs and completions are sent only against the grants in the
  acknowledgement, which are cumulative modulo 256. The sender numbers them
  from zero when the source is opened, and sends number n only while n is
  below the grant. A retransmitted frame keeps its numbers.
- An idle source holds at most 4 unused grants of a class, so the sender must
  not hold back TLPs to fill a frame with more than 4 non-posted TLPs or more
  than 4 completions. It sends what its grants cover.
- The latest acknowledgement of a source replaces any older one: marks
  coalesce, and the acknowledgement of every open source comes again after a
  ``txf_reset_n``. A closed source sends none.

A source that ignores its grants can still send, but its request then waits
for a credit that no grant reserved, and its frames can hold the window.

Test
----

The ``shift`` mode (``constraints/shift.sdc``) holds ``scan_mode`` and
``scan_enable`` at 1, stops ``core_clk`` and ``txf_clk``, and runs
``scan_clk`` at 10 ns. In ``func`` both controls are 0 and ``scan_clk`` is
held low. While ``scan_mode`` is high the reset pins drive the logic directly,
because the reset synchronizers are bypassed; they are the only flip-flops
outside the chains. ``scan_in`` and ``scan_out`` have 2,000 ps of input and
output delay from the mean ``scan_clk`` arrival, and every functional input
has a 1,000 ps bound while the chains shift.

There are 16 chains of 13,676 flip-flops in all, and ``scan_enable`` also
holds the 772 clock gate cells open. ASAP7 scan flip-flops have only an
inverted output, so a chain of an odd number of flops (0 to 8 and 12 to 14)
returns each bit inverted, and the others (9, 10, 11 and 15) return it as it
entered. A chain that crosses from one tree or offset group to another does
so through a lockup latch (``DLLx1``, named ``scan_lockup_<chain>_1``), which
holds the last bit of the first segment for half a scan clock and adds no
shift cycle.

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops
     - segments
   * - 0 to 6, 8
     - 851 each
     - one
   * - 7
     - 853
     - one
   * - 9
     - 854
     - one
   * - 10
     - 904
     - 52 and 852, one lockup latch
   * - 11
     - 852
     - one
   * - 12
     - 851
     - 259 and 592, one lockup latch
   * - 13
     - 851
     - 264 and 587, one lockup latch
   * - 14
     - 851
     - 311 and 540, one lockup latch
   * - 15
     - 852
     - 200 and 652, one lockup latch

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths are those of
the scan-chain view of the final database of the routed build of 67ee83f's
flow, which lists every cell in shift order (see Hand-off views).

Power
-----

The sign-off run's power step gives 229.2 mW for one block on the workload
test at TT, with ``core_clk`` at 1.0 GHz and ``txf_clk`` at 1.28 ns, from
activity counted between 484 and 2,532 ns of the run. Glitches are not
counted. The macros' Liberty views carry some power of their own, and the
sign-off adds the specification's stated figure to every macro instance on
top of it. The macro split below is the sum over the power step's instance
table.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - 16 SRAMs (``fakeram_256x128``), Liberty
     - 45.5
   * - 4 register files (``fakeregfile_128x64``), Liberty
     - 22.1
   * - 3 register files (``fakeregfile_64x64``), Liberty
     - 16.5
   * - stated macro power, 16 x 5 + 4 x 2 + 3 x 1.5
     - 92.5
   * - macros in all
     - 176.6
   * - standard cells, sequential
     - 20.0
   * - standard cells, combinational
     - 17.2
   * - standard cells, clock network
     - 15.5
   * - standard cells in all
     - 52.7
   * - total
     - 229.2

Of the 136.7 mW that Liberty gives, 109.6 mW is internal, 23.9 mW switching
and 3.3 mW leakage. At 0.7 V the block draws about 330 mA, and two blocks
about 655 mA. The macro figures are estimates, since their views are abstract.

The supply pins are the M7 straps, 0.544 um wide and the full height of the
die, in VSS and VDD pairs 0.704 um apart, every 10.8 um:

.. list-table::
   :header-rows: 1

   * - net
     - strap centres (x, um)
     - straps
   * - VSS
     - 6.320 + 10.8 k, k = 0 to 19 (to 211.520)
     - 20
   * - VDD
     - 7.024 + 10.8 k, k = 0 to 18 (to 201.424)
     - 19

The requirement is 3% of static IR drop (21 mV at 0.7 V) from the top's
supply to every cell. The block is designed to 2% (14 mV) from its M7 pins
down, and leaves 1% (7 mV) to the top. The sign-off run measures 1.47%
(10.27 mV) on VDD, worst at the write-clock buffer of the descriptor register
file of lane 0 (50.65, 297.27), and 1.23% (8.62 mV) on VSS, worst at the
register file of ordering queue 1 (154.08, 279.60). It takes every M7 strap
as an ideal source over its whole length, so the drop along M7 itself is
counted in the top's share. The top's straps run on M8, which the block
leaves free, and must cross the M7 straps over the whole height of the block,
at its own grid pitch, with vias to every strap of both nets.

Two blocks side by side
-----------------------

The two blocks sit one above the other, so that both frame inputs face west
towards the MACs and both issue buses face east towards the crossbar. The
upper block is placed R0 and the lower one MX, mirrored about the x axis, so
their south edges face each other across a channel that carries the scan
chains, ``scan_clk``, ``scan_mode``, ``scan_enable`` and ``core_reset_n`` of
both. The register ports, ``txf_clk`` and the acknowledgements then face
outwards, north and south, towards the management controller and the two
transmit framers. The blocks do not abut, because every edge carries pins; the
channel's width is the top's choice. Mirroring about the x axis keeps the x of
every M7 strap, so one set of M8 straps crosses both blocks alike, and each
``core_clk`` pin stays at mid-height on the east edge. The LEF abstract of
release 1.1 declares ``SYMMETRY X``, so the top may place the block MX. The
abstract of release 1.0 states no symmetry, and with it the top must be told
that the block may be mirrored about x.

Release 1.1
-----------

Release 1.1 is the same layout with the ``GRANT_CAPS`` ECO: ports, pins,
outline, macros, the clock tree and the place of every cell of release 1.0
are unchanged, and the figures above hold for it except where this section
says otherwise. Its views are in ``views/1.1``, and its LEF abstract declares
``SYMMETRY X``. The ECO added 28 scan flops to chains 5, 9 and 10:

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.0
     - release 1.1
   * - 5
     - 851, inverted
     - 875, inverted
   * - 9
     - 854, as entered
     - 857, inverted
   * - 10
     - 904 (52 and 852), as entered
     - 905 (52 and 853), inverted

Timing, clocks and power move little. From the sign-off run of the ECO
build (``runs/functional_eco.rst``): setup at SS +13.7 ps and hold at FF
+2.9 ps in the functional mode, ``core_clk`` insertion 332.2 ps with 31.8 ps
of skew, the macros' offset -55.0 ps and the issue registers' -120.8 ps, and
229.3 mW on the workload with 1.47% of static drop. In the shift mode the
reset pin's path into the allocator's new comparison registers is the worst
setup path, at +84.0 ps against its 1,000 ps bound.

Release 1.2
-----------

Release 1.2 is release 1.1 with less power and area at the same function and
timing (``runs/power_recovery.rst``). Ports, pins, outline, the clock tree and
the place of every cell of release 1.1 are kept. Logic cells have taken their
LVT twin or a smaller drive, delay cells that hold no longer needs are gone,
and each chain ends on a lockup latch. Its views are in ``views/1.2``, and its
LEF abstract declares ``SYMMETRY X``. The chains keep release 1.1's lengths
and polarities, since a lockup latch adds no shift cycle and does not invert.

The scan interface changes, and the top must drive it as follows. Both chain
ends now work on the falling edge of ``scan_clk``, half a period away from the
rising edge at which the flops shift:

.. list-table::
   :header-rows: 1

   * - port
     - release 1.2
     - releases 1.0 and 1.1
   * - ``scan_in[15:0]``
     - may change only after the falling edge; must be stable from 2.0 ns
       after the falling edge (as seen at the mean register clock arrival)
       until the next falling edge
     - may change right after the rising edge; stable from 2.0 ns after it
   * - ``scan_out[15:0]``
     - changes after the falling edge, when the tail latch opens, and holds
       until the next falling edge; at SS it is valid 0.8 ns after the falling
       edge (as seen at the mean register clock arrival)
     - changes after the rising edge; valid 2.0 ns before the next rising edge

A tester that changes ``scan_in`` on the falling edge and strobes ``scan_out``
late in the low phase drives the block as the scan shift simulation does. The
adapter top may chain the two blocks by wiring one block's ``scan_out`` to the
other's ``scan_in`` with no lockup latch between them, as long as both get
``scan_clk`` from one balanced net, because the first changes exactly where
the second expects it. The shift SDC view of release 1.2 states the input
delays on the falling edge and carries the reason. In the sign-off run of the
recovery build at SS, ``scan_in`` has 2.31 ns of setup and 4.90 ns of hold to
spare, and ``scan_out`` 2.20 ns of setup against its 2.0 ns budget before the
rising edge and 5.08 ns of hold.

Release 2.0, the 1.1 GHz grade
------------------------------

Release 2.0 runs ``core_clk`` at 909 ps (1.1 GHz) with release 1.1's function
(``runs/speed_grade.rst``). It is a new layout from synthesis, in release
1.2's outline and with its ports, pins and pin order, so the adapter top can
place either grade in the same slot without changing its floorplan or its
wiring. Its views are in ``views/2.0``, and its LEF abstract declares
``SYMMETRY X`` like 1.1's and 1.2's.

What the top must change for the grade:

* ``core_clk`` at 909 ps, with the same uncertainty (30 ps setup, 8 ps hold).
  ``txf_clk`` and ``scan_clk`` keep their periods.
* The east budgets shrink to 65% of the cycle: 591 ps for the crossbar on
  ``issue_*`` and ``credit_ready`` (from the edge at the ``core_clk`` pin) and
  on the credit inputs (from the mean register arrival). The west frame
  inputs keep their 450 ps, so the MAC's launch and wire need no change.
* The register port, the resets and the crossings are bounded by one
  ``core_clk`` period, 909 ps, in both modes.
* The top takes the grade's Liberty views (``views/2.0``), its SDC views and
  its skew schedule: the issue registers sit 120.3 ps ahead of the other
  ``core_clk`` registers at SS (121.0 ps in release 1.2), and the macros
  51.7 ps (by the project's clock tree check).
* Power: the macros' stated power scales with the clock (5.5, 2.2 and 1.65 mW
  for each 256x128, 128x64 and 64x64 macro), and the block draws
  256.21 mW on the workload at 1.1 GHz against 228.44 mW for release 1.2
  at 1.0 GHz. The static drop is 1.46 (10.2 mV)% of the supply.

What the top need not change: the outline, pins and pin order (sign-off's
``frozen`` check against release 1.2's routed DEF), the power grid pins, and
the scan interface of release 1.2 (``scan_in`` after the falling edge,
``scan_out`` changing after the falling edge through each chain's tail latch).
The chains keep their ports and count, and each still shifts the same way,
but their lengths and polarities change, since the grade's chains are built
from whole clock leaves:

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.2
     - release 2.0
   * - 0
     - 851, inverted
     - 852, as entered
   * - 1
     - 851, inverted
     - 847, inverted
   * - 2
     - 851, inverted
     - 850, as entered
   * - 3
     - 851, inverted
     - 853, inverted
   * - 4
     - 851, inverted
     - 851, inverted
   * - 5
     - 875, inverted
     - 856, as entered
   * - 6
     - 851, inverted
     - 866, as entered
   * - 7
     - 853, inverted
     - 865, inverted
   * - 8
     - 851, inverted
     - 853, inverted
   * - 9
     - 857, inverted
     - 859, inverted
   * - 10
     - 905, inverted
     - 864, as entered
   * - 11
     - 852, as entered
     - 852, as entered
   * - 12
     - 851, inverted
     - 867, inverted
   * - 13
     - 851, inverted
     - 856, as entered
   * - 14
     - 851, inverted
     - 861, inverted
   * - 15
     - 852, as entered
     - 852, as entered

The worst slack of each port group in the grade's sign-off run, in ps at
SS / TT / FF (``make grade_port_slack``):

.. list-table::
   :header-rows: 1

   * - ports
     - constraint
     - setup slack
     - hold slack
   * - ``frame_*`` in
     - input delay 450 ps max, 0 min, from the mean ``core_clk`` arrival
     - 138.3 / 215.0 / 250.8
     - 17.5 / 13.0 / 8.0
   * - ``credit_posted``, ``credit_nonposted``, ``credit_completion`` in
     - input delay 591 ps max, 0 min, from the mean ``core_clk`` arrival
     - 25.6 / 107.2 / 147.5
     - 31.3 / 27.7 / 21.2
   * - ``issue_*`` and ``credit_ready`` out
     - output delay 591 ps max, 0 min, on ``core_clk``
     - 15.3 / 73.6 / 103.6
     - 204.2 / 156.6 / 131.8
   * - ``ack_*`` out
     - output delay 510 ps max, 0 min, on ``txf_clk``
     - 461.9 / 540.9 / 584.3
     - 203.4 / 146.3 / 114.0
   * - register port in and out
     - 909 ps from the pin, clock latency left out, no hold check
     - 784.3 / 825.1 / 846.7 in, 705.8 / 772.7 / 811.0 out
     -
   * - ``core_reset_n``, ``txf_reset_n`` in
     - 909 ps from the pin, no hold check
     - 504.4 / 618.5 / 681.2
     -

Of the 288 ps that ``issue_data`` has at SS (909 less 30 of uncertainty and
591 outside), the issue branch takes 186 ps, so the crossbar's 591 ps
must cover its wire, its setup and any lag of its capture clock behind the
block's ``core_clk`` pin, exactly as at 1.0 GHz. The ten worst setup and hold
paths of each mode and corner of the same run are in ``runs/paths/2.0``.

Release 2.1, spare cells
------------------------

Release 2.1 is release 2.0 with 94 clusters of spare cells in its free sites
(the specification's Spare cells part, ``runs/spare_cells.rst``). Nothing of
release 2.0 moved or changed: outline, pins, pin order, function, constraints
and clock tree are release 2.0's, and the top takes release 2.1's views
(``views/2.1``) in place of 2.0's with no other change. Its Liberty models
differ from 2.0's only where the new tie wires add a little capacitance to a
neighbouring port net (at most 5.3 aF, on ``credit_posted[1]``; delays move
by under 0.03 ps), and its scan chain list names the 188 spare flops that
stay out of the chains.

.. figure:: images/2.1/spares.png
   :width: 60%

   The spare cells of release 2.1 over the block (``make spares_picture``,
   from ``build/spares/final/rx_deaggregator.def``). Each cluster's gates lie
   within 7.1 um of its planned point and its flops, which need clear M2 for
   their scan enable, within 27.3 um; the east issue band keeps none.

Each cluster holds 2 scan flops, 4 inverters, 2 NAND2, 2 NOR2, an AND2, an
OR2, an AO21, an OA21, an AO22, an OA22, an XOR2, an XNOR2 and a BUFx4, all
LVT, with a ``TIELOx1`` that ties every input (the flops' clock, scan enable
and scan input included) and a ``TIEHIx1`` whose output is a constant 1 for a
change. Instances are named ``spare_<cluster>_<cell>``, with ``_<index>``
where a cluster has two (``spare_c07_nand2_1``), and each cluster's tie net
``spare_<cluster>_lo``. ``flow/spare_clusters.csv`` gives each cluster's
planned point and ``build/spares/reports/spare_cells.tsv`` every cell's place.

A metal-only change on release 2.1 is made as a stage on its routed database,
as release 2.2's (``flow/metal_eco.mk``) is:

1. Choose the cluster nearest the logic to be changed that still holds the
   cells needed, and keep a far change's wire on its ``BUFx4``, since a
   small gate driving 50 um of wire costs about 28 ps at SS.
2. Take each input that the change uses off its tie net and onto the logic
   net, and join the spare's output to its loads. Unused inputs stay tied;
   unused outputs stay open.
3. A flop takes its clock from an ungated ``core_clk`` leaf buffer outside
   the offset groups, or from the clock gate copy whose enable is the new
   bit's own, never from an issue-band or ``txf_clk`` leaf. Its reset goes
   through the cluster's AND2 and an inverter, as every flop resets
   synchronously.
4. Destroy the wires of every net whose pins changed and write the edited
   design as DEF. Route those nets and the new ones in a scratch session read
   from that DEF, with every other routed net made special and its wire
   turned into special wires, since the router otherwise moves neighbouring
   wires to make way whatever their wire type; then read the routed nets'
   wiring into the edited database (``flow/metal_eco_route.tcl``,
   ``flow/metal_eco_splice.tcl``). No cell is placed, moved or resized, so
   the change is judged with ``[frozen]`` keeping ``base_layers`` against
   release 2.1's DEF, and its nets-rerouted figure is the changed and new
   nets alone.
5. Run the clock tree check and the timing of every mode and corner again
   where a flop was used, and, if the flop joins a chain, the scan chain view
   and the shift-mode hold. A used flop left out of the chains must be masked
   by the pattern generator.

The spare check compares the database with the whole plan, so a change
names the spares it uses in a list, one instance a line, and runs ``make
spare_check SPARE_USED=<list>``: the listed cells must still be in the plan,
in place and with their masters, but their pins may leave the tie net and
their outputs may drive logic; a listed cell that is still fully tied, or a
name outside the plan, fails the check (``make spare_check_bad`` shows both).

Release 2.2, a metal-only change
--------------------------------

Release 2.2 is release 2.1 with ``STATUS`` bit 1, ``frames_dropped`` (see
`Release 2.2: frames_dropped`_ for the firmware's use), made from 14 spare
cells of cluster ``c84`` by metal and via changes alone. Every cell and
filler of release 2.1 keeps its master and place, and the outline, pins, pin
order, supply grid, constraints and clock tree are release 2.1's, with the
spare flop ``spare_c84_sdfh_0`` a new sink of the ``core_clk`` leaf
``clock_leaf_167``. The top takes release 2.2's views (``views/2.2``) in
place of 2.1's with no other change:

- The LEF abstract, the SDC of both modes and the skew schedule are 2.1's
  but for their header lines and one measured figure of the schedule (the
  macros' SS insertion 254.9 ps against 254.8).
- In the Liberty models the arcs of two ports move by up to 0.9 ps
  (``reg_read_data[6]`` at SS, ``frame_valid`` 0.7 ps); every other value
  is 2.1's within 0.3 ps.
- The scan chain list puts the new flop into chain 7 (``scan_in[7]``), whose
  length goes from 865 to 866 flops and whose polarity from inverted to
  true, since the flop's ``QN`` continues the chain. 187 spare flops stay
  out of the chains. A pattern generator and a tester take the new chain
  list; the shift-mode timing was signed off again.
- The other 93 clusters and the rest of cluster ``c84`` stay spare for a
  later change.

.. figure:: images/2.2/metal_eco.png
   :width: 60%

   Release 2.2's used spares and the 28 routed nets over the block (``make
   metal_eco_picture``); ``images/2.2/metal_eco_detail.png`` shows cluster
   ``c84`` with the new wires.

Hand-off views
--------------

``make views`` writes every view from the routed database into
``build/views``, and ``make views_commit`` copies the small text views into
``views/``. The sign-off checks that each committed view equals a fresh build,
so both targets are run again on the final build. Netlists, parasitics, DEF
and GDS stay out of the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - generator
   * - LEF abstract, with M1 to M7 blocked over the die and the supply pins
       on the M7 straps
     - ``views/rx_deaggregator.lef``
     - ``flow/views.tcl``
   * - Liberty models of the ``func`` mode at SS, TT and FF
     - ``views/rx_deaggregator_SS.lib`` (``_TT``, ``_FF``)
     - ``flow/timing_views.tcl``
   * - SDC of the ``func`` and ``shift`` modes
     - ``views/rx_deaggregator_func.sdc``, ``views/rx_deaggregator_shift.sdc``
     - ``flow/sdc_views.tcl``
   * - skew schedule, planned and measured at each corner
     - ``views/skew_schedule.csv``
     - ``flow/timing_views.tcl``, ``scripts/skew_schedule_view.py``
   * - scan chains, with their cells in shift order and lockup latches
     - ``views/scan_chains.txt``
     - ``flow/scan_chain_view.tcl``
   * - netlist without taps, fillers and decaps, and with every cell and its
       supplies
     - ``build/views/rx_deaggregator.v``, ``build/views/rx_deaggregator.pg.v``
     - ``flow/views.tcl``
   * - DEF
     - ``build/views/rx_deaggregator.def``
     - ``flow/views.tcl``
   * - SPEF at SS, TT and FF
     - ``build/views/rx_deaggregator_SS.spef`` (``_TT``, ``_FF``)
     - ``flow/timing_views.tcl``
   * - GDS, a copy of the final merge
     - ``build/views/rx_deaggregator.gds``
     - ``flow/views.mk``

Each Liberty model is written in a session with its own corner alone, from the
``func`` constraints with the driving cell left off the clock ports. Clock to
output therefore holds the block's insertion delay but no driver. The models
carry no on-chip derate, because the model writer leaves derates out, so the
top derates the block like any cell. Exceptions that name their end (``-to``),
such as the bounds on the register port's outputs, are left out too, which
makes the models tighter than the block's own constraints on those ports.

The SDC views are the constraints as read on the routed layout, with each port
budget tied to the register clock pin nearest the mean arrival at all three
corners. The kit has one set of extraction rules, so the three SPEF files hold
the same parasitics. The offsets of the skew schedule scale with the corner,
so the table gives them at each one. Beside each group's mean offset it names
the clock pin farthest from the plan, with that pin's own offset, because the
plan's tolerance holds for every pin and not only for the mean.
