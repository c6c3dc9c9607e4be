Second full sign-off and the routed repair stage
================================================

The layout with buffered scan ports, built at four threads (commit
820145a, build folder ``build/fix``), passed 28 checks of the full sign-off
in 21 minutes. Setup slack was +0.017 ns and hold slack +0.044 ns. One
check failed::

    FAIL  electrical   slew/func/slow_1p08V_125C: 3 pins over; worst _136401_/A 2.801 ns (at most 2.507),
                       _113527_/A1 2.798 ns (at most 2.507)

All three pins sit on one net, driven by ``sg13g2_xor2_1`` (the library's
only XOR), that runs from the parking write multiplexer to a gate some
distance away. Repair on the global routes had left it within its limit,
but the detailed route was longer, and sign-off reads the slow corner with
12% more wire capacitance than the flow's nominal extraction.

A stage after detailed routing (``flow/repair_routed.tcl``) now repairs the
extracted design with 15% of the slew and capacitance limits in hand, and
routes its changes. On the same netlist it found 3 slew and 8 capacitance
violations, resized 6 cells, inserted 7 buffers and 176 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``build/fix``)
     - after (``build/rel``)
   * - flow's final setup slack
     - +0.131 ns
     - +0.131 ns
   * - flow's final hold slack
     - +0.061 ns
     - +0.094 ns
   * - slew violations at sign-off
     - 3
     - see the third sign-off
