L88: release 1.5 from a clean clone, with 1.0 to 1.4 and the metal-only trial
=============================================================================

A fresh clone of commit 270f660, the release commit of 1.5, in a folder
beside the locked limits, with an empty build folder and HOME unset, ran
``make signoff SIGNOFF_ARGS=--release``. It built releases 1.0 to 1.5 and the
metal-only trial from the RTL to GDS and signed each off with the release
bars and the project's own sign-off scripts, in 101 minutes 30 seconds at 8
threads, with exit 0. CI ran beside it in another clone at 4 threads for its
first 18 minutes.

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

Release 1.5's sign-off compared its figures with L87's row of
runs/signoff.csv (``record``, 17 of 17) and gave the same ones:

.. code-block:: text

   figures: bench_latency_cycles=8 bench_frame_cycles=128 synth_cells=35223 die_area_um2=31431 core_area_um2=30025 cell_area_um2=6326.8 wire_length_um=5.9992e+05 power_mw=23.119 period_ns=0.943 setup_slack_ns=0.059678 hold_slack_ns=0.021889 ...

The seven final DEFs equal the working tree's byte for byte:

.. list-table::
   :header-rows: 1

   * - configuration
     - md5 of the final DEF
   * - goshawk_mfb (1.0)
     - 466d252ccd4f8a4710bd78c69457e32b
   * - goshawk_mfb-clamp (1.1)
     - 328ecb765bffaefefd6eb16cb1c69728
   * - goshawk_mfb-1150 (1.2)
     - 5b069160ce4bca3b2c5d0eb901e38564
   * - goshawk_mfb-lowpower (1.3)
     - 4809c138b0700de0e5086ca8bed16d74
   * - goshawk_mfb-spares (1.4)
     - 5f6e55d3af169301798d1f844d303c5d
   * - goshawk_mfb-metaltrial (trial)
     - a79d0d4c37a310b69ff5f233749dd1d4
   * - goshawk_mfb-compact (1.5)
     - 0f1a82f112a20ad253413c19b19eb237

The figures of L65, L67, L69, L74, L78, L79 and L87 therefore stand for this
clone. The DRC draws beyond sign-off's default were not run for 1.5.

CI (.ci/run) on a clean clone of the same commit with HOME unset and 4
threads, beside the first part of this run, passed in 17 minutes 31
seconds, with release 1.5 taken through global placement, its early
sign-off and the equivalence of its placed netlist with the RTL.
