First full-size layout
======================

The first netlist of the whole RTL had 203,892 cells, 33,694 of them
registers, and 6.71 mm2 of cells and macros. The floorplan sized the core at
62% to 3892.80 x 2778.30 um, which left channels of 255 um between the macro
rows and an east region of 1,250 um. Scan replaced every flop and stitched 15
chains of about 2,200 core registers each and one of about 460 fabric registers,
with about 1,200 falling-edge registers at their heads. The run went from synthesis
to fill in 8 minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - global placement
     - -0.605
     - -2.0
     - 0.126
   * - placement, repaired
     - 0.042
     - 0.0
     - 0.168
   * - clock tree, repaired
     - 0.030
     - 0.0
     - 0.100
   * - global routes, before repair
     - -0.120
     - -0.1
     - -0.023

The router finished with no violations and no antenna violations, and the
global routes used no track beyond the raw capacity. The clock tree missed
its latency target (2.95 to 3.07 ns); ``clock_tree_layers.rst`` has the
changes that followed.

The power grid first had Metal5 stripes over the cells as well as over the
macros. pdngen then left every cell rail within about 8 um of a Metal5 stripe
without a via stack to TopMetal1 and stopped::

    [WARNING PDN-0178] Remaining channel (20.1600, 30.0200) - (465.1200, 45.5800) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Narrower and sparser stripes (1 um at 121 um) left the same bands. Metal5
now straps only the macros, where it crosses their Metal4 supply pins at a
20 um pitch; the cells are fed by TopMetal1 stripes at 50 um, and the ring is
on Metal5 and TopMetal1. The static drop of this grid has not been measured
yet.

Not run: sign-off's timing, electrical and IR checks, DRC and LVS on the GDS.
