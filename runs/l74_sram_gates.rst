L74: the SRAM clock gates, placed and routed afresh
===================================================

Release 1.3 is release 1.1's function with each SRAM clocked through a gate
of its own. Sign-off's power of release 1.1 on the workload at 943 ps is
42.09 mW, and 19.97 mW of it is the internal power of the seven macros'
clock pins: each macro's view charges 1.345 pJ on every edge whatever
``ce_in`` does, while the workload enables a macro in 3 to 5% of cycles. The
RTL change is ``eco/sram_gate.patch``. The layout is release 1.0's flow and
settings on release 1.1's die and pins, in build/lowpower at 8 threads
(``make lowpower-final``, about 3 minutes from the RTL).

First layout: the gate's drive
------------------------------

The first run hung each gate's clock pin where 1.0 hangs the macro's pin,
behind the two buffers of ``flow/post_cts.tcl``. Every macro ended 114 to 141
ps behind its aim, each on the tree's root net, where no earlier tap exists:

.. code-block:: text

   post_cts: u_acc_hi.u_macro clock at 294.8 ps, 135.9 ps from its aim of 158.9, on clknet_0_clk
   post_cts: u_hist_a0.u_macro clock at 302.5 ps, 141.3 ps from its aim of 161.2, on clknet_0_clk

The chain showed why (placement estimates, SS): the wrapper's
``ICGx1_ASAP7_75t_L`` drives the macro's 25 fF clock pin in 148 ps with a
316 ps edge. Swapping the cell in the same session gave ``ICGx2`` 82 ps,
``ICGx4`` 53 ps, ``ICGx5`` 49 ps and ``ICGx4`` in SLVT 44 ps (75 ps edge).
The tree step now sizes the seven SRAM gates to ``ICGx4_ASAP7_75t_SL``,
places each beside its macro's clock pin and drives it from the tap through
one buffer beside the tap's driver, leaving out 1.0's second buffer beside
the pin, whose delay would add to the gate's. The release's settings expect
seven gates (``SRAM_CLOCK_GATES``); on release 1.0's netlist the step stops
with ``0 SRAM clock gates, not 7``.

Second layout
-------------

The picks then came within 15 ps of their aims, four of them late and all
but one on the root net, since the root sits near the south edge and the
trunks run up to 200 um north to the macros:

.. code-block:: text

   post_cts: u_acc_hi.u_macro clock at 169.1 ps, 10.2 ps from its aim of 158.9, on clknet_0_clk
   post_cts: u_acc_lo.u_macro clock at 155.0 ps, -5.3 ps from its aim of 160.3, on clknet_0_clk
   post_cts: u_hist_a0.u_macro clock at 176.0 ps, 14.8 ps from its aim of 161.2, on clknet_0_clk
   post_cts: u_hist_a1.u_macro clock at 167.7 ps, 5.2 ps from its aim of 162.5, on clknet_0_clk
   post_cts: u_hist_b0.u_macro clock at 160.6 ps, -3.2 ps from its aim of 163.8, on clknet_0_clk
   post_cts: u_hist_b1.u_macro clock at 167.3 ps, 2.3 ps from its aim of 165.0, on clknet_leaf_0_clk
   post_cts: u_taps.u_macro clock at 154.8 ps, -11.5 ps from its aim of 166.2, on clknet_0_clk

On the routed block the advances are 37 to 60 ps at SS and 18 to 36 ps at
FF (the clocking chapter's table), as large as release 1.2's. The flow's own
global route ends 3 tracks over its derated capacity on 3 gcell edges, each
one track over with free tracks (1.0's flow: 11 on 11, 1.2's: 6 on 6), two
of them on the M5 strap column at x = 83.9 um in lane 1's rows. Detailed
routing ends with no marker. The flow's own figures at GDS are +51.9 ps of
setup and +19.2 ps of hold.

Sign-off of the routed block (``signoff run
signoff/goshawk_mfb-lowpower.toml -j 4 --out build/signoff/lp-full1``, 40
minutes beside other runs) passed every check but ``record``, which needs
the recorded row:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 585 s
   PASS  power        4 of 4 items passed, 966 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 2258 s
   PASS  mutants      2 of 2 items passed, 2379 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=22.785 period_ns=0.943 setup_slack_ns=0.057904 hold_slack_ns=0.018824
   SIGNOFF FAIL goshawk_mfb-lowpower (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Power
-----

Release 1.1's figures are sign-off's power and IR checks run again on its
final layout (``--only power,ir --out build/signoff/clamp-power``, 42.094
mW, equal to the recorded figure). The macro group holds the specification's
fixed estimate of 18.5 mW, which sign-off adds to the seven macros for IR.

.. list-table:: Power on the workload at 943 ps, TT, by group (mW)
   :header-rows: 1

   * - group
     - 1.1 (L67 layout)
     - 1.3 (L74)
   * - clock
     - 0.959
     - 0.874
   * - sequential
     - 1.163
     - 1.177
   * - combinational
     - 0.551
     - 0.588
   * - macro (18.5 of it fixed)
     - 39.422
     - 20.147
   * - total
     - 42.094
     - 22.785
   * - of it internal / switching / leakage
     - 21.606 / 0.926 / 1.061
     - 2.305 / 0.894 / 1.086

.. list-table:: Each SRAM from Liberty, without the fixed estimate (mW)
   :header-rows: 1

   * - SRAM
     - 1.1 internal / total
     - 1.3 internal / total
   * - ``u_hist_a0``
     - 2.853 / 2.992
     - 0.084 / 0.224
   * - ``u_hist_a1``
     - 2.853 / 2.992
     - 0.084 / 0.224
   * - ``u_hist_b0``
     - 2.853 / 2.984
     - 0.084 / 0.216
   * - ``u_hist_b1``
     - 2.853 / 2.985
     - 0.084 / 0.217
   * - ``u_taps``
     - 2.853 / 2.982
     - 0.139 / 0.268
   * - ``u_acc_lo``
     - 2.853 / 3.000
     - 0.109 / 0.256
   * - ``u_acc_hi``
     - 2.853 / 2.987
     - 0.109 / 0.242
   * - all seven
     - 20.922
     - 1.647

Each macro keeps its 0.129 mW of leakage and its switching, and its clock
pin's internal power falls with its share of enabled cycles. The seven
gates take 0.015 mW. The clock group falls by 0.085 mW although the gates
and trunks are new, since the tree is rebuilt for the new placement. The
drop on each rail is 0.654% on VDD and 0.649% on VSS at 22.8 mW, against
0.804% and 0.869% for release 1.1 at 42.1 mW, both worst at the clock tap
buffers that stand beside the tree's root (1.1: beside ``u_taps``' clock
pin).

Timing
------

.. list-table:: Sign-off's slack (ps), ``func``
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, whole block
     - +57.9
     - +291.9
     - +346.4
   * - hold, whole block
     - +43.0
     - +29.0
     - +18.8
   * - setup at the SRAM gates' enables
     - +170.7
     - +384.2
     - +502.2
   * - hold at the SRAM gates' enables
     - +285.7
     - +197.9
     - +146.6

The gates' worst setup is ``u_hist_a1``'s enable from
``u_input.started_q`` and their worst hold ``u_hist_b1``'s from
``u_init.sweep_q``. Release 1.1's figures are +50.6 ps of setup and +18.3 ps
of hold (L67). Shift mode has +684.3 ps of setup at SS.

Other figures: 35,223 cells from synthesis (1.1's RTL: 35,509), 42,487
placed cells, 10,679 of them SLVT (25.1%, against 21.2% for 1.1's ECO on
1.0's layout), design area 19,441 um2 at 58%. The clk tree spreads 18.5 ps
at SS over its flops. Chains of 873, 872, 873, 872, 873, 872 and 872 flops
and 153 on ``ring_clk``; ``scan_out[0]``, ``[2]``, ``[4]`` and ``[7]`` give
inverted data, as in release 1.2. Mutants 29 of 30 and 19 of 20, with
release 1.1's two survivors. DRC on the default draw of 74 windows: 0 judged
markers (41,135 in the 13 rules that stock blocks break, not judged).

Release 1.0, 1.1 and 1.2 rebuilt from the changed tree scripts with the same
DEFs (md5 466d252c, 328ecb76 and 5b069160).

Not done here: the bench of this run was the locked bench with the release's
cases as they then stood; the release 1.3 cases and the SRAM checker came
later and are in the record run.
