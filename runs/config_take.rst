Configuration take of a dwell and resets across the handshakes
===============================================================

Two faults of release 2.1's RTL (commit e26c628) let a dwell run on a set
that the specification does not give it. The sample input loaded a dwell's
set (``dwell_cfg``) when the dwell's first sample left the head of the
three-entry input buffer, not when that sample was accepted, so an APPLY
that landed while the core was still behind the input reached a dwell that
had already started. In the register file, ``hresetn`` alone reloaded the
transfer register ``cfg_xfer`` at every ``hclk`` edge while the core could
still be taking it, and the take flags ``cfg_take`` and ``stat_take`` were
cleared by their own domain's reset alone, so a link reset in the
acknowledge phase could start a second take. The mend holds the core's take
of a new set while a sample that can start a dwell waits in the sample
input, clears each take flag with its handshake's link reset, and loads the
transfer register after ``hresetn`` only once ``hresetn`` has risen.

Case config_accept
------------------

The case (``tests/cases/config_accept``, from ``model/gen_cases.py``)
accepts a dwell's first sample and then writes 1 to CTRL with command 1,
which sets APPLY without waiting. The new set differs from the pending one
in every field, and the generator checks that the dwell would differ in
every record on the late set (Z and ZDR of every gate, and PHIDP, KDP, RHO
and FLAGS of most). A read of CTRL, which the testbench repeats until APPLY
reads 0, comes before the next dwell, so that dwell takes the new set
whatever the testbench's timing. The case has four parts.

.. list-table::
   :header-rows: 1

   * - part
     - first sample of the dwell under test
     - late set
   * - fill
     - ends the last pulse of a dwell of M = 2, G = 192 at gate 10, so
       MARKER fills 182 gates before the core reaches the sample
     - APPLY written after the sample
   * - drain
     - taken while the last pulse of a dwell of M = 2, G = 16 drains from
       the input buffer
     - APPLY written after the sample
   * - hold
     - third of three dwells of M = 1, G = 17 back to back
     - APPLY written after the sample
   * - fabric reset
     - as in the fill part
     - the reset values that ``hresetn`` alone sends

The write is queued once the sample has been accepted, so it lands after
the acceptance on every seed. On the old RTL the new set reaches the
pending copy at least 4 ``hclk`` and 3 ``clk`` cycles later, about 105 ns,
and within about 250 ns with the testbench's other-slave transfers. A probe
of ``cfg`` and ``dwell_cfg``, compiled beside the testbench in a scratch
run, saw 105 to 128 ns at seed 10 and in the single parts. The fill takes
182 last-pulse gates, and the old RTL loaded the dwell's set 5.9 us after
the acceptance at one engine and 8.0 ns, and 1.38 us after it at four
engines and 7.5 ns. The fill and fabric reset parts therefore expose the
fault on every seed. The drain part cannot, since its sample left the
buffer 88 ns after the acceptance at one engine and 8 ns after it at four.
The hold part's sample also waited 88 ns at one engine, where 17 gates at
one per 4 cycles outlast the engine's 29 cycles, and 360 ns at four
engines, where it waits for the radial two before it.

The testbench ran the case on the old RTL and on the mended one with
``make bench_rtl BENCH_TESTS=config_accept BENCH_ARGS=+seed=N``, at seeds 0
to 40, at 8.0 and at 7.5 ns (``+period_ns=7.5``). On the old RTL every run
fails at the first record of the fill part's dwell, which carries the late
set's Z_OFFSET (0x0C00 against 0x1200) and ZDR_OFFSET::

    ERROR at 24764.0 ns in case config_accept: record 194 (radial 1, gate 0) differs in Z ZDR
      expected gate 0 Z 12813 ZDR -128 RHO 65535 V 0 SIGMA 0 PHIDP 0 KDP 0 FLAGS 1111000
      got      gate 0 Z 10226 ZDR 256 RHO 65535 V 0 SIGMA 0 PHIDP 0 KDP 0 FLAGS 1111000

The testbench stops after 20 errors, so each part was also run alone, from
scratch cases outside the repository, at one and at four engines (a copy of
the top with ``ENGINES = 4``).

Register file unit testbench
----------------------------

``tb/unit/meu_regfile_tb.sv`` drives ``meu_regfile`` alone with a core
reset synchronizer, an AHB-Lite master and the core's status inputs, and
runs each part at ``clk`` 8.0 and 7.5 ns with ``hclk`` 20 ns. Before each
transfer it stretches one low phase of ``hclk`` to set the phase of its
edges against ``clk``. Every reset is held for 80 ns and ``hresetn`` is
released 1.5 ns after an ``hclk`` edge.

.. list-table::
   :header-rows: 1

   * - part
     - stimulus
   * - take
     - writes a set that differs from the reset values in every field and
       APPLY, then drops ``hresetn`` from the rise of ``cfg_req_sync``
       through the take cycle in steps of 0.25 ns, at 16 phases of ``hclk``
       (1,024 falls at 8.0 ns, 960 at 7.5 ns)
   * - take_ack
     - drops ``hresetn`` in the acknowledge phase of the transfer
       (``cfg_req_sync`` and ``cfg_ack`` at 1) in steps of 2.5 ns, at 8
       phases
   * - report_ack
     - reports a dwell count and error events, clears ERRORS right after
       the take, then drops ``rst_n`` in the acknowledge phase of the report
       in steps of 2.5 ns, at 8 phases
   * - take_late_clear
     - as take, over the take cycle alone, with the clear of ``cfg_take``
       arriving late (see below)

The simulator has no delay, so the link reset clears both halves of a
handshake in the same instant and the second take of the acknowledge phase
cannot occur by itself. In take_ack and report_ack the bench therefore
models the reset reaching the acknowledge flop first, by holding the
synchronized request at 1 across the first edge after its link reset falls.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - transfer register
     - ``cfg_xfer`` changes while ``cfg_take`` is 1
   * - one take per request
     - ``cfg_take`` or ``stat_take`` rises with no request open (a second
       take)
   * - whole set
     - the pending copy is valid and equals neither set
   * - set after the reset
     - once CTRL.APPLY reads 0, the pending copy is not the reset values
       after ``hresetn`` alone, or not the applied set after ``rst_n`` alone
   * - ERRORS
     - ERRORS reads other than 0 after its clear and the core reset
   * - DWELLS
     - DWELLS is not 0 from the core reset to the end of the part
   * - coverage
     - no fall of ``hresetn`` came in the take cycle before an ``hclk``
       edge, or no fall came in an acknowledge phase

The run ends with ``PASS meu_regfile_tb`` or ``FAIL meu_regfile_tb:`` and
the first error, and a watchdog fails it without a verdict. ``make
regfile_resets`` runs it in about a second and fails unless the log holds
the PASS line. ``RTL_LIST`` selects the RTL. On the old RTL::

    ERROR at 380012.20 ns in part take at 8.0 ns: cfg_xfer changed to the reset values 0.20 ns after cfg_take rose
    part take at 8.0 ns failed: 64 errors, first: cfg_xfer changed to the reset values 0.20 ns after cfg_take rose
    part take_ack at 8.0 ns failed: 400 errors, first: cfg_take rose with no configuration request open, a second take
    ERROR at 1787772.45 ns in part report_ack at 8.0 ns: ERRORS after its clear and a core reset reads 0x00000002, expected 0x00000000
    part report_ack at 8.0 ns failed: 256 errors, first: stat_take rose with no status request open, a second report take
    FAIL meu_regfile_tb: 1454 errors, first: take at 8.0 ns: cfg_xfer changed to the reset values 0.20 ns after cfg_take rose

In the take part every fall of ``hresetn`` in the take cycle that is
followed by an ``hclk`` edge before the take edge fails, 64 of 1,024 at
8.0 ns and 106 of 960 at 7.5 ns. The mended RTL passes::

    1375862.0 ns: take at 7.5 ns: hclk phase 16 of 16, 960 falls, 106 in the take cycle before an hclk edge, 0 errors
    1877279.4 ns: report_ack at 8.0 ns: hclk phase 8 of 8, 136 reports, 128 falls of rst_n in the acknowledge phase, 128 with the skew model, 0 errors
    PASS meu_regfile_tb

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - old RTL (e26c628)
     - mended RTL
   * - ``config_accept``, seeds 0 to 40, 8.0 and 7.5 ns
     - 82 of 82 fail, record 194
     - 82 of 82 pass
   * - fill part alone, one and four engines
     - fails, 20 errors
     - passes
   * - fabric reset part alone, one and four engines
     - fails, 20 errors
     - passes
   * - hold part alone, four engines, seeds 0 to 16, 8.0 and 7.5 ns
     - fails, all 17 records
     - passes (seeds 0 to 3)
   * - hold part alone, one engine
     - passes
     - passes
   * - drain part alone, one and four engines
     - passes
     - passes
   * - ``make regfile_resets``, take
     - 64 errors at 8.0 ns, 106 at 7.5 ns
     - pass
   * - ``make regfile_resets``, take_ack
     - 400 and 372 errors
     - pass
   * - ``make regfile_resets``, report_ack
     - 256 and 256 errors
     - pass

The checks that the old RTL does not fail were each run once on a bad input,
in scratch copies under ``build/`` that are not part of the repository.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - pending copy loading its low half from its own old value
     - whole set check fails
   * - register file that sends no set after ``hresetn``
     - set after the reset fails, ``cfg_valid 0``
   * - DWELLS kept through the link reset
     - ``DWELLS holds 101 after the core reset``
   * - request that never rises
     - ``cfg_req_sync did not rise within 2000 ns``
   * - bench with one phase and no acknowledge steps
     - all three coverage checks fail
   * - bench with a run limit of 100 us
     - ``FAIL meu_regfile_tb: no verdict``, make fails
   * - bench without its PASS line
     - make fails
   * - model that gives a running dwell the late set
     - the generator stops, ``a dwell took the wrong set``
   * - four equal sets
     - the generator stops, ``gate 0 is the same under both sets``
   * - dwell started before the read of CTRL
     - the generator stops, ``a dwell starts while an APPLY transfer may
       still run``

Mutants of the mend
-------------------

Two mutants of the mended RTL (commit e277ecb) passed the testbench with
config_accept and ``make regfile_resets``. In ``mutant_take_started`` the
transfer register loads at every ``hclk`` edge while ``hresetn`` is low, as
before the mend (``cfg_fresh`` with ``(fabric_link_ok | !xfer_loaded)``).
That matters only while the clear of ``cfg_take`` is still on its way after
``hresetn`` falls, and a simulation without delay clears it in the same
instant. In ``mutant_take_third_entry`` the term of ``start_waiting`` for a
full input buffer is replaced by 0, so a take goes through while a dwell's
first sample is the third entry of the buffer. Both mutants are now killed,
by a new part of the register file testbench and by a new testbench.

The part take_late_clear drops ``hresetn`` in the take cycle with
``cfg_take`` at 1, and holds the core half's link reset (``core_link_n``)
high for 2.0 ns from the fall, so that the clear reaches ``cfg_take`` late.
The hold is set before ``hresetn`` falls, because a process woken by the fall
would race the reset's own propagation. The part fails when ``cfg_xfer``
changes while ``cfg_take`` is 1, and when no ``hclk`` edge came during a
hold.

The configuration take testbench (``tb/unit/config_take_tb.sv`` with
``tb/unit/config_take_run.sv``, ``make config_take``) drives ``nzega_meu``
at one and four engines, with ``clk`` at 8.0 and 7.5 ns and ``hclk`` at
20 ns. Each point resets both domains, waits until the reset values are
pending, writes a set that differs from them in every field without APPLY,
sets the phase of ``hclk`` against ``clk``, and offers the samples of one
scenario at full rate into an always ready moment stream. A run without
APPLY finds when the first sample of the dwell under test is accepted. The
sweep then ends the write of 1 to CTRL from 160 ns before that acceptance
to 140 ns after it, one ``hclk`` edge at a time, at 4 phases of ``hclk``,
which gives 60 points for each scenario and period. At four engines the
last pulse drains at the input's rate, so the drain scenario runs at one
engine alone.

.. list-table::
   :header-rows: 1

   * - scenario
     - dwell under test
   * - fill
     - its first sample (M = 1, G = 64) ends the last pulse of a dwell of
       M = 2, G = 64 at gate 10 and waits while that pulse is filled
   * - drain
     - M = 1, G = 16, accepted while the last pulse of a dwell of M = 2,
       G = 16 drains from the input buffer
   * - hold
     - third of three dwells of M = 1, G = 17 back to back

A monitor keeps, for every dwell start that the stimulus marks, the
pending copy as the edge that accepted the sample left it, since a take at
that edge comes before the sample waits. You can add ``+engines=1`` or
``+engines=4`` to the run to sweep one engine count alone.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - dwell copy
     - ``dwell_cfg`` after a ``cfg_load`` differs from the pending copy
       kept at the acceptance of that dwell's first sample
   * - dwell starts
     - a load comes with no dwell start accepted, or a dwell start is
       never loaded
   * - stream
     - a sample is not taken, or the records are not G for each dwell,
       within 60 us
   * - transfer
     - CTRL.APPLY still reads 1 after 20 us, the pending copy does not end
       with the new set, or a dwell start is accepted with ``cfg_valid`` at 0
   * - coverage, for each scenario and period
     - no point lands the new set before the dwell's first sample, none
       after it, no take comes while a first sample waits, or, at one
       engine, none while it is the third entry of the buffer

``make mutants_config_take`` writes each mutant into a copy in its own
folder with ``tb/mutate_line.py`` and runs the testbench that must fail
it, ``meu_regfile_tb`` for ``mutant_take_started`` and ``config_take_tb
+engines=1`` for ``mutant_take_third_entry``. It fails when a testbench
passes or gives no verdict. CI runs both targets after
``regfile_resets``. On the mended RTL::

    1329900.8 ns: engines 1, clk 7.5 ns, drain: 60 points, 20 on the new set, 16 with a take while a first sample waited (APPLY -58.6 to 7.1 ns from its acceptance), 4 of them as the third entry
    2228522.0 ns: engines 4, clk 7.5 ns, hold: 60 points, 20 on the new set, 40 with a take while a first sample waited (APPLY -48.5 to 137.1 ns from its acceptance), 0 of them as the third entry
    2228522.0 ns: 360 points at one engine, 240 at four
    PASS config_take_tb

On the mutant of the buffer term::

    1329900.8 ns: engines 1, clk 7.5 ns, drain: 60 points, 20 on the new set, 16 with a take while a first sample waited (APPLY -58.6 to 7.1 ns from its acceptance), 4 of them as the third entry
      4 points failed (APPLY -58.6 to -52.9 ns from the acceptance), 4 errors
    mutant killed: FAIL config_take_tb: 28 errors, first: engines 1, clk 8.0 ns, fill, hclk phase 0, APPLY 13 hclk after the anchor: the dwell copy loaded the new set, and the pending copy held the reset values when the dwell's first sample was accepted 1820.0 ns before

.. list-table::
   :header-rows: 1

   * - run
     - old RTL (e26c628)
     - mended RTL
     - ``mutant_take_started``
     - ``mutant_take_third_entry``
   * - ``make regfile_resets``
     - fails, 1,624 errors, take_late_clear 64 at 8.0 ns and 106 at 7.5 ns
     - passes, 48 and 68 holds with an ``hclk`` edge, 1.2 s
     - killed, 116 errors, all in take_late_clear (48 and 68)
     -
   * - ``make config_take``
     - fails at 310 of the 314 points with a take while a first sample
       waited, in every scenario at both periods and engine counts
     - passes, 600 points, 39 to 49 s
     -
     - killed at one engine, 28 of 360 points, 28 to 36 s for both
       mutants

The points that kill ``mutant_take_third_entry`` are as many in each
scenario and period (4 to 6) as those with a take while the first sample is
the third entry, and their writes ended 42 to 64 ns before the acceptance.
The old RTL passes 4 of the 20 such points of the hold scenario at one
engine and 8.0 ns. The times are wall-clock times on a machine shared with
layout runs.

The new checks were each run once on a bad input, in scratch copies under
``build/``.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - sweep with no points
     - all four coverage checks fail
   * - write ended only 200 to 400 ns after the acceptance
     - ``no point landed the new set before the dwell's first sample``,
       and the third entry check at one engine
   * - stimulus that marks no dwell start
     - ``the dwell copy loaded the reset values with no dwell start
       accepted``
   * - one record more expected
     - ``32 records of 33``
   * - RTL whose dwell copy never loads
     - ``2 dwell starts accepted and 0 dwell copy loads``, ``never loaded``,
       ``not taken within 8000 ns``
   * - RTL that takes no set and raises ``smp_ready`` without one
     - ``accepted without a valid pending copy``, ``CTRL.APPLY still reads
       1``, ``the pending copy ends with 0000...``
   * - run limit of 100 us
     - ``FAIL config_take_tb: no verdict``, make fails
   * - ``+engines=2``
     - ``FAIL config_take_tb``, make fails
   * - mutant targets with a testbench file missing
     - ``no verdict``, make fails, for both mutants
   * - mutant target with a monitor that never compares
     - ``mutant survived``, make fails
   * - take_late_clear with no delay on the clear
     - ``no hclk edge came while the clear of cfg_take was held``

Not checked
-----------

The case runs in the testbench at one engine, where only its fill and
fabric reset parts can fail, and the hold part's wait at four engines was
seen on the seeds above rather than derived. The skew model of the unit
testbench is one order of arrival, with the request held across a whole
clock edge. The simulator cannot show a pending copy that captures part of
a changing ``cfg_xfer``, so the whole set check was seen failing only on a
bad input. The unit testbench ties ``start_waiting`` to 0, so the register
file's wait for a dwell start is covered through the case and the
configuration take testbench. Neither
test ran on a netlist, and sign-off was not run. The testbench passes a
case whose files are missing, with 0 commands, so the case's place in
``design.json`` does not show that its files are present.

The late clear of take_late_clear is one delay on the whole core half's
link reset, which also holds ``cfg_req_sync`` and ``cfg_ack`` for those
2.0 ns. The configuration take testbench checks the dwell copy through
internal signals (``cfg_load``, ``dwell_cfg``, ``cfg``, ``cfg_take`` and
the buffer's count), not the records, and its streams have no bubbles or
stalls. It sweeps APPLY alone, not the reset values that ``hresetn`` sends.
At four engines no point reaches a full buffer, so the mutant of the buffer
term is killed at one engine alone, by 28 of 360 points.
