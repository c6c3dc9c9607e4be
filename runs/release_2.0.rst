Release 2.0
===========

Release 2.0 is commit b6ca51c. It was cloned afresh, with ``build/`` made a
link to a new, empty cache folder outside the checkout and the locked files
beside the checkout, and ``make signoff SIGNOFF_ARGS=--record`` was run
there once, alone on the machine (run ``release_2.0``), in 53 minutes 56
seconds at four threads (two for the ECO). It synthesized revision 2, laid
out the base with the ``scan_en`` tree and the macro clocks moved up, made
the moment bus ECO on the routed base, the hand-off views of both
revisions, the project's own checks and both sign-offs, and collected the
release folders::

    SIGNOFF PASS nzega_meu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    base DEF is a new layout: sha256 d2149d17e829f8e8220fa30a8d30310cd4e298c12a8ca8d45e68f64731cdc0de
    equiv: PASS, build/layout/8_final.v equals the RTL, proved in 31 s
    the base netlist against revision 1 differs, as it must
    equiv: PASS, build/eco/8_final.v equals the RTL, proved in 21 s
    SIGNOFF PASS nzega_meu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` made each sign-off write its figures to ``runs/signoff.csv``,
which is committed from this run, so the ``record`` check compared nothing
here.

An earlier clean run of commit 0da12ae signed off the base (SIGNOFF PASS,
29 checks) and then stopped in the own checks. ``equiv_revision_differs``
passed its settings on the folder's ``mkdir`` line, so the proof ran
against revision 2, found the netlists equal, and the check failed as a
check must when no difference is proved. Commit b6ca51c passes the
settings on the proof's own line and changes nothing else that the run
uses.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, ``frozen`` 9 of 9 against the base
   * - setup slack, slow corner
     - +0.261 ns (macro read of ``g_acc[9]``)
     - +0.103 ns (``smp_valid`` to ``smp_ready``)
   * - hold slack, fast corner
     - +0.107 ns (functional and shift)
     - +0.107 ns
   * - ``scan_en`` in shift
     - setup +6.344 ns, hold +0.550 ns, no failing pin
     - timed by sign-off's shift mode
   * - power on the workload
     - 146.36 mW
     - 146.45 mW
   * - clock, slow corner
     - latest sink 2.872 ns, skew 0.586 ns over every sink (0.430 ns by
       sign-off at the registers), 18 of 44 macro clock pins moved up
     - the base's tree
   * - clock, fast corner
     - latest sink 1.268 ns, skew 0.263 ns
     - the base's tree
   * - cells
     - 102,280 synthesized, 138,744 placed, utilization 68.9%
     - no cell added, removed, resized or moved; 296 nets rerouted
   * - wire
     - 8.516 m
     - 8.700 m
   * - static IR drop
     - 0.081% (VDD), 0.080% (VSS)
     - the same
   * - spares
     - 3,127 in 214 islands, 142.9 um at most to each kind
     - 131 buffers used, 142.9 um at most to a free one of each kind
   * - coverage and mutants
     - lines 99.85%, branches 99.0%, mutants 100% and 90%
     - the same
   * - own checks
     - clock tree, utilization, no TopVia2 or TopMetal2 shape, spare reach,
       four-state (RTL and routed netlist), scan shift through 16 chains,
       equivalence with revision 2, difference from revision 1 proved,
       ``scan_en`` in shift, layer usage: all pass
     - equivalence, spare reach, four-state, scan shift: all pass

Against run ``clean_macro_clock_up`` (release 1.2's netlist with the macro
clocks moved up), setup slack fell from +0.343 to +0.261 ns in the base and
from +0.263 to +0.103 ns in the ECO revision, hold slack went from +0.112
to +0.107 ns, and the latest sink moved from 2.757 to
2.872 ns with skew from 0.431 to 0.586 ns. The tree is now built against
the functional constraints alone, which left room to move 18 macro clock
pins instead of 42 (``runs/scan_en_tree.rst``). Both setup targets of the
release are missed and stand in ``signoff/pending``. Release 1.2's aim of
+0.152 ns is met.

In global routing of the base (``make route_usage``), Metal5 carries 22.6%
of its derated capacity and Metal4 33.7%, the most of any layer.

Release folders
---------------

``build/release/base`` and ``build/release/eco`` hold the hand-off views,
the spare list, the routed DEF and database, the GDS and the sign-off
summary and report of each revision, and the ECO folder holds the ECO
script. The GDS files are 30d5bd56... (base) and 74579974... (ECO), the
routed DEFs d2149d17... and 995e8f27... (sha256).

Not run here
------------

The kit's extra DRC rules ran afterwards on this run's GDS files, one
revision at a time, and passed with no marker (``runs/drc_extra.rst``). ``make release_1.3_check`` ran
earlier, on commit 9915e9c (``runs/release_1.3_check.rst``).
``scripts/picture.py`` drew ``doc/layout.png`` from this run's base DEF.
