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

Port budgets of the revision
----------------------------

The ECO configuration first included the locked limits and then added
port entries of its own for ``smp_*`` (4.4 ns) and ``mom_*`` (3.6 ns). The
sign-off binds the first entry that matches a port, and included files come
first, so the locked entries (3.6 and 3.2 ns) bound and the revision's own
never did. To show this, the ECO's functional SDC was copied to
``build/eco_handoff_try/sdc/`` with the sample input delay set back to
3.6 ns (and the base SDC sourced by its full path), and a copy of the old
configuration was pointed at it. Only the ``sdc`` check, which judges the
port budgets, was run on the released layouts (run
``eco_limits_before``)::

    signoff run build/eco_handoff_try/nzega_meu_eco_before_sample_3p6.toml --only sdc \
        -D build=build/rel -j 4 --out build/eco_handoff_try/signoff_sdc_before_sample_3p6
    PASS  sdc          23 of 23 items passed, 486 s
            note: the design's flow.sdc names constraints/nzega_meu_func.sdc, which the main [[mode]] does not list

The configuration now includes ``signoff/nzega_meu_eco.limits.toml``,
which ``scripts/eco_limits.py`` writes from the locked limits with only the
four budget values changed, and has no port entries of its own
(``doc/eco.rst``). The same run on a copy of the new configuration failed
on the 68 sample inputs (run ``eco_limits_short``)::

    signoff run build/eco_handoff_try/nzega_meu_eco_sample_3p6.toml --only sdc \
        -D build=build/rel -j 4 --out build/eco_handoff_try/signoff_sdc_sample_3p6
    FAIL  sdc          22 of 23 items passed, 524 s
            fail input_delay/func: smp_data[0], smp_data[10], smp_data[11] and 65 more: [0, 3.6] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.4)

With the committed configuration and SDC it passed (run ``eco_limits``)::

    signoff run signoff/nzega_meu_eco.toml --only sdc \
        -D build=build/rel -j 4 --out build/eco_handoff_try/signoff_sdc_eco
    PASS  sdc          23 of 23 items passed, 491 s

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - sample input delay in the SDC
     - ``sdc`` check
   * - ``eco_limits_before``
     - locked limits, then the revision's entries
     - 3.6 ns
     - PASS, 23 of 23
   * - ``eco_limits_short``
     - ``nzega_meu_eco.limits.toml``
     - 3.6 ns
     - FAIL, ``input_delay/func`` on 68 ports
   * - ``eco_limits``
     - ``nzega_meu_eco.limits.toml``
     - 4.4 ns
     - PASS, 23 of 23

With the ECO limits file alone, the ``lock`` check passed but no longer
tied the configuration to the locked file::

    PASS  lock         1 of 1 items passed, 0 s
            note: this configuration includes no locked *.limits.toml, so its limits are its own

The configuration therefore includes the locked limits as well, after the
ECO limits file, so that the revision's port entries still come first. A
copy of it pointed at the 3.6 ns SDC still failed on the sample inputs, and
the lock check passed without the note (run ``eco_limits_both``)::

    signoff run build/tryinc/eco_both_3p6.toml --only lock,sdc -D build=build/rel -j 4 --out build/tryinc/so
    PASS  lock         1 of 1 items passed, 0 s
    FAIL  sdc          22 of 23 items passed, 410 s
            fail input_delay/func: smp_data[0], smp_data[10], smp_data[11] and 65 more: [0, 3.6] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.4)

With the whole locked file in both includes, the whole ECO sign-off then
stopped on its goals, since the throughput goal was defined twice::

    ERROR goals        5 of 6 items passed, 0 s
            error dwell_cycle_ratio: dwell_cycle_ratio is already a figure; give the formula another name

``scripts/eco_limits.py`` now writes the two stream entries alone, and the
locked file gives every other limit and goal once. On the release base the
checks that read the limits then passed with the committed configuration,
and the copy pointed at the 3.6 ns SDC failed on the sample inputs as
before (runs ``eco_limits_entries`` and ``eco_limits_entries_short``)::

    signoff run signoff/nzega_meu_eco.toml -D build=build/t1 --only lock,design,bench,placement,goals,sdc,frozen --out build/so_eco_goals
    PASS  sdc          23 of 23 items passed, 316 s
    PASS  goals        3 of 3 items passed, 0 s
    signoff run build/tryinc/eco_both_3p6.toml --only lock,sdc -D build=build/rel --out build/tryinc/so2
    fail input_delay/func: smp_data[0], smp_data[10], smp_data[11] and 65 more: [0, 3.6] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.4)

``make check_eco_limits`` holds the generated entries equal to the locked
ones apart from the budgets. It failed on a copy of the generated file
whose sample input budget was edited back to 3.6 ns::

    FAIL eco_limits: build/eco_handoff_try/limits_fail/edited.limits.toml is not what scripts/eco_limits.py makes from signoff/nzega_meu.limits.toml; run make eco_limits

The script also stopped on a copy of the locked limits with the ``smp_*``
entry twice and on one whose ``mom_*`` entry had no ``output_ns``, and it
passes on the committed files. The whole sign-off of the revision was not
run again with the new configuration. Its last whole run (``eco`` above)
used the old one, whose ``sdc`` check held the SDC only to the base's
budgets. Its timing already used the revision's SDC with 4.4 and 3.6 ns,
and run ``eco_limits`` shows that this SDC meets the revision's budgets.

Hand-off views and release folders
----------------------------------

``make`` now builds the hand-off views of both revisions, and ``make
signoff`` ends by collecting each revision in ``build/release/``. The rules
were tried in ``build/eco_handoff_try``, which held copies of the routed
databases, DEFs and GDS files of ``build/rel``. Make's ``-o`` named each
copy, so that no layout step ran (run ``eco_handoff``)::

    make BUILD_DIR=build/eco_handoff_try THREADS=4 -o ... all
    make BUILD_DIR=build/eco_handoff_try SIGNOFF_OUT=build/signoff THREADS=4 -o ... release

The first call, with six view sessions, took 1 min 19 s. The base views came out byte for
byte equal to those of ``build/rel/handoff``, so passing the database and
constraints in from the environment changed nothing for the base. The ECO
LEF has all 131 ``mom_*`` pins on Metal2 at the north edge (x 2747.90 to
3434.50 um, y 2494.08 to 2494.80 um), and the ECO's functional SDC sets
4.4 ns on the sample stream and 3.6 ns on the moment stream. The ECO
netlist equals the base one, since the ECO changed no cell. The release
folders took the whole sign-off reports in ``build/signoff``, and the
summary script matched the released DEF and GDS with the files that each
run judged::

    signoff_summary: SIGNOFF PASS nzega_meu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff_summary: SIGNOFF PASS nzega_meu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release target failed without a sign-off report, with an empty view,
and where a listed file was not collected. The summary script failed on a
report of the other revision, on a report of a run with ``--only``, on a
FAIL verdict and on a DEF that the run had not judged. ``make signoff`` was
not run as a whole, and the ECO views were not used at a chip top.

ECO on the release base
-----------------------

The base was laid out again for release 1.0, with the slices in their
regions and the repair on the slow corner's capacitance
(``runs/correlated_timing.rst``). The ECO then moved to the same
parasitics: it reads the base's sign-off extraction, repairs on the slow
corner's capacitance, and is timed at the end on the extractor that
sign-off runs. On the new base (``build/t1``, commit 9e01701 and later)
three forms of the script were run.

.. list-table::
   :header-rows: 1

   * - run
     - hold repair
     - cells changed
     - sign-off
   * - ``eco_slow_rc``
     - margin 0
     - 31 hold buffers added, 6 cells resized
     - not run
   * - ``eco_margin``
     - margin just under 0
     - 5 port buffers resized
     - FAIL: ``frozen`` and ``electrical``
   * - ``eco_repeaters``
     - margin just under 0
     - 130 repeaters and 1 antenna diode added
     - whole run below

At a hold margin of 0 the repair padded 35 ends of the base that meet hold
narrowly, most of them scan paths in the phase unit. A margin just under
0 leaves them alone. The second form then resized five port buffers of the
moment outputs for load, and sign-off failed on two more drivers of that
bus and on one resized buffer that legalization had moved by one site::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst output26171/X 303.1 fF (at most 300), hold40062/X 302.2 fF (at most 300)
    fail placement: 1 changes: output26201 (was 3450.24 1504.44 R0, is 3449.76 1504.44 R0)

The port buffers stay beside the old pins on the east edge, so every
moment output now crosses 785 to 925 um of the east region to the north
edge, and those drivers sat just under their 300 fF limit as the ECO's
repair read them and just over it as sign-off did. The script now puts an
``sg13g2_buf_4`` at the middle of every moved output longer than 800 um,
legalizes the repeaters with every base cell locked, and keeps the base
cells from being resized during repair, so that the repair can only add
buffers. All 130 outputs got a repeater, the repair found nothing else to
do, and the router added one antenna diode. The routed netlist was proved
equal to the RTL (``make equiv_eco``, 34 s).

Metal-only ECO on spare buffers
-------------------------------

Release 1.0 made the ECO revision with 130 new repeaters and one new
antenna diode, so the two revisions differed in every layer. The base now
carries spare cells (``spare_cells.rst``), and ``eco/eco.tcl`` takes its
repeaters from them. It no longer removes the fill, runs no repair and
legalizes nothing. For each haul longer than 800 um it takes the free
``sg13g2_buf_4`` nearest the haul's middle, the closest pairs first and one
held back in every island, moves its input from the island's tie net onto
the haul, and routes the moved nets, the new ``mom_haul_N`` nets and the tie
nets that lost a load. It then runs the antenna check, with up to three
rounds that would join a free spare diode to a net that breaks the rule.
The script stops if any cell differs from the start in name, cell or place.

The first form repeated the 130 outputs alone. ``mom_ready`` then crossed
from the north edge to its input buffer unrepeated, and the flow's final
timing gave -0.070 ns at ``u_fmt.fmt_free[5]``, where the input buffer took
0.54 ns to drive the haul. The base now carries a spare for ``mom_ready``
too, and the ECO treats an input's haul like an output's, with the repeater
between the pin and the old input buffer. With that the flow gave +0.128 ns
at the same register, and the ECO's sign-off +0.248 ns.

.. list-table::
   :header-rows: 1

   * - run
     - hauls repeated
     - cells added, removed, resized or moved
     - antenna repairs
     - flow setup (ns)
     - flow hold (ns)
   * - ``eco_spares_outputs``
     - 130
     - 0
     - 0
     - -0.070
     - +0.088
   * - ``eco_spares``
     - 131
     - 0
     - 0
     - +0.128
     - +0.086

The ECO takes 1.6 minutes at two threads, against about 20 for the repair
round of release 1.0. Its sign-off (run ``eco_spares``, whole, with the
``ir``, ``lvs``, ``drc``, ``rtl``, ``goals`` and ``record`` checks run again
on their own after the first run was stopped for lack of memory) passed
``frozen`` with ``placement`` and ``base_layers`` kept::

    PASS  frozen       9 of 9 items passed, 616 s
            note: pins: frozen.except allows 131 changes
            note: pin_order: frozen.except allows 131 changes

The repeaters stand 8.7 to 177.7 um from the middles of their hauls, 75 um
at the median, because the hauls' spares sit in four islands. Against
release 1.0, whose repeaters were placed at the middles, the setup slack at
the moment outputs fell by 0.087 ns on average, and the same pins in the
base revision fell by 0.073 ns, so about 14 ps is left for the ECO itself.
Neither that difference nor the slack itself follows the distance from the
middle. A least-squares fit over the 130 outputs gives -1.8 ps per 100 um
(``scripts/eco_repeaters.py``). A repeater 178 um off the middle of a haul
of 1.2 to 1.6 mm leaves its halves at most 30% apart in length, each of
them a short line for an ``sg13g2_buf_4``, and the worst output keeps
1.552 ns of setup slack in the revision's sign-off.
