Moment bus ECO
==============

The ECO revision of Nzega-MEU moves the moment stream (``mom_valid``,
``mom_ready``, ``mom_data[127:0]`` and ``mom_last``) from the east edge to
the eastern half of the north edge, above the output formatter. It also
widens the budgets outside the block, to 4.4 ns for the sample stream and
3.6 ns for the moment stream. The RTL, the clock tree, the macros, the power
grid and every other pin are those of the base revision, so both revisions
hold the same logic and either can ship.

You build the revision from the base revision's routed database with
``make eco`` and its GDS with ``make eco_gds``. They take the base layout
from ``$(BUILD_DIR)/layout/`` and write ``$(BUILD_DIR)/eco/``, which then holds
``8_final.odb``, ``8_final.def``, ``8_final.v``, ``8_final.spef`` and
``nzega_meu.gds`` under the same names as the base. The script
``eco/eco.tcl`` changes the metal and via layers alone. It moves the pins,
takes a spare buffer of the base as the repeater of each long haul, rewires
it from its tie net, and routes the touched nets again. An antenna that the
new wires break would be repaired by joining a spare diode to the net. The
script stops if a cell was added, removed, resized or moved. The result is
timed on the extractor that sign-off runs, as in the base flow. Sign-off of
the revision uses ``signoff/nzega_meu_eco.toml``, whose ``[frozen]`` table
holds the layout to the base revision's routed DEF, ``placement`` and
``base_layers`` included, so the sign-off shows that the revisions differ in
metal and via layers alone. Masks of the front end and of the cells are
shared.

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
repeater drives the old input buffer. No other cell changes, and the fill is
the base revision's.

The repeaters stand 8.7 to 177.7 um from the middles of their hauls, 75 um
at the median. The table below gives each one with the worst setup and hold
slack at its pin, from the revision's sign-off. A least-squares fit of the
outputs' setup slack against the distance from the middle and the haul
length gives -1.8 ps for every 100 um off the middle, which is lost in the
slack of at least 1.552 ns that every output keeps (``runs/eco.rst``).
The antenna check found no net to repair, so no spare diode was used.

.. include:: eco_repeaters.rst

Nets rerouted
-------------

The ``frozen`` check of the revision's sign-off counts 298 nets whose wiring
differs from the base revision. A comparison of the two routed DEFs of the
release run names them.

.. list-table::
   :header-rows: 1

   * - nets
     - count
   * - moment pins, moved to the north edge (``mom_*``)
     - 131
   * - hauls to the repeaters (``mom_haul_N``)
     - 131
   * - tie nets of the islands that gave a repeater
     - 25
   * - other nets whose wires the router laid again, one of them a clock
       net (``clknet_3_4__f__001478_``)
     - 11

No cell was added, removed, resized or moved, and the fill is unchanged, so
the revisions differ in the metal and via layers alone.

Interface slack
---------------

Setup slack is taken at the slow corner and hold slack at the fast corner,
in functional mode for the streams and AHB-Lite and in shift mode for the
scan pins (``scan_in`` and ``scan_en``, ``scan_out``). Each figure is the
worst endpoint of the sign-off's timing facts (``timing/MODE/CORNER/sta.tsv``)
whose path starts or ends at the interface's pins, each revision against its
own budgets. The figures come from the release run ``release_1.1``, in
which both revisions gave SIGNOFF PASS, and ``scripts/interface_slack.py``
prints the table from the two sign-off folders
(``python3 scripts/interface_slack.py build/signoff/nzega_meu
build/signoff/nzega_meu_eco``).

.. list-table::
   :header-rows: 1

   * - interface
     - base setup (ns)
     - base hold (ns)
     - ECO setup (ns)
     - ECO hold (ns)
   * - sample stream, ``smp_*`` inputs
     - 1.363
     - 0.107
     - 0.281
     - 0.108
   * - sample stream, ``smp_ready``
     - 2.382
     - 0.463
     - 1.584
     - 0.462
   * - moment stream, ``mom_ready``
     - 1.234
     - 0.131
     - 0.248
     - 0.325
   * - moment stream, ``mom_valid``, ``mom_data``, ``mom_last``
     - 3.114
     - 0.246
     - 1.552
     - 0.511
   * - AHB-Lite inputs
     - 9.927
     - 0.123
     - 9.927
     - 0.123
   * - AHB-Lite outputs
     - 7.760
     - 0.188
     - 7.760
     - 0.188
   * - scan inputs
     - 7.492
     - 0.319
     - 7.490
     - 0.319
   * - scan outputs
     - 28.282
     - 0.296
     - 28.285
     - 0.295

The sample inputs lose 1.08 ns, of which 0.8 ns is the wider budget; the
rest was not traced. ``smp_ready`` loses the 0.8 ns alone. The moment input
loses 0.4 ns to its budget and about 0.6 ns to the longer wire from the
north edge, repeater included. The moment outputs lose 0.4 ns to their
budget and about 1.2 ns to the haul to the north edge, repeater included,
and their hold slack grows by the haul. The AHB-Lite and scan figures do
not move. The worst paths of the whole design lie inside it and are the
same in both revisions: setup slack +0.172 ns and hold slack +0.086 ns.
