scan_en tree of release 2.0
===========================

Through release 1.3, ``scan_en`` had no timing in the layout steps and was
held constant in both sign-off modes. Timing-driven global placement left
it a tree of 3,617 buffers and inverters, mostly ``sg13g2_buf_1`` and
``sg13g2_inv_1``, and the later repairs took it to 4,028 cells, 34 levels
deep. Timed in shift, it reached 143 falling-edge scan flip-flops 2.254 ns
late (``runs/scan_en_timing.rst``).

Release 2.0 gives ``scan_en``, ``scan_in`` and ``scan_out`` their shift
budget in the layout's constraints (``constraints/nzega_meu_scan_budget.sdc``)
and builds the tree in a step of its own, ``flow/scan_en_tree.tcl``, after
the spares. Sign-off's shift mode times ``scan_en`` as a data input, with
no case analysis on it.

First tree
----------

The first version had leaves of up to 20 sinks on ``sg13g2_buf_4``,
branches of 6 on ``sg13g2_buf_8`` and two trunk levels of
``sg13g2_buf_16``, 1,204 drivers in all. The library's fan-out limit is 8,
so placement's ``repair_design`` reported 1,002 fan-out violations, one per
leaf, and its repair of timing removed 2,966 buffers, the tree among them.
The net left placement with 3,588 cells, 2,447 of them ``sg13g2_buf_1``,
28 levels deep: the shape that the step was meant to replace.

Second tree
-----------

Every level now has a fan-out of at most 8, and in release 2.0 the repair
of timing keeps buffers (``KEEP_BUFFERS``, which gives ``repair_timing``
``-skip_buffer_removal`` in the placement, clock tree and routing steps). The
step reports (``reports/scan_en_tree.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - cell placed
     - drivers
     - fan-out min / mean / max
   * - leaf
     - ``sg13g2_buf_4``
     - 2,498
     - 7 / 8.0 / 8
   * - inverted leaf
     - ``sg13g2_buf_4``
     - 6
     - 7 / 7.3 / 8
   * - inverter
     - ``sg13g2_inv_4``
     - 1
     - 6
   * - branch
     - ``sg13g2_buf_8``
     - 313
     - 7 / 8.0 / 8
   * - trunk
     - ``sg13g2_buf_16``
     - 40, then 5
     - 7 / 7.8 / 8, 8
   * - root
     - ``sg13g2_buf_16``
     - 1
     - 6

The sinks are the ``SCE`` pins of 19,767 scan flip-flops and 178 clock
gates, the 32 scan port gates and 46 gates of the macro enables, 44 of
which take ``scan_en`` inverted. Every designed driver survives to the
routed layout. Repair sizes them to their loads, since ``scan_en`` has
slack to spare: at the end 2,497 of the 2,498 leaves are ``sg13g2_buf_1``
and the trunk drivers range from ``sg13g2_buf_1`` to ``sg13g2_buf_16``. It
adds repeaters on the long wires of the upper levels, which span the macro
array. The routed net has 4,319 buffers and inverters and is 27 stages deep
at most, repeaters included, against 4,028 and 34 in release 1.3. The cell
count is not lower, because the fan-out limit alone takes 2,863 drivers,
but the tree has a known shape and meets its budget with margin.

Timing
------

``make scan_en_timing``, now on the shift constraints that sign-off uses,
on the routed base of the working build at commit 0da12ae. Worst slack in
ns against the budget of 8.0 ns late and 0.0 ns early:

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - setup, slow
     - hold, fast
     - release 1.3 setup, slow
   * - ``SCE`` of rising-edge flip-flops
     - 18,569
     - +25.557
     - +0.550
     - +14.795
   * - ``SCE`` of falling-edge flip-flops
     - 1,198
     - +7.047
     - +20.612
     - -2.254
   * - ``SCE`` of the clock gates
     - 178
     - +25.148
     - +0.844
     - +15.140
   * - macro enables
     - 94
     - +24.462
     - +0.961
     - +21.204
   * - ``SCD`` of the chain heads
     - 16
     - +6.344
     - +1.065
     -
   * - ``scan_out``
     - 16
     - +18.924
     - +0.849
     -

No pin fails. The mean clock arrival at the registers was 2.617 ns at the
slow corner and 1.138 ns at the fast one.

Clock tree
----------

The tree builder spends skew on timing. With the scan budgets in the flow's
constraints it built a core tree of 0.46 ns of skew at placement (0.18 ns
without them), and after routing the latest sink was at 3.012 ns with a
skew of 0.845 ns over every sink, which failed the clock tree check. The
builder now runs against the functional constraints alone
(``constraints/nzega_meu_tree.sdc``), and the full constraints are read
once the tree stands. That gave a latest sink at 2.872 ns and a skew of
0.586 ns. It also moved only 18 of the 44 two-port macro clock pins up
the tree, since the other parents had no room under the fan-out limit,
and setup slack at the slow corner fell from +0.593 to +0.261 ns in the
flow's own report.

A rule that counts a moved pin against its parent only where its leaf
buffer keeps other loads moved 34 of 44, but gave +0.207 ns of setup and a
skew of 0.594 ns, so it was dropped.

Not done here
-------------

The step does not check its own sink counts by polarity after the rebuild.
The equivalence of the routed netlist with the RTL (``make equiv``) and
sign-off's ``rtl`` and ``gatesim`` checks cover the polarity.
