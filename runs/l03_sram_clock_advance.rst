L2 and L3: SRAM clocks hung on the register tree, ahead of it
=============================================================

The SRAM clock pins are taken off the clock before the tree is built and hung
on the register tree after it, through two buffers each, at a tap whose
arrival runs 40 ps ahead of the registers that talk to that SRAM at SS (see
the clocking chapter). L2 was the first try, L3 the one that stands.

What L2 showed
--------------

L2 picked each SRAM's tap by its arrival plus a fixed guess of 15 ps for one
buffer and the wire to the pin, and put the buffer at the pin. The guess was
short by 20 to 60 ps, since the taps lie 100 to 150 um south of the clock
pins, which sit at the upper ends of the macros:

.. code-block:: text

   post_cts: u_acc_lo.u_macro clock at 192.0 ps, 33.4 ps from its aim of 158.6, on clknet_2_1_0_clk
   post_cts: u_hist_b0.u_macro clock at 219.9 ps, 58.3 ps from its aim of 161.6, on clknet_4_4_0_clk
   post_cts: u_hist_b1.u_macro clock at 216.7 ps, 55.1 ps from its aim of 161.6, on clknet_5_0_0_clk

Five of the seven SRAMs ended on time with their registers or later, and hold
repair after the tree put in 6,527 buffers (L2).

Fix
---

Each pin now hangs on two buffers, one beside the tap's driver and one beside
the pin, so that the long wire loads neither the tree nor the pin. The tap is
picked by its arrival plus ``a + b d^2`` over the Manhattan length ``d``, and
each try corrects ``a`` by what the timer measured, up to six tries or until
the pin is within 5 ps of its aim. In L3 every SRAM came within 8 ps of it.

.. list-table:: Clock arrival at the SRAM pins against their registers' mean (L3, clock report on the tree before routing)
   :header-rows: 1

   * - SRAM
     - advance at SS (ps)
     - advance at FF (ps)
   * - ``u_hist_a0``
     - 31.9
     - 13.0
   * - ``u_hist_a1``
     - 41.2
     - 20.6
   * - ``u_hist_b0``
     - 36.5
     - 21.3
   * - ``u_hist_b1``
     - 39.8
     - 23.4
   * - ``u_taps``
     - 37.7
     - 18.6
   * - ``u_acc_lo``
     - 36.4
     - 17.9
   * - ``u_acc_hi``
     - 38.6
     - 16.2

.. list-table:: Hold repair after the tree
   :header-rows: 1

   * - figure
     - L2
     - L3
   * - hold buffers
     - 6,527
     - 5,596
   * - of them directly in front of an SRAM input
     - not counted
     - 2
   * - of them on scan shift paths alone
     - not counted
     - 5,457
   * - setup WNS at SS after repair (placement estimates)
     - +18.4 ps
     - +34.8 ps

In the last placement run before L1, about 1,780 of 6,119 hold buffers stood
off the scan paths, nearly one for each of the 1,726 SRAM inputs. In L3 the
SRAM inputs need two, and what is left is almost all on scan shift paths,
where a flop's QN runs straight into the next flop's SI. L2's split was not
counted before its database was rebuilt.
