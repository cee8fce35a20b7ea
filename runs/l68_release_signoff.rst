L68: release sign-off of release 1.1 (and 1.0) from a clean clone
=================================================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
e477dd7, the release commit of 1.1, with an empty build folder. It built
release 1.0 from synthesis to GDS, signed it off with the release bars and
ran the project's own checks on it, then built the release 1.1 ECO on 1.0's
final database and did the same for it. It took 26 minutes 27 seconds and
ended with status 0::

    SIGNOFF PASS goshawk_mfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own sign-off: PASS, 0 of 24 items fail
    SIGNOFF PASS goshawk_mfb-clamp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own sign-off: PASS, 0 of 24 items fail

The record check passed for both configurations, against the figures that
run L67 recorded. The final DEFs of both releases are equal byte for byte to
those of L67 (and 1.0's to L65's), so L67's figures, its DRC draws and its
run record hold for this commit.

Not applicable: antenna (the kit has no antenna rules), rebuilt (no rebuilt
view is listed), levels (no macro is a hardened block), faults (no fault is
listed); for 1.0, frozen (its configuration freezes nothing).
