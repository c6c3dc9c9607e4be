Test cases for revision 2
=========================

Revision 2 changes the function in three places against release 1.2's masks
(specification, section "Mask revisions"): V takes the opposite sign and
clamps to -32767 .. 32767, PHASE_OK also needs LOW_POWER clear, and ID reads
0x4D455532. The RTL holds both functions behind its parameter REVISION
(default 2). This run brings the reference model, the cases and the
testbench to revision 2 and shows that the new cases tell the revisions
apart. It was made on the working tree over commit f72afd0, in a build
folder of its own.

Model and cases
---------------

``model/meu_model.py`` computes revision 2 unless it is given revision 1
(``engine_gate``, ``dwell_detail`` and ``Block`` take a revision, and
``id_value`` gives ID). ``model/gen_cases.py`` builds every case once more
under revision 1 without writing it and prints where the two differ. Every
one of the 16 existing cases changes, so all were regenerated. Each file
keeps the generator's header line. The differences that the generator
printed, in records or in ID reads of the stimulus:

.. list-table::
   :header-rows: 1

   * - case
     - fields that differ from revision 1
   * - ``workload``
     - V 1536, ID reads 24
   * - ``weather_m16``, ``short_m``, ``g64_m4``, ``shrink``, ``filter_w``,
       ``width_sweep``
     - V alone (96, 224, 320, 304, 512 and 192 records)
   * - ``g64_m1``
     - PHASE_OK 5, REPLACED 7, PHIDP 100, KDP 94 (V is 0 at M = 1)
   * - ``config``
     - V 240, PHASE_OK 3, PHIDP 22, KDP 22
   * - ``errors``
     - V 388, PHASE_OK 15, REPLACED 11, PHIDP 491, KDP 165, ID reads 192
   * - ``m_over``, ``test_reset``
     - V 32 and 184, ID reads 24 each
   * - ``regs``, ``ahb_errors``, ``resets``
     - V 72, 16 and 382, ID reads 73, 49 and 169
   * - ``extremes``
     - V 176, PHASE_OK 16, REPLACED 16, PHIDP 16, ID reads 24

Three cases are new, each in files of its own (``tests/cases/README.rst``
describes them). The generator stops unless each differs from revision 1 in
its own fields alone.

.. list-table::
   :header-rows: 1

   * - case
     - content
     - differs from revision 1 in
   * - ``velocity``
     - V before the clamp at 0, 1, -1, exactly +32768 and -32768, beyond
       both, of both signs in between, at a VEL_SCALE of 0, and V = 0 at
       M = 1
     - V 75 of 112 records
   * - ``phase_low_power``
     - 15 gates with SNR_OK, LOW_POWER and RHO above RHO_THR: one alone, a
       run of four, gates 0 and 31 together and a mix of eight, three of
       them with SV exactly 0
     - PHASE_OK 15, REPLACED 39, PHIDP 75, KDP 74
   * - ``id_decode``
     - ID between reads of CTRL, STATUS, ERRORS, DWELLS, NOISE_H and
       RHO_THR, ERROR responses at 0x001, 0x002 and 0x080 to 0x800, and ID
       after each reset
     - 117 ID reads

The bench's own ID reads now expect 0x4D455532, or the revision given by
``+revision=N``. The new cases were added to four bench entries of
``design.json``: unrandomized in the second entry, and with seeds 1, 2 and 4
(``velocity``, ``phase_low_power``, ``id_decode``). The number of entries
stays at twelve, the most that sign-off takes.

Commands
--------

``make bench_rtl`` and ``make bench_netlist`` run the testbench in the
simulator, on the RTL or on a netlist with the Liberty cell models, and pass
on its ``BENCH PASS`` line alone. ``BENCH_TESTS`` and ``BENCH_ARGS`` give
the cases and further plusargs. ``BENCH_REVISION=1`` passes
``+revision=1`` and, for the RTL, compiles a copy of the top whose REVISION
defaults to 1::

    make BUILD_DIR=BUILD bench_rtl BENCH_TESTS=config,filter_w,phase_low_power BENCH_ARGS=+seed=2
    make BUILD_DIR=BUILD bench_rtl BENCH_REVISION=1 BENCH_TESTS=velocity
    make BUILD_DIR=BUILD bench_netlist BENCH_REVISION=1 BENCH_TESTS=velocity \
        BENCH_NETLIST=REL12/layout/8_final.v
    make BUILD_DIR=BUILD mutants_revision2
    signoff run signoff/nzega_meu.toml --only bench --out BUILD/so_bench -D build=BUILD -j 4

Here ``REL12`` is the build folder of release 1.2, read only.

Results on the RTL
------------------

Sign-off's bench check passed all twelve entries in Verilator (16 of 16
items, 17 s with the build). Each run took 0.2 to 0.5 s, and 1.8 s for
``extremes`` with the reset sweep. The workload run still gives 5,629 of
5,632 cycles. The same twelve entries in the simulator all ended in
``BENCH PASS``, in 1.5 to 10.6 s each (44 s in all). ::

    pass run/test=g64_m1,g64_m4,shrink,test_reset,velocity,phase_low_power,id_decode: BENCH PASS
    pass run/test=regs,ahb_errors,id_decode,seed=4: BENCH PASS
    case phase_low_power: 128 records checked at command 1043

Sign-off's coverage and mutation checks (``--only coverage,mutants``, 5
min) passed with the new entries: 99.853% of lines and 99% of branches,
30 of 30 mutants and 18 of 20 in control logic, with the same two
survivors as in release 1.2.

Results on release 1.2's netlist
--------------------------------

Each case ran alone on the final netlist of release 1.2 with
``BENCH_REVISION=1``, so the bench's own ID reads expect that netlist's ID
and only the case's checks can fail. All 19 cases fail, 1.0 to 8.1 s each.
The new cases also fail with ``+seed=1``, and on the RTL with
``BENCH_REVISION=1``, at the same first errors.

.. list-table::
   :header-rows: 1

   * - case
     - result
     - first error
   * - ``velocity``
     - FAIL
     - record 3 (gate 1) differs in V
   * - ``phase_low_power``
     - FAIL
     - record 5 (gate 3) differs in PHIDP and KDP
   * - ``id_decode``
     - FAIL
     - read of 0x000 returned 0x4d455531
   * - ``regs``, ``ahb_errors``, ``resets``
     - FAIL
     - read of 0x000 returned 0x4d455531
   * - ``g64_m1``
     - FAIL
     - record 37 (gate 35) differs in PHIDP and KDP
   * - ``extremes``
     - FAIL
     - record 34 (gate 0 of radial 2) differs in V
   * - ``workload``, ``weather_m16``, ``short_m``, ``g64_m4``, ``shrink``,
       ``config``, ``filter_w``, ``errors``, ``m_over``, ``test_reset``,
       ``width_sweep``
     - FAIL
     - record 2 (gate 0) differs in V

Lines from the netlist's logs::

    ERROR at 5604.0 ns in case velocity: record 18 (radial 1, gate 0) differs in V
      expected gate 0 Z 25855 ZDR 508 RHO 32608 V 32767 SIGMA 0 PHIDP -51 KDP 0 FLAGS 0000110
      got      gate 0 Z 25855 ZDR 508 RHO 32608 V -32768 SIGMA 0 PHIDP -51 KDP 0 FLAGS 0000110
    ERROR at 5268.0 ns in case phase_low_power: record 11 (radial 0, gate 9) differs in PHIDP FLAGS
      expected gate 9 Z 26299 ZDR 15225 RHO 65535 V 0 SIGMA 0 PHIDP 229 KDP 4195 FLAGS 0011010
      got      gate 9 Z 26299 ZDR 15225 RHO 65535 V 0 SIGMA 0 PHIDP 431 KDP 4195 FLAGS 0011110
    ERROR at 1535.6 ns in case id_decode: read of 0x000 returned 0x4d455531, expected 0x4d455532

As a control, the revision 1 files of ``velocity``, ``phase_low_power``,
``id_decode`` and ``g64_m1`` were written into a scratch folder outside the
repository and run on the same netlist with ``+revision=1``. All four
passed, so the failures above come from the revision and not from the
gate-level setup.

Mutants
-------

Each target writes a copy of one RTL file with ``tb/mutate_line.py`` and
runs the bench on the RTL with that copy. It passes only when the bench
reports ``BENCH FAIL``, and fails when the bench passes or gives no
verdict. The V and PHASE_OK mutants change the bank and its gate check
alike, so that the records, not the gate check, must catch them.
``make mutants_revision2`` runs all five in 4.6 s and is part of
``make ci``.

.. list-table::
   :header-rows: 1

   * - target
     - change
     - result
   * - ``mutant_phase_low_power``
     - PHASE_OK without the LOW_POWER term (``meu_engine.sv`` lines 791
       and 802)
     - killed by ``phase_low_power``, record 5 differs in PHIDP and KDP
   * - ``mutant_velocity_sign``
     - V passed on without the negation (lines 761 and 772)
     - killed by ``velocity``, record 3 differs in V
   * - ``mutant_velocity_wrap``
     - V negated in 16 bits, so +32768 wraps to -32768 instead of
       clamping
     - killed by ``velocity``, record 18 differs in V
   * - ``mutant_id_byte``
     - ID bit 0 left set, 0x4D455533 (``meu_regfile.sv`` line 51)
     - killed, the bench's own first ID read returned 0x4d455533
   * - ``mutant_id_decode``
     - the ID's change of ``hrdata[1:0]`` decoded without address bit 6
       (line 320)
     - killed by ``id_decode``, read of 0x040 returned 0x00000002

The phase and wrap mutants were also run against the 16 older cases
alone. ``g64_m1`` and ``extremes`` kill them as well.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - check and bad input
     - result
   * - ``bench_rtl``, ``bench_netlist`` on revision 1
     - FAIL, as in the tables above
   * - ``bench_netlist`` with a missing netlist
     - stops at ``test -f``
   * - ``bench_rtl`` with ``-timeout 2000``, which ends the run early
     - fails with the simulator's status, no verdict
   * - ``mutant_velocity_sign`` with the unmutated RTL in place of the copy
     - ``mutant survived: the bench passes on mutant_velocity_sign``
   * - ``mutant_velocity_sign`` ended early by ``-timeout 2000``
     - ``no verdict from the bench on the mutant``
   * - generator, ``velocity`` without its scales of 65535 and the two
       fitted ones
     - ``velocity case lacks: +32768, -32768, above +32768, below -32768``
   * - generator, ``phase_low_power`` with the weak V amplitude raised
       from 700 to 7000
     - ``gate 9 should pass SNR and RHO with LOW_POWER set``
   * - generator, ``id_decode`` without VEL_SCALE = 0, so its dwell's V
       differs as well
     - ``id_decode does not tell revision 1 by its own field alone``
   * - bench's own ID read, with ``mutant_id_byte``
     - ``read of 0x000 returned 0x4d455533``

The bad inputs of the generator were made with ``sed`` in scratch copies
outside the repository, and the two mutant runs on a bad input replaced
``rtl_with`` on make's command line.

Not checked
-----------

- The bench stops after 20 errors. On release 1.2's netlist ``id_decode``
  reaches that limit in its first ID reads, so its reads of the neighbours
  were not reached there.
- The older cases ran on release 1.2's netlist without a seed only.

Fixed netlists
--------------

Once the fix existed, the three new cases ran on both fixed netlists of the
working build at commit 9cb052c, without a seed and with ``+seed=1``
(``make bench_netlist BENCH_NETLIST=build/fix/8_final.v`` and
``build/eco/8_final.v``, ``BENCH_TESTS=velocity,phase_low_power,id_decode``).
All four runs passed. Sign-off itself judges the fixed revisions, so its
gate-level check runs every bench entry, the new cases included, on each
fixed netlist. That check passed on the fixed base in the release run
(``runs/release_1.3.rst``). The base layout of release 1.2, synthesized
with REVISION=1, is no longer judged by sign-off.
