L69: the 1.15 GHz speed grade, placed and routed afresh
=======================================================

Release 1.2 is release 1.1's function at an 869 ps core clock on 1.1's die
and pins. We read the paths first. In L66's SS endpoint report at 943 ps,
125 endpoints had less than the 74 ps that the shorter period takes: 47
statistics product slots, 36 solver multiplier registers, 34 lane product
registers, 3 statistics sums, 3 solver lag registers, a fallback register and
a lane sum. The worst, ``u_solver.operand_x_q[19]`` to
``u_solver.u_multiplier.high_low_q[23]`` at +50.6 ps, is 843 ps of data from
clock pin to D: 17 cells of logic, a ripple of eight ``FAx1`` carries in LVT
(about 42 ps each) and a final row of ``AO``/``OA`` cells. Launch and capture
share the solver's gated branch, so skew is a few ps and clock reconvergence
gives 23 ps back. Wire is small: the operands and products of each multiplier
sit together. Most of the cells on these paths were LVT, with 21.2% of the
block in SLVT against a limit of 35%, so Vt and sizing had about 80 ps to
offer before placement or RTL had to change.

So the first attempt changed only the period. Synthesis ran on the patched RTL
with the speed grade's constraints (its estimate: 36,312 cells, worst slack
-77.3 ps on ideal clocks, against -75.7 ps for 1.0 at 943 ps), and the flow
ran with release 1.0's settings unchanged, at 8 threads
(``make grade-final``, 1 minute 32 seconds from the netlist).

Repair after the tree found 4 setup endpoints short of the 20 ps margin and
took them up by sizing and Vt: 1,138 buffers inserted, 441 removed, 7,809
cells resized, 3,218 of them to another Vt. Sign-off on the routed block
(``signoff run signoff/goshawk_mfb-1150.toml``, 14 minutes 43 seconds) passed
every check but ``record``, which needs the recorded row:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 142 s
   PASS  drc          3 of 3 items passed, 826 s
   PASS  frozen       4 of 4 items passed, 132 s
   PASS  goals        4 of 4 items passed, 0 s
           note: power_mw = 44.048, with no bound
   figures: ... power_mw=44.048 period_ns=0.869 setup_slack_ns=0.046479 hold_slack_ns=0.016603
   SIGNOFF FAIL goshawk_mfb-1150 (not signed off): 29 passed; failed: record

.. list-table:: Release 1.1 at 943 ps against the speed grade at 869 ps
   :header-rows: 1

   * - figure
     - 1.1 (L67)
     - 1.2 (L69)
   * - setup slack at SS, ``func``
     - +50.6 ps
     - +46.5 ps
   * - setup slack at TT / FF
     - +291.7 / +336.2 ps (1.0, L65)
     - +231.3 / +267.4 ps
   * - hold slack at FF / SS
     - +18.3 / +44.5 ps
     - +16.6 / +43.9 ps
   * - placed cells
     - 43,620
     - 45,256
   * - SLVT share (own check)
     - 21.2%
     - 30.7% (13,908 of 45,256)
   * - power at TT, workload at the signed-off period
     - 42.09 mW
     - 44.05 mW
   * - static IR drop, worst rail
     - 0.87%
     - 0.94%
   * - global routing overflow (flow's reserves)
     - 11 on 11 edges (1.0's flow route)
     - 6 on 6 edges
   * - detailed routing markers
     - 0
     - 0

The flow's own report on its extraction read +40.3 ps of setup and +18.5 ps
of hold. The project's own sign-off scripts passed 24 of 24 items on the
final database: chains of 872 and 873 flops and 153 on ``ring_clk``, the
four-state run, 56.01% starting utilization, 3:2 core and die, the clock
trees (``clk`` at SS 196.7 to 234.2 ps at the flops), the pin sides and all
1,192 sliced registers in their slots.

The SRAM figures rest on typical-only views with a 10% derate and are
estimates, as for 1.0. The aim of no global-routing overflow was not met
here: the six edges are the subject of L70.
