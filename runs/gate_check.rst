Gate check seen to fail
=======================

Every gated bank carries ``meu_gate_check``, which asserts in each cycle
outside scan shift that the bank's next state equals the one that it would
take on the free clock. To see the check fail, a gate's enable was narrowed
in a scratch copy of the RTL, the testbench was run, and the copy was
restored. None of these edits was committed.

.. list-table::
   :header-rows: 1

   * - narrowed enable
     - run
     - result
   * - lag unit, stage 1: ``beat_valid && !beat_gate[0]``
     - ``signoff run --only bench``
     - every run failed in ``u_lag.u_stage1_check.gated_next``
   * - array pipeline, parked words: ``park_read[2] && park_set[2]``
     - ``signoff run --only bench``
     - ``FAIL bench 0 of 12 items passed``, each run stopped by
       ``u_array.u_park_check``
   * - dwell constants, slot fill 1: ``... && !mnv[0]``
     - ``signoff run --only bench``
     - 14 of 16 items failed, ``u_dconst.g_slot[1].u_noise_check.gated_next:
       gated bank takes 00000014f, free bank would take 00000019a``
   * - engine gate: ``fin_valid || eng_busy[0]``
     - engine unit testbench
     - failed in ``u_active_check``, ``gated bank takes 001084083d, free bank
       would take 002108105d``

The check drives nothing and synthesis keeps none of it, so it costs the
layout nothing. Where a bank's gate enable is its load condition, which is
most of them, the check only guards the two against drifting apart; the
load conditions themselves are judged by the records that the testbench
compares with the reference model.
