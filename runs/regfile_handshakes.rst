APPLY after a read of 0, and error events reported twice
=========================================================

Two faults in the register file's handshakes reached release 2.1's RTL
(commit 77dc1c9).

CTRL.APPLY showed ``apply_pending | resend_pending | cfg_busy``. The flag
``cfg_busy`` fell as soon as the core's acknowledge was seen, but a new
transfer could start only once ``cfg_idle`` rose, after the acknowledge had
fallen again, some 3 ``hclk`` and 3 ``clk`` cycles later. An APPLY written in
that gap set ``apply_pending`` and waited, and the transfer register copied
the set only when the handshake went idle, so a register written right
after the APPLY joined its set. The resends after a reset use the same
handshake and had the same gap. CTRL.APPLY now reads 1 until ``cfg_idle`` is
1 and the fabric half's link is up, so an APPLY written after a read of 0
starts its transfer in the next cycle and copies the set as it stands at the
end of its write.

On ``stat_start`` the status transfer register loaded
``err_pending | err_event``, while ``err_pending`` was loaded with
``err_event``, so an event in a report's start cycle went into that report and
into the next one as well. An ERRORS bit that software had cleared then came
back with no new event. The pending events now clear when a report starts.

Commit f15fba1 holds both mends.

Unit testbench
--------------

``make regfile_handshakes`` (``tb/unit/regfile_handshake_tb.sv``) runs
three parts at ``clk`` periods of 8.0 and 7.5 ns, each at 8 ``hclk``
phases (4 for the error part):

- ``apply_gap`` applies a set, polls CTRL until it reads 0, waits 0 to 10
  idle ``hclk`` cycles, and writes APPLY with a Z_OFFSET write in the next
  transfer. The core must get the set as it stood at the end of the APPLY
  write. The polls start 0 or 1 cycle late, so that the first read of 0 also
  falls in the cycle in which CTRL.APPLY falls.
- ``resend_gap`` does the same after the resend that a core reset starts.
- ``error_once`` pulses one event bit from 4 ``clk`` cycles before to 24
  after a change of the dwell count, reads ERRORS until the bit shows,
  clears it, forces two more reports and reads ERRORS again, which must be 0.
  The part counts the pulses that fall in a report's start cycle
  (``stat_start``) and fails if none does.

The testbench was run on both register files with the same command; the
old one was taken with ``git show 77dc1c9:rtl/meu_regfile.sv``.

.. list-table::
   :header-rows: 1

   * - part, ``clk`` period
     - points
     - 77dc1c9
     - f15fba1
   * - ``apply_gap``, 8.0 ns
     - 176
     - 4 errors
     - passed
   * - ``apply_gap``, 7.5 ns
     - 176
     - 3 errors
     - passed
   * - ``resend_gap``, 8.0 ns
     - 176
     - 8 errors
     - passed
   * - ``resend_gap``, 7.5 ns
     - 176
     - 6 errors
     - passed
   * - ``error_once``, 8.0 ns
     - 116, 4 in a start cycle
     - 4 errors
     - passed
   * - ``error_once``, 7.5 ns
     - 116, 4 in a start cycle
     - 4 errors
     - passed

The old file's first error::

    FAIL regfile_handshake_tb: 29 errors, first: apply_gap at 8.0 ns, hclk
    phase 0, poll delay 1: APPLY 0 hclk cycles after the read of 0 gave the
    core Z_OFFSET 0x300c, written after it

Every APPLY error on the old file came at a gap of 0, right after the first
read of 0. With one idle cycle or more, the APPLY landed after the old gap
had closed. A version of the testbench without the late start of the polls
passed on the old file, because its first read of 0 never fell in the
cycle in which CTRL.APPLY falls.

``make mutants_regfile_handshakes`` puts each old line back on its own and
runs the same testbench. Both copies fail it, the APPLY mutant with 21
errors and the error mutant with 8. Both targets run in ``make ci``.

Bench case apply_gap
--------------------

The case ``apply_gap`` applies a set with command 2, which ends at the first
read of 0, then writes Z_OFFSET, writes 1 to CTRL with command 1 (an APPLY
with no wait) and writes Z_OFFSET again. After a read of CTRL comes a
dwell whose records differ under the two Z_OFFSET values in every gate, and
it must use the value written before the APPLY. The case passes on the
mended RTL at seeds 0 to 10, and also on the old RTL at the same seeds: the
bench's bus lands the APPLY 6 or more ``hclk`` cycles after CTRL.APPLY
falls (6 at seed 0, 10 at seed 10), after the old gap had closed. It runs
on the seed 2 line of the bench's run list, since sign-off allows at most
12 runs. The unit testbench covers the earlier cycles.

What was not run
----------------

The unit testbench drives the register file alone, with ``start_waiting``
at 0, so the take's wait for a dwell's first sample is not part of it
(``make config_take`` covers that). Neither testbench was run on a routed
netlist.
