Release 2.1, release run
========================

Release 2.1 closes one layout at 7.5 ns and signs it off at 125 MHz and at
133 MHz. This record is of run ``release_2.1``: ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone of commit c9b81c3, with ``build/``
linked to an empty folder, at four threads. It built both revisions from
the checkout, signed each off at both grades, ran the project's own checks
and collected the release folders, in about three and a half hours (the ECO revision's 133 MHz sign-off was still running at this commit). The run wrote
``runs/signoff.csv``, so the ``record`` check compared nothing. During the
run the machine also ran ``make release_1.3_check`` and ``.ci/run``, each
in a checkout of its own.

::

    SIGNOFF PASS nzega_meu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    base DEF is a new layout: sha256 825229de506d92152ea0a1f31127d989089bd6128367a4c355b60b0e93a9fdf5
    equiv: PASS, build/layout/8_final.v equals the RTL, proved in 64 s
    the base netlist against revision 1 differs, as it must
    equiv: PASS, build/eco/8_final.v equals the RTL, proved in 67 s
    SIGNOFF PASS nzega_meu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nzega_meu_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout follows from commits e277ecb (the configuration take) and
746fc43 (the clock pin at the southwest corner and the straight trunk).
Its routed DEF is byte for byte that of the working build of
``runs/clock_pin.rst``.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - base, 125 MHz
     - ECO, 125 MHz
     - base, 133 MHz
     - ECO, 133 MHz
   * - setup slack, slow corner
     - +0.638 ns
     - +0.217 ns
     - +0.138 ns
     - (still running) ns
   * - hold slack, fast corner
     - +0.036 ns
     - +0.036 ns
     - +0.036 ns
     - (still running) ns
   * - workload power
     - 145.64 mW (goal 147)
     - 145.72 mW (goal 147)
     - 155.06 mW (goal 157)
     - (not yet known) mW (goal 157)
   * - wire length
     - 8.577 m
     - 8.742 m
     - the base's
     - the ECO's
   * - static IR drop
     - 0.100%
     - 0.100%
     - 0.107%
     - (running)%

Both revisions have 103,136 synthesized cells and 140,058 placed cells at
69.1% utilization, with 3,015 spare cells in 206 islands, 146.5 um at most
from any standard cell to a spare of each kind. The ECO revision is
``frozen`` 9 of 9 against the base, with ``logic``, ``placement`` and
``base_layers``. Line coverage is 99.85% and branch coverage 99.0%; 30 of
30 mutants and 18 of 20 control mutants are caught, the two survivors being
those of earlier releases.

The project's own checks all passed: the clock tree over every sink
(latest sink 2.985 ns and skew 0.588 ns at the slow corner, 1.355 ns
and 0.342 ns at the fast corner; both targets missed, both limits met),
utilization, no TopVia2 or TopMetal2 shape, spare reach, the four-state
reset check on the RTL and both routed netlists, scan shift through all 16
chains of both, equivalence of both routed netlists with revision 2 and a
proved difference of the base from revision 1, and the layer usage in
global routing (Metal4 34.8%, Metal5 22.7%). ``scan_en`` in scan shift has
+7.372 ns of setup at the slow corner and +0.560 ns of hold at
the fast corner at its worst pins (``make scan_en_timing``).

The earlier record run ``record_2.1`` (commits bc06c75 and 847f613) signed
off the layout with the clock pin in the middle of the south edge and the
configuration take before its mend. This run replaces its figures.

What was not run
----------------

The ECO revision's 133 MHz sign-off did not run. During the base's 133 MHz
sign-off, a ``make trace_ports`` started in the release checkout found the
base's ``8_final.odb`` out of date, failed with a bus error while
rebuilding it, and make deleted the file. The run's next target,
``signoff_eco_133``, then called ``make eco``, which stopped on the missing
database (``ORD-0007 build/layout/8_final.odb does not exist``), and make
ended with status 2 after 11,799 s. The base's DEF, GDS and the three
finished sign-offs were not touched. The release folders were not
collected. The ECO revision's 133 MHz sign-off and ``make release`` must run
again, alone, with no other make in that checkout.

The kit's extra DRC rules have not run on either revision's GDS.
``make release_1.3_check`` failed (``runs/release_1.3_check.rst``).
