Closing 7.5 ns: the read clocks of release 2.1
===============================================

Release 2.0's flow, run against the 133 MHz constraints, missed 7.5 ns by
0.273 ns at the flow's final timing. Every failing endpoint was a read
register right behind ``A_DOUT`` of a two-port macro. The macro's clock to
``A_DOUT`` is 6.56 ns at the slow corner, 6.88 ns with the 5% derate, so a
read fits in 7.5 ns only if the macro's clock comes well before its read
registers' clock. In that tree the macro clock pins arrived between 2.13
and 2.81 ns and their read registers between 2.60 and 2.87 ns, some of
them before their own macro.

Figures below are the flow's final timing at the slow corner (setup) and
the fast corner (hold) against the layout's constraints, and the clock
tree check's latest sink and skew over every sink without derates. Each
run started from the same placement unless the table says otherwise, and
all ran on the working build.

.. list-table::
   :header-rows: 1

   * - run
     - setup
     - latest sink
     - skew
     - outcome
   * - release 2.0's flow at 7.5 ns
     - -0.273 ns
     - 2.887 ns
     - 0.760 ns
     - reads miss
   * - a driver for each read clock pin, tapped on its branch 0.30 ns
       ahead of the median (clock pin at the corner)
     - +0.033 ns
     - 2.977 ns
     - 0.668 ns
     - skew over the limit: the read pins became the earliest sinks
   * - the same, drivers sized again on global routes, or the late
       branches' buffers sized up there
     - -0.067 to -0.085 ns
     - 2.956 to 2.971 ns
     - 0.674 to 0.676 ns
     - sizing moves a driver by little, and the global routes' estimate
       is stale for nets changed within an incremental route
   * - tree wires priced at 1.12 or 1.3 times their capacitance while the
       tree is built
     - +0.054 / -0.042 ns
     - 3.340 / 2.886 ns
     - 0.600 / 0.657 ns
     - the builder's tree changes shape, not only its timing
   * - the builder's own skew on purpose (``-useful_skew``), or pin latencies
       built as skew
     -
     - 2.61 / 3.00 ns at the estimate
     -
     - the builder declines the first; the second makes the whole tree later
   * - routed re-balance of the tree
     -
     - 3.017 ns
     - 0.678 ns (its own reading)
     - the read pins came later and the latest sink stayed
   * - core clock pin moved to the middle of the south edge, history regions
     - -0.196 ns
     - 2.337 ns
     - 0.594 ns
     - the tree starts 0.4 ns earlier, but some read registers sat at the
       tree's earliest, under the skew floor of their macro
   * - read registers on leaves of their macro's read driver, trimmed on
       the routed layout (release 2.1)
     - +0.154 ns
     - 2.380 ns
     - 0.569 ns
     - met, with hold +0.099 ns

The first working version of the last row left 246 of the builder's leaf
buffers without a load, and sign-off's workload power at 125 MHz came to
148.07 mW against the goal of 147 mW. Removing them at the tree step moved
the rest of the tree and put the skew at 0.671 ns, so the trim removes them
on the routed layout instead. A trim round that follows routing with no
check of its own once put two groups 0.2 ns off their aim, so each round
now takes back the moves of the round before that went the wrong way.

Buffer rule
-----------

With buffer removal allowed everywhere but the ``scan_en`` tree's drivers,
repair stripped the core reset's distribution, and the release from the
reset synchronizer missed recovery by 0.92 ns at placement. A balanced
reset tree from the synchronizer at the corner missed by 0.89 ns. With the
synchronizer moved to the middle of the die it met (+0.80 ns), but repair
on global routes then made no progress in 25 minutes and the run was
stopped. Release 2.1 keeps release 2.0's rule, so repair removes no buffer.
The routed base has 25,785 ``sg13g2_buf`` cells in this working build,
against 25,583 in release 2.0.

What was not run
----------------

None of these variants was signed off. Each figure comes from the flow's
own final timing and clock check, which equalled sign-off's within a few
picoseconds on release 2.0 and on this release's working build.
