Release 2.1, release runs
=========================

Release 2.1 closes one layout at 7.5 ns and signs it off at 125 MHz and at
133 MHz. Its figures come from run ``release_2.1_r2``: ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone of commit 134871c, with ``build/``
linked to an empty folder, at the committed thread counts. It built both
revisions from the checkout, signed each off at both grades, ran the
project's own checks and collected the release folders, in 4 h 19 min. The
run wrote ``runs/signoff.csv``, so the ``record`` check compared nothing.
``.ci/run`` ran beside it for its first 30 minutes, in a checkout of its
own.

::

    SIGNOFF PASS nzega_meu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    base DEF is a new layout: sha256 825229de506d92152ea0a1f31127d989089bd6128367a4c355b60b0e93a9fdf5
    equiv: PASS, build/layout/8_final.v equals the RTL, proved in 58 s
    the base netlist against revision 1 differs, as it must
    equiv: PASS, build/eco/8_final.v equals the RTL, proved in 74 s
    SIGNOFF PASS nzega_meu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nzega_meu_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nzega_meu_eco_133: 30 passed; not applicable: rebuilt, levels, faults, record
    ECO revision complete in build/release/eco

The base's routed DEF is byte for byte that of the first release run
below (sha256 825229de...), since commits after c9b81c3 change only the
ECO script, the GDS writer's header and the reports. The layout follows
from commits e277ecb (the configuration take) and 746fc43 (the clock pin
at the southwest corner and the straight trunk), and the ECO from 134871c.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - base, 125 MHz
     - ECO, 125 MHz
     - base, 133 MHz
     - ECO, 133 MHz
   * - sign-off
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup slack, slow corner
     - +0.638 ns
     - +0.505 ns
     - +0.138 ns
     - +0.138 ns
   * - hold slack, fast corner
     - +0.036 ns
     - +0.036 ns
     - +0.036 ns
     - +0.036 ns
   * - workload power
     - 145.64 mW (goal 147)
     - 145.72 mW (goal 147)
     - 155.06 mW (goal 157)
     - 155.15 mW (goal 157)
   * - wire length
     - 8.577 m
     - 8.742 m
     - 8.577 m
     - 8.742 m
   * - static IR drop
     - 0.100%
     - 0.100%
     - 0.107%
     - 0.107%

Both revisions have 103,136 cells from synthesis (sign-off counts
103,112) and 140,058 placed cells at 69.1% utilization, with 3,015 spare
cells in 206 islands, 146.5 um at most from any standard cell to a spare
of each kind. The ECO revision is ``frozen`` 9 of 9 against the base, with
``logic``, ``placement`` and ``base_layers``. Line coverage is 99.85% and
branch coverage 99.0%; 30 of 30 mutants and 18 of 20 control mutants are
caught, the two survivors being those of earlier releases.

The project's own checks all passed: the clock tree over every sink
(latest sink 2.985 ns and skew 0.588 ns at the slow corner, 1.355 ns and
0.342 ns at the fast corner; both targets missed, both limits met),
utilization, no TopVia2 or TopMetal2 shape, spare reach, the four-state
reset check on the RTL and both routed netlists, scan shift through all 16
chains of both, equivalence of both routed netlists with revision 2 and a
proved difference of the base from revision 1, and the layer usage in
global routing. ``scan_en`` in scan shift has +7.372 ns of setup at the
slow corner and +0.560 ns of hold at the fast corner at its worst pins
(``make scan_en_timing``).

After the run, with no make running in that checkout, the port traces
(``scripts/trace_ports.tcl`` at both corners on both revisions, the
commands of ``make trace_ports``) and ``scripts/eco_repeaters.py`` and
``scripts/interface_slack.py`` on the run's folders (the commands of ``make
eco_repeaters`` and ``make interface_slack``) wrote
``doc/eco_repeaters.rst`` and ``doc/interface_slack.rst``. Every port and
interface had its own figure in the timing facts, ``mom_ready`` in the ECO
revision +0.152 ns of hold at the fast corner; the trace gave +0.151 ns.

First release run and the ECO's 133 MHz miss
--------------------------------------------

Run ``release_2.1``, the same command on a fresh clone of commit c9b81c3,
signed off the base at 125 MHz (29 checks, +0.638 ns, +0.036 ns,
145.64 mW), the ECO revision at 125 MHz (30 checks, +0.217 ns on
``mom_ready`` to ``u_fmt.head[3]``, 145.72 mW) and the base at 133 MHz
(29 checks, +0.138 ns, 155.06 mW), and passed every own check. It stopped
before the ECO revision's 133 MHz sign-off: a ``make trace_ports`` started
in the same checkout found the base's ``8_final.odb`` out of date, failed
with a bus error while rebuilding it, and make deleted the file, so the
run's ``make eco`` stopped (``ORD-0007``), status 2 after 11,799 s.

Run ``release_2.1_eco133`` then made ``make signoff_eco_133
SIGNOFF_ARGS=--record`` alone in that checkout. The final step rebuilt the
base's database with the same DEF (sha256 825229de...), and the sign-off
failed on ``slack`` alone (29 checks passed)::

    fail setup/func/slow_1p08V_125C: -0.057989 ns (at least 0), mom_ready to u_fmt.head[3]$_DFFE_PP0P_/D; 2 of 40928 endpoints miss, by 0.07435 ns in all

The path runs from ``mom_ready`` on the north edge through its spare
repeater (0.352 ns) and then through ``input24290``, the base's input cell
of the east pin, which is a hold delay cell (``sg13g2_dlygate4sd3_1``,
0.877 ns at the slow corner), before the formatter's logic. The base needs
that delay behind the short east-edge path; behind the 1.2 mm haul it
only costs setup. Its ``make release`` also failed: the GDS merge wrote the
time into the GDS header, so the rebuilt base GDS had other bytes than the
one the base's sign-off had judged.

Commit e77ba1d writes the GDS without the header time (two merges of the
base DEF gave one sha256), and commit 134871c lets the repeater drive the
delay cell's two loads itself, leaving the delay cell driven with its
output open. Trial ``eco_bypass_trial`` ran the ECO script of 134871c on a copy of the
release's base and the sign-off with ``--only``: ``slack`` passed at 133 MHz
(+0.138 ns, a history macro read) and at 125 MHz (+0.505 ns, ``smp_valid``
to the ``smp_ready`` register), with ``mom_ready`` at +0.882 and +1.157 ns;
``frozen`` 9 of 9; ``structure``, ``antenna`` and ``electrical`` passed; the
ECO netlist was proved equivalent to the RTL; and the port trace gave
+0.151 ns of hold from ``mom_ready`` at the fast corner.

What was not run
----------------

The kit's extra DRC rules have not run on either revision's GDS
(``make drc_extra``, over an hour each and alone on the machine).
``make release_1.3_check`` fails on these commits
(``runs/release_1.3_check.rst``).
