Build folders of the release settings
=====================================

make writes the step stamps of every step it reads when it parses the
makefiles, even with ``-n``. In release 2.0 both release settings stamped
``build/stamps``, so a ``RELEASE=1.3`` command in release 2.0's folder made
the next default run rebuild from synthesis. ``flow.mk`` now gives
``RELEASE=1.3`` its own folder, ``build/release_1.3``, unless ``BUILD_DIR``
is given.

The check was run once on the working build of release 2.1, with a
sign-off run of the default setting using ``build/`` at the same time:

.. code-block:: text

   $ sha256sum build/stamps/* > before.txt
   $ make -n RELEASE=1.3 final      # exit 0
   $ sha256sum build/stamps/* > after.txt
   $ diff before.txt after.txt && echo unchanged
   unchanged

All 19 stamps of ``build/stamps`` kept their content, and the 19 stamps of
the release 1.3 setting were written in ``build/release_1.3/stamps``. The
dry run listed the release 1.3 steps from synthesis on, in that folder,
because the flow's scripts have changed since its last build there.
