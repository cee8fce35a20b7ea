L73: release sign-off of release 1.2 (and 1.0 and 1.1) from a clean clone
=========================================================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
b28d8d8, the release commit of 1.2, beside the lock folder and with an empty
build folder. It built release 1.0 from synthesis to GDS, the 1.1 ECO on it
and the speed grade from synthesis to GDS, signed off each with the release
bars and ran the project's own checks on each. It took 51 minutes 42 seconds,
with CI and two DRC draws beside it for the first part, and ended with
status 0::

    SIGNOFF PASS goshawk_mfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own sign-off: PASS, 0 of 24 items fail
    SIGNOFF PASS goshawk_mfb-clamp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own sign-off: PASS, 0 of 24 items fail
    SIGNOFF PASS goshawk_mfb-1150: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own sign-off: PASS, 0 of 24 items fail

The lock and record checks passed for all three configurations, against the
figures that L71 recorded. The final DEFs are equal byte for byte to those of
L71 (1.0 466d252c..., 1.1 328ecb76..., 1.2 5b069160...), so the figures of
L69 and L67 and the DRC draws of L72 hold for this commit.

CI (``.ci/run`` in a fresh clone of b28d8d8 with ``HOME`` unset) passed in 14
minutes 36 seconds beside this run.
