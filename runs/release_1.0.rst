Release 1.0
===========

Release 1.0 is commit a960ca6. It was cloned afresh, with ``build/`` made
a link to a new, empty cache folder outside the checkout, and
``make signoff`` was run there once (run
``release_1.0``). It built the RTL to GDS, the hand-off views of both
revisions, the ECO, the project's own checks and both sign-offs, and
collected the release folders, in 49 minutes 34 seconds at four threads::

    SIGNOFF PASS nzega_meu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nzega_meu_eco: 31 passed; not applicable: rebuilt, levels, faults
    base revision complete in build/release/base
    ECO revision complete in build/release/eco
    make exit 0

The sign-off summaries are in ``runs/reports/signoff_release_base.txt`` and
``runs/reports/signoff_release_eco.txt``, and the project's own checks in
``runs/reports/own_checks_release.txt``. The ``lock`` check compared the
locked limits, the die area goal included, and the ``record`` check found
every main figure of both revisions within 2% of ``runs/signoff.csv``.

The routed DEF of the base is byte for byte the one of the working build
``build/t1`` from which the recorded figures and ``runs/correlated_timing.rst``
came, so the flow repeats exactly at four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, slow corner, functional mode
     - +0.186 ns
     - +0.186 ns
   * - hold slack, fast corner
     - +0.054 ns
     - +0.054 ns
   * - setup slack, shift mode, slow corner
     - +6.825 ns
     - +6.823 ns
   * - clock insertion delay, mean at the registers
     - 2.610 ns
     - 2.612 ns
   * - clock skew
     - 0.369 ns
     - 0.368 ns
   * - static IR drop, worst rail
     - 0.099% (VDD)
     - 0.099% (VDD)
   * - power on the workload
     - 180.36 mW
     - 180.45 mW
   * - placed cells
     - 130,949
     - 131,080
   * - wire length
     - 8.238 m
     - 8.423 m
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 99.8%, 99.1%
     - the same RTL
   * - mutants caught (all, control)
     - 96.7%, 90%
     - the same RTL

The own checks all passed: insertion delay at most 2.804 ns and skew
0.370 ns over every clock sink at the slow corner (1.279 and 0.212 ns at the
fast corner), utilization 67.8%, no TopMetal2 or TopVia2 shape, the
four-state reset check on the RTL and the final netlist, the scan shift
through all 16 chains, and the equivalence of the routed base and ECO
netlists with the RTL (37 s and 33 s). The ECO added 130 repeaters and one
antenna diode and changed no base cell; ``doc/eco.rst`` gives the slack at
each interface, printed by ``scripts/interface_slack.py`` from the two
sign-off folders of this run.

Not run in this release run: the kit's extra DRC rules
(``decks.extra_rules = false``), ``make mutant_sigma`` and
``make formal_sigma``, which are not part of ``make signoff``, and CI,
which ran separately on commit 306788e from a fresh clone with an empty
HOME and passed.

Checks added for this release
-----------------------------

Each new check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``slice_regions`` in ``make check_place``
     - the placed layout of commit 31aae22, which has no regions
     - ``FAIL slice_regions: 16 faults, such as no region slice_0``
   * - ``make check_eco_limits``
     - a copy of the ECO limits with the sample budget set back to 3.6 ns
     - ``FAIL eco_limits: ... is not what scripts/eco_limits.py makes``
   * - ``scripts/signoff_summary.py`` in ``make release``
     - a report of the other revision, of an ``--only`` run, with a FAIL
       verdict, or of a DEF that the run did not judge
     - fails with the reason (``runs/eco.rst``)
   * - ``scripts/interface_slack.py``
     - a sign-off folder without timing facts
     - ``FAIL interface_slack: cannot read .../timing/func/slow_1p08V_125C/sta.tsv``
   * - ``scripts/picture.py``
     - a missing DEF, a folder, an empty or cut DEF, a DEF without unit
       names
     - ``picture.py: cannot read DEF ...`` and the like, exit 1
   * - ``make mutant_sigma``, ``make formal_sigma``
     - an RTL copy whose anchor line is reformatted; the proof without the
       input rule
     - ``anchor found 0 times``; the proof task fails as expected
       (``runs/mutant_sigma.rst``)
