Release 2.1, record run
=======================

Release 2.1 closes one layout at 7.5 ns and signs it off at 125 MHz and at
133 MHz. This record is of the run that wrote the release's figures to
``runs/signoff.csv`` (run ``record_2.1``), on the working checkout with
``build/`` linked to a cache folder, at four threads. It was made in two
parts on the same build:

- ``make signoff SIGNOFF_ARGS=--record`` at commit bc06c75 built the base
  from placement on (the flow's scripts had changed since the last build),
  the ECO revision, the hand-off views and the GDS, signed off both
  revisions at 125 MHz, ran the project's own checks, and then stopped at
  the 133 MHz base: sign-off ran the power workload at the design's 8.0 ns,
  which the 133 MHz grade does not sign off (``power``, ``ir`` and
  ``goals`` failed on that alone; every timing check passed).
- Commit 847f613 passes the workload the grade's period, and
  ``make signoff_base_133 signoff_eco_133 SIGNOFF_ARGS=--record`` followed
  by ``make release`` judged the same layouts at 133 MHz.

The clean-checkout run of the release commit, without ``--record``, has not
been made yet, so the ``record`` check has compared nothing so far.

::

    SIGNOFF PASS nzega_meu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    base DEF is a new layout: sha256 e958dc60e0806a26da6dc093537f342c7e608cad28e422b77123a0a7ab8e0e40
    equiv: PASS, build/layout/8_final.v equals the RTL, proved in 28 s
    the base netlist against revision 1 differs, as it must
    SIGNOFF PASS nzega_meu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nzega_meu_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nzega_meu_eco_133: 30 passed; not applicable: rebuilt, levels, faults, record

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
     - +0.655 ns
     - +0.572 ns
     - +0.155 ns
     - +0.155 ns
   * - hold slack, fast corner
     - +0.099 ns
     - +0.099 ns
     - +0.099 ns
     - +0.099 ns
   * - workload power
     - 146.58 mW (goal 147)
     - 146.66 mW (goal 147)
     - 156.06 mW (goal 157)
     - 156.15 mW (goal 157)
   * - wire length
     - 8.638 m
     - 8.823 m
     - the base's
     - the ECO's
   * - static IR drop
     - 0.072%
     - 0.072%
     - 0.077%
     - 0.077%

Both revisions have 103,008 synthesized cells (101,390 logic cells) and
140,134 placed cells at 69.1% utilization, with 3,015 spare cells in 206
islands, 141.4 um at most from any standard cell to a spare of each kind.
The ECO revision is ``frozen`` 9 of 9 against the base, with ``logic``,
``placement`` and ``base_layers``.

The project's own checks on the base all passed: the clock tree over every
sink (latest sink 2.380 ns and skew 0.569 ns at the slow corner, 1.023 ns
and 0.263 ns at the fast corner; target 2.6 ns met, target 0.5 ns missed),
utilization, no TopVia2 or TopMetal2 shape, spare reach, the four-state
reset check on the RTL and on the routed netlist, scan shift through all 16
chains (19,767 registers, longest chain 1,287), equivalence of the routed
netlist with revision 2 and a proved difference from revision 1, and the
layer usage in global routing (Metal4 34.6%, Metal5 23.5%). ``scan_en`` in
scan shift has +7.261 ns of setup at the slow corner and +0.501 ns of hold
at the fast corner at its worst pins (``make scan_en_timing``).

What was not run
----------------

The kit's extra DRC rules, the clean-checkout run and
``make release_1.3_check`` on the release commit have not run. CI has not
run on these commits yet.
