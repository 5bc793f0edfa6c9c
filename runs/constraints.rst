Constraints of both modes on the stitched placement
===================================================

The constraints were built against the sign-off command's early run, which
reads them in every mode and corner with ideal clocks. Three rounds decided
their form. The first two read the synthesized top while the units were still
placeholders, the last the full RTL.

In the first round each mode left some inputs without any delay: in the
functional mode the stopped ``scan_clk``, in the shift mode the stopped
functional clocks and every functional port. Stopped clocks now take
``set_case_analysis 0``. The functional ports in the shift mode first got
2 ns budgets against ``scan_clk``, which failed, since the locked limits give
shift budgets to the scan ports alone. False paths from them matched no path,
because a port without an input delay starts none. They now get the bound of
an asynchronous port, ``set_max_delay 1000 -ignore_clock_latency`` with
``set_false_path -hold``, as do the scan ports in the functional mode.

In the second round four exceptions had no reason, because a blank line
parted them from the comment of the group before. Each group now has its own
comment.

.. list-table::
   :header-rows: 1

   * - check
     - first round
     - last round
   * - sdc
     - 22 of 24
     - 24 of 24
   * - constrained
     - 17 of 19
     - 19 of 19
   * - exceptions
     - 2 of 3
     - 3 of 3

The last round ran ``make signoff_early`` on the stitched placement of the
RTL of commit ``2fba881``, where the scan ports drive their chains and every
exception matches a path:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 8 s
   PASS  exceptions   3 of 3 items passed, 508 s
   PASS  sdc          24 of 24 items passed, 511 s
   PASS  constrained  19 of 19 items passed, 512 s
         note: timed by set_max_delay alone, with no port budget: core_reset_n, reg_acknowledge, reg_address[0], reg_address[10], reg_address[11] and 80 more
   figures: timed_endpoints=62070 exceptions=24 excepted_endpoints=10646 max_delays_ns=1
   SIGNOFF PARTIAL rx_deaggregator (not signed off): 5 passed

``make check_constraints`` holds the same placement to both modes in the
layout tool in about ten seconds: every query of the constraints matches an
object, and no clock pin, endpoint or loop is left untimed. The early run
takes nearly ten minutes, most of it in the shift mode at SS.

The crossings between ``core_clk`` and ``txf_clk`` are bounded clock to
clock. The early run judges none of them a blanket. Whether the bounds hold
in the routed layout, and the crossing check itself, are not judged before
routing.
