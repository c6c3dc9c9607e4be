Extra DRC rules
===============

Sign-off leaves the kit's extra DRC rules out of a design of over 10,000
cells, and release 1.0 never ran them. ``make drc_extra`` runs the sign-off's
``drc`` check with them on both revisions, each with its own output folder.
It writes a copy of each sign-off configuration with
``decks.extra_rules = true`` into ``build/drc_extra/`` and fails unless both
runs print ``PASS  drc``. The main deck runs as in every sign-off, and the
extra rules run in six parts side by side, each in a KLayout process of its
own that takes up to 7.6 GB.

Release 1.1
-----------

Both runs read the GDS of release 1.1. The base run read the GDS of the
working build ``spares_base``, while the release run (``release_1.1``) was
still to come. That build's routed DEF is byte for byte the release run's,
and its GDS differs from the release run's only in the time stamps of the
GDS records. KLayout's ``strmcmp`` finds the two layouts identical. The
ECO run read the release run's own GDS, in its checkout, after the release
run had ended.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict of the drc check
     - markers of the extra rules
     - run time
   * - base
     - PASS, 3 of 3 items
     - 0 in each of the six parts
     - 69 minutes
   * - ECO
     - PASS, 3 of 3 items
     - 0 in each of the six parts
     - 70 minutes

The base run's log (the ECO run's reads the same, in 4,184 s)::

    PASS  drc          3 of 3 items passed, 4124 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The note that the extra rules were left out, which every whole sign-off
prints, is absent. The longest part (3,706 s) holds the rules over the
most layers. The macros are the kit's and are checked as black boxes, as in
the whole sign-off, and density was not judged, since the sign-off
configuration does not ask for it.

A run of both revisions side by side beside a whole sign-off ran out of
memory on this machine of 47 GB, and the process with the most memory was
stopped: once a part of the extra rules, once the ECO revision's sign-off.
Run ``make drc_extra`` alone.

Release 1.2
-----------

Both runs read the GDS of the release run ``release_1.2`` in its own
checkout, after that run had ended, one after the other
(``make drc_extra_base``, then ``make drc_extra_eco``). The base run had
nothing heavy beside it. For part of the ECO run a layout run and a
sign-off of a working build ran beside it, and that sign-off was stopped by
the kernel for lack of memory. The DRC run kept all its parts and ended
normally. The GDS that each run read is byte for byte the
one in the release folder of its revision (SHA-256 ``7ed5f634...`` for the
base, ``24619c9a...`` for the ECO revision). A first base run was stopped
before its longest part ended and gave no verdict, so the base run was
started again from the beginning.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict of the drc check
     - markers of the extra rules
     - run time
   * - base
     - PASS, 3 of 3 items
     - 0 in each of the six parts, 0 in the main deck's three parts
     - 70 minutes (4,175 s), 7.9 GB in the largest process
   * - ECO
     - PASS, 3 of 3 items
     - 0 in each of the six parts, 0 in the main deck's three parts
     - 75 minutes (4,480 s), 8.0 GB in the largest process

The base run's log (the ECO run's reads the same, in 4,480 s)::

    PASS  drc          3 of 3 items passed, 4175 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The check ran 862 KLayout rules. Each extra-rule part ended with
``Number of DRC errors for maximum rule set: 0`` in both runs, and the
longest (``extra0``) took 3,805 s on the base and 4,072 s on the ECO
revision. With its parts side by side a run held about 23 GB of the
machine's 47 GB. As in release 1.1, the macros are checked as black boxes
and density was not judged.

The kit's extra rules therefore find no marker on either revision of
release 1.2.

Release 1.3
-----------

The drc check with the kit's extra rules ran on the GDS files of the release
run ``release_1.3`` in its own checkout (``make drc_extra``, the fixed base
first, then the fixed ECO revision), with nothing heavy beside it but one
CI run during the base run's first quarter hour. The GDS that the base run
read is byte for byte the one in its release folder (SHA-256
``eadc750c...`` for the base, ``cfb9ed3b...`` for the ECO revision).

.. list-table::
   :header-rows: 1

   * - revision
     - verdict of the drc check
     - markers of the extra rules
     - run time
   * - fixed base
     - PASS, 3 of 3 items
     - 0 in each of the six parts
     - 78 minutes (4,670 s)
   * - fixed ECO
     - PASS, 3 of 3 items
     - 0 in each of the six parts
     - 78 minutes (4,701 s)

The base run's log::

    PASS  drc          3 of 3 items passed, 4670 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Each extra-rule part of both runs ended with ``Number of DRC errors for
maximum rule set: 0``. The kit's extra rules therefore find no marker on
either revision of release 1.3.

Release 2.0
-----------

The drc check with the kit's extra rules ran on the GDS files of the release
run ``release_2.0`` in its own checkout (``make drc_extra``, the base
first, then the ECO revision). The GDS files are byte for byte those in the
release folders (SHA-256 ``30d5bd56...`` for the base, ``74579974...`` for
the ECO revision). One CI run (11.5 minutes) ran beside the base run's
first quarter hour, with 20 GB of the machine's 47 GB in use at its peak.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict of the drc check
     - markers of the extra rules
     - run time
   * - base
     - PASS, 3 of 3 items
     - 0 in each of the six parts
     - 58 minutes (3,491 s)
   * - ECO
     - PASS, 3 of 3 items
     - 0 in each of the six parts
     - 63 minutes (3,768 s)

The base run's log::

    PASS  drc          3 of 3 items passed, 3491 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Each extra-rule part of both runs ended with ``Number of DRC errors for
maximum rule set: 0``, and every marker database of both runs (the main
deck's three parts and the six extra parts) holds no item. The kit's extra
rules therefore find no marker on either revision of release 2.0.
