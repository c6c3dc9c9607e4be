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
