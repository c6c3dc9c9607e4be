Nzega-MEU integration notes
===========================

Nzega-MEU is delivered as one hardened macro, ``nzega_meu``, for the IHP
SG13G2 chip top. This page gives what you need to place it, connect it, feed
its supplies and time it at the top.

The macro ships in two revisions with the same logic, outline, supplies,
clocks and cell name. In the base revision the moment stream leaves from the
east edge. In the ECO revision it leaves from the eastern half of the north
edge, beside the output formatter, and the sample and moment streams have
larger budgets outside the block. You choose the revision that fits the
placement of the block's neighbours on the chip. ``eco.rst`` describes how
the ECO revision is made from the base one.

Release 1.3 carries mask revision 2 of the function in both revisions, on
release 1.2's masks below Metal1 (``fix.rst``). Software tells the mask
revisions apart by the low byte of ID, 0x31 on release 1.2 and 0x32 on
release 1.3. On release 1.3, V is positive for a target moving toward the
radar and lies in -32767 .. 32767, and a gate whose V power is at or below
its noise fails the phase test (``specification.rst``, section Mask
revisions). Take the hand-off views of release 1.3, since its netlist and
its timing views differ from release 1.2's.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3474.72 x 2494.80 um (0, 0 at the southwest corner)
   * - core
     - 3434.40 x 2449.44 um, inset 20.16 um in x and 22.68 um in y
   * - signal layers
     - Metal1 to TopMetal1; TopMetal2 is free for the chip
   * - pin layers
     - Metal2 on the south and north edges, Metal3 on the west and east
       edges

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - span (um from the die's southwest corner)
   * - ``clk``, ``rst_n``
     - south, at the west corner
     - x 57 to 60
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, west of the macro array
     - x 81 to 449
   * - AHB-Lite (``hclk``, ``hresetn``, ``h*``)
     - south, east of the macro array
     - x 2687 to 3418
   * - ``smp_*``
     - west, middle
     - y 1047 to 1447
   * - ``mom_*``, base revision
     - east, northern half
     - y 1585 to 2411
   * - ``mom_*``, ECO revision
     - north, eastern half
     - x 2748 to 3435

The west and east edges carry no pins in front of the macro rows' ends. In
the base revision the north edge carries no pins at all. In the ECO revision
it carries the 131 moment pins, each 0.20 x 0.72 um on Metal2 at a pitch of
5.28 um, in the same order around the die as on the east edge of the base,
so ``mom_ready`` is the eastmost. All other pins are the same in both
revisions.

Supplies
--------

``VDD`` and ``VSS`` form a ring on Metal5 and TopMetal1 around the core, with
TopMetal1 stripes 4 um wide at a 50 um pitch over the whole core and Metal5
straps across the macros' Metal4 supply pins. The block's supply pins are the
ring and the TopMetal1 stripes. You feed the block from TopMetal2 straps that
cross the TopMetal1 stripes, with a via array at each crossing. The block's
static drop was measured with 10 um TopMetal2 straps running east to west
every 100 um from y = 50 um, alternating VDD and VSS, so each rail has a
strap every 200 um (``scripts/feed_points.py``). The 90 um gap between
straps keeps the kit's 5 um TopMetal2 spacing for wide lines. At the
workload's 145 mW the block's own drop was 0.07% on VDD and 0.09% on VSS
(run ``release_1.2``),
so nearly all of the 3% budget per rail is left to the chip's grid down to
TopMetal2.

Clocks and resets
-----------------

``clk`` (125 MHz) and ``hclk`` (50 MHz) are asynchronous to each other.
Drive each with a cell no weaker than ``sg13g2_buf_8``. The insertion delay
from ``clk`` to the registers and macro clock pins lies between 2.4 and
2.8 ns at the slow corner and between 1.0 and 1.3 ns at the fast corner, so
a chip clock tree that balances this block against others must allow for
it. The Liberty views carry these latencies.
``rst_n`` is asynchronous and is synchronized inside. ``hresetn`` must be
released synchronously to ``hclk``, as AHB-Lite requires. Each reset must be
held low for at least 80 ns.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers. Each
budget is the time that the chip may take outside the block, in each
direction, and a ready signal takes the budget of its own stream.

.. list-table::
   :header-rows: 1

   * - interface
     - period (ns)
     - base revision (ns)
     - ECO revision (ns)
   * - sample stream (``smp_*``)
     - 8
     - 3.6
     - 4.4
   * - moment stream (``mom_*``)
     - 8
     - 3.2
     - 3.6
   * - AHB-Lite
     - 20
     - 8.0
     - 8.0
   * - every port in scan shift but ``scan_en``
     - 40
     - 8.0
     - 8.0

Test
----

Scan test uses 16 chains. Chains 0 to 14 are clocked by ``clk`` and chain 15
by ``hclk``, and each chain starts with its falling-edge registers. Hold
``test_mode`` and ``scan_en`` at 0 in functional operation. With
``test_mode`` at 1 the reset synchronizers are bypassed, so the reset pins act
directly on the registers.

In scan shift, change ``scan_en`` between 0.1 and 5.7 ns after a rising
edge of ``clk`` and ``hclk``, counted from the mean clock arrival at the
registers like the port budgets. For ``clk`` that arrival lies 2.55 ns
after the edge at the pin at the slow corner and 1.12 ns at the fast
corner. ``scan_en`` reaches the scan flip-flops, the clock gates' test
enables and the memory wrappers' macro enables through a buffer tree that
takes up to 13.4 ns at the slow corner, so a later change reaches some
falling-edge registers of the accumulator wrappers after the falling edge
on which they shift. The lower bound comes from ``scan_out``, which
``scan_en`` gates on its way out, and not from the macros' hold time, which
every macro enable meets by 1.7 ns or more when ``scan_en`` changes at the
edge itself. The sign-off modes hold ``scan_en`` constant, so the window
comes from its own timing on the base revision of release 1.2 (run
``scan_en_timing``, ``runs/scan_en_timing.rst``). Both fixed revisions of
release 1.3 give the same window, since the fix touches no net of the
``scan_en`` tree.

The engine's velocity stage, from ``v0_q`` to ``v1_q``, is a multicycle
path of revision 2 (``eco/constraints/nzega_meu_velocity.sdc``). The
block's scan test captures at the shift clock, and an at-speed capture
would have to mask ``v1_q``.

The memory wrappers force the macro enables low through logic while
``scan_en`` is 1. The request flags and the address and data registers of
the wrappers are in the scan chains, so the first capture edge after a
shift can write scan data into a macro. The memories' contents are
therefore not kept across a scan test.

Spare cells
-----------

Both revisions carry 3,127 spare cells in 214 islands spread over every
standard-cell area, so that a later logic change can be made in the metal and
via layers alone. Every standard cell lies within 150 um of a spare inverter
and buffer of two sizes, NAND, NOR, AND, OR, XOR and XNOR gates, a 2:1 mux,
AOI and OAI gates and an antenna diode. ``specification.rst`` gives the
plan. The spares idle with their inputs tied low and their outputs open, and
they draw leakage alone.

``nzega_meu_spares.csv`` in each hand-off folder lists every spare and tie
cell. It is written from the routed DEF by ``scripts/spare_cells.py`` and
holds one line per cell.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``name``
     - instance name, ``spare_ISLAND_KIND_N``
   * - ``island``, ``kind``, ``master``
     - island, kind and library cell
   * - ``x_um``, ``y_um``
     - origin of the placed cell, in um from the die's southwest corner
   * - ``state``
     - ``free`` (inputs tied), ``used`` (rewired by an ECO) or ``tie``
   * - ``input_nets``, ``output_net``
     - the nets on its pins

To use a spare in a change of your own, take a ``free`` cell of the right
kind near the logic that changes, unhook its inputs from the island's tie
net, connect it, and route the touched nets again. Leave one spare of each
kind free in every island, so the next change still finds one within
150 um. ``make check_spares`` measures that reach on release 1.2's base
layout, and ``make spare_reach`` and ``make spare_reach_eco`` on the fixed
revisions, counting free spares alone. Release 1.3's fix uses 90 spares
around the engine's velocity registers and the register file, so there the
nearest free spare of a kind can lie up to 503 um away (``fix.rst``). In
the ECO revision's list the 131 repeaters of the moment bus are marked
``used``, and in both lists the fix's spares.

Deliverables
------------

``make handoff`` builds the views of the fixed base revision in
``build/handoff/``: the GDS, an abstract LEF, Liberty timing views at the
slow, typical and fast corners, the routed netlist, the SPEF of each corner
and the constraints of both modes. ``make handoff_eco`` builds the same set
for the ECO revision in ``build/handoff_eco/``, from the ECO's routed
database and the constraints in ``eco/constraints/``. ``make`` builds both.
Each Liberty view is written in a session with only its own corner loaded.
The SPEF files come from the final extraction, made with the extractor and
rules that sign-off runs, and those at the slow and fast corners scale its
nominal capacitance by 1.12 and 0.88 in their unit line, as the sign-off's
RC corners do. The Liberty
views keep ``test_mode`` and ``scan_en`` free, so they include the scan
paths, and you select the mode by case analysis at the top. The netlist has
no fill cells and no supply connections. The LEF blocks Metal1 to TopMetal1
over the whole die apart from the pins.

``make signoff`` ends by collecting each revision into a folder of its own,
``build/release/base/`` and ``build/release/eco/``, and fails if any file is
missing or empty. The views keep the same names in both folders, because
both revisions are the one cell ``nzega_meu``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - base
     - ECO
   * - ``nzega_meu.gds``
     - layout, merged with the cells' layouts
     - yes
     - yes
   * - ``nzega_meu.lef``
     - abstract
     - yes
     - yes
   * - ``nzega_meu_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views
     - yes
     - yes
   * - ``nzega_meu.v``
     - routed netlist
     - yes
     - yes
   * - ``nzega_meu_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics
     - yes
     - yes
   * - ``nzega_meu_func.sdc``, ``nzega_meu_shift.sdc``
     - constraints of each mode, with the revision's port budgets
     - yes
     - yes
   * - ``nzega_meu.def``, ``nzega_meu.odb``
     - routed layout as DEF and as database
     - yes
     - yes
   * - ``signoff_report.json``
     - whole report of the revision's sign-off run
     - yes
     - yes
   * - ``signoff_summary.txt``
     - verdict, result of each check and the main figures of that run
     - yes
     - yes
   * - ``nzega_meu_spares.csv``
     - every spare and tie cell with its kind, place and use
     - yes
     - yes
   * - ``eco.tcl``
     - the ECO script that made the revision from the fixed base database
     - no
     - yes
   * - ``fix.tcl``, ``spare_edit.tcl``, ``fix_cells.txt``
     - the script of revision 2's fix, its procedures, and the spare cells
       that it used
     - yes
     - yes
   * - ``start/nzega_meu.def``, ``.odb``, ``.gds``
     - release 1.2's base layout, from which the fix starts
     - yes
     - no

The summary is written by ``scripts/signoff_summary.py``. It fails unless
the report is of a whole run with the verdict PASS or OPEN, and unless the
released DEF and GDS are byte for byte the files that the run judged.
