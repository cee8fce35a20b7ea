L93: release 1.7 from clean clones of its release commit
========================================================

Two fresh clones of commit 7bd1413 (tag ``v1.7``), the release commit of
1.7, each in a folder beside the locked limits with an empty build folder
and HOME unset, ran the release bars:

* ``make signoff SIGNOFF_ARGS=--release`` at 8 threads, which builds every
  release and the metal-only trial from the RTL to GDS and signs each off
  with the project's own sign-off scripts. For its first 50 minutes it
  shared the machine with CI in a third clone (``.ci/run`` on commit
  bb20aad, 50 minutes 21 seconds, exit 0), and from its 165th minute with
  the second clone below.
* ``make statsfix-signoff statsfix-own-signoff SIGNOFF_ARGS=--release`` at 6
  threads, which builds releases 1.5, 1.6 and 1.7 and signs off 1.7 alone.

The second clone ended with exit 0 after 43 minutes 13 seconds:

.. code-block:: text

   SIGNOFF PASS goshawk_mfb-statsfix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=8 bench_frame_cycles=128 synth_cells=35359 die_area_um2=31431 core_area_um2=30025 cell_area_um2=6326.8 wire_length_um=6.0032e+05 power_mw=23.119 period_ns=0.943 setup_slack_ns=0.059696 hold_slack_ns=0.021889 ...
   own sign-off: PASS, 0 of 24 items fail

Release 1.7's sign-off compared its figures with L92's row of
runs/signoff.csv and found the same ones, and the mutants left release
1.1's two survivors.

The whole run ended with exit 0 after 249 minutes 40 seconds and signed off
all nine configurations, each with the project's own sign-off at 24 of 24:

.. code-block:: text

   SIGNOFF PASS goshawk_mfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS goshawk_mfb-clamp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS goshawk_mfb-1150: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS goshawk_mfb-lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS goshawk_mfb-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS goshawk_mfb-metaltrial: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS goshawk_mfb-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS goshawk_mfb-swaphold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS goshawk_mfb-statsfix: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its time is that of a shared machine: CI ran beside it for 50 minutes and
the second clone for 43.

Every final DEF that the clones wrote equals the earlier one byte for byte:

.. list-table::
   :header-rows: 1

   * - release
     - final DEF, md5
     - compared with
   * - 1.0
     - 466d252c
     - L91
   * - 1.1
     - 328ecb76
     - L91
   * - 1.2
     - 5b069160
     - L91
   * - 1.3
     - 4809c138
     - L91
   * - 1.4
     - 5f6e55d3
     - L91
   * - metal-only trial
     - a79d0d4c
     - L91
   * - 1.5
     - 0f1a82f1
     - the working tree, both clones
   * - 1.6
     - 3ceaa839
     - the working tree, both clones
   * - 1.7
     - 20356ebf
     - the working tree (L92), both clones

CI on a clean clone of bb20aad (the release commit with the integration
notes) passed in 50 minutes 21 seconds beside the whole run, against an aim
of 20 minutes. The source-only sign-off groups of releases 1.6 and 1.7 took
about 6 and 10 minutes of it.
