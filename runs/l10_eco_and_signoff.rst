L9 to L22: ECO on the routed block, and sign-off
================================================

The ECO (``make eco``, flow/eco.tcl) times the routed block on extracted
wires and repairs what is left: slew and load first, then setup, then hold,
each only where it fails its margin of 5 ps. The new and resized cells are
legalized with every other cell locked, the changed nets are routed again,
and the block is extracted and timed once more. With nothing to repair it
writes the database as it came.

L9: what went wrong
-------------------

The first ECO read setup +76.4 ps and hold -9.2 ps, and repaired. Both
figures were wrong: the timer saw none of the extraction, which reaches it
only through a SPEF, so the block was timed with no wires. The repair then
sized 14,129 cells for area on paths that met, which the resizer does before
detailed routing unless it is held to the failing paths, and the router
routed most of the block again (2,004 markers in its first round, 0 at the
end) for 8 hold buffers.

.. code-block:: text

   eco: before setup 76.4 ps, TNS 0.0 ps, hold -9.2 ps, slew 0, load 0, fanout 0
   eco: after  setup 30.0 ps, TNS 0.0 ps, hold 16.9 ps, slew 0, load 0, fanout 0

Fix
---

The ECO, the clock report and the timing report write the extraction to a
SPEF and read it back, and the ECO's repair is held to the failing paths.
It also sets the signal layers to M2 to M7 and the clock layers to M5 to M7,
and takes the flow's global-routing capacity, as the flow's own routing
does.

L10
---

.. code-block:: text

   eco: before setup 18.8 ps, TNS 0.0 ps, hold 17.6 ps, slew 0, load 0, fanout 0
   eco: nothing to repair

.. list-table:: Timing of the routed block
   :header-rows: 1

   * - figure
     - L9 after its ECO (no wires)
     - L10, flow's extraction
     - L10, sign-off
   * - setup WNS
     - +30.0 ps
     - +18.8 ps
     - +27.3 ps
   * - hold WNS
     - +16.9 ps
     - +17.6 ps
     - +17.6 ps
   * - cells resized by the ECO
     - 14,129
     - 0
     -

The flow's extraction reads setup 8.5 ps worse than sign-off's and hold the
same, so the ECO's margins of 5 ps stand on the safe side.

Since L10 has nothing to repair, the repair branch was tried on L12's routed
database in a scratch copy of the script with both margins at 25 ps, above
the block's slack. Setup repair resized one cell, hold repair put in 2,794
buffers, detailed routing went from 498 markers to none, and the block came
out at setup +25.6 ps and hold +26.1 ps, in 11 seconds. That copy was not
kept.

The first ``signoff --only slack,electrical`` on L9's files ended in an
error: the DEF carried the channel mouths' blockages, soft and partial at
once, which the DEF reader refuses. The final database and every DEF that
the flow writes for others leave placement blockages out since L10.

Sign-off
--------

The whole run on L10 (``make signoff``, 16 minutes at 8 jobs) passed every
check but ``record``, which wants a row in runs/signoff.csv that only a run
with ``--record`` writes. L12, L10's layout rebuilt from the floorplan,
passed with ``--record``. L22, the final layout with the operand blocks kept
clear (record of L4 to L22), passed again with ``--record``, which wrote the
runs/signoff.csv that stands:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  slack        36 of 36 items passed, 273 s
   PASS  clocks       16 of 16 items passed, 465 s
   PASS  routing      6 of 6 items passed, 481 s
   PASS  ir           2 of 2 items passed, 652 s
   PASS  drc          3 of 3 items passed, 719 s
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=42.022 period_ns=0.943 setup_slack_ns=0.036969 hold_slack_ns=0.017384 ...
   SIGNOFF PASS goshawk_mfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own sign-off: PASS, 0 of 23 items fail

.. list-table::
   :header-rows: 1

   * - figure
     - L10 (and L12)
     - L22
   * - sign-off setup slack
     - +27.3 ps
     - +37.0 ps
   * - sign-off hold slack
     - +17.6 ps
     - +17.4 ps
   * - power at the workload
     - 42.06 mW
     - 42.02 mW
   * - wire length
     - 560,800 um
     - 552,934 um
   * - sign-off verdict
     - FAIL on record alone (L10), PASS (L12)
     - PASS

The L22 run took 13 minutes 20 seconds at 8 jobs, the project's own checks
ten seconds more. Its DRC deck sees 74 of the die's 368 windows of 10 um.
Two more draws on L22 (``--only drc --seed 2`` and ``--seed 3``) passed too,
so that up to 222 windows were seen; the rest were not checked. The router's
own check of the whole die, in sign-off's routing item, found no marker.

Still open on L22: 6 tracks of global-routing overflow (record of L4 to L22).

Checks of the flow's own
------------------------

The floorplan check read a routed database's wires with a call that routed
wires don't have, and so could not run on a routed block (it failed the own
sign-off's ``pin_sides`` item with no verdict, on L12 before its recorded
run). It now reads each wire step by step; on a copy of the final database
with one signal wire drawn on M8 it fails with ``signal net bad_signal_on_m8
uses M8``, and on the final database it passes. The final database has its
placement blockages taken out, so the check no longer counts them there.

The clock report fails on a database without a tree: on L12's placed
database it stops with ``u_acc_hi.u_macro is clocked from the port's own
net: no tree``.
