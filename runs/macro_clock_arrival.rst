History macro read clock
========================

The worst setup path of the base revision is a read of a history macro.
In release 1.0 it was ``g_hist[0]``, whose clock arrived 0.26 ns after
that of the capturing register. With the spare islands in place the tree
was built again, and the worst path is now the read of ``g_hist[3]`` into
``g_hist[3].u_hist.rd_data[20]``. This record traces that clock. The
figures come from the flow's final timing of the base layout (run
``spares_base``, the extractor that sign-off runs, slow corner), read with
``report_checks -format full_clock_expanded``.

The macro's clock pin ``A_CLK`` and the register part below
``clkbuf_3_1_0_clk``, the fourth of 13 levels. Both branches then run
through nine more buffers::

    launch   clk -> clkbuf_3_1_0 (0.962) -> clkbuf_4_2_0 (buf_2) ... clkbuf_11_39__f
             -> clkbuf_leaf_507 (buf_2, one sink) -> g_hist[3] A_CLK   2.609 ns, late
    capture  clk -> clkbuf_3_1_0 (0.870) -> clkbuf_4_1_0 (buf_8) ... clkbuf_12_18__f
             -> clkbuf_leaf_1240 (buf_4, 8 sinks) -> rd_data[20] CLK   2.331 ns, early

    clock reconvergence pessimism   0.092 ns
    slack                           0.165 ns

.. list-table::
   :header-rows: 1

   * - part of the 0.278 ns between the two arrivals
     - ns
   * - skew without derates (2.485 against 2.453 ns)
     - 0.032
   * - 5% late and 5% early derate on the shared path to ``clkbuf_3_1_0``, given back as reconvergence pessimism
     - 0.092
   * - 5% late and 5% early derate on the 1.5 ns of each branch below it
     - 0.154

So the arrival is not set by a slow or unbalanced branch. The tree balances
the macro with its register to 32 ps. What sets the gap is that the
macro pin and its read registers part high in the tree, so that the
derates of the specification's 5% OCV fall on about 1.5 ns of separate
buffers on each side. The same derate adds 0.33 ns to the macro's own read
time of 6.6 ns. Without derates the path has 0.658 ns of slack. The macro's
leaf buffer is an ``sg13g2_buf_2`` with the macro pin as its only sink,
which the tree builder inserts to balance the macro against the registers.

A second run hung each macro's read clock on the leaf net that clocks the
most of that port's read registers, after the tree was built
(``macro_leaf``). The read registers of a macro spread along its 686 um
pin edge over about eight leaves, so the chosen leaf held only 3 to 5 of 32.
The macro pin then lay far from that leaf buffer and arrived at 2.706 ns,
and the worst slack fell to 0.073 ns (``g_hist[3]`` again), so the change
was not kept. A remedy would need the read registers of each macro on one
branch near its clock pin, which the tree builder does not offer.
