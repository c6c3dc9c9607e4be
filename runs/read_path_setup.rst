Setup slack of the macro reads after clock gating
=================================================

Release 1.2 aims at setup slack of at least +0.152 ns at the slow corner,
release 1.1's +0.172 ns less 20 ps. With clock gating the worst setup path
of the base revision is again a macro read, now into a slice's read-data
register, and it stays under that aim. A read is a pure wire from the macro's
output to a register within 30 um of its pins, so the only lever is the
clock: the macro's clock and the register's part near the root of the tree,
and sign-off's 5% derates on the separate branches cost about 0.28 ns, as in
release 1.1 (``macro_clock_arrival.rst``). With nearly every register behind
a gate the tree first had 16 to 17 levels instead of 13, and the macros came
out up to 0.48 ns after their read registers, as in this layout of commit
9f070be, before the tree's slew aim::

    3.071  clock network delay  g_acc[6].u_acc.u_sram.u_macro/A_CLK
    6.929  A_DOUT[27]
    2.591  clock network delay  g_acc[6].u_acc.u_sram.rd_data[27]/CLK
    0.106  slack (MET)

Four attempts were made on the macro reads, each on the placement or
netlist of the run before it (``runs/runs.csv``):

.. list-table::
   :header-rows: 1

   * - attempt
     - setup (ns)
     - hold (ns)
     - latest sink (ns)
     - outcome
   * - routed repair with 0.15 ns of setup and 0.13 ns of hold margin
     - +0.168
     - +0.105
     - 2.989
     - kept; the read then limited setup in the next layouts
   * - read-data registers back on the free clock (they had been gated)
     - +0.197 on the reads, +0.131 overall
     - +0.088
     - 2.956
     - kept; the overall figure was a recovery path, since mended
   * - buffers ahead of the read registers' clock pins, 0.2 ns after the
       macro by the placement estimate (426 buffers)
     - +0.236
     - +0.110
     - 3.239
     - dropped: over the 3.0 ns insertion limit, skew 0.570 ns
   * - macro clock pins moved to the net above their leaf, where it had
       room under the fanout limit (26 of 44 pins)
     - +0.292
     - +0.110
     - 3.088
     - dropped: over the insertion limit, and the ECO's sample input path
       missed by 0.139 ns

Both clock-side attempts met the setup aim and broke the insertion limit of
the specification, which binds every sink, so neither is used. The tree that
was kept aims at 0.08 ns of slew, which brought its latest sink down to
2.786 ns (``runs/runs.csv``, ``tree_slew_0p08``). With it the release gives
+0.118 ns of setup slack, again on a slice's macro read. The tree's
latest sink moved between 2.956 and 3.261 ns from one netlist to the next,
with the same settings, so the limit leaves no room for skew on purpose.
The setup aim stays open in ``signoff/pending`` with the release's figure.
A fix would need a tree that is shallower where the gates sit, for example
clock gates copied per region for the engine's gate, whose 2,782 registers
span the core, so that the read registers can be clocked later within the
limit.
