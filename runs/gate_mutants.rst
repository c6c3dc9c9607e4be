Clock gate mutants
==================

Most gated banks carry ``meu_gate_check``, which compares the gate's enable
with the bank's load condition. Where both are the same expression, which is
most banks, the check compares two copies of one expression and cannot fail,
and it never looks at the gate's output. Whether a wrong gate is seen
therefore rests on the top-level bench alone. ``make mutants_gates``
(``gate_mutants.mk``) puts that to the test: for one functional bank of each
of the twelve units with gates it runs the bench on two mutants of the
gate's enable.

* ``closed``: the enable tied to 0, so the bank never loads.
* ``late``: the enable through a register on the gate's own input clock,
  with the unit's asynchronous reset (reset value 0), so the bank loads one
  cycle after it should. In the engine that clock is the engine's clock,
  which the top gates; in the register file it is ``hclk`` with
  ``hresetn``.

Only the ``.en`` connection of the one ``meu_clock_gate`` instance changes.
The bank's load condition and its gate check keep the original expression.
``tb/gate_mutants.py`` writes the copy of the unit into
``$(VERIF_DIR)/mutant_gates/TARGET/``. It stops unless the instance name
occurs exactly once and has one ``.en`` and one ``.clk``, and stops if the
copy is unchanged. Where the gate sits in a generate loop, a condition on
the genvar can limit the change to some iterations (the lag unit's stage
4). Each target runs the bench on the RTL with the copy in place of the
unit, through ``$(call simulate,...)``, and passes only on ``BENCH FAIL``. A
bench that passes is a surviving mutant and fails the target; so does a run
without a verdict. ``mutants_gates`` runs all 24 targets to their end, at
most three simulations at once (``GATE_MUTANTS_JOBS``), lists every verdict
and fails unless all 24 were killed.

All 24 copies elaborate in Yosys (``read_slang`` with the assertions left
out, ``proc``, ``check`` reporting no problem). In each ``late`` copy the
delay register is an asynchronous-reset flip-flop (``$aldff``) driving the
gate's enable: one in most units, 16 for the accumulator slices, 22 for
the two-port wrappers (16 accumulator and 6 history macros), 11 for the
register fields, 2 for the two phase windows, and 6 in the lag unit, of
which only stage 4's drives a gate.

Mutants and results
-------------------

.. list-table::
   :header-rows: 1

   * - unit, instance
     - bank
     - test
     - first bench error, ``closed`` and ``late``
   * - sample input, ``u_beat_cg``
     - the beat to the lag unit (gate, pulse, slot, flags, tag, engine,
       samples)
     - ``g64_m4``
     - both: watchdog, nothing moved for 200000 ns (expected word 2 of 322)
   * - lag unit, ``u_cg`` of stage 4
     - the history samples read from the macros, and the gate's fields
     - ``g64_m4``
     - both: watchdog, as above
   * - array pipeline, ``u_fin_cg``
     - the middle column's final sums, and the gate, tag, last flag and
       engine with them
     - ``g64_m4``
     - both: watchdog, as above
   * - accumulator slice, ``u_fin_cg``
     - the final sum of a last-pulse gate, in all 16 slices
     - ``g64_m4``
     - both: ``mom_data or mom_last is unknown while mom_valid is high``
       at 5964.0 ns
   * - dwell constants, ``u_take_cg``
     - tag, M, NOISE_V and SNR_THR of the dwell
     - ``short_m``
     - both: ``mom_data or mom_last is unknown`` at 5196.0 ns
   * - engine, ``u_z_cg``
     - Z and V (cycle 27)
     - ``g64_m4``
     - closed: ``mom_data or mom_last is unknown`` at 5964.0 ns; late:
       ``record 2 (radial 0, gate 0) differs in V``
   * - phase unit, ``u_scale_cg``
     - KDP's product, PHIDP, the record's gate and last flag
     - ``g64_m4``
     - both: ``mom_data or mom_last is unknown`` at 5964.0 ns
   * - phase window, ``u_line_cg``
     - the delay line of 32 phases, in ``u_mean`` and ``u_fit``
     - ``filter_w``
     - both: ``mom_data or mom_last is unknown`` at 4452.0 ns
   * - formatter, ``u_out_cg``
     - ``mom_data``
     - ``g64_m4``
     - both: ``mom_data or mom_last is unknown`` at 5964.0 ns
   * - register file, ``u_cg`` of ``g_field``
     - every configuration field of 8 bits or more
     - ``regs``
     - both: ``read of 0x020 returned 0x00000000, expected 0x00ffffff`` at
       3755.6 ns
   * - two-port wrapper, ``u_write_cg``
     - write address and data, in every two-port macro
     - ``g64_m4``
     - both: ``mom_data or mom_last is unknown`` at 5964.0 ns
   * - top, ``u_cg`` of ``g_eng``
     - the whole moment engine, behind its own gate
     - ``g64_m4``
     - both: watchdog, as above

All 24 were killed. None survived, so none is marked as a survivor. The
watchdog line in full is ``ERROR at 209868.0 ns in case g64_m4: watchdog:
nothing moved for 200000 ns (samples offered 658 of 1295, expected word 2
of 322, smp_ready 0, mom_valid 0)``. The bench stops after 20 errors; most
runs reach that limit, and all but the watchdog runs and the register pair
also show records that differ in value further on (for example the late
formatter: 1 unknown record, then 5 records that differ and 4 out of
order).

In the six sample-input, lag-unit and array-pipeline runs the design's own
assertions also fail, from 4 to 29,661 times: an unknown ``fin_valid``
reaches the engine, which fails both its spacing assertion
(``meu_engine.sv`` line 871) and its ``u_active_check``. The target shows that count next to
its verdict, but only the bench's verdict kills a mutant.

Not killed by the unknown start alone
-------------------------------------

The bench starts every register from X, and 13 of the 24 first errors are
an unknown record: the mutated bank still holds its unknown start when it
is read. In six of the eight watchdog runs the hang, too, comes with
unknown values in the engine. To see whether the bench also catches the wrong timing itself,
all 24 targets were run once more with the simulator's option that starts
every register at 0, given on make's command line (in ``CELL_MODELS``) for
this diagnostic only, into ``verif/diag_x0_mutants``. The unchanged RTL
passes ``g64_m4``, ``short_m``, ``filter_w`` and ``regs`` that way. All 24 were killed again: 14 by a record that
differs in value (for example the late formatter, ``record 2 (radial 0,
gate 0) differs in Z ZDR RHO V FLAGS``; the late phase unit first at
``record 66 (radial 1, gate 0) differs in PHIDP KDP gate mom_last``; the
late phase window first at ``record 34 (radial 1, gate 0) differs in PHIDP
KDP FLAGS``), the register pair by the same read as above, and the other
8 by the watchdog, now without any failing assertion, so those designs hang
on wrong values rather than on X.

Run times
---------

On this machine, with a load average of about 5 from other work:

.. list-table::
   :header-rows: 1

   * - run
     - wall time
   * - ``make mutants_gates``, 3 simulations at once (the default)
     - 7.7 s and 10.0 s in two runs; each mutant 0.3 to 2.4 s, the
       watchdog runs the longest
   * - the same with ``GATE_MUTANTS_JOBS=1``
     - 24.0 s
   * - ``make gate_mutants_selftest``
     - 1.3 s

The first full run, before the verdict took the bench's ``ERROR at`` line
rather than any line starting with ``ERROR``, took 13.7 s. Each simulation
uses the 2 threads of the ``simulate`` macro, so ``mutants_gates`` uses at
most 6. It forces ``-j3`` on its inner make whatever ``-j`` it was given;
under a parallel outer make, make warns ``-j3 forced in submake: resetting
jobserver mode``.

The verdict seen to fail
------------------------

* ``mutant_gate_selftest_identity`` writes the same copy with the enable
  only put in parentheses (``.en ((take))`` in the formatter). It printed
  ``mutant survived: the bench passes on mutant_gate_selftest_identity
  with +test=g64_m4`` and make ended with status 2.
  ``make gate_mutants_selftest`` runs it and passes only when it fails with
  that line: ``PASS gate_mutants_selftest: the unchanged copy survives and
  its target fails``.
* ``mutants_gates`` with ``GATE_MUTANTS="mutant_gate_formatter_out_late
  mutant_gate_selftest_identity"`` on the command line listed ``SURVIVED
  mutant_gate_selftest_identity +test=g64_m4 1.2 s: the bench passes with
  the mutant``, then ``mutants_gates: 1 of 2 gate mutants killed`` and
  ``FAIL mutants_gates: 1 gate mutants not killed``, and ended with
  status 2.
* A run ended early (``-timeout 2000`` added to ``CELL_MODELS`` on the
  command line) gave ``no verdict from the bench on the mutant`` and
  status 2.
* A test list with a missing case (``GATE_MUTANT_TEST=g64_m4,no_such_case``)
  stops before the simulation with ``no bench case no_such_case in
  tests/cases``. Without that check the bench would pass: a case whose
  files are missing loads 0 commands and 0 records and ends in
  ``BENCH PASS``, which would look like a surviving mutant.

Gates outside the list
----------------------

As a scratch run, not kept in the make file, the same macro ran both kinds
on every gate whose instance name is unique in its file: 52 of the 54 gate
instances in ``rtl/`` (the phase unit's two instances named ``u_cg`` were
left out). On ``g64_m4``, 95 of the 104 mutants were killed (38.6 s at three
at once). The nine others were run on each of the twelve bench entries of
``design.json`` (106 s):

.. list-table::
   :header-rows: 1

   * - mutant
     - entries that kill it
   * - formatter ``u_count_cg`` (DWELLS count), closed
     - 10 of 12, by its DWELLS reads; not the entries of seeds 1 and 2
   * - formatter ``u_count_cg``, late
     - none
   * - register file ``u_report_cg`` (DWELLS and CORE_READY on ``hclk``),
       late
     - none
   * - register file ``u_xfer_cg`` (the configuration transfer register),
       late
     - none
   * - phase unit ``u_park_cg``, late
     - the 9 entries with a seed
   * - phase window ``u_place_cg``, late
     - the 9 entries with a seed
   * - register file ``u_stat_cg``, late
     - 5: those with ``errors`` or ``resets``
   * - register file ``u_take_cg`` (the core's pending copy), late
     - 2: those with ``test_reset``, ``smp_ready rose at clk edge 6 after
       the restart in test mode, not by edge 5``
   * - phase window ``u_arm_cg``, late
     - 1: ``config,filter_w,phase_low_power +seed=2``, ``record 482
       (radial 15, gate 0) differs in PHIDP KDP``

Why the three late ones survive every entry, from reading the RTL (not
proved):

* ``u_count_cg``: DWELLS counts one cycle later and reaches the same value.
  The count crosses to the fabric through the status transfer, and the
  cases read DWELLS only after 24 reads of ID, about 1 us, so one cycle
  cannot show. It is close to an equivalent mutant.
* ``u_report_cg``: the reported DWELLS and CORE_READY load one ``hclk``
  cycle after ``stat_take``. The transfer register does not change until
  the acknowledge has crossed back through a two-stage synchronizer, so
  they load the same value 20 ns later, which the bench's status reads,
  with retries for up to 4 us, cannot see.
* ``u_xfer_cg``: the transfer register loads one ``hclk`` cycle after
  ``cfg_fresh``, at the edge where ``cfg_req`` rises, and the core takes it
  only after ``cfg_req`` has crossed a two-stage synchronizer. The one case
  found in which it loads another value is a field write whose data phase
  is the cycle right behind the APPLY write's. The bench's ``apply_set``
  follows that write with a read of CTRL and polls until APPLY clears, and
  the resets that open every case undo the random preamble, so no case
  has such a write. The mutant also takes away the one ``hclk`` cycle by
  which the register settles before the request, a margin that a
  simulation at zero delay cannot see.

Not checked
-----------

- The scan's nine mutants were tried on the twelve entries of
  ``design.json`` only, not on further seeds, and the reasons for the three
  survivors were not checked by a proof or by a case of their own.
- Only the bank picked for each unit is in ``mutants_gates``. The scan
  above is a single run, and its make file is not kept.
- The bench was not run in Verilator on the mutants; sign-off runs its
  bench there.

Commands
--------

From the repository root, with ``include gate_mutants.mk`` in the
Makefile::

    make mutants_gates BUILD_DIR=/var/cache/nzega-meu/gate_mutants_build
    make gate_mutants_selftest BUILD_DIR=/var/cache/nzega-meu/gate_mutants_build
    make mutant_gate_regfile_field_late GATE_MUTANT_TEST="regs,config +seed=4"

The runs above used a make file outside the repository that includes the
Makefile and ``gate_mutants.mk``, since the Makefile does not include it
yet. The verdicts and logs are in
``/var/cache/nzega-meu/gate_mutants_build/verif/mutant_gates``.
