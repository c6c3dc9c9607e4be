Moment bus ECO
==============

The ECO revision of Nzega-MEU moves the moment stream (``mom_valid``,
``mom_ready``, ``mom_data[127:0]`` and ``mom_last``) from the east edge to
the eastern half of the north edge, above the output formatter. It also
widens the budgets outside the block, to 55% of the core period for the
sample stream and 45% for the moment stream (4.4 and 3.6 ns at 125 MHz,
4.125 and 3.375 ns at 133 MHz). The RTL, the clock tree, the macros, the power
grid and every other pin are those of the base revision, so both revisions
hold the same logic and either can ship.

In release 2.1 the ECO runs on release 2.1's routed base, which carries
revision 2 of the function in its base logic and is closed at 7.5 ns with
the sample stream at this revision's budget. (Release 1.3 ran it on the
fixed base of release 1.2, ``fix.rst``.) You build the revision with
``make eco`` and its GDS with ``make eco_gds``. They take the routed base
from ``$(BUILD_DIR)/layout/`` and write ``$(BUILD_DIR)/eco/``, which then
holds ``8_final.odb``, ``8_final.def``, ``8_final.v``, ``8_final.spef`` and
``nzega_meu.gds`` under the same names as the base. The script
``eco/eco.tcl`` changes the metal and via layers alone. It moves the pins,
takes a spare buffer of the base as the repeater of each long haul, rewires
it from its tie net, and routes the touched nets again. The router cures an
antenna that the new wires break with metal bridges alone, since its own
cure would add a diode, and where bridges fall short the script joins a
spare diode to the net. The script stops if a cell was added, removed,
resized or moved. The result is timed on the extractor that sign-off runs,
as in the base flow. Sign-off of the revision uses
``signoff/nzega_meu_eco.toml`` at 125 MHz and ``signoff/nzega_meu_eco_133.toml``
at 133 MHz, whose ``[frozen]`` table holds the layout to the release's
routed base DEF, with ``logic``, ``placement`` and
``base_layers`` among what it keeps, so the sign-off shows that the revision
differs from the base in metal and via layers alone. Masks of the front end
and of the cells are shared.

``make handoff_eco`` writes the revision's hand-off views to
``$(BUILD_DIR)/handoff_eco/``, with the same session as the base views and
the revision's database and constraints. ``make signoff`` collects both
revisions for hand-over in ``$(BUILD_DIR)/release/``
(``integration.rst`` lists what each folder holds).

Pins
----

The moment pins keep their order around the die. The bus turns the
northeast corner, so the pin that was southmost on the east edge
(``mom_ready``) becomes the eastmost on the north edge. Other pins are
unchanged from ``integration.rst``.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - edge
     - east, northern half
     - north, above the east region
   * - span (um from the die's southwest corner)
     - y 1585.08 to 2410.38
     - x 2748.00 to 3434.40
   * - layer and pitch
     - Metal3, 2.10 um
     - Metal2, 5.28 um
   * - shape
     - 0.72 x 0.20 um
     - 0.20 x 0.72 um

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - base revision
     - ECO revision
   * - sample stream (``smp_*``, both directions)
     - 3.6 ns
     - 4.4 ns
   * - moment stream (``mom_*``, both directions)
     - 3.2 ns
     - 3.6 ns
   * - AHB-Lite
     - 8.0 ns of 20 ns
     - 8.0 ns of 20 ns
   * - scan shift, every port
     - 8.0 ns of 40 ns
     - 8.0 ns of 40 ns

Each ready signal takes the budget of its own stream in the other
direction, so ``mom_ready`` has 3.6 ns and ``smp_ready`` 4.4 ns. The
constraints of the revision are ``eco/constraints/*.sdc``, which read the
base constraints and set the new port delays. The shift budgets do not
change.

Sign-off limits
---------------

The revision's targets are held in ``signoff/nzega_meu_eco.limits.toml``,
which ``signoff/nzega_meu_eco.toml`` includes ahead of the locked
``signoff/nzega_meu.limits.toml``. The sign-off binds the first port entry
that matches a port, and included files come first, so the revision's
entries must come before the locked ones, and port entries added to the
configuration itself would never apply. The locked file is included after
them so that the sign-off's ``lock`` check ties the configuration to it.

The file holds the locked file's two stream entries, each with the largest
input and output delay raised, to 4.4 ns for ``smp_*`` and 3.6 ns for
``mom_*``, and nothing else. Every other limit and goal comes from the
locked file, which the sign-off must not read twice, since a goal defined
twice stops its ``goals`` check. The file is written by
``scripts/eco_limits.py``, which stops if either entry or either delay is
not found exactly once, and is committed. You rewrite it with
``make eco_limits`` whenever the locked limits change.
``make check_eco_limits`` fails when the committed file differs from what
the script makes from the present locked file. It runs in ``make ci`` and
before the revision's sign-off in ``make signoff``.

Spare repeaters
---------------

The port buffers of the moment stream stay beside the old pins on the east
edge, so every moved pin lies 1.2 to 1.6 mm (x plus y) from the cell at its
other end, which is near the load limit of a port buffer. Each of these 131
hauls (130 outputs and ``mom_ready``) gets an ``sg13g2_buf_4`` repeater
near its middle. The base carries one spare ``sg13g2_buf_4`` for every haul
in the four islands nearest the middles, besides the one in every island.
The ECO pairs hauls and free spares by distance, the closest pairs first,
and holds back one buffer in every island, so each island keeps a spare of
each kind. On an output the repeater drives the port, and the net from the
port buffer to the repeater becomes ``mom_haul_N``. On ``mom_ready`` the
repeater drives the east pin's input cell, an ``sg13g2_buf_4`` in this
base. Where that cell is a hold delay cell, which a short path from the
east pin can need, the script lets the repeater drive the delay cell's
loads and leaves the delay cell driven with its output open, since behind
the 1.2 mm haul such a cell only costs setup. It did so on the base of
commit 134871c, where a path through the delay cell (0.88 ns at the slow
corner) had missed setup at 133 MHz by 0.058 ns (``runs/release_2.1.rst``).
On this base the branch does not act. No other cell changes, and the fill
is the base revision's.

The figures of this section and of the next two come from run
``release_2.1_r3`` (``runs/release_2.1.rst``).

The repeaters stand up to 138.3 um from the middles of their hauls, 59.8 um
at the median. The table below gives each one with the worst setup and hold
slack at its pin, from the revision's 125 MHz sign-off. A least-squares
fit of the outputs' setup slack against the distance from the middle and
the haul length gives +0.167 ns for every 100 um off the middle and
+0.019 ns for every 100 um of haul, so neither the distance from the middle
nor the haul length costs slack: the route sets it, and every output keeps
at least 1.631 ns. ``mom_ready`` keeps +0.896 ns of setup and +0.383 ns of
hold. Where the timing facts, which keep one path per
endpoint, give a port no figure, ``make eco_repeaters`` takes its hold
figure from ``make trace_ports`` and marks it as traced; in this run every
port has its own. The router cured the new wires' antennas with bridges,
so no spare diode was used.

.. include:: eco_repeaters.rst

Nets rerouted
-------------

The ``frozen`` check of the revision's sign-off compares the layout with
the release's routed base and passes 9 of 9 items. The revision rewires
the 131 moved moment pins, the 131 hauls to the repeaters and the
repeaters' tie nets, and the router lays again the nets beside them, 296
nets in all by the check's count.

No cell was added, removed, resized or moved, and the filler cells are
unchanged, so the revision differs from the base in the metal and via
layers alone.

Interface slack
---------------

Setup slack is taken at the slow corner and hold slack at the fast corner,
in functional mode for the streams and AHB-Lite and in shift mode for the
scan pins (``scan_in`` and ``scan_en``, ``scan_out``). Each figure is the
worst endpoint of the sign-off's timing facts (``timing/MODE/CORNER/sta.tsv``)
whose path starts or ends at the interface's pins, each revision against its
own budgets at each grade. The figures come from the four sign-offs of run
``release_2.1_r3``, each SIGNOFF PASS, and ``make interface_slack`` writes the
tables from the four sign-off folders. Where the timing facts give a
one-port interface no hold figure, the target takes it from ``make
trace_ports`` and marks it as traced; in this run every interface has its
own.

.. include:: interface_slack.rst

The layout closes the sample stream at the ECO revision's budget (55% of
the period). The ECO revision's worst interface is ``mom_ready``, at
+0.896 ns at 125 MHz and +0.621 ns at 133 MHz, through its 1.6 mm haul
from the north edge, ahead of the sample inputs at +1.171 and +0.946 ns.
At 133 MHz the streams lose about 0.3 ns against 125 MHz, the difference
of the period less that of the budget. The worst path of both revisions at
both grades is a read of the phase unit's first buffer macro
(``u_phase.u_buf0``), +0.617 ns (base) and +0.604 ns (ECO) at 125 MHz and
+0.117 and +0.104 ns at 133 MHz, and the hold slack, +0.070 ns, lies
inside the design and is the same in both revisions and grades.
