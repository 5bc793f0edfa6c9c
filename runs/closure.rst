Closing the first full pass
===========================

The sign-off run of the first full pass (``runs/first_full_pass.rst``) left
seven classes of failure. Four more builds to GDS followed, each with
``make final`` from the detailed placement on, and each judged first by the
flow's own timing on the routed slow-corner parasitics and the project's
checks, then by the sign-off command. Every build took about eight minutes.

Issue outputs
-------------

In the first pass the issue registers got 234 to 251 ps of clock latency, and
the register for ``issue_data[793]`` sat 180 um south of its pin, which took
201 ps through five inverters. Two changes closed most of it.

- The issue data pins take their east-edge slots in the order of their
  registers' heights after global placement (``flow/detail_place.tcl``).
  Each register sits between the staging bits it selects from, which lie in
  four SRAM slices, so bit order along the edge had no relation to where the
  registers end up. The register-to-pin path fell to about 104 ps (QN, one
  inverter, the port buffer).
- The issue registers hang on a tap buffer at the clock mux
  (``flow/clock_tree.tcl``). The tree builder treats the tap as a sink of the
  main tree and balances it with the rest; once the tree is built, the tap
  moves to the mux output. The registers then lead the main tree by its depth
  above the tap, and the other registers are no longer delayed to make room
  for the offset, as they were when the offset was asked of the builder as
  pin latency.

Repair may now size the scan flops up (the issue registers end as SDFHx4).
A first build with the pins by register, but with the offset still asked of
the tree builder as pin latency, reached -79.6 ps at global route and
-60.1 ps routed by the flow's own timing, with the worst issue register
clocked at 243 ps.

.. list-table::
   :header-rows: 1

   * - build
     - issue offset, mean (min, max) (ps)
     - latest sink (ps)
     - routed WNS at SS (ps)
     - hold buffers
   * - first pass, offset asked as pin latency
     - -205.1 (-219.3, -201.4)
     - 469.6
     - -115 (sign-off)
     - 9.17%
   * - tap, pins by register
     - -143.7 (-156.4, -136.6)
     - 383.0
     - -4.4 (own), -1.3 (sign-off)
     - 10.00%
   * - input nets kept, scan enable margin, hold margin 2 ps
     - -141.6 (-154.9, -134.2)
     - 378.9
     - -1.9 (own)
     - 10.82%
   * - scan chains reordered by clock leaf
     - -143.0 (-157.2, -136.5)
     - 385.2
     - -3.2 (own), -0.5 (sign-off)
     - 7.92%
   * - scan outputs keep their port buffers
     - -142.1 (-155.0, -135.7)
     - 376.6
     - -5.0 (own), -3.3 (sign-off)
     - 7.39%
   * - shift-mode ECO on the routed database
     - -142.2 (-155.0, -135.7)
     - 376.6
     - -4.8 (own)
     - 9.24%

Offsets (from the mean latency of the other core_clk registers) and the
latest sink are from ``make check_clock_tree``, the hold-buffer share from
``make check_cells``, both on the routed database with its slow-corner SPEF.
In the last build the issue registers get their clock at 202.7 to 222.0 ps.
A build between the second and third kept every port net as it was; it is
not in the table, since its output buffers could no longer be sized and the
issue outputs missed by 68 ps.

A hand-built tree under the tap (64 leaf buffers under 8 branch buffers, with
the tree builder limited to the main and gated trees by ``-clk_nets``) was
tried and dropped at the clock tree stage, on estimated wires: the issue
registers came out at 183 to 222 ps, no better at the latest than the tap
under the builder's own tree, and the gated trees were no longer balanced
against the rest (330 to 634 ps).

Hold buffers
------------

After the issue fixes the hold buffers stood at 10.8% of the standard-cell
area, against a budget of under 10%. 85% of them ended at scan inputs. The
chains had been stitched by location after global placement, before any tree
existed, so consecutive flops often hung on different leaf buffers, and each
such hop paid the skew and the derate of the clock paths it does not share.
``flow/scan_reorder.tcl`` regroups the flops of each chain segment by the leaf
net of their clock after the tree is built, and orders the groups and the
flops in them by distance. Segment members, chain lengths and segment ends
stay, and a synchronizer's first stage stays just ahead of its second.

.. code-block:: text

   scan reorder: 23 segments, 13500 flops; hops between clock leaves 7917 before, 1476 after
   hold buffers: 11488 cells, 810.2 of 10230.9 um2 standard-cell area (7.92%), limit under 10%: PASS

The scan shift simulation passes 16 of 16 chains on the reordered, routed
netlist.

Shift mode
----------

The flow repaired only the functional mode. A shift-mode repair stage
(``flow/shift_repair.tcl``) now fixes hold from the scan inputs and between
the trees. Its first run padded the ack FIFO's read-pointer crossing for the
370 ps by which the txf tree leads the core tree under ``scan_clk``, with 15
delay cells: 1,168 ps at SS, past the 1,000 ps bound that the same path has in
the functional mode. In shift mode ``scan_enable`` selects the scan input of
every scan flop, so the D pins of that synchronizer's first stages capture
nothing; ``constraints/shift.sdc`` takes the hold check off those four pins,
with that reason.

The shift repair stage works before routing, and the functional-mode
repairs after it took out some of its delay cells again: the sign-off of the
reordered build found ``scan_in[0]`` 94 ps short of hold at SS. Keeping those
cells out of later repair instead left 12 delay cells (1,024 ps at SS) on that
path, past its functional 1,000 ps bound, so they were not kept. A
shift-mode ECO stage on the routed database (``flow/shift_eco.tcl``) now
mends hold on extracted wires, from -101.8 ps to +12.2 ps by the flow's own
timing, and leaves the functional timing as it was. It adds delay cells where
hold is met narrowly, which took the hold buffers from 7.4% to 9.2% of the
standard-cell area.

Electrical
----------

- The scan enable tree is repaired with its case analysis lifted and a 20%
  slew margin, since the repair passes over a net that case analysis holds
  constant. The first pass had 24 clock-gate SE pins at 356 ps against
  320 ps, the second build 9 at 328 ps.
- Each clock port keeps the tree's root buffer; the buffers below it, between
  the port and the mux, are still removed.
- Repair had folded the input buffer of ``credit_nonposted[1]`` into an AND
  gate. Input port nets are now kept as they are after the port buffers go
  in. The same setting on output nets stopped the output buffers from being
  sized and was taken back.

An ECO that moved each late issue register to an earlier leaf of the tap's
tree was tried on the last build and dropped. It counted 399 registers under
3 ps of slack, and moving them all onto the earliest leaves loaded those
leaves so far that the issue outputs missed by 237 ps.

Sign-off of the last build
--------------------------

``signoff run signoff/rx_deaggregator.toml -j 4 --record`` on the build of
commit ``6595b52``, which also wrote ``runs/signoff.csv``:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail output_setup/func/SS: -0.003266 ns (at least 0), u_issue_realigner.u_staging.issue_data[702]$_DFF_P_/QN to issue_data[702]; 1 of 1119 endpoints miss
   PASS  drc          3 of 3 items passed
         note: the deck ran on 141 of the die's 704 windows; --seed draws others
         note: 67114 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  clocks       13 of 13 items passed
         note: 1034 listed registers are not held to the mean arrival
   PASS  exceptions   3 of 3 items passed
         note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:46
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rx_deaggregator (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The false path at ``constraints/shift.sdc:46`` is backed by the scan shift
run, which checks on every shift edge that the four read-pointer
synchronizer stages take their scan input (7,688 edges on the routed
netlist, 4,723 of them with D unlike SI), and which a copy with one stage's
scan enable tied low fails (``make scan_capture_bad``).

What stays open
---------------

The insertion delay is 376.6 ps against 350 ps, and one issue output
(``issue_data[702]``) misses by 3.3 ps in the sign-off run of the last build;
by the flow's own timing two miss, by up to 4.8 ps. Its register gets its
clock at 218 ps, and QN, the inverter and the port buffer take 107 ps
against 320 ps (the flow's own timing). The routed repair and the ECO stage
keep no round of their own, since what they gain is too small: the register-to-pin path is a flop, one
inverter and the port buffer, so only the registers' clock latency is left to
move.

Closure of the designed tree
----------------------------

The next builds removed the last misses at their causes rather than by
repair. Each row below is a whole build from the clock tree on, judged by
``make check_clock_tree`` and by sign-off's timing group (``signoff run
--only timing`` with ``-D flow=FOLDER``); setup and output figures are the
worst slack at SS.

.. list-table::
   :header-rows: 1

   * - build
     - insertion (ps)
     - internal setup
     - outputs
     - what it showed
   * - designed leaves, idle-grant RTL
     - 341.0
     - -18.5 ps (18 endpoints)
     - -46.1 ps (627)
     - issue leaves on long taps; clock nets named like their buffers had no
       parasitics in sign-off's netlist until renamed
   * - issue registers as complements
     - 357.2
     - pass
     - -31.2 ps (478)
     - 18 macro buffers hung on one trunk buffer (93 ps slew); about 90 issue
       registers placed up to 110 um west of the band
   * - issue band in global placement
     - 335.9
     - pass
     - -21.1 ps (8)
     - the band fenced the clock mux and the port buffers out of the east
       edge until it was dropped after global placement; scan_mode slew
       440 ps
   * - AO22 clock mux, control registers as complements
     - 333.4
     - pass
     - pass
     - frame-input hold -6.7 ps at FF (33 endpoints); scan_mode slew still
       446 ps, since the wire estimate skips constant nets
   * - scan_mode estimated with its case lifted, 10 ps hold margin
     - 332.0
     - pass
     - pass
     - every timing item passes

Two of these were traps worth naming. The routed repair had kept 2 ps of
hold in hand, and sign-off's extraction of the frame inputs came out up to
7 ps worse, so the margin is now 10 ps; the hold buffers still take only
2.94% of the standard-cell area. And the placement estimate gives no wire to
a net that case analysis holds constant, so ``scan_mode``, which runs from
its pin in the south to both clock muxes, had looked clean to repair with
the case lifted; it is now estimated after the case is lifted.

