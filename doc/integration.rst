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

Release 2.1 is a new mask set of revision 2 of the function, in both
revisions, with release 2.0's logic, the configuration take mended and
the register file's handshakes mended (``specification.rst``, section
Configuration). Software that polls CTRL.APPLY for 0 before it writes APPLY
and the next set gets each set as it stood at the end of its APPLY write,
and each error event sets its ERRORS bit once. It is one layout, signed off
at two speed grades: 125 MHz (``clk`` at 8.0 ns) and 133 MHz (``clk`` at
7.5 ns). ``hclk`` stays at 50 MHz and scan shift at 25 MHz in both grades.
The pins are those of release 2.0. Software tells the functions apart by the
low byte of ID, 0x31 for revision 1 (release 1.2) and 0x32 for revision 2
(releases 1.3, 2.0 and 2.1). With revision 2, V is positive for a target
moving toward the radar and lies in -32767 .. 32767, and a gate whose V
power is at or below its noise fails the phase test (``specification.rst``,
section Mask revisions). Each release's netlist, timing views and layout
differ from those of the release before, so take the hand-off views of the
release that you build with.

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
     - x 57 to 60 (``clk`` at 59.5, ``rst_n`` at 57.1)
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
workload's 146 mW the block's own drop was 0.144% on VDD and 0.073% on VSS
at 125 MHz (run ``release_2.1_r3``),
so nearly all of the 3% budget per rail is left to the chip's grid down to
TopMetal2.

Clocks and resets
-----------------

``clk`` (125 MHz, or 133 MHz in the 133 MHz grade) and ``hclk`` (50 MHz)
are asynchronous to each other. Drive each with a cell no weaker than
``sg13g2_buf_8``. The ``clk`` pin stands at the southwest corner, so route
the chip's clock to that corner. The insertion delay from ``clk`` to the
registers and macro clock pins lies between 2.44 and 2.89 ns at the slow
corner and between 1.10 and 1.34 ns at the fast corner (run
``release_2.1_r3``), so a chip clock tree that balances this block against
others must allow for it. The Liberty views carry the latencies of the
release that you build with.
``rst_n`` is asynchronous and is synchronized inside. ``hresetn`` must be
released synchronously to ``hclk``, as AHB-Lite requires. Each reset must be
held low for at least 80 ns.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers. Each
budget is the time that the chip may take outside the block, in each
direction, and a ready signal takes the budget of its own stream. The
stream budgets are a share of the core period (45% and 40% in the base
revision, 55% and 45% in the ECO revision), so they are smaller in the
133 MHz grade. All figures are in ns.

.. list-table::
   :header-rows: 1

   * - interface
     - period, 125 MHz
     - base, 125 MHz
     - ECO, 125 MHz
     - period, 133 MHz
     - base, 133 MHz
     - ECO, 133 MHz
   * - sample stream (``smp_*``)
     - 8.0
     - 3.6
     - 4.4
     - 7.5
     - 3.375
     - 4.125
   * - moment stream (``mom_*``)
     - 8.0
     - 3.2
     - 3.6
     - 7.5
     - 3.0
     - 3.375
   * - AHB-Lite
     - 20
     - 8.0
     - 8.0
     - 20
     - 8.0
     - 8.0
   * - every port in scan shift
     - 40
     - 8.0
     - 8.0
     - 40
     - 8.0
     - 8.0

One layout serves both grades. It is closed at 7.5 ns with the sample
stream at the ECO revision's 4.125 ns, the tighter of the two revisions,
because the ECO changes no cell on that stream.

Test
----

Scan test uses 16 chains. Chains 0 to 14 are clocked by ``clk`` and chain 15
by ``hclk``, and each chain starts with its falling-edge registers. Hold
``test_mode`` and ``scan_en`` at 0 in functional operation. With
``test_mode`` at 1 the reset synchronizers are bypassed, so the reset pins act
directly on the registers.

In scan shift, change ``scan_en`` between 0.0 and 8.0 ns after a rising
edge of ``clk`` and ``hclk``, counted from the mean clock arrival at the
registers like the port budgets, and hold ``rst_n`` and ``hresetn`` high.
This is the shift budget of every pin, and sign-off's shift mode times
``scan_en`` against it at both corners, as a data input to the scan
flip-flops, the clock gates' test enables, the macro enables and the chain
ends. For ``clk`` the mean arrival lies 2.64 ns after the edge at the pin
at the slow corner and 1.20 ns at the fast corner. The release meets the
budget with 7.32 ns to spare in setup, at a falling-edge register's ``SCE``
at the slow corner, and 0.55 ns in hold, at a rising-edge register's
``SCE`` at the fast corner (``make scan_en_timing`` in run
``release_2.1_r3``), so in practice a change between 0.5 ns before and
15.3 ns after the mean arrival still shifts correctly. Release 1.3 needs
the narrower window of 0.1 to 5.7 ns, since its tree was never timed
(``runs/scan_en_timing.rst``). The budget of 0.0 to 8.0 ns is the same in both grades.

Release 1.3's velocity stage, from ``v0_q`` to ``v1_q``, is a multicycle
path of 2 cycles (``eco/constraints/nzega_meu_velocity.sdc``), so an
at-speed capture on release 1.3 would have to mask ``v1_q``. Releases 2.0
and 2.1 time it in one cycle.

The memory wrappers force the macro enables low through logic while
``scan_en`` is 1. The request flags and the address and data registers of
the wrappers are in the scan chains, so the first capture edge after a
shift can write scan data into a macro. The memories' contents are
therefore not kept across a scan test.

Spare cells
-----------

Both revisions carry 3,015 spare cells in 206 islands spread over every
standard-cell area, so that a later logic change can be made in the metal and
via layers alone. Every standard cell lies within 150 um of a spare inverter
and buffer of two sizes, NAND, NOR, AND, OR, XOR and XNOR gates, a 2:1 mux,
AOI and OAI gates and an antenna diode (146.5 um at most in release 2.1).
``specification.rst`` gives the plan. The spares idle with their inputs
tied low and their outputs open, and they draw leakage alone.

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
150 um. ``make check_spares`` measures that reach on the base layout, and
``make spare_reach`` and ``make spare_reach_eco`` on each revision,
counting free spares alone. In release 2.1 no spare is used in the base
revision. In the ECO revision's list the 131 repeaters of the moment bus
are marked ``used``. (Release 1.3's fix used 90 spares around the engine's
velocity registers and the register file, so there the nearest free spare
of a kind could lie up to 503 um away, ``fix.rst``.)

Deliverables
------------

``make handoff`` builds the views of the base revision in
``build/handoff/``: the GDS, an abstract LEF, Liberty timing views at the
slow, typical and fast corners, the routed netlist, the SPEF of each corner
and the constraints of both modes. In release 2.1 the functional
constraints of the views are those of the 133 MHz grade, at which the
layout is closed. The 125 MHz grade differs from them only in the period
of ``clk``, the stream budgets (Port timing) and the bound of one core
period on the resets and the crossings between the clocks, which is 8.0 ns
there (``constraints/nzega_meu_func.sdc``). ``make handoff_eco`` builds the
same set for the ECO revision in ``build/handoff_eco/``, from the ECO's routed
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
missing or empty. In release 2.1 each folder holds the revision's sign-off at
both grades. The views keep the same names in both folders, because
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
     - whole report of the revision's sign-off run at 125 MHz
     - yes
     - yes
   * - ``signoff_summary.txt``
     - verdict, result of each check and the main figures of that run
     - yes
     - yes
   * - ``signoff_133_report.json``
     - whole report of the revision's sign-off run at 133 MHz
     - yes
     - yes
   * - ``signoff_133_summary.txt``
     - verdict, result of each check and the main figures of that run
     - yes
     - yes
   * - ``nzega_meu_spares.csv``
     - every spare and tie cell with its kind, place and use
     - yes
     - yes
   * - ``eco.tcl``, ``spare_edit.tcl``
     - the ECO script that made the revision from the base database, and
       its procedures
     - no
     - yes

Release 1.3's folders also hold the fix's script and cell list
(``fix.tcl``, ``fix_cells.txt``) and, in the base folder, release 1.2's
base layout in ``start/``, from which the fix starts.

Each summary is written by ``scripts/signoff_summary.py``. It fails unless
the report is of a whole run with the verdict PASS or OPEN, and unless the
released DEF and GDS are byte for byte the files that the run judged.
