L77: release sign-off of release 1.3 from a clean clone
=======================================================

A fresh clone of the release commit ab2c25c (tag ``v1.3``), beside the
locked limits, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--release`` at 8 threads. It rebuilt all four releases from the
RTL and signed each off, then ran the project's own sign-off scripts on each.
It took 68 minutes 17 seconds and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS goshawk_mfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail
   SIGNOFF PASS goshawk_mfb-clamp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail
   SIGNOFF PASS goshawk_mfb-1150: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail
   SIGNOFF PASS goshawk_mfb-lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail

The record check compared each release's figures with runs/signoff.csv and
passed. The final DEFs equal the working tree's byte for byte: release 1.0
466d252c, 1.1 328ecb76, 1.2 5b069160 (as in L73) and 1.3 4809c138 (L74 and
L76, md5). So every figure of L74 and L76 holds for the release commit.

Not in this run: the DRC draws beyond the default one (L76 ran eight more on
the same GDS), the SRAM checker and the RTL equivalence with release 1.1,
which CI and ``make lowpower-rtl-equivalence`` run.
