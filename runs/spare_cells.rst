Spare cells in the base
=======================

Release 1.0 held no spare cells, so any logic change after the masks would
have cost every mask. The base flow now has a step of its own after global
placement, ``flow/spares.tcl`` (``make spares``, ``4_spares.odb``), which
places the islands that ``doc/specification.rst`` describes. Of the 315 grid
points, 101 were merged into a neighbour after moving off a macro, which
left 214 islands. The four islands nearest the middles of the 131 moment
hauls carry 10, 66, 9 and 46 more ``sg13g2_buf_4``. The step reports::

    spare grid: 21 by 15 points, 163.5 by 163.3 um apart
    moment hauls over 800 um: 131
    spare islands: 214
    spare cells: 3127 in 214 islands, with 871 tie cells

The spares are fixed cells, and they and their tie nets are kept from
repair. The tie repair of the placement step leaves their ties alone, since
every load of them is kept too. A first plan with two antenna diodes in each
island came to 3,340 spares, 2.6% of the cells, and the second diode was
dropped.

Reach check
-----------

``make check_spares`` runs ``scripts/spare_cells.py check`` on the final
DEF. For every standard cell, fill included, it finds the nearest spare of
each of the 14 kinds, and it fails if the farthest of these lies more than
150 um away, or if a kind is missing. On the layout of this run (``spares_base``)::

    buf_4         344 spares, farthest cell   144.5 um at (1485.1, 2243.4) from island c09_r11  ok
    mux2_1        214 spares, farthest cell   138.2 um at (3454.3, 2311.5) from island c20_r13  ok
    largest distance to a spare of each kind: 144.5 um, limit 150.0 um
    PASS

The farthest cells lie at the north edge of the channel between rows R6
and R7, midway between two islands, and in the northeast corner east of the
phase buffers. The check was run on the release 1.0 layout and failed, as it
must::

    spare cells: 0 of 0 kinds in 0 islands, 363495 components
    FAIL: no spare of kind inv_1, inv_4, buf_1, buf_4, nand2_1, nor2_1, and2_1, or2_1, xor2_1, xnor2_1, mux2_1, a21oi_1, o21ai_1, antennanp

On the ECO revision ``make check_spares_eco`` counts the free spares alone.
The ECO leaves one ``sg13g2_buf_4`` free in every island, so the reach there
is again 144.5 um.

Timing and size
---------------

The base was signed off on the layout of this run (``spares_base``, whole
sign-off, SIGNOFF PASS with 30 checks). Setup lost 14 ps against release
1.0, within the 20 ps allowed, and hold gained 32 ps. The worst setup path is
still a history macro read (``macro_clock_arrival.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - with spares
   * - setup slack, slow corner (ns)
     - +0.186
     - +0.172
   * - hold slack, fast corner (ns)
     - +0.054
     - +0.086
   * - placed cells
     - 130,949
     - 135,051
   * - utilization (%)
     - 67.8
     - 68.3
   * - wire length (m)
     - 8.238
     - 8.248
   * - power on the workload (mW)
     - 180.36
     - 180.34

The placed cells include the 3,127 spares and 871 ties, so the logic and its
repair hold about the same number of cells as before. The spares add
nothing measurable to power, since their inputs never switch.

One island missing
------------------

The reach check was also run on a copy of release 1.1's routed DEF
(``build/layout/8_final.def`` of the working build, byte for byte the
release run's) from which the 18 spares of island ``c10_r07`` were removed,
with the component count of the section lowered to match. Every kind then
missed the limit, with the farthest cells near the empty grid point::

    spare cells: 3113 of 14 kinds in 213 islands, 364111 components
      inv_1         213 spares, farthest cell   171.6 um at (1975.9, 1249.3) from island c11_r06  FAIL
    largest distance to a spare of each kind: 171.6 um, limit 150.0 um
    FAIL: beyond the limit: a21oi_1, and2_1, antennanp, buf_1, buf_4, inv_1, ...

So a single lost island is enough to fail the 150 um limit, and the check
does not pass on the grid's spacing alone. With the copy's count left at
the original value the script stopped earlier, on the mismatch between the
components read and the count that the section gives.
