L81: release 1.4 from a clean clone
===================================

A fresh clone of commit dd54480 (tag ``v1.4``) in a folder beside the
locked limits, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--release``. It built all five releases from the RTL to GDS and
ran the whole sign-off with the release bars and the project's own sign-off
scripts on each, in 88 minutes 14 seconds, with exit 0, beside the CI run
below and DRC draws of L80:

.. code-block:: text

   SIGNOFF PASS goshawk_mfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail
   SIGNOFF PASS goshawk_mfb-clamp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail
   SIGNOFF PASS goshawk_mfb-1150: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail
   SIGNOFF PASS goshawk_mfb-lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail
   SIGNOFF PASS goshawk_mfb-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail

With the release bars the ``record`` check compares each configuration's
figures with its row in runs/signoff.csv, and all five passed it. The five
final DEFs equal the working tree's byte for byte (md5 466d252c, 328ecb76,
5b069160, 4809c138 and 5f6e55d3), so the figures of L65, L67, L69, L74 and
L78 stand for this run.

CI (.ci/run in another fresh clone of dd54480, HOME unset) passed in 19
minutes 8 seconds beside this run; it now also runs ``make spares-ci`` and
``make metaltrial-ci``.

The metal-only trial is not part of ``make signoff`` and was not rebuilt in
the clone; its sign-off is L79.
