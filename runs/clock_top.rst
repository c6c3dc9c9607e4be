Designed clock tree top
=======================

The core clock ``clk`` enters at the southwest pin and reaches 19,343 sinks:
8,587 registers and 46 macro clock pins straight from the pin, 9,512 registers
behind the 28 clock gates and 1,198 falling-edge registers behind one
inverter. Two of these banks are not local. The engine gate
``g_eng[0].u_cg.u_cell`` clocks 3,772 registers spread from x = 515 to 3,225 um
and y = 219 to 2,366 um, and the inverter's registers lie around all the sum
macros. The formatter's entry gates clock 129 registers each over some
450 x 800 um.

Both trees were built from the same ``5_place.odb`` of release 1.1, each in
its own folder, by ``flow/cts.tcl`` with the flow's settings (buffer list,
clusters of 8 within 100 um, ``-max_skew 0.4``), followed by the step's setup
and hold repair. The hclk tree is the builder's in every run.

Trees
-----

With ``CLOCK_TOP=builder`` the builder grows the whole tree from the pin. It
feeds the clock gates 1.53 ns ahead of their registers (CTS-0927) and balances
every sink within 102 ps by its own count.

With ``CLOCK_TOP=designed``, ``flow/clock_top.tcl`` lays a trunk of
``sg13g2_buf_16`` on the double width and spacing rule: two spine buffers from
the pin to the core centre, four quadrant buffers and 16 taps, one per cell of
a 4 x 4 grid, each at the centroid of its region's ungated sinks. The
ungated sinks move to their region's tap. Each clock gate and inverter is
placed at the centroid of its loads and hung on the nearest quadrant net, so
that it stands level with the taps. The trunk is legalized, set FIRM and
dont_touch, and the builder then builds below the 16 tap nets, every gate
output and hclk (``-clk_nets``).

The first designed run kept one cell per gate. The engine gate and the
inverter then rooted two trees that each cover the whole core, with 1.35 to
1.45 ns of their own against 0.4 to 0.85 ns below the taps, so their 4,970
registers arrived 0.6 ns after the rest::

    Clock net "_001491_" has 3772 sinks.
    Latency 1352.0 - 1453.6 ps, skew 101.6 ps, largest slew at a register 85.0 ps, wire 85204 um

The second run, which is what the script now does, copies every gate or
inverter whose loads spread wider or taller than a tap region, one copy per
region that holds some of them. The copies share the original's inputs. That
made 43 copies of clock gates (the engine gate and the formatter gates) and
15 of the inverter.

Results
-------

The figures come from a separate timing of each ``6_cts.odb`` on placement
estimates, at one corner at a time and with the derates set to 1.0, in the
same way as ``scripts/check_clock_tree.tcl``. Insertion and skew cover every
register and macro clock pin of clk, gated registers included. Levels count the
buffers, inverters and gates on the longest path from the pin. Clock-tree power
is ``report_power`` of the clk tree's cells (buffers, inverters, gates) at the
slow corner with the clock at 125 MHz, and the switched capacitance is its
switching power over V²f (1.08 V).

.. list-table::
   :header-rows: 1

   * - figure
     - builder
     - designed, one cell per gate
     - designed, copies per region
   * - levels, pin to sink
     - 14
     - 12
     - 9
   * - clock buffers (of them sg13g2_buf_16)
     - 4,125 (138)
     - 4,275 (1,339)
     - 4,284 (1,374)
   * - inverters, clock gates
     - 2, 28
     - 1, 28
     - 16, 71
   * - insertion at slow, mean and worst (ns)
     - 2.360, 2.404
     - 2.243, 2.822
     - 2.049, 2.218
   * - skew at slow (ns)
     - 0.103
     - 1.019
     - 0.503
   * - insertion at fast, mean and worst (ns)
     - 1.117, 1.207
     - 1.148, 1.433
     - 1.055, 1.140
   * - skew at fast (ns)
     - 0.162
     - 0.485
     - 0.239
   * - macro clock pins at slow (ns)
     - 2.301 to 2.347
     - 1.803 to 1.939
     - 1.847 to 2.117
   * - setup WNS after repair (ns)
     - +0.214
     - +0.258
     - +0.128
   * - hold WNS after repair (ns)
     - +0.100
     - +0.100
     - +0.100
   * - buffers inserted by repair, setup and hold
     - 836, 257
     - 0, 2,011
     - 1,781, 356
   * - clock-tree power at slow (mW)
     - 29.6
     - 41.1
     - 45.7
   * - of it internal, switching (mW)
     - 13.0, 16.6
     - 22.8, 18.3
     - 27.1, 18.6
   * - switched capacitance (pF)
     - 114
     - 126
     - 127

Each CTS step took under two minutes on four threads.

The designed top loses. It takes the tree from 14 levels to 9 and the worst
insertion from 2.404 to 2.218 ns, but it costs 54% more clock-tree power, 159
more buffers, a skew of 0.503 ns against the target of 0.5 ns, 86 ps of setup
slack and twice the repair buffers. Keep ``builder`` as the default.

Cause
-----

The power goes into cell size, not wire. The builder's wire below the taps
and gates is 8% shorter than in its own tree (502,005 against 545,619 um), yet
switching power rises 12%, so the extra load lies in the inputs of larger
cells and in the trunk, which these figures do not separate. Internal power
doubles, because the builder drives the leaves of
each listed net with large cells: 94% of the buffers are ``sg13g2_buf_8`` or
``sg13g2_buf_16``, against 23% in its own tree, where ``sg13g2_buf_4`` and
``sg13g2_buf_2`` make up three quarters. Given ``-clk_nets``, it builds each
net as a tree of its own for the least latency and does not slow the short
ones down to the others, so the cells that it sizes down in a whole tree stay
large.

The skew comes from the gated branches, which the builder does not balance
against the taps. A gate copy stands level with a tap but adds its own delay
and that of its bank's tree, so the formatter entry registers are the latest
(2.218 ns) and the falling-edge registers behind the small inverter copies the
earliest (1.715 ns). The timer then pairs the engine registers with the gate
copies that clock them::

    2.19 source latency g_eng[0].u_eng.idle_count[1][2]$_DFFE_PP1P_/CLK ^
   -1.13 target latency g_eng[0].u_cg.u_cell_0_2/CLK ^
    1.22 setup skew

The copies also lengthen the enable nets of the engine gate, and that and the
skew account for most of the 1,781 setup buffers.

For a gated netlist in which every bank is local, the trunk would not need
copies, but the leaf sizing below ``-clk_nets`` would stay. A designed top
pays off only if the builder sizes the trees below the taps against a common
latency, or if the leaves are resized after the tree to a common target.

Not checked
-----------

Every figure is on placement estimates. Neither tree was routed or extracted,
so the release figures at sign-off (2.489 ns mean, 2.661 ns worst, 0.335 ns
skew) have no designed counterpart. The power is the cells' power at the slow
corner with the default data activity, not on the workload. The 58 copied
gates and inverters have not been through the equivalence check, the scan
shift simulation or sign-off's register checks. The legalization ahead of the
tree, which makes room for the trunk and the moved gates, displaced a cell by
up to 219 um.

On the gated netlist
--------------------

Both trees were built again on the ``5_place.odb`` of the gated RTL (merge
6daf7f0, 187 clock gates on clk, among them 17 stage gates behind the
engine's own gate, and 13 on hclk), with the same scripts and measurement.

.. list-table::
   :header-rows: 1

   * - figure
     - builder
     - designed, copies per region
   * - levels, pin to sink
     - 16
     - 104
   * - clock buffers, inverters
     - 5,087, 90
     - 5,536, 58
   * - clock gates on clk
     - 187
     - 320
   * - insertion at slow, mean and worst (ns)
     - 2.665, 2.735
     - 2.745, 15.464
   * - skew at slow (ns)
     - 0.183
     - 13.733
   * - clock-tree power at slow (mW)
     - 23.8
     - 43.9

The designed top fails outright here. It hangs every gate on a quadrant
net, including the stage gates that sit behind the engine gate, and lists
only the tap and gate output nets for the builder. The nets between the
engine gate and its stage gates were then buffered as chains rather than
trees, so the engine's stage registers arrived up to 15.5 ns late. Handling
nested gates would need the script to walk the gate hierarchy and list each
level's nets, and the leaf sizing below ``-clk_nets`` would still cost the
power shown above. The builder's tree is kept, and ``CLOCK_TOP`` stays
``builder``.
