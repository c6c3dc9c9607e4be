Release 2.1, release runs
=========================

Release 2.1 closes one layout at 7.5 ns and signs it off at 125 MHz and at
133 MHz. Its figures come from run ``release_2.1_r3``, on the register file
with the handshake mends of commit f15fba1 (``runs/regfile_handshakes.rst``).
A fresh clone of f15fba1, with ``build/`` linked to an empty folder, ran
``make gds handoff synth`` and then ``make eco eco_gds handoff_eco``, which
built both revisions to GDS and their hand-off views in 24 min. The same
checkout then moved on to commit 3f721f9, whose two later commits add the
handshake testbench, the case ``apply_gap`` and their make targets and
change no input of a layout step, and ran ``make signoff
SIGNOFF_ARGS=--record``. That run found the layouts up to date by their
content stamps, signed each revision off at both grades, ran the project's
own checks and collected the release folders, in 3 h 17 min, at the
committed thread counts. It wrote ``runs/signoff.csv``, so the ``record``
check compared nothing. ``.ci/run`` passed on 3f721f9 beside it in 37 min,
in a checkout of its own.

::

    8_final: setup WNS 0.116 ns, TNS 0.0 ns, hold WNS 0.070 ns
    9_eco_final: setup WNS 0.130 ns, TNS 0.0 ns, hold WNS 0.125 ns
    SIGNOFF PASS nzega_meu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    base DEF is a new layout: sha256 3c022c3b178a46b1c045fb3575bec2c069c4fdda32b8d75c1579e91ae695ed44
    equiv: PASS, build/layout/8_final.v equals the RTL, proved in 48 s
    the base netlist against revision 1 differs, as it must
    equiv: PASS, build/eco/8_final.v equals the RTL, proved in 49 s
    SIGNOFF PASS nzega_meu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nzega_meu_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nzega_meu_eco_133: 30 passed; not applicable: rebuilt, levels, faults, record
    ECO revision complete in build/release/eco

The first two lines are the flow's own timing at 7.5 ns. The ECO
revision's routed DEF has sha256 90878fb6...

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
     - +0.617 ns
     - +0.604 ns
     - +0.117 ns
     - +0.104 ns
   * - hold slack, fast corner
     - +0.070 ns
     - +0.070 ns
     - +0.070 ns
     - +0.070 ns
   * - workload power
     - 146.16 mW (goal 147)
     - 146.24 mW (goal 147)
     - 155.57 mW (goal 157)
     - 155.66 mW (goal 157)
   * - wire length
     - 8.621 m
     - 8.806 m
     - 8.621 m
     - 8.806 m
   * - static IR drop
     - 0.144%
     - 0.144%
     - 0.154%
     - 0.154%

The worst setup path of every column is a read of the phase unit's first
buffer macro (``u_phase.u_buf0``). The worst hold path runs from
``u_phase.rec_data[72]`` to the scan data pin of
``u_fmt.g_entry[14].word[112]``.

Both revisions have 103,571 cells from synthesis (sign-off counts
103,547) and 137,183 placed cells at 68.8% utilization, with 3,015 spare
cells in 206 islands, 146.0 um at most from any standard cell to a spare
of each kind. The ECO revision is ``frozen`` 9 of 9 against the base, with
``logic``, ``placement`` and ``base_layers``, no cell added, removed,
resized or moved and 296 nets rerouted. Line coverage is 99.85% and branch
coverage 98.8% (494 of 500); 30 of 30 mutants and 18 of 20 control
mutants are caught, the two survivors being those of earlier releases.

The project's own checks all passed: the clock tree over every sink
(latest sink 2.881 ns and skew 0.439 ns at the slow corner, 1.337 ns and
0.228 ns at the fast corner; the insertion target missed, its limit met,
and the skew target met), utilization, no TopVia2 or TopMetal2 shape,
spare reach, the four-state reset check on the RTL and both routed
netlists, scan shift through all 16 chains of both, equivalence of both
routed netlists with revision 2 and a proved difference of the base from
revision 1, and the layer usage in global routing. ``scan_en`` in scan
shift has +7.323 ns of setup at the slow corner and +0.554 ns of hold at
the fast corner at its worst pins (``make scan_en_timing``).

After the run, in the same checkout with no other make running, ``make
trace_ports eco_repeaters interface_slack`` wrote ``doc/eco_repeaters.rst``
and ``doc/interface_slack.rst``. Every port and interface had its own
figure in the timing facts. ``mom_ready`` in the ECO revision has +0.383 ns
of hold at the fast corner, and the trace gave +0.380 ns.

Against the layout before the mends
-----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``release_2.1_r2`` (134871c)
     - ``release_2.1_r3`` (3f721f9)
   * - synthesized cells
     - 103,136
     - 103,571
   * - placed cells
     - 140,058
     - 137,183
   * - setup, base and ECO, 125 MHz
     - +0.638 / +0.505 ns
     - +0.617 / +0.604 ns
   * - setup, base and ECO, 133 MHz
     - +0.138 / +0.138 ns
     - +0.117 / +0.104 ns
   * - hold, fast corner
     - +0.036 ns
     - +0.070 ns
   * - latest sink and skew, slow corner
     - 2.985 / 0.588 ns
     - 2.881 / 0.439 ns
   * - power, base, 125 and 133 MHz
     - 145.64 / 155.06 mW
     - 146.16 / 155.57 mW
   * - east pin input cell of ``mom_ready``
     - hold delay cell, bypassed by the ECO
     - ``sg13g2_buf_4``, driven by the ECO's repeater

The register file's mends change a few gates, and the flow, which is
deterministic at a fixed thread count, then lays out a different base from
the same scripts and settings. No script or setting changed between the
two runs. The ECO script's branch for a hold delay cell behind the east
pin does not act on the new base.

Run ``release_2.1_r2``
----------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 134871c,
with ``build/`` linked to an empty folder, built and signed off the layout
before the handshake mends in 4 h 19 min. Every sign-off passed (29, 30,
29 and 30 checks) with the figures in the table above, and every own check
passed. Its base DEF had sha256 825229de... It was the release's record
until the handshake mends.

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

The kit's extra DRC rules have not run on either revision's GDS of this
run (``make drc_extra``, over an hour each and alone on the machine).
``make release_1.3_check`` fails on these commits
(``runs/release_1.3_check.rst``).
