L91: release 1.6 from a clean clone, with 1.0 to 1.5 and the metal-only trial
==============================================================================

A fresh clone of commit 2e29942, the release commit of 1.6, in a folder
beside the locked limits, with an empty build folder and HOME unset, ran
``make signoff SIGNOFF_ARGS=--release``. It built releases 1.0 to 1.6 and the
metal-only trial from the RTL to GDS and signed each off with the release
bars and the project's own sign-off scripts, in 191 minutes 43 seconds at 8
threads, with exit 0. For its first 80 minutes it shared the machine with CI
in another clone (4 threads, 33 minutes 17 seconds, exit 0) and with four
DRC draws of L90 at 2 threads each, so its time is not that of a quiet
machine (L88 took 101 minutes for seven configurations).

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
   SIGNOFF PASS goshawk_mfb-metaltrial: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail
   SIGNOFF PASS goshawk_mfb-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail
   SIGNOFF PASS goshawk_mfb-swaphold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own sign-off: PASS, 0 of 24 items fail

Release 1.6's sign-off compared its figures with L89's row of
runs/signoff.csv and gave the same ones:

.. code-block:: text

   figures: bench_latency_cycles=8 bench_frame_cycles=128 synth_cells=35224 die_area_um2=31431 core_area_um2=30025 cell_area_um2=6326.8 wire_length_um=6.0018e+05 power_mw=23.12 period_ns=0.943 setup_slack_ns=0.059677 hold_slack_ns=0.021889 ...

The eight final DEFs equal the working tree's byte for byte:

.. list-table::
   :header-rows: 1

   * - release
     - final DEF, md5
   * - 1.0
     - 466d252c
   * - 1.1
     - 328ecb76
   * - 1.2
     - 5b069160
   * - 1.3
     - 4809c138
   * - 1.4
     - 5f6e55d3
   * - metal-only trial
     - a79d0d4c
   * - 1.5
     - 0f1a82f1
   * - 1.6
     - 3ceaa839
