L71: recorded sign-off of all three releases
============================================

``make signoff SIGNOFF_ARGS=--record`` ran on commit 2260fa1 with the
records of this commit uncommitted, at 8 threads, beside two DRC draws of L72.
It rebuilt release 1.1's ECO (the 1.0 GDS had been written again with the
same DEF), signed off 1.0, the ECO and the speed grade one after the other,
and ran the project's own checks on each. It took 55 minutes 12 seconds and
ended with status 0::

    SIGNOFF PASS goshawk_mfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own sign-off: PASS, 0 of 24 items fail
    SIGNOFF PASS goshawk_mfb-clamp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own sign-off: PASS, 0 of 24 items fail
    SIGNOFF PASS goshawk_mfb-1150: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own sign-off: PASS, 0 of 24 items fail

The record check is not applicable in a run that records; it wrote the
speed grade's row into runs/signoff.csv and the same figures for the other
two. The final DEFs are equal byte for byte to L69's (md5 5b069160...), L67's
(328ecb76...) and L65's (466d252c...), so the figures of L69 hold:

.. code-block:: text

   figures: ... power_mw=44.048 period_ns=0.869 setup_slack_ns=0.046479 hold_slack_ns=0.016603
            timed_endpoints=28586 exceptions=12 excepted_endpoints=348 max_delays_ns=0.869

Not applicable: antenna (the kit has no antenna rules), rebuilt (no rebuilt
view is listed), levels (no macro is a hardened block), faults (no fault is
listed), record (this run records); for 1.0, frozen.
