Spectrum width mutant
=====================

The mutation check of the base sign-off (run ``signoff_base``) left mutant
30 alive, next to two control mutants::

    survivor 30 (all): rtl/meu_engine.sv:475: g_eng[0].u_eng.sig_in_q[6] inverted (Yosys's $dff, pin Q, bit 6 of 16)

``sig_in_q`` holds the EXP2 operand of the spectrum width, LWS + ((LOG2(LR)
- 10240 + LN2 - D) >>> 1). Bit 6 lies in the fraction f and in the index of
the ECORR entry, so inverting it moves the mantissa by 46 to 86 of 1024.
The table gives, for each whole part i of the operand, the SIGMA values that
EXP2 yields and how many of the 1024 fractions give another SIGMA with bit 6
inverted (counted with ``model/meu_model.py``).

.. list-table::
   :header-rows: 1

   * - whole part
     - SIGMA
     - fractions that change SIGMA
   * - below 0
     - 0
     - 0
   * - 0 to 3
     - 0 to 15
     - 10, 92, 322 and 664
   * - 4
     - 15 to 31
     - 936
   * - 5 to 15
     - 31 to 65312
     - all 1024
   * - 16
     - 65216 to 65535
     - 10
   * - above 16
     - 65535
     - 0

A gate whose width is forced to zero (LR <= 0 or M = 1) hides the bit as
well. Any gate whose operand has a whole part from 4 to 15 should therefore
catch the mutant.

Width sweep
-----------

The case ``width_sweep`` was added to find such gates. It runs six dwells
of M = 8 and G = 32 with WIDTH_SCALE at 4, 32, 256, 2048, 16384 and 65535.
Along each radial the Gaussian spectrum width rises from 0.01 to 0.25 of
the pulse rate, and every other gate is at 5 dB SNR instead of 25 dB, so it
fails the SNR test and takes the multi-lag path. Of its 192 gates, 153 get
their SIGMA from EXP2, with whole parts from -1 to 16 on the lag-0 path and
from -1 to 14 on the multi-lag path. With bit 6 inverted, 116 of them would
give another SIGMA. The case runs in the bench entry ``+test=weather_m16,
short_m,width_sweep +seed=1``, which now simulates 85 us instead of 56 us.

The same count over the other cases shows that a missing width range was
not the cause. Every case but ``g64_m1`` (M = 1) already has such gates,
from 5 in ``ahb_errors`` to 1076 in ``workload``, where every gate with
SIGMA from EXP2 has a whole part from 4 to 10 and would change.

Why the mutant survives
-----------------------

The mutant is not an inverted bit 6 in the stored value. Synthesis turns the
enabled register into a plain flip-flop with a multiplexer in front, and the
mutation inverts the flip-flop's output for every reader, the hold path
included. In the mutated netlist of the check (``mutants/mutated.v``)::

    assign _3196_ = _1511_[6] ^ _3330_[30];
    assign _2569_ = _3323_ ? _0352_ : { _1511_[15:7], _3196_, _1511_[5:0] };
    assign _0366_ = _1517_[25] ? _1508_ : { _1511_[15], _1511_[15], _1511_[15:7], _3196_, _1511_[5:0] };

Here ``_1511_`` is ``sig_in_q``, ``_3323_`` its load enable ``token[25]``,
and ``_0366_`` the EXP2 operand, which selects ``rho_in_q`` under
``token[26]``. The proof that the mutant changes no output runs as follows.

1. Let b be the correct bit 6 and s the stored one. A load edge sets s = b.
   Every later edge without a load stores the inverted output, so s
   toggles. After k edges without a load, readers see b exactly when k is
   odd.
2. The only reader of ``sig_in_q`` is the EXP2 operand in the cycle of
   ``token[27]``. ``token`` shifts on the same gated clock as ``sig_in_q``,
   so a gate's read comes exactly two edges after its load edge (the edge
   that ends its ``token[25]`` cycle). No clock gating or stopped clock
   can change that count.
3. The edge between them is a hold edge unless ``token[25]`` is high again
   in the cycle in between, which needs two ``fin_valid`` pulses one cycle
   apart. The sample input admits a last-pulse gate to an engine only after
   that engine's ``cool`` counter has run out, so such gates enter the lag
   unit at least 4 cycles apart. The lag unit and the array pipeline delay
   every gate by the same number of stages, with no stall. The engine's own
   assertion (``!fin_valid || token[3:1] == 3'b000``) checks the spacing in
   every bench run.
4. A core reset clears ``token`` together with the sample input and the
   pipelines, so no read follows a reset without its own load.

Every read therefore comes after exactly one hold edge (k = 1) and sees the
correct bit, whatever the ports do. The mutant can only show with gates one
cycle apart at an engine, which the design never produces. The check's own
proof starts from a zero state and would need the spacing rule from the
sample input through both pipelines, which it does not settle within its
minute, so it reports a survivor. No test can kill it, and it stays listed.

Simulation of both forms
------------------------

``make mutant_sigma`` (``tb/mutant_sigma.py``) checks this by simulation.
It writes two copies of the RTL with a changed ``meu_engine.sv`` and leaves
``rtl/`` as it is:

* ``output_inverted`` puts the mutation in exactly as synthesis forms it.
  The flip-flop is renamed ``sig_in_stored``, ``sig_in_q`` is its output
  XOR 16'h0040, and the flip-flop loads ``dc_late.lws + sig_half`` under
  ``token[25]`` and ``sig_in_q`` otherwise, so the hold path feeds back the
  inverted output.
* ``load_inverted`` inverts bit 6 where the value is loaded
  (``sig_in_q <= (dc_late.lws + sig_half) ^ 16'h0040``).

The script stops if any edit does not match exactly once. It builds the
testbench on each copy with Verilator from the files of ``design.json``,
with the options of the sign-off's bench, the kit's SRAM models and
``tb/clock_gate_cell.sv``, and runs every bench entry of ``design.json`` one
after the other. It passes only when ``output_inverted`` passes every entry
and ``load_inverted`` fails at least one. A build error, a missing tool or
an entry without a verdict fails the run.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench entries passed
     - first mismatch
   * - mutation as synthesis forms it
     - 12 of 12
     - none
   * - bit 6 inverted at the load
     - 0 of 12
     - SIGMA in every entry

The unchanged RTL passes all 12 entries in the ``design,bench`` run listed
under Commands. The first mismatch of ``load_inverted`` in the entry with
``width_sweep``::

    ERROR at 14572.0 ns in case weather_m16: record 2 (radial 0, gate 0) differs in SIGMA
      expected gate 0 Z 17960 ZDR 3090 RHO 39200 V -721 SIGMA 169 PHIDP 36 KDP 6943 FLAGS 0011001
      got      gate 0 Z 17960 ZDR 3090 RHO 39200 V -721 SIGMA 177 PHIDP 36 KDP 6943 FLAGS 0011001

The end of the run::

    load_inverted   +test=resets,regs,g64_m4 +seed=9              FAIL  BENCH FAIL: 20 errors, first: record 3 (radial 0, gate 1) differs in SIGMA
    mutant_sigma: output_inverted passes 12 of 12 entries, load_inverted fails 12 of 12
    PASS mutant_sigma

Proof of the load spacing
-------------------------

``make formal_sigma`` proves the timing in steps 2 to 4 for the engine on
its own. ``tb/formal/meu_engine_sigma_check.sv`` is bound into
``meu_engine`` and asserts that whenever ``token[27]`` is high,
``token[25]`` was high two cycles before and low one cycle before. It
assumes the engine's input rule (``!fin_valid || token[3:1] == 3'b000``
while ``rst_n`` is high) and a reset in the first cycle, and ``rst_n`` is
free after that. ``tb/formal/meu_engine_sigma_proof.sv`` wraps the engine
with its outputs open, so only the ``token`` chain is left in the model.
The design's own assertions are removed from the proof, so that only the
check can fail. SBY runs two tasks with ``abc pdr``.

.. list-table::
   :header-rows: 1

   * - task
     - input rule
     - expected
     - result
   * - ``prove``
     - assumed
     - PASS
     - PASS, proved in frame 28
   * - ``no_spacing``
     - dropped
     - FAIL
     - FAIL at step 28

Without the rule the counterexample has gates in two consecutive cycles,
which is exactly the case that step 3 excludes::

    [meu_engine_sigma_prove] engine_0: Proved output 0 in frame 28.
    [meu_engine_sigma_prove] DONE (PASS, rc=0)
    [meu_engine_sigma_no_spacing] summary:   failed assertion meu_engine_sigma_proof._witness_.check_2465 at meu_engine_sigma_check.sv:47.7-47.37 step 28
    [meu_engine_sigma_no_spacing] DONE (FAIL, rc=0)

The ``no_spacing`` task is marked ``expect fail``, so the target fails if
either task gives another result. A copy of the job in which the ``prove``
task also dropped the rule ended with ``DONE (FAIL, rc=2)``.

Results
-------

The coverage and mutation checks were run again on the tree with the new
case (run ``mutant_sigma``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_base``
     - ``mutant_sigma``
   * - mutants over all modules
     - 29 of 30 caught (96.7%), 3 proved equivalent
     - 29 of 30 caught (96.7%), 3 proved equivalent
   * - control mutants
     - 18 of 20 caught (90%)
     - 18 of 20 caught (90%)
   * - survivors
     - 30, 94, 108
     - 30, 94, 108
   * - lines covered
     - 1316 of 1324 (99.4%)
     - 1322 of 1324 (99.8%)
   * - branches covered
     - 558 of 564 (98.9%)
     - 559 of 564 (99.1%)

Every mutant has the same verdict as before. Six more lines and one more
branch are reached, among them the branch at line 237 of
``meu_sample_in.sv``, which the bench entry with seed 1 now takes. The
clamps of the phase fit (``meu_phase_unit.sv`` lines 590 to 593) and the
``cond_else`` at ``meu_sample_in.sv`` line 391 are still not reached.

Commands
--------

You can repeat the runs from the repository root::

    python3 model/gen_cases.py
    git diff --stat tests/cases
    signoff run signoff/nzega_meu.toml -D build=build/rel -j 4 --only design,bench --out build/mut_sigma/so_bench
    signoff run signoff/nzega_meu.toml -D build=build/rel -j 4 --only coverage,mutants --out build/mut_sigma/so_mutants
    signoff run signoff/nzega_meu.toml -D build=build/rel -j 4 --only gatesim --out build/mut_sigma/so_gatesim
    make mutant_sigma MUTANT_SIGMA_DIR=build/mut_sigma2/mutant_sigma
    make formal_sigma FORMAL_SIGMA_DIR=build/mut_sigma2/formal_sigma

The regeneration left every other case byte for byte the same. The
``design,bench`` run passed 16 of 16 bench items. The ``coverage,mutants``
run took 19 s and 425 s. The gate-level run passed all 24 items, the entry
with ``width_sweep`` included, on the synthesized and the final netlist of
``build/rel`` from every start state. ``make mutant_sigma`` took 23 s
(about 10 s to build each copy, 4 compile jobs) and ``make formal_sigma``
took 1 s. Without the folder variables they write to
``build/verif/mutant_sigma`` and ``build/verif/formal_sigma``. Neither is
part of CI.

Not checked
-----------

The proof covers the ``token`` chain of one engine. The spacing of gates at
the engine input is shown by the engine's own assertion in every bench run,
and is not proved from the sample input's ``cool`` counter through the lag
unit and the array pipeline. That the EXP2 operand in the ``token[27]``
cycle is the only reader of ``sig_in_q`` (step 2), and that one hold edge
cancels the inversion (step 1), rest on reading the RTL and the mutated
netlist, and on ``make mutant_sigma``. No proof of equivalence between the
mutated netlist and the RTL was run. The per-gate counts of the width
operand come from the reference model, with the operand logged by a short
script that is not kept. The whole sign-off was not run again.
