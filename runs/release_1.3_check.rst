Release 1.3 rebuilt from main
============================

Release 2.0 changes the flow's defaults, so ``make`` no longer builds
release 1.3. The setting ``RELEASE=1.3`` brings back everything that
release 1.3 was built with: synthesis of revision 1 for the base, the
macro clock pins on their leaf buffers, no ``scan_en`` step, repair that
may remove buffers, and the constraints and sign-off configurations kept
under ``release_1.3/``. The fix and the moment bus ECO then run on that
base as before.

``make release_1.3_check`` builds the three layouts in a folder of its own
(``build/release_1.3``) and compares each routed DEF with release 1.3's,
whose sha256 its sign-off summaries give. It ran once, alone on the
machine, on the working tree of commit 9915e9c, in 8 minutes 43 seconds::

    release 1.3 layout DEF: sha256 f88ea4f074869c660971fbf7ddebbd57c06308bc09787c59ebb4ee000f3bfe86, equal
    release 1.3 fix DEF: sha256 bae53e0fcccc528d60dc6b26561d0a1e53ae9ec10dc7b999e86e7a377083a380, equal
    release 1.3 eco DEF: sha256 46247c0214da1cbe9e465e3298c80eeac6d7f4183ef9e3f32613e710cb8a16f8, equal
    PASS release_1.3_check: three routed DEFs equal release 1.3's

Given a wrong expected sha256 for the fixed base, the same target printed
``FAIL: release 1.3 fix DEF: ...`` and make stopped with status 2.

Later commits change flow scripts that release 1.3 also runs
(``flow/settings.tcl``, ``flow/place.tcl``, ``flow/cts.tcl``,
``flow/route.tcl``), each behind a setting that release 1.3 leaves off, so
the commands that it runs are the same. The target was not run again on
those commits. It is not part of ``make signoff`` or CI.

Run on release 2.1
------------------

The target ran again on commit d791d2b (whose flow is that of c9b81c3),
beside the release run of release 2.1, in 13 minutes 8 seconds, and failed
on all three DEFs::

    FAIL: release 1.3 layout DEF: sha256 45c5657521bb59ca787276c83a6e04c5edffce64fd4eafc9b669e282d8ab6c3f, release 1.3 has f88ea4f074869c660971fbf7ddebbd57c06308bc09787c59ebb4ee000f3bfe86
    FAIL: release 1.3 fix DEF: sha256 2956709119d48a939ddbfb8ed0d0dde4c825eb52a8f6bdb174ba381e632ccb26, release 1.3 has bae53e0fcccc528d60dc6b26561d0a1e53ae9ec10dc7b999e86e7a377083a380
    FAIL: release 1.3 eco DEF: sha256 f396a4afc193b924d64a6bf51de51f7e5823190e9107bbdc892b5be54fe65b9e, release 1.3 has 46247c0214da1cbe9e465e3298c80eeac6d7f4183ef9e3f32613e710cb8a16f8

The same steps run at commit 9915e9c in a checkout of their own gave a
different netlist from synthesis on (sha256 21e1bf39... against
311b6e1c... here) and a different DEF at every later step. Two causes
are known:

- Commit e277ecb changes the configuration take in the register file and
  the sample input for both revisions, so revision 1 of the present RTL is
  no longer release 1.2's netlist.
- Release 2.1's placement regions of the history units
  (``flow/slice_regions.tcl``) and of the sample input
  (``flow/global_place.tcl``, ``flow/unit_regions.tcl``) apply at every
  release setting, and the placement check expects them.

Neither was mended in this run, so ``make RELEASE=1.3`` no longer rebuilds
release 1.3. Release 1.3 is rebuilt by ``make signoff`` on a checkout of
its commit 3b17c4f, as the earlier releases are. Its sign-off
configurations also name the present testbench, whose case
``config_accept`` the release 1.3 netlists cannot pass, since they hold the
take that e277ecb mends.
