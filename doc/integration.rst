Integration notes
=================

These notes are for the adapter top that instantiates two rx_deaggregator
blocks, one per 800GbE port. The block is hard, flat and clocked from its own
pins, and its ports behave as the interface document states.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS and LEF
     - the layout and its abstract; supply pins are M7 straps
   * - netlist
     - the final netlist, with scan chains stitched
   * - Liberty (slow and fast)
     - written one corner per session, from an SDC without driving cells,
       so the fast view keeps the fast clock to output
   * - SDC, ``func`` and ``shift``
     - the block's own constraints, which the top's budgets must match
   * - skew schedule
     - each offset group with its planned and measured routed latency

Clocks and budgets
------------------

``core_clk`` enters at mid-height on the east edge, ``txf_clk`` on the north
edge and ``scan_clk`` on the south edge. Input budgets count from the mean
clock arrival at the block's registers, so the top must balance the MAC's and
the crossbar's launching clocks against the block's insertion delay. Outputs
are timed from the clock pin, so the block's own insertion delay is inside
its 350 ps of output time on the issue bus. The issue registers and
``credit_ready`` are clocked early for that reason.

The register port is asynchronous. The controller holds address, direction
and data stable from the rise of ``reg_request`` until ``reg_acknowledge``
rises, and the block bounds the delay of each of them to its first register
to 1.0 ns.

Power
-----

The block is designed to a static IR drop of 2% at its M7 pins, with 5, 2 and
1.5 mW on each 256x128, 128x64 and 64x64 macro. The requirement is 3% in all,
so the adapter top's grid may drop at most 1% down to those pins.

The crossbar and the sender
---------------------------

The crossbar returns credits only while ``credit_ready`` is high, and may
return them in its first cycle. The far adapter's sender must keep to the
window (four frames past the last acknowledgement) and send non-posted TLPs
and completions only against the grants carried in the acknowledgement. A
source that ignores its grants can still send, but its request then waits for
a credit that no grant reserved, and its frames can hold the window while they
wait.

Test
----

In the ``shift`` mode ``scan_mode`` and ``scan_enable`` are 1 and only
``scan_clk`` runs. The 16 chains invert, since ASAP7 scan flip-flops have only
an inverted output. The reset synchronizers are outside the chains, and the
reset pins drive the logic directly while ``scan_mode`` is high.
