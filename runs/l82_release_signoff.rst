L82: all five releases and the metal-only trial on a replacement machine
========================================================================

The machine that built L78 to L81 was replaced, with an empty cache and
the same tool versions. A fresh clone of commit 93fd44c (release 1.4 with
its record L81) in a folder beside the locked limits, with an empty build
folder and HOME unset, ran ``make signoff SIGNOFF_ARGS=--release``. It built
all five releases from the RTL to GDS and signed each off with the release
bars and the project's own sign-off scripts, in 83 minutes 28 seconds at 8
threads, with exit 0:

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

The five final DEFs have the md5 sums of L81 (466d252c, 328ecb76,
5b069160, 4809c138 and 5f6e55d3), so the figures of L65, L67, L69, L74 and
L78 stand for this machine too.

The metal-only trial, which L81 did not rebuild, was then built and signed
off in the same clone with the release bars (``make metaltrial-signoff
SIGNOFF_ARGS=--release``, then ``make metaltrial-own-signoff``; 22 minutes
29 seconds for both):

.. code-block:: text

   eco_metal: 4 spares used, 8 nets routed again
   PASS  frozen       5 of 5 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS goshawk_mfb-metaltrial: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail

Its ``record`` check compared the trial's figures with its L79 row in
runs/signoff.csv and passed, so the trial rebuilds from committed files with
L79's figures. L79 recorded no md5 of the trial's DEF; this run's is
a79d0d4c.

CI (.ci/run in another fresh clone of 93fd44c, HOME unset) passed on this
machine in 13 minutes 8 seconds, before the release run.

Not done here: no DRC draws beyond sign-off's default one for any release,
and no views (``make views``) were built in the clone.
