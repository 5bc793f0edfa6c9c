Placement at the slow corner
============================

The RTL of the first synthesis ran through every stage with
``make detail_place``: floorplan, scan swap, timing-driven global placement,
scan stitching, then port buffers, electrical and setup repair and detailed
placement. Timing is read at SS with the functional constraints, ideal clocks
and wires estimated from the placement.

After global placement, before any repair, one path misses by far. The
synchronized core reset leaves ``u_core_reset_sync`` at the south-west corner
and reaches the 1,024 issue data registers of the realigner in the east band,
whose synchronous reset clears them. Of the path's delay 626 ps are wire and
192 ps buffers, against 152 ps of logic. The issue output path itself misses
by 61 ps, since the 650 ps output budget leaves the register about 300 ps.

.. code-block:: text

   u_core_reset_sync -> u_issue_realigner    -134.0  u_core_reset_sync.u_second/QN -> u_issue_realigner.u_staging.issue_data[884]$_DFF_P_/D
   u_issue_realigner -> port                  -60.5  u_issue_realigner.u_staging.issue_data[845]$_DFF_P_/QN -> issue_data[845]
   u_release_engine -> u_release_engine        48.7  u_release_engine.step_source[2]$_DFF_P_/QN -> u_release_engine.step_slot_select[27]$_DFF_P_/D
   u_ordering_engine -> u_ordering_engine      84.7  u_ordering_engine.g_queue[1].buffer[0][6]$_DFFE_PP_/QN -> u_ordering_engine.last_end[5]$_DFFE_PP_/D

The repair of the detailed placement stage buffers the reset tree and the
port nets, and sizes the rest (510 buffers in, 1,676 out, 17,013 cells
resized, 7,615 of them to another Vt). Every path then meets with 45.9 ps to
spare, and the worst lie inside the ordering engine, the register port and
the release engine. The issue outputs keep 75.5 ps and the reset path
118.7 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells and taps (um2)
     - utilization
     - SLVT
   * - global placement
     - -134.0
     - -479.7
     - -6.0
     - 9,222
     - 52.3%
     - 14.3%
   * - detailed placement
     - +45.9
     - 0
     - +13.3
     - 9,384
     - 52.6%
     - 9.0%

The reset path will come back once the tree gives the issue registers their
early tap of about 170 ps. A local reset register in the realigner, or a
reset stage on the way east, would take it off the critical list for good,
and stays open for the RTL. The issue outputs depend on the same early tap.

A global route of the detailed placement, with the kit's 25% layer
adjustment, ends with 55 overflows, 53 of them on M6. They are single
gcells, most at the pin edges of the SRAMs and along the east edge of the
field, where read data leaves for the realigner. M6 is 34% used and no
area is above 100%.

The 16 chains hold 840 to 842 flops each, and 897 in the chain that the 52
flops of the transmit framer domain lead. The 1,020 issue port registers form
an offset group of their own and lead the six chains whose regions hold them,
and 7 lockup latches join the segments.

Not checked here: hold at the fast corner, clock tree latency and skew, and
routed timing, which come with the clock tree stage.
