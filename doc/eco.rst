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
``eco/eco.tcl`` moves the pins, puts a repeater on each long output haul,
routes the moved nets again, repairs the extracted layout with buffers
only, and lists every cell that it changed in ``changes.txt``. The repair
reads the slow corner's capacitance, and the result is timed on the
extractor that sign-off runs, as in the base flow. It stops if the change exceeds 3,000 cells or
adds a register. Sign-off of the revision uses
``signoff/nzega_meu_eco.toml``, whose ``[frozen]`` table holds the layout to
the base revision's routed DEF.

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

Cell changes
------------

The ECO adds 131 cells and changes no cell of the base layout. The port
buffers of the moment outputs stay beside the old pins on the east edge, so
every moved output crosses 785 to 925 um of the east region to its new pin.
Each of the 130 outputs gets an ``sg13g2_buf_4`` repeater at the middle of
that haul, placed with every base cell locked. The repair that follows
finds no limit or slack to mend, and the router adds one antenna diode on a
rerouted net. The figures come from ``changes.txt`` of the ECO run and
agree with the ``frozen`` check of its sign-off.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - unit
   * - added, repeaters (``sg13g2_buf_4``)
     - 130
     - formatter outputs
   * - added, antenna diode (``sg13g2_antennanp``)
     - 1
     - formatter outputs
   * - resized
     - 0
     -
   * - moved
     - 0
     -
   * - removed
     - 0
     -
   * - registers added
     - 0
     -

The base cells are kept from resizing during the repair, because
legalization can move a larger cell by a site, and the base placement is
frozen. ``runs/eco.rst`` gives the runs that led to this form.

Interface slack
---------------

Setup slack is taken at the slow corner and hold slack at the fast corner,
in functional mode for the streams and AHB-Lite and in shift mode for the
scan pins. Each figure is the worst endpoint of the sign-off's timing
facts (``timing/MODE/CORNER/sta.tsv``) whose path starts or ends at the
interface's pins. Base figures come from the full sign-off of the base
layout (SIGNOFF PASS, ``runs/signoff_base.rst``), ECO figures from the
sign-off of the ECO layout, each against its own budgets. The whole
sign-off of the ECO revision also passed (``runs/eco.rst``).

.. list-table::
   :header-rows: 1

   * - interface
     - base setup (ns)
     - base hold (ns)
     - ECO setup (ns)
     - ECO hold (ns)
   * - sample stream, ``smp_*`` inputs
     - 1.168
     - 0.141
     - 0.367
     - 0.142
   * - sample stream, ``smp_ready``
     - 2.424
     - 0.428
     - 1.625
     - 0.428
   * - moment stream, ``mom_ready``
     - 1.313
     - 0.124
     - 0.565
     - 0.226
   * - moment stream, ``mom_valid``, ``mom_data``, ``mom_last``
     - 3.622
     - 0.181
     - 2.367
     - 0.315
   * - AHB-Lite inputs
     - 9.660
     - 0.130
     - 9.660
     - 0.130
   * - AHB-Lite outputs
     - 7.387
     - 0.193
     - 7.387
     - 0.193
   * - scan inputs
     - 7.212
     - 0.335
     - 7.211
     - 0.335
   * - scan outputs
     - 29.185
     - 0.277
     - 29.186
     - 0.276

The sample stream loses the 0.8 ns by which its budget grew, and nothing
more. The moment input loses 0.4 ns to its budget and about 0.35 ns to the
longer wire from the north edge, and the outputs lose 0.4 ns and about
0.85 ns. The AHB-Lite and scan figures do not move. The worst paths of the
whole design lie inside it and are the same in both revisions: setup slack
+0.017 ns and hold slack +0.065 ns.
