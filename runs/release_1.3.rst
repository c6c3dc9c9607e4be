Release 1.3
===========

Release 1.3 is commit 3b17c4f. It was cloned afresh, with ``build/`` made a
link to a new, empty cache folder outside the checkout and the locked files
beside the checkout, and ``make signoff`` was run there once (run
``release_1.3``), in 67 minutes 34 seconds at four threads (two for the fix
and the ECO). It rebuilt release 1.2's base from the RTL with REVISION=1,
synthesized revision 2, made the fix and the moment bus ECO, the hand-off
views of both fixed revisions, the project's own checks and both sign-offs,
and collected the release folders::

    base DEF is release 1.2's: sha256 f88ea4f074869c660971fbf7ddebbd57c06308bc09787c59ebb4ee000f3bfe86
    SIGNOFF PASS nzega_meu: 31 passed; not applicable: rebuilt, levels, faults
    PASS check_base_layers: 2 GDS files
    release 1.2's base netlist differs from the RTL of revision 2, as it must
    equiv: PASS, build/fix/8_final.v equals the RTL, proved in 35 s
    equiv: PASS, build/eco/8_final.v equals the RTL, proved in 25 s
    PASS check_base_layers: 1 GDS files
    SIGNOFF PASS nzega_meu_eco: 31 passed; not applicable: rebuilt, levels, faults

An earlier clean run of commit 642f7de signed off the fixed base (SIGNOFF
PASS, 31 checks) and then stopped in the own checks, because no step had
merged the unfixed base's GDS that ``check_base_layers`` reads. Commit
3b17c4f adds that step and changes nothing else.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - sign-off
     - SIGNOFF PASS, 31 checks, ``frozen`` 7 of 7 against release 1.2's base
     - SIGNOFF PASS, 31 checks, ``frozen`` 8 of 8 against release 1.2's base
   * - setup slack, slow corner
     - +0.117 ns
     - +0.117 ns
   * - hold slack, fast corner
     - +0.105 ns functional, +0.100 ns shift
     - the same
   * - latest clock sink, skew (own check, slow corner)
     - 2.792 ns, 0.401 ns
     -
   * - power on the workload
     - 145.50 mW
     - 145.57 mW
   * - wire length
     - 8.287 m
     - 8.472 m
   * - nets rerouted against release 1.2's base
     - 261
     - 560
   * - cells added, removed, resized, moved
     - 0
     - 0
   * - IR drop
     - 0.092%
     - 0.092%
   * - coverage, mutants
     - 99.85% lines, 99.0% branches, 100% and 90%
     - the same
   * - routed DEF (sha256)
     - bae53e0fcccc528d
     - 46247c0214da1cbe

The own checks all passed: release 1.2's routed DEF byte for byte, the base
layers of the base, fixed base and ECO GDS equal to release 1.2's, the clock
tree over every sink (19,767 registers, 18,427 through a gate, all 46 macro
clock pins), utilization 68.8%, no TopVia2 or TopMetal2 shape, release
1.2's spare reach of 144.5 um, the reach of the free spares after the fix
(503.3 um at most, reported without a bar), the four-state check on the RTL
and on both fixed netlists, scan shift through all 16 chains of both fixed
netlists, the equivalence proofs and the velocity stage's proof, which
fails as it must without the spacing rule.

The routed DEF of each fixed revision equals that of the working build at
commit 9cb052c, from which ``doc/fix.rst`` takes the changed paths' slack
(``make fix_paths``: velocity +7.248 ns of 2 cycles and +0.344 ns, phase
test +2.466 ns and +0.239 ns, ``hrdata`` +7.990 ns and +0.351 ns, the same
in both revisions). The moment bus ECO took the same 131 spare buffers as
in release 1.2: their list (``repeaters.txt``) equals release 1.2's, port
for port.

Masks
-----

Every base layer of both fixed GDS files equals release 1.2's by
``make check_base_layers``, and neither holds a TopVia2 or TopMetal2 shape
(``make check_gds_layers``). Which metal and via layers differ from release
1.2's is not shown by a committed check, so no count is given here.

Not run here
------------

The kit's extra DRC rules ran afterwards on this run's GDS files, one
revision at a time (``runs/drc_extra.rst``). ``scripts/picture.py`` drew
``doc/layout.png`` from this run's fixed base DEF.

CI
--

``.ci/run`` on a fresh clone of commit b10c087, which adds only documents
and records to the release commit, with an empty ``HOME``, passed in 13
minutes (``ci: all passed``). It ran the revision 2 mutants, the flow of
release 1.2's base through detailed routing, and the equivalence of its
synthesized and routed netlists with REVISION=1.

