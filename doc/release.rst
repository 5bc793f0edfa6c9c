Release 1.0
===========

Release 1.0 of rx_deaggregator is commit ``49fdbb6`` (tag ``1.0``). Its
routed build, made by ``make final`` from that commit's files, gives SIGNOFF
PASS in ``signoff run signoff/rx_deaggregator.toml`` and in the same run with
``--release``, and ``make signoff`` from a clean checkout passes. The figures
are in the README and in ``runs/signoff.csv``.

Hand-off views
--------------

Every view is rebuilt from committed files by make. The text views are kept
in ``views/``, and sign-off's ``rebuilt`` check holds them equal to a fresh
build. The netlists, parasitics, DEF and GDS are built into ``build/`` only,
since the repository keeps no layout data.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - rebuilt by
   * - GDS
     - ``build/flow/final/rx_deaggregator.gds`` (copy in ``build/views``)
     - ``make final``, then ``make views``
   * - LEF abstract
     - ``views/rx_deaggregator.lef``
     - ``make views views_commit``
   * - Liberty timing models, functional mode, SS, TT and FF
     - ``views/rx_deaggregator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make views views_commit``
   * - SDC of the functional and shift modes, as signed off
     - ``views/rx_deaggregator_func.sdc``, ``views/rx_deaggregator_shift.sdc``
     - ``make views views_commit``
   * - skew schedule, planned and measured at each corner
     - ``views/skew_schedule.csv``
     - ``make views views_commit``
   * - scan chain list
     - ``views/scan_chains.txt``
     - ``make views views_commit``
   * - Verilog netlist, without and with physical cells
     - ``build/views/rx_deaggregator.v``, ``build/views/rx_deaggregator.pg.v``
     - ``make views``
   * - SPEF at SS, TT and FF
     - ``build/views/rx_deaggregator_SS.spef`` and the others
     - ``make views``
   * - DEF
     - ``build/views/rx_deaggregator.def``
     - ``make views``

``doc/integration.rst`` describes each view, the clock pins and their
latencies, the port budgets, the scan hookup, the power and the IR share for
the adapter top.

What the release leaves open is listed in the README.

Release 1.1
===========

Release 1.1 is the ECO build of commit ``ccecfe9``, on which ``make signoff``
from a clean checkout gave SIGNOFF PASS for both configurations and passed
every own check on both databases (README). It adds the ``GRANT_CAPS`` register (rx_deaggregator interface,
Registers and Caps and starvation) as a functional ECO on the routed database
of release 1.0. Its RTL, testbench, case and model changes are the patches in
``eco/``, which make applies to a copy under ``build/eco``, and its layout is
the ECO stages of ``flow/eco.mk`` on 1.0's database. Ports, pins, outline,
the placement of every cell of 1.0 and the clock tree are kept, as the
``[frozen]`` table of ``signoff/rx_deaggregator_eco.toml`` checks. The
record of the ECO is ``runs/functional_eco.rst``.

At its reset values ``GRANT_CAPS`` holds 32 and 4, and the block grants as
release 1.0 does. Three scan chains are longer (5, 9 and 10: 875, 857 and 905
flops), so chains 9 and 10 now return each bit inverted; the longest chain is
unchanged.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - rebuilt by
   * - GDS
     - ``build/eco/final/rx_deaggregator.gds`` (copy in ``build/views_1.1``)
     - ``make eco_final``, then ``make eco_views``
   * - LEF abstract, with ``SYMMETRY X``
     - ``views/1.1/rx_deaggregator.lef``
     - ``make eco_views eco_views_commit``
   * - Liberty timing models, functional mode, SS, TT and FF
     - ``views/1.1/rx_deaggregator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make eco_views eco_views_commit``
   * - SDC of the functional and shift modes
     - ``views/1.1/rx_deaggregator_func.sdc``, ``_shift.sdc``
     - ``make eco_views eco_views_commit``
   * - skew schedule, planned and measured at each corner
     - ``views/1.1/skew_schedule.csv``
     - ``make eco_views eco_views_commit``
   * - scan chain list
     - ``views/1.1/scan_chains.txt``
     - ``make eco_views eco_views_commit``
   * - netlists, SPEF at SS, TT and FF, DEF
     - ``build/views_1.1/``
     - ``make eco_views``

``make signoff`` from a clean checkout builds release 1.0, then the ECO, and
runs both sign-off configurations and the project's own checks on both
databases.

Release 1.2
===========

Release 1.2 is the recovery build of commit ``301bf71``. ``make signoff`` from a
clean checkout of ``e6ce5c0`` rebuilt it with the same DEF and gave SIGNOFF
PASS for all three configurations, with every own check passing on each
database (README). It has release 1.1's
function, RTL and testbench, and spends less power and area: logic cells have
taken their LVT twin or a smaller drive where timing keeps its margins, hold
and scan-path delay cells that hold no longer needs are removed, and each scan
chain ends on a lockup latch. Ports, pins, outline, the place of every cell of
release 1.1 and the clock tree are kept, as the ``[frozen]`` table of
``signoff/rx_deaggregator_recovery.toml`` checks. The record, with the
analysis that set the goals, is ``runs/power_recovery.rst``.

The scan interface changes: ``scan_in`` may change only after the falling edge
of ``scan_clk``, and ``scan_out`` changes after the falling edge
(``doc/integration.rst``, Release 1.2). The chains keep release 1.1's lengths
and polarities.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - rebuilt by
   * - GDS
     - ``build/recovery/final/rx_deaggregator.gds`` (copy in
       ``build/views_1.2``)
     - ``make recovery_final``, then ``make recovery_views``
   * - LEF abstract, with ``SYMMETRY X``
     - ``views/1.2/rx_deaggregator.lef``
     - ``make recovery_views recovery_views_commit``
   * - Liberty timing models, functional mode, SS, TT and FF
     - ``views/1.2/rx_deaggregator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make recovery_views recovery_views_commit``
   * - SDC of the functional and shift modes, the shift mode from
       ``constraints/release_1.2/shift.sdc``
     - ``views/1.2/rx_deaggregator_func.sdc``, ``_shift.sdc``
     - ``make recovery_views recovery_views_commit``
   * - skew schedule, planned and measured at each corner
     - ``views/1.2/skew_schedule.csv``
     - ``make recovery_views recovery_views_commit``
   * - scan chain list, with the tail latches
     - ``views/1.2/scan_chains.txt``
     - ``make recovery_views recovery_views_commit``
   * - netlists, SPEF at SS, TT and FF, DEF
     - ``build/views_1.2/``
     - ``make recovery_views``

``make signoff`` from a clean checkout builds release 1.0, the ECO of release
1.1 and the recovery of release 1.2, and runs the three sign-off
configurations and the project's own checks on each database.
