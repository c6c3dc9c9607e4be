Clock tree: layers, buffers and cluster size
============================================

The first full-size layout (203,892 cells, 33,694 registers, run
``first_layout``) built a core tree of 2.95 to 3.07 ns at the slow corner,
over the 3.0 ns limit and far from the 2.6 ns target. The clock enters at the
southwest corner of a 3.9 x 2.8 mm core, so the trunk to the centre is over
3 mm long before the tree branches to about 33,000 sinks under the fan-out
limit of 8. The tree builder measured its registers at 2955 to 3068 ps, with
113 ps of skew and at most 86 ps of slew at a register.

The tree was rebuilt from the same placement with one change at a time:

.. list-table::
   :header-rows: 1

   * - try
     - change
     - levels
     - latency (ns)
     - skew (ps)
   * - 1
     - skew bounded at 0.4 ns
     - 19
     - 3.25 to 3.41
     - 159
   * - 2
     - and sg13g2_buf_16 at the root and in the tree
     - 17
     - 2.95 to 3.10
     - 147
   * - 3
     - and clock nets on Metal4 to TopMetal1
     - 14
     - 2.43 to 2.58
     - 152

The bound alone made the tree slower, since the builder had been trading
skew for latency. The wider buffers took off 0.3 ns. Keeping clock nets off
Metal2 and Metal3 took off another 0.5 ns, because the tree builder prices
the long trunk and branch wires by the layers they will be routed on.

On the next netlist (179,193 cells) the same settings gave 2.81 to 2.93 ns
with 17 levels. Leaf clusters of up to 100 um across instead of 60 um took
that placement to 2.46 to 2.57 ns with 15 levels, at the same skew and a
register slew of 85 ps. The flow keeps all four changes. On the 108,082-cell
netlist the tree builder measured 2423 to 2527 ps, with 103 ps of skew and
102 ps of slew at a register.

With the 5% derates the timer sees 2.30 to 2.65 ns between the registers of
``clk`` (``report_clock_latency -corner slow``). ``report_clock_skew`` shows
1.74 ns because it pairs registers with the clock gates of the engines, which
the tree feeds 1 ns early on purpose.

Not checked yet: the clock slew at typical and the skew at the port registers,
which only the sign-off run measures, and whether the macro clock pins sit
within the register skew (the tree builder balances them as sinks).
