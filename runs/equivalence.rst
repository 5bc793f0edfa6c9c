Equivalence of the netlists with the RTL
========================================

``make equivalence`` proves the synthesized netlist equal to the RTL, and
``make equivalence_placed`` the stitched netlist of the global placement,
with ``scan_enable`` held at 0 and ``scan_out`` taken off both sides. Both
run from the same reference and the stages that synthesis leaves for the
check. The Tools document (Equivalence) gives the jobs, and its log excerpts
the verdicts.

On an earlier state of the RTL the check asked the netlist to agree with the
RTL for every value that an x of the RTL could take, and ended without an
answer after two minutes, with 296 points that seemed to differ and no run
that showed a difference. The reference listed where the RTL made an x: reads
of the release engine that could pass the end of a three-entry array
(``slot_has``, ``slot_first``, ``slot_first_ends`` and ``pick``), and ``head``
and ``second`` in the realigner. Synthesis is free to build any value there,
so the netlist could only pass with such an x taken as any value. Commit
``2fba881`` no longer reads past those ends, and the strict job passes.

.. list-table::
   :header-rows: 1

   * - RTL
     - netlist
     - an x of the RTL
     - result
     - wall time
   * - earlier state
     - synthesized
     - must match every value
     - no answer (exit 2)
     - 2 min
   * - earlier state
     - synthesized
     - may be any value
     - equivalent (exit 0)
     - 13 s
   * - ``2fba881``
     - synthesized
     - must match every value
     - equivalent (exit 0)
     - 11 s
   * - ``2fba881``
     - stitched
     - must match every value
     - equivalent (exit 0)
     - under 30 s

The committed jobs keep the strict reading. A job that also named the two
resets passed too, but it claimed less, since it assumed that the run starts
in reset, so the jobs leave the resets out.

Not checked: glitches on clocks and resets, since the two functional clocks
are asynchronous and the jobs turn that rule off, the shift path, since the
stitched netlist is proved with ``scan_enable`` at 0 only, and the netlist of
the detailed placement, whose timing repair rebuilt cones of logic.
