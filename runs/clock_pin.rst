Clock pin back at the southwest corner
=====================================

The specification puts ``clk`` at the southwest corner. Release 2.1's
working build had moved it to the middle of the south edge, and the
placement check had been changed to follow it. The check now again fails
unless ``clk`` and ``rst_n`` lie on the south edge within 60 um of the
core's west edge. Run on a placement of commit e26c628, whose flow still
put the pin in the gap between columns 2 and 3, it fails as it must::

    FAIL pin_sides: clk on the bottom edge at 1955.5 0.4
    placement check: 1 failed

With the pin at the corner the tree builder's own tree missed both clock
limits. Every sink lies behind the chain of buffers that the builder runs
from the pin to the first branch of its tree. That chain went from the pin
to (690, 355), (1212, 597) and (2093, 968) um and back west to the branch
at (1299, 975) um, in ``sg13g2_buf_16``, ``sg13g2_buf_8`` and
``sg13g2_buf_8``, and reached the branch at 0.83 ns. ``flow/clock_trunk.tcl``
lays that chain again on the straight line from the pin to the middle of
the branch's loads, all in ``sg13g2_buf_16`` on the double width and
spacing rule, and holds it against the repairs. The builder's tree below the
branch stays as it was.

Results
-------

Each run went from synthesis or placement through the routed repair and
the final extraction on a working build, at four threads. Latest sink and
skew are the clock tree check's over every sink at the slow corner without
derates. Setup (7.5 ns) and hold are the flow's final timing, which
sign-off has matched within a few ps.

.. list-table::
   :header-rows: 1

   * - run
     - latest sink
     - skew
     - setup
     - hold
   * - builder alone, pin at the corner, RTL of e26c628
     - 3.137 ns
     - 0.633 ns
     - +0.155 ns
     - +0.114 ns
   * - chain laid straight, a buffer every 800 um (4), RTL of e26c628
     - 2.936 ns
     - 0.570 ns
     - +0.161 ns
     - +0.070 ns
   * - the same on the mended RTL (e277ecb)
     - 3.035 ns
     - 0.531 ns
     - +0.127 ns
     - +0.063 ns
   * - the same with the builder free to copy clock gates
       (``-clone_clock_gates``)
     - not measured
     - not measured
     - +0.133 ns
     - +0.093 ns
   * - the same with the read groups aimed 0.16 ns under the latest other
       sink (``MACRO_READ_MARGIN``)
     - not measured
     - not measured
     - +0.127 ns
     - +0.073 ns
   * - chain laid straight, a buffer every 1200 um (3), mended RTL
       (release run ``release_2.1``)
     - 2.985 ns
     - 0.588 ns
     - +0.137 ns
     - +0.036 ns

The last row is the flow's setting. On the mended RTL the builder's chain
had three buffers, and a step of 800 um added a fourth. Each stage of the
chain costs about 0.17 ns of cell delay, while a longer wire on the wide rule
adds only some 0.03 ns, so the three-buffer chain reaches the branch earlier.
The median register arrived at 2.385 ns against 2.464 ns at the placement
estimate, and on the routed layout the latest sink came 0.05 ns earlier,
while the skew grew by 0.057 ns. Both stay within their limits, by 15 ps
and 12 ps.

The two rows marked not measured, and a first reading of the last row
(2.780 and 0.544 ns), were taken in copies of the build folder whose
hand-off SPEF make did not rebuild, so the clock check read the parasitics
of another layout (the timer warned of nets without their pins). Those
figures are void. The last row's figures come from the release run, whose
routed DEF is byte for byte that of the working build (sha256 825229de...).

Two other ways were tried and dropped. A trunk built ahead of the builder
from the pin to the column gap nearest the centre, with the builder growing
the tree from its end, gave a later tree at the placement estimate (2.41 to
2.58 ns against 2.33 to 2.52 ns for the builder alone), because the builder
still ran its own chain from the trunk's end. The builder's routed
re-balance of the tree (``repair_clock_tree`` with a skew limit of 0.3 ns)
undid its only round, which cost 0.18 ns of setup slack and 0.06 ns of hold.

Not checked
-----------

None of these runs was signed off; the release run signs off the last one.
Hold at the flow's final timing fell from +0.063 to +0.036 ns between the
four- and three-buffer chains, on the path from ``g_acc[0].u_acc.fin_sum[9]``
to ``u_array.fin_middle[9]``, whose capture clock comes 0.29 ns after its
launch at the fast corner. The routed repair reads hold with the slow
corner's capacitance and saw +0.127 ns there.

A routed repair with a hold margin of 0.19 ns instead of 0.13 ns, on the
last row's layout, gave +0.104 ns of hold and +0.136 ns of setup at the
flow's final timing, but inserted 15,186 hold buffers against 6,495. The
release keeps 0.13 ns. Sign-off's ``slack`` at 133 MHz on the last row's
base gave +0.138 ns of setup and +0.036 ns of hold, and its ``power`` at
125 MHz summed the cells to 145.64 mW.
