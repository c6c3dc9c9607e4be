Design review
=============

The plan of Nzega-MEU was read against the requirements by reviewers who had
no part in it, working concrete cases through it step by step. Each fault
that they could show is a row below, with its failing case, its severity,
the fix or the reason for none, and the test or run that covers it. A second
reading added rows C1 to C6, each worked through on the plan as it then
stood. A reading of the signed-off repository before release 1.0 added rows
D1 to D6, each shown on the committed files and runs. A reading of release
1.0 on its way to tapeout added rows E1 to E5. A reading of the power and
clock-gating plan of release 1.2, from the specification and the
requirements alone, added rows F1 to F8. Each of its cases was then worked
on the RTL, and where the RTL already behaved, the fix is to the
specification's text.
A unit testbench of the two-port wrapper, written from the specification
after release 1.2, added rows G1 and G2. A reading of revision 2 and its
ECO plan (``fix.rst``), from the specification and the requirements alone,
added rows H1 to H12. Each was then checked on release 1.2's netlist and on
the fixed layouts. A reading of release 2.0's plan (the clock tree top with
the macro pins, the ``scan_en`` tree and its constraints, the spares and the
grid), from the specification, the requirements and the plan alone, added
rows J1 to J8. Each was then checked on release 2.0's layouts and
constraints. One reviewer who got only the specification, the requirements
and the plan of release 2.1 (one layout closed at 7.5 ns and signed off at
125 and 133 MHz) added rows K1 to K13, which the section Release 2.1 below
gives with the fix as it was made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A sink that is not ready for one cycle makes a formatter that acts on
       last cycle's ``mom_ready`` send record 0 twice, and every later
       record lands one gate off.
     - high
     - ``mom_valid`` and ``mom_data`` come from an output register loaded
       with ``mom_ready`` straight from the pin. Only ``smp_ready`` is
       registered.
     - bench runs with consumer stalls (``+seed=1`` to ``+seed=9``), each record checked against the model and held still while stalled
   * - R2
     - Three sequential phase passes need 1,536 cycles after the last pulse
       at M = 2, G = 512, N = 4, against 1,024 per dwell.
     - high
     - One streaming pass after the unfolding pass, both filter iterations in
       register windows, phase buffers that alternate between radials, and
       parking in the lag-2 and lag-3 macros with a guard per gate.
     - bench run ``g64_m1,g64_m4,shrink``, which asserts the dwell bound at M = 1 and M = 4 with G = 64 and the wait when G falls; the workload's goal ``dwell_cycle_ratio`` in sign-off
   * - R3
     - A configuration snapshot taken once serves two dwells when software
       writes W and the Z offset during a dwell.
     - high
     - APPLY makes a multi-word change atomic, and each dwell takes its own
       copy at its first gate (see C2).
     - bench runs with the ``config`` case, which rewrites and applies every register in mid-dwell and checks each dwell against its own set
   * - R4
     - At M = 4 after M = 8, the lag-3 slices add the previous radial's
       parked results to the term of pulse 3, the last.
     - medium
     - The final sum is zero for p < k, the term alone for p = k and the
       stored sum plus the term only for p > k.
     - bench runs with the ``short_m`` case (M = 1 to 4, each after M = 8)
   * - R5
     - With N = 2 and input bubbles, a fixed 4-cycle frame gives engine 0
       gate 2 two cycles after gate 0.
     - medium
     - A gate is admitted only when its engine took its previous gate at
       least 4 cycles earlier.
     - the engine's spacing assertion, under the bench runs with input bubbles; at ENGINES = 1 only the 4-cycle spacing occurs
   * - R6
     - A chain link from an ``hclk`` register to a ``clk`` register misses
       hold in shift mode by about 1.75 ns, hidden by the crossing
       exceptions.
     - medium
     - Chains never mix clocks. Chains 0 to 14 hold ``clk`` registers and
       chain 15 the ``hclk`` registers. The crossing bounds apply in
       ``func`` only. In ``shift`` the functional inputs of the scan
       registers are not selected, so hold is not checked between the
       clocks there, while setup stays timed at 40 ns.
     - shift-mode setup and hold in sign-off (check ``slack``), and ``make scan_shift`` through all 16 chains
   * - R7
     - Clocking the macros 0.2 to 0.4 ns early, with 0.3 ns of tree skew,
       exceeds the 0.6 ns skew limit.
     - high
     - Macro clocks are balanced with the tree, and every macro input is
       launched by a falling-edge register fed by a rising-edge register.
     - hold at the fast and slow corners in sign-off (check ``slack``), clock skew and port skew in sign-off (check ``clocks``), and ``make clock_check`` over every sink, macro pins included
   * - R8
     - One LOG2 unit per engine makes the last pulse 640 cycles at G = 512,
       a dwell ratio of 1.03.
     - high
     - Two LOG2 units per engine and a slot-by-slot schedule.
     - the engine unit testbench ``tb/unit/meu_engine_tb.sv`` with gate spacings of 4 to 7 cycles, and the workload's goal
   * - R9
     - Sizing to the nearest 110,000 cells can select N = 3 where N = 4
       also fits.
     - medium
     - None. The size target stands, and the dwell bound scales with N.
     - ``runs/sizing.rst``: 108,082 cells at N = 1, 133,509 at N = 2 and 178,579 at N = 4 gave N = 1
   * - C1
     - Radial 0 with G = 512 is in pass 1 while radial 2, with M = 2 and
       G = 64, runs pass 0 into the same single-port buffer, so one port
       needs a read and a write in one cycle.
     - high
     - Pass 0 writes first and pass 1 waits a cycle. The per-gate parking
       guard keeps unread phase words from being overwritten.
     - the phase unit's assertions on the buffer port (write first, no read of an unwritten gate) under every bench run, and the ``shrink`` case; at ENGINES = 1 the overlap does not arise at the ports
   * - C2
     - A transfer that lands between the engines' load at the last pulse and
       the phase unit's load at pass 0 computes one radial with two sets.
     - high
     - The sample input takes the pending copy once, at the dwell's first
       gate, and the copy travels with the dwell.
     - bench runs with the ``config`` case, with APPLY in pulse 2 and in the last pulse
   * - C3
     - ``hresetn`` falling just before the core copies the transferred set
       clears its source bits at different times, so the core can capture a
       mixture.
     - high
     - The transfer register has no reset and loads only while the
       handshake is idle. Only the handshake control is reset.
     - bench run ``extremes +seed=6 +sweep``, which fires each reset alone and both together across every cycle of an APPLY handshake and checks the set the core ends with
   * - C4
     - A core reset alone clears the pending copy while the register file
       still reads back the applied set, so later dwells run on reset
       values.
     - high
     - After a core reset the register file sends the applied set again,
       and ``smp_ready`` stays low until the core holds it.
     - bench runs with the ``resets`` case, which pulses ``rst_n`` alone after an APPLY and checks the following dwells against the applied set
   * - C5
     - The first AHB transfer after ``hresetn`` rises is lost behind a reset
       synchronizer, although the fabric has already moved on.
     - medium
     - The slave's registers are reset directly by ``hresetn``, whose
       release is synchronous to ``hclk`` and timed as an AHB input.
     - every bench run issues an AHB read in the first ``hclk`` cycle after ``hresetn`` rises, with ``hready`` at 1 from the fabric
   * - C6
     - At N = 4, M = 1 and G = 65, every dwell restarts at engine 0, which
       is still busy, so each dwell takes 68 cycles against 65.
     - medium
     - Last-pulse gates go to the engines in rotation that continues across
       dwell boundaries.
     - the rotation is built and was exercised at ENGINES = 2 to 4 in unit simulation of the sample input; at ENGINES = 1 the case cannot arise
   * - D1
     - An ECO constraint file that left the sample input delay at 3.6 ns
       passed the ECO sign-off, because the included locked limits came
       first and their port entries bound.
     - high
     - The ECO configuration includes its own limits file, written by
       ``scripts/eco_limits.py`` from the locked limits with only the two
       stream budgets changed, and ``make check_eco_limits`` holds it equal
       to the locked file otherwise.
     - the ``sdc`` check on a copy of the ECO constraints with 3.6 ns fails on 68 sample inputs and passes on the committed ones (``runs/eco.rst``); ``make check_eco_limits`` in CI
   * - D2
     - A team that changes the layout tool finds a command in ``flow/``
       that OpenROAD lacks (the repair of the routed design), with nothing
       in ``tools/`` to say so.
     - medium
     - The command stands in the hook ``tools/repair_routed.tcl``, named in
       ``tools/tools.mk``; the stage sets its rules file and margins.
     - ``make repair_routed`` in every flow run; ``tools/README.rst``
   * - D3
     - The chip cannot integrate the ECO revision: ``make handoff`` wrote
       the base views alone.
     - high
     - ``make handoff_eco`` writes the ECO revision's LEF, Liberty at three
       corners, netlist, SPEF, SDC of both modes and GDS, and ``make
       signoff`` collects one folder per revision.
     - ``make signoff`` ends with ``make release``, which fails on a missing or empty file
   * - D4
     - The flow read +0.131 ns of setup slack where sign-off read +0.017 ns,
       so its repair aimed at a margin that sign-off did not see. The worst
       path, a final-sum adder split across macro row R4, drove 147 fF
       through an ``sg13g2_xnor2_1``.
     - medium
     - The final timing reads the extractor that sign-off runs, with each
       corner's capacitance scale. The repair of the routed design extracts
       at the slow corner's capacitance. Each slice has a placement region
       beside its macro's pins.
     - ``runs/correlated_timing.rst``; the placement check ``slice_regions``
   * - D5
     - A mutant of the width operand (``meu_engine.sv`` line 475) survived
       with no record of why.
     - medium
     - None in the design. The mutant cancels itself, since every read comes
       one hold edge after its load.
     - ``make mutant_sigma`` (the mutant as synthesized passes every bench entry, the bit inverted at the load fails all), ``make formal_sigma``, the case ``width_sweep`` (``runs/mutant_sigma.rst``)
   * - D6
     - The layout picture drew a third of the cells grey, the lag unit
       among them.
     - low
     - ``scripts/picture.py`` gives every unnamed cell the unit of the
       named cells on its nets, else of its nearest neighbours.
     - the script reports how many cells each rule placed, and fails on a DEF without unit names
   * - E1
     - The base held no spare cells, so any logic change after the masks
       are made would cost every mask.
     - high
     - 214 islands of spare cells on a grid over every standard-cell area,
       3,127 spares in all, placed after global placement.
     - ``make check_spares`` fails above 150 um from any standard cell to a spare of each kind, and failed on the release 1.0 layout (``runs/spare_cells.rst``)
   * - E2
     - The ECO added 130 repeaters and an antenna diode, so the two
       revisions differed in every layer.
     - high
     - The ECO takes its repeaters from the base's spare buffers and adds,
       removes, resizes and moves no cell.
     - the ECO sign-off's ``frozen`` check keeps ``placement`` and ``base_layers`` (``runs/eco.rst``)
   * - E3
     - The kit's extra DRC rules were never run on the block.
     - medium
     - ``make drc_extra`` runs the drc check with them on both revisions.
     - ``runs/drc_extra.rst``
   * - E4
     - The ECO's limits file called the moment stream's edge east.
     - low
     - ``scripts/eco_limits.py`` writes each stream's edge in the ECO
       revision.
     - ``make check_eco_limits``
   * - E5
     - The release 1.0 record named a folder of the machine it ran on.
     - low
     - Records say how the build folder was made, not where it lay.
     - none; a reading of ``runs/``
   * - F1
     - Stage gates of the engine opened by a free-running 4-cycle frame
       would miss a gate that arrives 5 cycles after the one before, which
       the admission rule allows.
     - high
     - The case does not arise in the RTL. The engine's token is a shift
       register of ``fin_valid``, so each stage gate opens at its fixed
       offset after every gate's arrival, for any spacing of 4 or more, and
       the engine's own gate stays open while any gate is in flight. The
       specification now says so.
     - engine unit testbench (``tb/unit/meu_engine_tb.sv``) with gaps of 4,
       5, 6, 7 and up to 40 cycles, 516 results checked against the model;
       every bench run
   * - F2
     - If the configuration transfer register loaded on every transfer
       start, a re-send after a core reset would carry fields written
       without APPLY.
     - high
     - The case does not arise in the RTL. The transfer register loads on a
       transfer that APPLY starts (``cfg_fresh``), and a re-send after a
       core reset sends its held contents. The specification now names the
       enable.
     - bench case ``resets``, which writes a second set without APPLY and
       then resets the core
   * - F3
     - If ``dwell_cfg`` loaded while the previous dwell's last gates were
       still in the sample input, that dwell's phase configuration would be
       pushed with the next dwell's filter width.
     - high
     - The case does not arise. ``dwell_cfg`` loads at the first beat of
       pulse 0 and the phase configuration is pushed with that beat, so each
       dwell's set travels with it. The gate keeps a hold multiplexer on that
       load, so the load condition is that of release 1.1. The
       specification now says when both happen.
     - bench cases ``config`` and ``filter_w`` (row C2)
   * - F4
     - For a bank whose gate enable is its load condition, the gate check
       compares two copies of one expression, so a wrong load condition
       passes it.
     - medium
     - None in the RTL. The check guards the enable and the load against
       drifting apart, and the load conditions are judged by the records
       that every bench run compares with the model, on the RTL and, in
       sign-off's gate-level runs, on the synthesized and final netlists.
       Listed as a weakness in the README.
     - every bench run; sign-off ``gatesim``
   * - F5
     - The two-port wrappers' read-data registers and the sample input's
       first bank are gated, so an early gated clock could eat the read
       path's 0.4 ns and a port-driven enable the input budget.
     - medium
     - The wrappers' read-data registers were first gated on the read
       request one cycle after it reached the macro. In one layout the
       gated capture clock then arrived 0.47 ns before the macro's and the
       read missed by 0.071 ns, so they are back on the free clock. The
       sample input's entries are gated by the registered ``smp_ready``,
       with a hold multiplexer on ``smp_valid``, so no gate enable comes
       from a port. Sign-off times both paths in both revisions.
     - sign-off ``slack`` of both revisions; interface table in
       ``doc/eco.rst``
   * - F6
     - The plan's power figures could not be checked: no bit counts per
       measure, a table that summed to 180.36 mW, and open shares of 6% and
       8.5% for the final sums and the engine stages, which see the same
       gates.
     - medium
     - The specification gives bits and gates per measure, with the open
       shares read from sign-off's activity of the workload run, and names
       the ``goals`` check of ``power_mw`` against 162 mW in both
       revisions.
     - sign-off ``goals`` of both revisions; ``runs/power_release_1.2.rst``
   * - F7
     - Clock gates change the clock tree and cannot be added by the ECO,
       and the plan did not say that the base changes and the ECO is
       rebuilt.
     - medium
     - The gates are in the base RTL of release 1.2, a new mask set, and
       the metal-only ECO is run again on the new base and judged by its
       own sign-off with ``frozen`` keeping placement and base layers.
     - ECO sign-off; ``make check_spares_eco``
   * - F8
     - The plan claimed that capture tests the enables, left the status
       transfer's enable out and gave 192 field bits against 12 values.
     - low
     - The claim now says that the enables can be tested in capture and
       that no fault coverage was computed. The status transfer enable is
       listed, and FILTER_W (4 bits) is named as the field left ungated.
     - none; a reading of the specification
   * - G1
     - With the history wrapper's write flag stuck at 1 the macro writes
       its held word in every cycle, against the specification's rule
       that macro ports are enabled only when used, and sign-off's
       testbench passes, since no output changes.
     - low
     - None in the design, which enables the port only on a request. The
       wrapper's unit testbench checks every port enable against the
       requests.
     - ``make sram_ports``, ``make mutant_sram_write`` in ``make ci``
       (``runs/sram_ports.rst``)
   * - G2
     - Both sign-off modes hold ``scan_en`` constant, so its paths to the
       scan flip-flops, the clock gates and the macro enables are timed in
       neither, and the rule to change it 1.1 ns after a rising edge rested
       on the macros' hold time alone. Timed in shift with the 8.0 ns
       budget of the shift ports, 143 falling-edge registers of seven
       accumulator wrappers miss setup by up to 2.254 ns at the slow
       corner, because the tree of ``scan_en`` is 4,028 buffers and
       inverters, all but 14 of size 1, up to 34 levels deep. A scan test also
       writes scan data into the macros.
     - medium
     - The integration notes and the specification give a window of 0.1 to
       5.7 ns after the mean clock arrival for a change of ``scan_en``,
       which every timed pin meets at both corners, and say that the
       memories' contents are lost across a scan test. For the next full
       mask set, the flow is to time ``scan_en`` in shift so that it gets
       a shallow tree, and the shift mode of sign-off is to time it.
     - ``make scan_en_timing`` on release 1.2's base layout (run
       ``scan_en_timing``, ``runs/scan_en_timing.rst``), outside sign-off
       and CI
   * - H1
     - The ECO revision is built by running the moment bus ECO again on the
       fixed base, not by fixing release 1.2's ECO database, and is compared
       with release 1.2's base. If that ECO moved or resized a cell, its base
       layers would differ from release 1.2's ECO masks and go unseen.
     - high
     - None needed in the design. The moment bus ECO adds, removes, resizes and
       moves no cell since release 1.1 (``eco/eco.tcl`` stops otherwise), so
       release 1.2's ECO revision has the base's front-end masks. Both fixed
       revisions are held to release 1.2's base by ``[frozen]`` and by
       ``check_base_layers``, which also passes on release 1.2's own ECO GDS
       (``runs/base_layers.rst``). The fixed ECO revision takes the same 131
       spare buffers as release 1.2's.
     - ``[frozen]`` in both sign-off configurations, ``make check_base_layers``
       in ``make signoff``, the repeater list compared with release 1.2's
       (``runs/release_1.3.rst``)
   * - H2
     - If ``v1_q`` or ``phase_ok_q`` had a hold multiplexer or the M = 1
       zeroing on its D pin, a patch that replaces the whole D function would
       lose it, and V would read 888 instead of 0 on a dwell of one pulse.
     - high
     - None needed. In release 1.2's netlist the D pin of each ``v1_q`` bit is
       the Q net of ``v0_q`` alone, both banks load on gated clocks with no
       hold multiplexer, and V is zeroed after ``v1_q``. The fixed netlists are
       proved equal to the RTL.
     - ``make equiv_fix``, ``make equiv_eco``; case ``velocity`` (M = 1) on the
       RTL and both fixed netlists
   * - H3
     - The LOW_POWER flag that the phase patch reads must belong to the gate
       that ``phase_ok_q`` loads, and the record's PHASE_OK and the phase
       unit's must come from the same register.
     - medium
     - None needed. The patch reads ``g_frame[6].g_flags.low_power``, the stage
       that the RTL's SNR_OK term also reads, and PHASE_OK has one register,
       which both the record and the phase unit take.
     - ``make equiv_fix``; case ``phase_low_power`` (alone, consecutive, gates
       0 and G - 1)
   * - H4
     - The overflow flag drove 19 pins from one ``inv_4`` in the first
       placement, over the fanout limit of 8.
     - medium
     - The flag is built twice, each copy for half of the low bits, every wide
       net enters its gates on a pin of its own, and ``eco/fix.tcl`` stops on a
       net of the patch with more than 8 loads.
     - ``electrical`` of both sign-offs; the script's own stop
   * - H5
     - The multicycle argument rests on the engine's input spacing rule, which
       the proof assumes and which only an assertion in simulation checks
       across the whole design. In an at-speed scan capture the token bits come
       from the chains, so ``v1_q`` can load one cycle after ``v0_q``.
     - medium
     - The rule is the one that the width operand's proof (row D and
       ``runs/mutant_sigma.rst``) also rests on. The constraint gives setup 2
       of the 4 cycles, so that the path keeps a bound, and its hold check
       stays at the launching edge. The block has no at-speed scan test, and
       the integration notes say to mask ``v1_q`` in one.
     - ``make formal_velocity`` (fails without the rule); the engine's spacing
       assertion in every bench run
   * - H6
     - The requirements ask that an ECO leave the frozen RTL as it is and carry
       its RTL change as a patch in ``eco/`` that make applies to a copy.
       Revision 2 instead adds a parameter REVISION to the RTL.
     - medium
     - Not changed. The specification of this change asks for the parameter,
       set to 1 for the base, and the base's synthesis gives release 1.2's
       netlist byte for byte and its layout release 1.2's routed DEF byte for
       byte, which ``make signoff`` checks. Listed as an open item in the
       README.
     - ``make check_base_def`` in ``make signoff``, ``make equiv`` (base
       netlist against REVISION=1)
   * - H7
     - Revision 2 gives a positive V for a target that approaches with the
       usual receiver, the reverse of the common meteorological convention.
     - medium
     - None in the design: the sign is what the specification now asks for. The
       specification states in words which motion gives a positive V.
     - case ``velocity`` (both signs)
   * - H8
     - The patch uses most of the logic spares in the islands around the
       engine's velocity registers, so a later ECO there finds fewer.
     - medium
     - The reach of the spares left free is measured per kind on both fixed
       revisions and given in the README and ``fix.rst`` for the next ECO. The
       router's DRC and antenna results of the fix are recorded.
     - ``make spare_reach``, ``make spare_reach_eco``
   * - H9
     - The ID patch relies on all twelve ``data_addr`` bits being registers of
       release 1.2, and on ``data_read`` marking a read's data phase. A byte or
       half-word read of ID must still get its ERROR response.
     - low
     - None needed. All twelve bits are registers of release 1.2's netlist, and
       the patch takes ``hrdata`` after the read gating, so an ERROR read is
       unchanged. The fixed netlists are proved equal to the RTL.
     - case ``id_decode`` (reads at 0x001, 0x002 and 0x080 to 0x800 answer
       ERROR), ``make equiv_fix``
   * - H10
     - The table of mask revisions lists only V and PHASE_OK, while REPLACED,
       PHIDP and KDP of later gates change too, and revision 1 can send V =
       -32768.
     - low
     - The specification's table says so.
     - ``specification.rst``, section Mask revisions
   * - H11
     - The plan's slack figures disagreed (0.59 ns missed in one cycle against
       +23.085 ns at 4 cycles).
     - low
     - ``fix.rst`` gives the figures of the released layout, and the constraint
       gives 2 cycles.
     - ``make fix_paths``
   * - H12
     - The unchanged fill could be read as metal fill.
     - low
     - ``fix.rst`` says that the filler cells are unchanged. The flow writes no
       metal fill.
     - ``[frozen]`` ``base_layers`` (filler cells included)
   * - J1
     - The specification said that 44 macro enables take ``scan_en`` inverted
       and 2 directly, and then put 46 sinks under the inverter. The two
       direct sinks would then see ``scan_en`` inverted and hold their macros
       off in functional operation.
     - high (in the text)
     - The step keeps each sink's polarity, as its report shows: 44
       ``and2`` inputs under the inverter, the two ``nor2b`` inputs and the 32
       scan port gates in the true tree. The specification now says 44.
     - ``build/layout/reports/scan_en_tree.txt``, ``make equiv`` (routed
       netlist equal to the RTL with ``scan_en`` at 0), sign-off's ``rtl``
       and ``gatesim``
   * - J2
     - With no case analysis on ``scan_en`` in shift, every path between
       ``hclk`` and ``clk`` would be timed for hold at one edge, which the
       layout never repairs.
     - high (not met)
     - None needed. The shift constraints keep ``set_false_path -hold``
       between the clocks, with its reason that no chain mixes the clocks.
       Setup between them stays timed at 40 ns.
     - sign-off's ``slack`` in shift at both corners, ``exceptions``
   * - J3
     - A budget on ``scan_en`` against one clock lands the ``hclk`` multicycle
       at 24 ns, and the functional bound of 8 ns between the clocks would
       override it.
     - medium
     - ``scan_en`` has an input delay against each clock, and the paths that
       cross from one budget to the other clock are cut in the layout's
       constraints through the port. ``scan_in[15]`` and ``scan_out[15]``
       refer to ``hclk``.
     - ``constraints/nzega_meu_scan_budget.sdc``, sign-off's ``slack`` and
       ``constrained`` in shift
   * - J4
     - A falling-edge sink needs 2.5 periods, which no multiplier gives, and
       the rising multipliers would check it at 36 ns and hide release 1.3's
       miss.
     - low
     - Falling captures take ``-setup 3`` and ``-hold 2`` with ``-fall_to``,
       which lands on the shift edge at 20 ns.
     - ``constraints/nzega_meu_scan_budget.sdc``, sign-off's shift setup
       (worst ``scan_en`` path to a falling-edge sink)
   * - J5
     - Bisection at the median gives 1,024 leaves and six levels, not the
       table's 999 leaves and five levels.
     - low
     - The step cuts each part to a whole number of full groups, so the
       counts are those of the table. The specification now says so.
     - ``build/layout/reports/scan_en_tree.txt``
   * - J6
     - With the new defaults, a rebuild of release 1.2's base, on which release
       1.3 stands, would no longer give its masks.
     - medium
     - ``RELEASE=1.3`` sets revision 1, the old clock tree, no ``scan_en``
       step and release 1.3's constraints and sign-off configurations
       (``release_1.3/``).
     - ``make release_1.3_check``: the three routed DEFs of release 1.3 byte
       for byte
   * - J7
     - The grid rules allow an island 155.5 um from a cell, beyond the stated
       150 um.
     - low
     - None in the rules. The reach is measured on every build.
     - ``make check_spares`` in ``make signoff`` and ``make ci``
   * - J8
     - One early budget of 0.0 ns has no single meaning across corners, so a
       fast-corner hold at a macro enable could be hidden.
     - medium (not met)
     - None needed. Each budget is set against a reference pin, the register
       whose clock arrives nearest the mean at every corner, so at each
       corner it counts from that corner's own arrival.
     - sign-off's shift hold at the fast corner, ``clocks`` (port budgets
       from the mean arrival)

Release 2.1
-----------

The plan that the reviewer read closed one layout at 7.5 ns with the
sample input in a region of its own, the moment engine in a channel of the
array, the core reset synchronizer moved to the centre of its registers
with a reset tree of its own, and repair free to remove buffers everywhere
but in the ``scan_en`` and reset trees. The engine region, the reset move
and tree, and the buffer rule were withdrawn after trials, as the rows
below and the specification's sections Floorplan, Clock tree and Scan
enable say. The configuration take was changed afterwards (rows L1 to L8).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - In the plan the layout read only the base revision's 133 MHz budgets
       (``smp_*`` 3.375 ns), while the ECO revision keeps the base's cells
       on the sample stream and has 4.125 ns outside the block. The
       ``smp_valid`` to ``smp_ready`` path, at about 3.3 ns in release 2.0's
       ECO revision, has 3.885 ns in such a layout and 3.135 ns in the ECO,
       a miss that spare cells cannot recover.
     - high
     - The layout's constraints (``constraints/nzega_meu_layout_func.sdc``)
       take the sample stream at the ECO revision's 55% (4.125 ns at
       7.5 ns), the tighter of the two revisions, and the moment stream at
       the base revision's 40% (3.0 ns), since the ECO builds the moment
       wires again.
     - sign-off of the ECO revision at 125 and 133 MHz
       (``signoff/nzega_meu_eco.toml``, ``signoff/nzega_meu_eco_133.toml``);
       ``make interface_slack``
   * - K2
     - The 133 MHz budgets are shares of the period, and the ECO's limits
       of that grade are generated, while a neighbour's clock-to-output and
       wire do not shrink with the period. If the chip keeps 4.4 ns on
       ``smp_*`` at 133 MHz, the ECO revision has 2.86 ns for a path of
       about 3.3 ns, which the share-based constraints (4.125 ns) pass.
     - medium
     - None in the design. The locked 133 MHz limits give the stream
       budgets as shares of the period, and the specification's grade
       keeps those shares. The ECO's limits of each grade are written from
       the locked limits of that grade, and ``integration.rst`` gives every
       budget of both grades in ns.
     - ``make check_eco_limits`` in ``make signoff`` and ``make ci``; the
       ``sdc`` check of each of the four sign-offs
   * - K3
     - The plan counts 6.88 ns for a derated clock-to-``A_DOUT``, while the
       specification gives a read of up to 7.03 ns with the derate, which
       leaves 7.5 - 7.03 - 0.24 - 0.32 = -0.09 ns before any wire. Every
       read at 133 MHz then rests on its clock lead, and the read pipeline
       that the specification fixes rules out a change in the RTL.
     - high
     - Each macro's read registers hang on leaves behind the macro's own
       read clock driver, so they are clocked one leaf stage (about 0.22
       to 0.28 ns) after the macro by construction. On the routed layout
       ``flow/clock_trim.tcl`` moves each driver's input to the net that
       puts its read registers 0.08 ns under the latest of the other
       sinks. The specification now derives the read at both periods.
     - sign-off's ``slack`` at both grades in both revisions, setup at the
       slow corner with the derates, which takes every read of the 22
       two-port wrappers
   * - K4
     - Each ``A_CLK`` about 0.27 ns ahead of the registers' median arrival
       breaks the 0.6 ns skew limit when the registers span 2.40 to 2.80 ns
       (``A_CLK`` at 2.18 ns, skew 0.62 ns), and the median is not the
       register that captures the read.
     - medium
     - The read is captured by registers behind the macro's own driver, so
       the lead no longer counts from the median. The routed trim sets each
       group against the latest of the other sinks, which holds the skew
       over every sink to the lead and the spread of the groups. The
       record run ``record_2.1`` has 0.569 ns of skew over every sink, within the limit
       and over the 0.5 ns target.
     - ``make check_clock_tree`` over every sink, the ``A_CLK`` pins
       included, at both corners; sign-off's ``clocks`` at both grades
   * - K5
     - Each new read clock driver adds a load to a balanced tree net, is
       sized by arrival alone and can drive a long wire to the macro with
       a slow edge.
     - low
     - None in the flow. The drivers are chosen from ``sg13g2_buf_4``,
       ``sg13g2_buf_8`` and ``sg13g2_buf_16``, on nets near the pin where
       one serves, and sign-off's electrical check takes the clock slew at
       every pin, the read drivers and ``A_CLK`` pins included.
     - sign-off's ``electrical`` and ``clocks`` at both grades
   * - K6
     - The synchronized core reset release, from the synchronizer's second
       stage to about 1,170 ``RESET_B`` pins, is bounded by the one-period
       maximum delay with no hold check, which hides the clock skew and
       drops the removal check. A second stage clocked at 2.8 ns and a
       register near the clock pin at 2.3 ns give a recovery slack of
       -0.44 ns that the exception passes.
     - high (not met)
     - None needed in the constraints. The one-period bound applies from
       the reset pins alone. The release from ``u_rst_core`` is a register
       path in ``clk`` and is timed for recovery and removal with
       propagated clocks, in the layout as in sign-off. The plan's reset
       tree was withdrawn (row K7).
     - sign-off's ``slack`` (recovery and removal) at both corners and
       grades
   * - K7
     - Moved to the centre of its registers, the synchronizer would land
       on the abutment of macro rows R4 and R5, and legalization could put
       its two stages on opposite sides of the macros, over 400 um apart.
     - medium
     - The move and the reset tree were withdrawn. A balanced reset tree
       of fan-out 8 from the synchronizer's corner missed recovery by
       0.89 ns at placement. With the synchronizer at the centre it met
       there (+0.80 ns), but repair on global routes then made no progress
       in 25 minutes. The synchronizer is left to placement as in release
       2.0.
     - none needed, since the move was not made
   * - K8
     - The engine in the array's centre channel does not fit. Its
       vectoring stages alone take 0.13 to 0.17 mm2, more than the free
       area of a channel over columns 2 and 3 (about 0.134 mm2 after the
       slice regions).
     - medium
     - The engine keeps no region and stays where placement puts it along
       the channels. The specification gives the reason.
     - sign-off's ``slack`` at both grades; ``make route_usage``
   * - K9
     - An inclusive region over the sample input's registers and their
       whole fan-in pulls the parking guard's compare and other logic from
       across the die to the west edge.
     - low
     - The region holds the port side alone: the gates from the ``smp_*``
       inputs to the first registers, those registers and the cone of
       ``smp_ready`` (206 registers and 283 gates, 77.8 x 399.2 um). A
       first version over the whole fan-in pulled the core reset's bypass
       multiplexer and configuration logic west, and the reset recovery
       missed by 3.0 ns at placement.
     - sign-off's ``slack`` at both grades in both revisions;
       ``make trace_ports``
   * - K10
     - Drivers of the ``scan_en`` and reset trees marked dont-touch block
       the sizing that the ``scan_en`` tree relies on, and repeaters that
       repair adds later are not marked and can be stripped.
     - medium
     - The dont-touch rule was withdrawn. With only the ``scan_en`` tree's
       drivers kept, repair stripped the core reset's distribution and the
       release missed recovery by 0.92 ns at placement. ``KEEP_BUFFERS``
       stays as in release 2.0, so repair still sizes every driver and
       removes no buffer. The rule stays an open item.
     - ``make scan_en_timing``; ``make scan_shift`` through all 16 chains;
       sign-off's ``electrical`` and shift-mode ``slack``
   * - K11
     - "Any short path is fixed in the RTL" has no limits, while the
       specification fixes several pipeline depths, and an RTL change also
       invalidates the ECO script and its proof.
     - medium
     - The configuration take of rows L1 to L3 changed the register file
       and the sample input. The base was laid out again and the ECO script
       made again on it.
     - ``make equiv`` and ``make equiv_eco`` (routed netlists equal to
       revision 2); sign-off's testbench and ``gatesim``
   * - K12
     - Closing at 7.5 ns with slack of zero or more does not give the
       125 MHz targets on every path group. A base sample path at
       +0.02 ns at 133 MHz gives +0.295 ns at 125 MHz, short of +0.30 ns.
     - low
     - The 125 MHz grade is signed off on the same layout in both
       revisions.
     - sign-off at 125 MHz (``signoff/nzega_meu.toml``,
       ``signoff/nzega_meu_eco.toml``); ``make interface_slack``
   * - K13
     - With ``test_mode`` free in the layout, ``hresetn``'s bypass into
       ``clk`` would fall under the one-period crossing bound and show a
       false violation.
     - low
     - None in the layout's constraints. ``hresetn`` keeps its functional
       bound of one core period from the pin, and sign-off's shift mode,
       with ``test_mode`` at 1, times its path through the bypass.
     - sign-off's shift-mode ``slack`` and ``constrained`` at both grades

Configuration take and clock pin
--------------------------------

A reading of the register file, the sample input and the floorplan against
the specification gave rows L1 to L4. Rows L5 to L8 were found while their
fixes were tested.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A dwell whose first sample waits in the input buffer behind a fill,
       the parking rule or the buffer's drain loads the pending copy only
       when that sample reaches the dwell control, so an APPLY that lands
       in between computes the whole dwell with the later set.
     - high
     - The sample input raises ``start_waiting`` while a sample with
       ``smp_first_gate`` is in its buffer, and the core's take waits for
       it to fall.
     - case ``config_accept`` in the locked bench's run list (fill, drain,
       hold and fabric reset parts), which fails on the earlier RTL
       (``runs/config_take.rst``)
   * - L2
     - ``hresetn`` falling while the core takes the transfer register let
       the register reload its reset values at the next ``hclk`` edge, so
       the pending copy could capture a mixture of two sets with
       ``cfg_valid`` at 1.
     - high
     - The transfer register loads only once ``hresetn`` has risen, and
       ``cfg_take`` also clears with the core half's link reset.
     - ``make regfile_resets`` (take sweeps over every ``hclk`` phase at
       8.0 and 7.5 ns)
   * - L3
     - ``rst_n`` alone in the status report's acknowledge phase could take
       the report a second time, reload DWELLS with the old count and OR
       cleared errors back into ERRORS.
     - medium
     - ``stat_take`` clears with the fabric half's link reset, which
       either reset asserts.
     - ``make regfile_resets`` (report sweep)
   * - L4
     - The core clock pin stood in the middle of the south edge, off the
       required southwest corner, and the placement check had followed it.
     - high
     - ``clk`` is back at the southwest corner and the check holds it
       within 60 um of the core's west edge. The builder's chain from the
       pin is laid straight in ``sg13g2_buf_16`` (``flow/clock_trunk.tcl``).
     - ``make check_place``, which fails on release 2.1's earlier
       placement (``runs/clock_pin.rst``); ``make check_clock_tree``
   * - L5
     - A core that stays behind its input, for example under a stalled
       moment stream, holds the take, so CTRL.APPLY can read 1 for as long.
     - low
     - None. Carrying a set with each buffered sample would cost about 600
       registers. The specification states the wait.
     - case ``config_accept``
   * - L6
     - An APPLY written between the fall of CTRL.APPLY and the end of the
       handshake's acknowledge was held, and a register written in the
       cycle after it joined that set. The resends after a reset had the
       same gap.
     - medium
     - CTRL.APPLY reads 1 until the handshake is idle and the link is up,
       so an APPLY written after a read of 0 starts its transfer in the
       next cycle and copies the set as it stands at the end of its write.
     - ``make regfile_handshakes`` (APPLY 0 to 10 ``hclk`` cycles after the
       first read of 0, after an APPLY and after a resend), which fails on
       77dc1c9, and ``make mutant_apply_gap``; case ``apply_gap`` at the
       top level, whose APPLY lands after the earlier gap had closed
   * - L7
     - An error event in the cycle in which a status report started went
       into that report and stayed pending, so it was reported twice, and
       an ERRORS bit cleared after the first report came back.
     - medium
     - The pending events clear when a report starts.
     - ``make regfile_handshakes`` (an event 4 cycles before to 24 after a
       change of the dwell count, then a clear and two reports), which
       fails on 77dc1c9, and ``make mutant_error_twice``
   * - L8
     - The locked bench reports BENCH PASS with zero commands when a case
       file is missing.
     - low
     - None; the bench is locked. The case files are committed with their
       generator.
     - ``git ls-files tests/cases``

