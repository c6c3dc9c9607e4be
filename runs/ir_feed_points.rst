Static IR drop at the chip's feed points
========================================

The first full sign-off fed each supply over all of its pin shapes, the 70
VDD and 71 VSS TopMetal1 stripes and ring sides over their whole length, and
read 0.07% of drop. The chip feeds the block only where its TopMetal2 straps
cross those stripes, so the drop was measured again with feed points there
(run ``ir_feed_points``, on the layout of commit ``d87cc97``).

The straps were taken as 10 um wide and east to west, VDD and VSS in turn
every 100 um from 50 um above the die's south edge, so each rail has a strap
every 200 um. Their 90 um gap keeps the 5 um that the kit's TM2.bR rule asks
of wide lines side by side. ``scripts/feed_points.py`` reads the routed DEF
and writes a point at each crossing of a strap with a TopMetal1 wire of its
net into ``signoff/nzega_meu.power.toml``: 910 for VDD (13 straps) and 852
for VSS (12 straps). The sign-off report reads::

    PASS  power        4 of 4 items passed, 248 s
    PASS  ir           2 of 2 items passed, 720 s
          note: static, with ideal supplies: VDD at the 910 points of power.sources; VSS at the 852 points of power.sources
    drop/VDD  0.07175 % (at most 3), 0.861 mV at clkbuf_0__015202_ (1167.12, 1697.73)
    drop/VSS  0.11308 % (at most 3), 1.36 mV at _141019_ (1971.89, 702.9)

.. list-table::
   :header-rows: 1

   * - feed
     - VDD drop
     - VSS drop
   * - every pin shape (first full sign-off)
     - 0.07%, 0.83 mV
     - not read
   * - feed points at the straps
     - 0.07%, 0.86 mV
     - 0.11%, 1.36 mV

The workload drew 181.4 mW at the typical corner, 54.3 mW of it in the
macros. The worst points lie on Metal1 rails in the gaps between the macro
columns, at the root clock buffer for VDD, and not on the TopMetal1 stripes,
so the strap pitch hardly matters and the grid needs no change. The drop is
far inside the 3% budget, and the chip's own grid down to TopMetal2 can take
the rest of it.

Not checked here: drop at the slow or fast corner, current density against
the technology LEF's limits (``ir/*.current.csv`` holds it), and a strap
pitch other than the one above.
