Moment bus ECO
==============

The ECO moves the 131 moment pins to the north edge and times the layout
against the revision's budgets of 4.4 ns for the sample stream and 3.6 ns
for the moment stream. Its first form followed the usual round on a routed
database: move the pins, take the wires off their nets, repair on the
global routes with the flow's margins (0.15 ns of setup, 0.1 ns of hold),
place the changed cells with the others locked, and route. On the base
layout of the flow at commit 820145a (``build/fix``, before the routed
repair stage existed) it changed far more than the pins needed
(run ``eco_estimates``)::

    changed cells: added 132 resized 66 moved 4 removed 0, 202 in all

The moment nets themselves needed no repair. The estimates of the global
routes differ from the extracted wires in both directions, so the repair
worked on nets all over the die that meet their limits once routed. It also
missed the one real fault of that base layout, which its sign-off reported
and which the ECO layout kept::

    FAIL  electrical   slew/func/slow_1p08V_125C: 3 pins over; worst _136401_/A 2.801 ns (at most 2.507)

The script now routes the moved nets first, extracts the whole layout and
repairs on the extracted parasitics with no margin, so it changes only what
misses. On the same base that gave one buffer on the parking write net of
the phase unit, which cured the slew fault, and 48 hold buffers on ends
that already met hold, which the layout tool pads by its own rule at a hold
margin of 0 (run ``eco_hold_pads``). With the hold repair held to ends that
miss, the ECO changed one cell. Its sign-off passed every check that was
run (run ``eco_fix``)::

    PASS  frozen       8 of 8 items passed
            note: pins: frozen.except allows 131 changes
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed

The base flow then gained its repair stage on the extracted layout, which
cures the same slew fault, and the base was built again. On that base
(``build/rel``, and ``build/fix`` built again from the same commit, whose
routed DEF and netlist are byte for byte the same) the ECO changes no cell
at all (run ``eco``). The router laid the 131 moment nets anew and
reshaped 18 of their neighbours, and the wire length grew by 106 mm, about
0.8 mm for each moved net::

    PASS  frozen       8 of 8 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=8.1805e+06 period_ns=8 setup_slack_ns=0.017295 hold_slack_ns=0.064677

The script keeps the plain hold repair at a margin of 0, which pads nothing
on this base but would add the 48 buffers again on the earlier one.

.. list-table::
   :header-rows: 1

   * - run
     - base
     - cells changed
     - setup WNS (ns)
     - hold WNS (ns)
     - sign-off
   * - ``eco_estimates``
     - 820145a
     - 202
     - 0.131
     - 0.061
     - not run
   * - ``eco_hold_pads``
     - 820145a
     - 49
     - 0.131
     - 0.083
     - not run
   * - ``eco_fix``
     - 820145a
     - 1
     - 0.017
     - 0.044
     - 7 checks passed
   * - ``eco``
     - routed repair
     - 0
     - 0.017
     - 0.065
     - 7 checks passed

Setup and hold WNS of the first two runs are the flow's own figures on its
nominal extraction, the others are sign-off's at the slow and fast corners
with maximum and minimum RC. Router violations and antenna violations were
0 in every run, and the global routes of the moved nets used no track over
the raw capacity.

Each ECO run takes under a minute at two threads and repeats exactly: two
runs gave the same DEF and netlist. A first form of ``eco.mk`` set the
ECO's thread count for its target, which make passed on to the base layout
steps that it depends on, so one call rebuilt ``build/fix`` at two threads.
The setting is now private to the ECO target. The rebuilt base matched the
four-thread build of the same commit exactly.

The whole sign-off of the ECO revision, built on the signed-off base of
commit 31aae22 (``build/rel``), then ran in 24 minutes. Its first run
passed 30 checks and failed only ``record``, since ``runs/signoff.csv`` had
no row for the revision yet (``runs/reports/signoff_eco_first.txt``). The
second, with ``--record``, gave::

    SIGNOFF PASS nzega_meu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its summary is in ``runs/reports/signoff_eco.txt``. The frozen check
passed all 8 items, and the ECO netlist was proved equal to the RTL by
``make equiv_eco`` in 42 s.
