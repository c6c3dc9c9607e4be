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

Macro clocks one level up, after release 1.2
--------------------------------------------

On the tree of release 1.2 the macro reads parted from their registers'
clocks at the third of 14 levels, 0.84 ns from the pin, and every two-port
macro clock pin hung alone on a leaf buffer of ``sg13g2_buf_2``. The macros
came at 2.52 to 2.70 ns, so the 5% derates fell on about 1.7 ns of separate
branches on either side of each read (traced for ``g_acc[9]``, whose macro
came at 2.544 ns and its read register at 2.786 ns). The fourth
attempt above, on an earlier tree, had moved the pins one level up and left
their leaf buffers without a load. ``flow/cts.tcl`` now moves each pin to
the net that feeds its leaf buffer, where that net keeps within the fanout
limit of 8, sizes a weaker driver up to ``sg13g2_buf_8`` and removes each
leaf buffer that is left without a load. With the removed buffers giving
room, 42 of the 44 pins moved and 34 buffers went.

The run ``macro_clock_up`` restarted from the placement of release 1.2 in a
working build (the steps up to placement are unchanged and repeat exactly)
and was signed off whole in both revisions::

    setup/func/slow_1p08V_125C 0.3429 ns (at least 0), g_acc[15].u_acc.fin_sum[1]$_DFF_P_/Q to g_eng[0].u_eng.lag3_y_q[32]$_DFF_P_/D
    hold/func/fast_1p32V_m40C 0.11251 ns (at least 0), u_array.terms_west[23]$_DFF_P_/Q to u_array.terms_middle[165]$_DFF_P_/SCD
    SIGNOFF PASS nzega_meu_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ``macro_clock_up``
   * - setup slack, base (slow)
     - +0.118 ns, a macro read
     - +0.343 ns, slice to engine logic
   * - setup slack, ECO (slow)
     - +0.118 ns
     - +0.263 ns, ``smp_valid`` to ``smp_ready``
   * - hold slack (fast)
     - +0.101 ns
     - +0.112 ns
   * - latest clock sink (slow)
     - 2.786 ns
     - 2.757 ns
   * - earliest clock sink (slow)
     - 2.390 ns
     - 2.326 ns, a macro
   * - skew over every sink (slow)
     - 0.396 ns
     - 0.431 ns
   * - macro clock pins (slow)
     - 2.524 to 2.700 ns
     - 2.326 to 2.596 ns
   * - power, base and ECO
     - 145.47 and 145.55 mW
     - 145.31 and 145.39 mW
   * - placed cells
     - 137,801
     - 136,355
   * - wire, base and ECO
     - 8.257 and 8.442 m
     - 8.294 and 8.479 m

The first base sign-off passed every check but ``record``, whose figure
of setup slack had moved by more than its tolerance from release 1.2's.
Both revisions were then signed off whole again with ``--record``: base
SIGNOFF PASS (29 checks) and ECO SIGNOFF PASS (30 checks), ``record``
written and not compared, so ``runs/signoff.csv`` now holds this run's
figures. The ECO
revision was rebuilt on the new base with no cell added, removed, resized
or moved (``frozen`` with ``placement`` and ``base_layers``), proved
equivalent to the RTL, and keeps its spares within 144.5 um. The macros now
come first in the tree, and the skew of 0.431 ns stays within the target of
0.5 ns. The setup aim of +0.152 ns is met in both revisions, and the latest
sink still misses the 2.6 ns target, by 0.157 ns.

CI on a fresh clone of commit 941db9e, which builds every step from
synthesis, reached the same timing after the final step (setup +0.342 ns,
hold +0.113 ns, as the working build) and moved the same 42 pins.

``make signoff`` on a fresh clone of commit cb3f350, with ``build/`` a link
to an empty cache folder (run ``clean_macro_clock_up``, 56 min), gave base
SIGNOFF PASS (30 checks, ``record`` included), every own check passing
(latest sink 2.757 ns, skew 0.431 ns, scan shift, four-state checks,
equivalence of both netlists) and ECO SIGNOFF PASS (31 checks). Its routed
base DEF is byte for byte the working build's.

The change is not in release 1.2 (commit 7b12710), and the kit's extra DRC
rules have not been run on it, so it is not released.
