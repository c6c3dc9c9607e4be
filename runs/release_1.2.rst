Release 1.2
===========

Release 1.2 is commit 7b12710. It was cloned afresh, with ``build/`` made a
link to a new, empty cache folder outside the checkout and the locked files
beside the checkout, and ``make signoff`` was run there once (run
``release_1.2``). It built the RTL to GDS, the spare cells, the hand-off
views of both revisions, the metal-only ECO, the project's own checks and
both sign-offs, and collected the release folders, in 62 minutes 3 seconds at four
threads (two for the ECO)::

    SIGNOFF PASS nzega_meu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nzega_meu_eco: 31 passed; not applicable: rebuilt, levels, faults
    cp: error copying 'build/layout/8_final.odb' to 'build/release/base/nzega_meu.odb': No space left on device
    make exit 2

The machine's disk had filled with the working builds of the candidate
layouts, so the last step, which copies the results into the release
folders, stopped after both sign-offs had passed. Once the working builds
were deleted, ``make release`` in the same checkout collected both folders
from the run's results and rebuilt nothing::

    base revision complete in build/release/base
    ECO revision complete in build/release/eco
    make exit 0

The sign-off summaries are in ``runs/reports/signoff_release_1.2_base.txt``
and ``runs/reports/signoff_release_1.2_eco.txt``, and the project's own
checks in ``runs/reports/own_checks_release_1.2.txt``. The ``record`` check
compared both revisions with ``runs/signoff.csv``, which the working build's
sign-offs of the same commit's layout had written with ``--record``, and
found every main figure within 2%.

The routed DEF of the base revision is byte for byte the one of that working
build, from which ``doc/layout.png``, ``doc/eco_repeaters.rst``, the
interface table of ``doc/eco.rst`` and ``runs/power_release_1.2.rst`` came,
so the flow repeats exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - base
     - ECO
   * - power on the workload
     - 180.34 mW
     - 145.47 mW
     - 145.55 mW
   * - setup slack, slow corner, functional mode
     - +0.172 ns
     - +0.118 ns
     - +0.118 ns
   * - hold slack, fast corner
     - +0.086 ns
     - +0.101 ns (shift), +0.106 ns (functional)
     - the same
   * - clock gates, registers behind them
     - 28, 9,512
     - 178, 18,427 of 19,767
     - the base's
   * - clock gating checks of the enables, worst setup (slow) and hold
       (fast)
     - not listed
     - +1.572 ns, +0.257 ns, 178 gates in both modes
     - +0.912 ns (``u_fmt.u_out_cg``, whose enable follows ``mom_ready``),
       +0.257 ns
   * - clock insertion delay, mean at the registers, slow corner
     - 2.489 ns
     - 2.555 ns
     - 2.556 ns
   * - latest sink, skew (own check, slow corner)
     - 2.661 ns, 0.335 ns
     - 2.786 ns, 0.396 ns
     - the base's tree
   * - static IR drop, worst rail
     - 0.083% (VSS)
     - 0.091% (VSS)
     - 0.091%
   * - synthesized cells, placed cells
     - 108,058, 135,051
     - 102,350, 137,801
     - 137,801, the base's
   * - wire length
     - 8.248 m
     - 8.257 m
     - 8.442 m
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 99.8%, 99.1%
     - 99.9%, 99.0%
     - the same RTL
   * - mutants caught (all, control)
     - 96.7%, 90%
     - 100%, 90%
     - the same RTL

The own checks all passed: insertion delay at most 2.786 ns and skew 0.396
ns over every clock sink at the slow corner (1.228 and 0.170 ns at the fast
corner), all 46 macro clock pins and all 19,767 registers reached, 18,427 of
them through a clock gate, utilization 68.8%, no TopMetal2 or TopVia2 shape,
spare reach 144.5 um on both revisions (free spares alone on the ECO), the
four-state reset check on the RTL and the final netlist, the scan shift
through all 16 chains with every gated register in them, and the
equivalence of the routed base and ECO netlists with the RTL. The ECO
rewired 131 spare buffers and added, removed, resized or moved no cell, and
sign-off's ``frozen`` counts 299 rerouted nets.

Setup slack misses the release's aim of +0.152 ns and stands in
``signoff/pending`` (``runs/read_path_setup.rst``). The latest clock sink
misses the specification's target of 2.6 ns by 0.186 ns and meets the
3.0 ns limit. The kit's extra DRC rules are recorded in
``runs/drc_extra.rst``.
