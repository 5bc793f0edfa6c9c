Power grid strap pitches
========================

The grid has M1 and M2 rails, M5 straps at 5.4 um over the core and at
2.16 um across each macro's M4 pins, M6 straps, and M7 straps that are the
block's supply pins. The specification asks for 2% of static drop in the
block, with 5, 2 and 1.5 mW on each 256x128, 128x64 and 64x64 macro. We set
the M6 and M7 pitches by ``make ir_drop`` on the detailed placement. There the
macros draw their specified power, the cells their power at SS with the
default activity, and the net is fed all along the M7 straps, as the adapter
top feeds the pins.

The first grid took the kit's M6 pitch doubled, to leave M6 to the write data
that crosses the SRAM field, and M7 at 21.6 um. Its worst drop sat at the
register files of the north band, whose 2 mW enter through M4 pins that few
M6 straps cross, and it missed the 2% target.

.. code-block:: text

   VDD worst drop 12.99 mV, 2.06% of 0.63 V    (M6 10.8 um, M7 21.6 um)
   VDD worst drop 3.23 mV, 0.51% of 0.63 V     (M6 5.4 um, M7 10.8 um)

.. list-table::
   :header-rows: 1

   * - M6 pitch (um)
     - M7 pitch (um)
     - worst VDD drop
     - global route overflow
     - WNS after placement (ps)
   * - 10.8
     - 21.6
     - 2.06%
     - 66
     - +33.0
   * - 5.4
     - 21.6
     - 0.78%
     - 45
     - +52.5
   * - 5.4
     - 10.8
     - 0.51%
     - 55
     - +45.9

We keep M6 at 5.4 um and M7 at 10.8 um. The M6 straps take about 15% of the
M6 tracks, and global routing shows no cost for it. The slack moves by about
20 ps between the three, as placement does from one run to the next.

The drop is an estimate, because the cells draw only about 5 mW at the
default activity, against 92.5 mW of macros, and the clock tree is not built,
so the whole clock load still hangs on the clock mux cell. Forcing an
activity of 0.2 on every net puts 75 mV on that one cell and leaves every
other cell within 1.0%. The drop with the workload's activity and the built
tree is for the sign-off ``ir`` check.

The grid generator warns of one M2 rail segment below each register file that
has no via up, seven in all. ``check_power_grid`` finds every shape connected
through the M1 rails.
