Release 1.1
===========

Release 1.1 is commit e502763. It was cloned afresh, with ``build/`` made
a link to a new, empty cache folder outside the checkout and the locked
files beside the checkout, and ``make signoff`` was run there once (run
``release_1.1``). It built the RTL to GDS, the spare cells, the hand-off
views of both revisions, the metal-only ECO, the project's own checks and
both sign-offs, and collected the release folders, in 50 minutes 19 seconds at four
threads (two for the ECO)::

    SIGNOFF PASS nzega_meu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nzega_meu_eco: 31 passed; not applicable: rebuilt, levels, faults
    base revision complete in build/release/base
    ECO revision complete in build/release/eco
    make exit 0

The sign-off summaries are in ``runs/reports/signoff_release_1.1_base.txt``
and ``runs/reports/signoff_release_1.1_eco.txt``, and the project's own
checks in ``runs/reports/own_checks_release_1.1.txt``. The ``record`` check
compared both revisions with ``runs/signoff.csv``, which still holds the
figures of release 1.0, and found every main figure within 2%. The figures
were not recorded again.

The routed DEF of both revisions is byte for byte the one of the working
build ``spares_base``, from which ``runs/spare_cells.rst``, ``runs/eco.rst``
and ``runs/macro_clock_arrival.rst`` came, so the flow repeats exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, slow corner, functional mode
     - +0.172 ns
     - +0.172 ns
   * - hold slack, fast corner
     - +0.086 ns
     - +0.086 ns
   * - setup slack, shift mode, slow corner
     - +7.492 ns
     - +7.490 ns
   * - clock insertion delay, mean at the registers
     - 2.489 ns
     - 2.491 ns
   * - clock skew
     - 0.335 ns
     - 0.334 ns
   * - static IR drop, worst rail
     - 0.083% (VSS)
     - 0.083% (VSS)
   * - power on the workload
     - 180.34 mW
     - 180.43 mW
   * - placed cells, spares and their ties included
     - 135,051
     - 135,051, the base revision's
   * - wire length
     - 8.248 m
     - 8.432 m
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 99.8%, 99.1%
     - the same RTL
   * - mutants caught (all, control)
     - 96.7%, 90%
     - the same RTL

The own checks all passed: insertion delay at most 2.661 ns and skew
0.335 ns over every clock sink at the slow corner (1.162 and 0.158 ns at the
fast corner), all 46 macro clock pins reached, utilization 68.3%, no
TopMetal2 or TopVia2 shape, spare reach 144.5 um on both revisions (free
spares alone on the ECO), the four-state reset check on the RTL and the final
netlist, the scan shift through all 16 chains (19,761 registers), and the
equivalence of the routed base and ECO netlists with the RTL (30 s and
27 s). The ECO rewired 131 spare buffers and added, removed, resized or
moved no cell. ``doc/eco.rst`` gives the slack at each interface, printed by
``scripts/interface_slack.py`` from the two sign-off folders of this run,
and ``doc/eco_repeaters.rst`` each repeater, written by ``make
eco_repeaters`` from this run.

The kit's extra DRC rules ran outside the release run, on the base from
the working build's identical layout before it and on the ECO from this
run's GDS after it (``make drc_extra``, ``runs/drc_extra.rst``). Both
passed with no marker. Not run in this release run:
``make mutant_sigma`` and ``make formal_sigma``, which are not part of
``make signoff``, and CI, which ran separately on commit c2c3106 from a
fresh clone with an empty HOME and passed in 625 s, the reach of the spare
cells included.

Checks added for this release
-----------------------------

Each new check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``make check_spares`` (``scripts/spare_cells.py check``)
     - the final DEF of release 1.0, which has no spares
     - ``FAIL: no spare of kind inv_1, inv_4, buf_1, ...``
   * - ``scripts/spare_cells.py list``
     - the same DEF
     - ``FAIL: no spare cell in .../8_final.def``
   * - ``make check_eco_limits`` with the edge comment
     - the ECO limits file of release 1.0, which says east edge
     - ``FAIL eco_limits: ... is not what scripts/eco_limits.py makes``
   * - ``scripts/eco_repeaters.py``
     - a sign-off folder without timing facts
     - ``FAIL eco_repeaters: cannot read .../timing/func/slow_1p08V_125C/sta.tsv``
   * - ``make drc_extra_base``
     - a configuration without the ``extra_rules`` line
       (``DESIGN_TOP=nzega_meu.power``)
     - ``no extra_rules setting in signoff/nzega_meu.power.toml``, exit 2
   * - the cell comparison at the end of ``eco/eco.tcl``
     - a scratch copy of the script that moves the input buffer
       ``input26000`` by one site before the comparison
     - ``the ECO changed cells: {changed input26000}``, exit 1
