Nzega-MEU integration notes
===========================

Nzega-MEU is delivered as one hardened macro, ``nzega_meu``, for the IHP
SG13G2 chip top. This page gives what you need to place it, connect it, feed
its supplies and time it at the top.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3474.72 x 2494.80 um (0, 0 at the southwest corner)
   * - core
     - 3434.40 x 2449.44 um, inset 20.16 um in x and 22.68 um in y
   * - signal layers
     - Metal1 to TopMetal1; TopMetal2 is free for the chip
   * - pin layers
     - Metal2 on the south edge, Metal3 on the west and east edges

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - span (um from the die's southwest corner)
   * - ``clk``, ``rst_n``
     - south, at the west corner
     - x 57 to 60
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, west of the macro array
     - x 81 to 449
   * - AHB-Lite (``hclk``, ``hresetn``, ``h*``)
     - south, east of the macro array
     - x 2687 to 3418
   * - ``smp_*``
     - west, middle
     - y 1047 to 1447
   * - ``mom_*``
     - east, northern half
     - y 1585 to 2411

The west and east edges carry no pins in front of the macro rows' ends,
and the north edge carries none, so that the moment bus of the later
revision can move to the eastern half of the north edge beside the output
formatter.

Supplies
--------

``VDD`` and ``VSS`` form a ring on Metal5 and TopMetal1 around the core, with
TopMetal1 stripes 4 um wide at a 50 um pitch over the whole core and Metal5
straps across the macros' Metal4 supply pins. The block's supply pins are the
ring and the TopMetal1 stripes. You feed the block from TopMetal2 straps that
cross the TopMetal1 stripes, with a via array at each crossing. The block's
static drop was measured with 10 um TopMetal2 straps running east to west
every 100 um from y = 50 um, alternating VDD and VSS, so each rail has a
strap every 200 um (``scripts/feed_points.py``). The 90 um gap between
straps keeps the kit's 5 um TopMetal2 spacing for wide lines. At the
workload's 181 mW the block's own drop was 0.07% on VDD and 0.11% on VSS,
so nearly all of the 3% budget per rail is left to the chip's grid down to
TopMetal2.

Clocks and resets
-----------------

``clk`` (125 MHz) and ``hclk`` (50 MHz) are asynchronous to each other.
Drive each with a cell no weaker than ``sg13g2_buf_8``. The insertion delay
from ``clk`` to the registers and macro clock pins lies between 2.4 and
3.0 ns at the slow corner and between 1.0 and 1.2 ns at the fast corner, so
a chip clock tree that balances this block against others must allow for
it. The Liberty views carry these latencies.
``rst_n`` is asynchronous and is synchronized inside. ``hresetn`` must be
released synchronously to ``hclk``, as AHB-Lite requires. Each reset must be
held low for at least 80 ns.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers. The
sample stream takes 3.6 ns of the 8 ns period outside the block in each
direction, the moment stream 3.2 ns and the AHB-Lite port 8 ns of its 20 ns.
In scan shift all ports take 8 ns of the 40 ns period.

Test
----

Scan test uses 16 chains. Chains 0 to 14 are clocked by ``clk`` and chain 15
by ``hclk``, and each chain starts with its falling-edge registers. Hold
``test_mode`` and ``scan_en`` at 0 in functional operation. With
``test_mode`` at 1 the reset synchronizers are bypassed, so the reset pins act
directly on the registers.

Deliverables
------------

``make handoff`` builds the views in ``build/handoff/``: the GDS, an
abstract LEF, Liberty timing views at the slow, typical and fast corners, the
routed netlist, the SPEF of each corner and the constraints of both modes.
Each Liberty view is written in a session with only its own corner loaded.
The SPEF files at the slow and fast corners scale the nominal extraction's
capacitance by 1.12 and 0.88, as the sign-off's RC corners do. The Liberty
views keep ``test_mode`` and ``scan_en`` free, so they include the scan
paths, and you select the mode by case analysis at the top. The netlist has
no fill cells and no supply connections. The LEF blocks Metal1 to TopMetal1
over the whole die apart from the pins.
