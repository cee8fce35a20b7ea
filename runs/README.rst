Layout runs
===========

Each layout run of goshawk_mfb from synthesis or a later stage, in order.
Setup and hold are the flow's own figures at the last stage that the run
timed: after the clock tree and its repair on placement estimates (tree,
global route), or on the flow's extraction of the routed block (GDS), at SS
for setup and at SS and FF for hold. Overflow is the global router's, in
tracks over its derated capacity and on how many gcell edges. Markers are
the detailed router's at the end of its route. Area is the design area with
the macros; cells are the placed cells without taps and fill. A dash is a
figure that the run did not reach or that was not counted. From L27 on, many
runs were judged over several draws of the placer's random start at 4
threads (``-random_seed``, draw 1 being the flow's own): their overflow gives
the tracks over the capacity for each draw, and setup and hold are draw 1's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 8 6 8 12 6 8 8

   * - run
     - change
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - markers
     - area (um2)
     - cells
   * - L1
     - detailed route of the previous placement run's database, banks
       abutted (its record)
     - detailed route
     - -
     - -
     - -
     - 909 on 868
     - 4
     - 19,797
     - -
   * - L2
     - RTL with the shared history write bus; 0.48 um between the banks;
       SRAM clock pins off the tree and hung on it after
       (record of L2 and L3)
     - detailed route
     - +18.4
     - 0
     - +20.0
     - 878 on 812
     - 0
     - 19,763
     - -
   * - L3
     - SRAM clocks through two buffers, aim corrected by each try
     - tree
     - +34.8
     - 0
     - +20.0
     - -
     - -
     - -
     - -
   * - L4
     - rows under the history mouth and around the tap read columns at 40%
       (record of L4 to L22)
     - global route
     - +29.4
     - 0
     - +20.0
     - 347 on 336
     - -
     - 19,535
     - -
   * - L5
     - L4's second area widened to a corridor; not kept
     - global route
     - +21.5
     - 0
     - +20.0
     - 855 on 786
     - -
     - 19,571
     - -
   * - L6
     - 12% of M4 and M6 held back for detailed routing, in place of 25%
     - global route
     - +29.4
     - 0
     - +20.0
     - 27 on 27
     - -
     - 19,549
     - -
   * - L7
     - 100 rounds of congestion repair; not kept
     - global route
     - +29.4
     - 0
     - +20.0
     - 27 on 27
     - -
     - 19,549
     - -
   * - L8
     - operand columns two cell widths apart; not kept
     - global route
     - +31.2
     - 0
     - +20.0
     - 55 on 55
     - -
     - 19,541
     - -
   * - L9
     - first GDS; the ECO's timing saw no wires, and its repair resized the
       whole die (record of L9 to L22)
     - GDS
     - -
     - -
     - -
     - 27 on 27
     - 0
     - 19,423
     - -
   * - L10
     - ECO timed on extracted wires, repairing failing paths alone; final
       DEF without placement blockages
     - GDS, whole sign-off
     - +18.8
     - 0
     - +17.6
     - 27 on 27
     - 0
     - 19,549
     - 43,598
   * - L11
     - L4's second area carried over the operand columns; not kept
     - global route
     - +22.2
     - 0
     - +20.0
     - 18 on 18
     - -
     - 19,593
     - -
   * - L12
     - L10 again from the floorplan; recorded sign-off
     - GDS, whole sign-off
     - +18.8
     - 0
     - +17.6
     - 27 on 27
     - 0
     - 19,549
     - 43,598
   * - L13
     - placement density 0.50 in place of 0.60; not kept
     - global route
     - +7.2
     - 0
     - +20.0
     - 50 on 50
     - -
     - -
     - -
   * - L14
     - L12 rebuilt after L13
     - GDS
     - +18.8
     - 0
     - +17.6
     - 27 on 27
     - 0
     - 19,549
     - 43,598
   * - L15
     - odd slice columns on the rows between the even ones; not kept
     - global route
     - +21.0
     - 0
     - +20.0
     - 59 on 59
     - -
     - -
     - -
   * - L16
     - L12 rebuilt after L15
     - GDS
     - +18.8
     - 0
     - +17.6
     - 27 on 27
     - 0
     - 19,549
     - 43,598
   * - L17
     - a clean copy of the working tree, ``make final`` from synthesis
     - GDS
     - +18.8
     - 0
     - +17.6
     - 27 on 27
     - 0
     - 19,549
     - 43,598
   * - L18
     - L12 rebuilt from the tree after comment edits in the hooks
     - GDS
     - +18.8
     - 0
     - +17.6
     - 27 on 27
     - 0
     - 19,549
     - 43,598
   * - L19
     - soft blockage over each lane's operand columns, whose gaps the
       placer had filled (record of L4 to L22)
     - global route
     - +23.2
     - 0
     - +20.0
     - 6 on 6
     - -
     - 19,560
     - -
   * - L20
     - the same over every block of several columns; not kept
     - global route
     - +23.5
     - 0
     - +20.0
     - 16 on 16
     - -
     - 19,568
     - -
   * - L21
     - the same over the operand and tap read columns; not kept
     - global route
     - +19.6
     - 0
     - +20.0
     - 15 on 15
     - -
     - 19,627
     - -
   * - L22
     - L19 to GDS; recorded sign-off
     - GDS, whole sign-off
     - +26.4
     - 0
     - +12.6
     - 6 on 6
     - 0
     - 19,560
     - 43,836
   * - L23
     - ``make signoff`` in a clean clone of commit fe595e5
       (`l23_clean_signoff.rst`)
     - GDS, whole sign-off
     - +26.4
     - 0
     - +12.6
     - 6 on 6
     - 0
     - 19,560
     - 43,836
   * - L24
     - the 3:2 die (record of L24 to L65)
     - global route
     - +27.4
     - 0
     - +20.0
     - 3 on 3
     - -
     - -
     - -
   * - L25
     - tap read registers on the rows of their operand registers; not kept
     - global route
     - +20.7
     - 0
     - +20.0
     - 37 on 37
     - -
     - -
     - -
   * - L26
     - placer aiming at 90% of routing capacity; not kept
     - global route
     - +27.8
     - 0
     - +20.0
     - 12 on 12
     - -
     - -
     - -
   * - L27
     - L24 over six placement draws
     - global route
     - +27.4
     - 0
     - +20.0
     - 3, 24, 20, 4, 35, 13
     - -
     - -
     - -
   * - L28
     - probe: hold repair without margin
     - global route
     - +27.5
     - 0
     - +2.5
     - 10, 29, 47
     - -
     - -
     - -
   * - L29
     - M5 strap pitch 10.8 um; not kept
     - global route
     - +33.1
     - 0
     - +20.0
     - 16, 16, 29
     - -
     - -
     - -
   * - L30
     - M5 straps offset by 2.7 um; not kept
     - global route
     - +29.7
     - 0
     - +20.0
     - 23, 18, 52
     - -
     - -
     - -
   * - L31
     - VDD and VSS M5 straps 2.7 um apart; not kept
     - global route
     - +27.1
     - 0
     - +20.0
     - 17, 33, 31
     - -
     - -
     - -
   * - L32
     - 50% over the hot stretch of lane 1; not kept
     - global route
     - +10.4
     - 0
     - +20.0
     - 32, 69, 27
     - -
     - -
     - -
   * - L33
     - M6 strap pitch 10.8 um; not kept
     - global route
     - +24.5
     - 0
     - +20.0
     - 4, 43, 37
     - -
     - -
     - -
   * - L34
     - staging register held in lane 0's rows; not kept
     - global route
     - +22.3
     - 0
     - +20.0
     - 6, 40, 16
     - -
     - -
     - -
   * - L35
     - 100 rounds of congestion repair, draw 2; not kept
     - global route
     - +17.4
     - 0
     - +20.0
     - 24
     - -
     - -
     - -
   * - L36
     - tap mouth area only to the band top, draw 2; not kept
     - global route
     - +20.4
     - 0
     - +20.0
     - 47
     - -
     - -
     - -
   * - L37
     - operand blocks at 30% in place of none
     - global route
     - +24.1
     - 0
     - +20.0
     - 9, 7, 4, 31, 7, 8
     - -
     - -
     - -
   * - L38
     - no channel mouth areas, draw 2; not kept
     - global route
     - +25.8
     - 0
     - +20.0
     - 124
     - -
     - -
     - -
   * - L39
     - each slice column clear of the M5 straps; not kept
     - global route
     - +26.7
     - 0
     - +20.0
     - 10, 16, 35
     - -
     - -
     - -
   * - L40
     - L22 rebuilt unchanged in the worktree (record of L40 to L42)
     - GDS, sign-off timing
     - +26.4
     - 0
     - +12.6
     - 6 on 6
     - 0
     - 19,560
     - 43,836
   * - L41
     - scan chains ordered by clock leaf after the tree, one delay cell on
       each link short of 20 ps; not kept
     - GDS, sign-off timing
     - +21.0
     - 0
     - +14.0
     - 16 on 16
     - 0
     - 19,375
     - 42,727
   * - L42
     - L41 with the links between two leaves sized for 30 ps
     - GDS, sign-off timing, own sign-off
     - +30.5
     - 0
     - +13.0
     - 13 on 13
     - 0
     - 19,370
     - 42,546
   * - L43
     - L37 with the placer aiming at 90%; not kept
     - global route
     - +23.3
     - 0
     - +20.0
     - 19, 20, 24
     - -
     - -
     - -
   * - L44
     - L37 with one site of padding on every cell; not kept
     - global route
     - +24.7
     - 0
     - +20.0
     - 48, 36, 7
     - -
     - -
     - -
   * - L45
     - L37 with the tap read columns clear of the straps
     - global route
     - +13.3
     - 0
     - +20.0
     - 8, 10, 12
     - -
     - -
     - -
   * - L46
     - L24 with L42's scan order
     - global route
     - +23.0
     - 0
     - +20.0
     - 15, 19, 17
     - -
     - -
     - -
   * - L47
     - L46 with L45's changes; draw 1 stopped in the scan order script,
       rerun after its fix
     - global route
     - +23.6
     - 0
     - +20.0
     - 53, 13, 16
     - -
     - -
     - -
   * - L48
     - L46 with the operand blocks at 30%
     - global route
     - +20.2
     - 0
     - +20.0
     - 16, 11, 12
     - -
     - -
     - -
   * - L49
     - nets wider than 40 um on M5 to M7; not kept
     - global route
     - +23.0
     - 0
     - +20.0
     - 989, 11, 18
     - -
     - -
     - -
   * - L50
     - L48 with 50% edges beside the thin areas
     - global route
     - +20.9
     - 0
     - +20.0
     - 15, 8, 12
     - -
     - -
     - -
   * - L51
     - L48 with the rows under each M5 strap pair at 20%
     - global route
     - +16.9
     - 0
     - +20.0
     - 9, 5, 4
     - -
     - -
     - -
   * - L52
     - the same at 0%; not kept
     - global route
     - +26.5
     - 0
     - +20.0
     - 13, 9, 4
     - -
     - -
     - -
   * - L53
     - L51 without L48's change
     - global route
     - +22.8
     - 0
     - +20.0
     - 12, 4, 6
     - -
     - -
     - -
   * - L54
     - L51 with each slice column clear of the straps
     - global route
     - +19.4
     - 0
     - +20.0
     - 20, 4, 15
     - -
     - -
     - -
   * - L55
     - L51 with the history mouth area 10 um past the channel
     - global route
     - +25.9
     - 0
     - +20.0
     - 2, 8, 3
     - -
     - -
     - -
   * - L56
     - L55 with the slice columns at half the strap pitch; not kept
     - global route
     - +18.8
     - 0
     - +20.0
     - 12, 10, 11
     - -
     - -
     - -
   * - L57
     - L55 over six draws
     - global route
     - +22.1
     - 0
     - +20.0
     - 8, 6, 1, 15, 4, 6
     - -
     - -
     - -
   * - L58
     - L57 with each slice column clear of the straps
     - global route
     - +22.4
     - 0
     - +20.0
     - 3, 9, 3, 3, 9, 8
     - -
     - -
     - -
   * - L59
     - L58 with the tap read columns in the east half of the mouth
     - global route
     - +18.3
     - 0
     - +20.0
     - 5, 0, 4, 3, 8, 10
     - -
     - -
     - -
   * - L60
     - L59 with the rows above lane 1's operand block at 40%
     - global route
     - +29.1
     - 0
     - +20.0
     - 7, 5, 3, 2, 3, 7
     - -
     - -
     - -
   * - L61
     - L60 with the placer's density at 0.55; not kept
     - global route
     - +18.0
     - 0
     - +20.0
     - 5, 1, 5, 13, 15, 32
     - -
     - -
     - -
   * - L62
     - L60 with a 50% edge beside the tap mouth's area and the operand
       blocks
     - global route
     - +19.9
     - 0
     - +20.0
     - 5, 3, 2, 4, 5, 5
     - -
     - -
     - -
   * - L63
     - L62 without the M2 rails (draws 1 to 3), or with the router's timing
       weights off (draws 4 to 6); not kept
     - global route
     - +23.1
     - 0
     - +20.0
     - 4, 2, 6; 3, 3, 2
     - -
     - -
     - -
   * - L64
     - L62 as committed, to GDS; sign-off timing +24.0 ps setup, +16.9 ps
       hold
     - GDS, sign-off timing
     - +16.2
     - 0
     - +16.9
     - 5 on 5
     - 0
     - -
     - -
   * - L65
     - L64 with setup repaired to 20 ps after the tree; recorded sign-off
       (``make signoff``: SIGNOFF FAIL on the record check alone, then
       recorded)
     - GDS, whole sign-off
     - +43.3
     - 0
     - +18.7
     - 11 on 11
     - 0
     - 19,430
     - 43,316
   * - L66
     - ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
       ee19399, release 1.0 (`l66_release_signoff.rst`)
     - GDS, whole sign-off
     - +43.3
     - 0
     - +18.7
     - 11 on 11
     - 0
     - 19,430
     - 43,316

   * - L67
     - release 1.1: the command clamp as an ECO on L65's final database
       (`l67_eco_clamp.rst`); recorded sign-off of both releases
     - GDS, whole sign-off
     - +43.4
     - 0
     - +18.7
     - no increase (incremental; full route 4 on 4)
     - 0
     - -
     - 43,620

   * - L68
     - ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
       e477dd7, release 1.1, both releases (`l68_release_signoff.rst`)
     - GDS, whole sign-off
     - +43.4
     - 0
     - +18.7
     - as L67
     - 0
     - -
     - 43,620

   * - L69
     - release 1.2: the speed grade at 869 ps, release 1.1's RTL
       resynthesized and placed afresh with 1.0's settings
       (`l69_speed_grade.rst`); whole sign-off but the record
     - GDS, whole sign-off
     - +40.3
     - 0
     - +18.5
     - 6 on 6
     - 0
     - 19,660
     - 45,256

   * - L70a
     - L69 with the read column blocks kept at 30% density and a 4 um edge
       at 50% (`l70_overflow_attempts.rst`)
     - GDS
     - +43.4
     - 0
     - -
     - 7 on 7
     - -
     - -
     - -

   * - L70b
     - L69 with the rows under the strap pairs thin 0.45 um either side
     - global route
     - -
     - -
     - -
     - 13 on 13
     - -
     - -
     - -

   * - L70c
     - L69 with a placement density of 0.55
     - global route
     - -
     - -
     - -
     - 34 on 34
     - -
     - -
     - -

   * - L71
     - ``make signoff SIGNOFF_ARGS=--record``, all three releases
       (`l71_recorded_signoff.rst`)
     - GDS, whole sign-off
     - +40.3
     - 0
     - +18.5
     - as L69
     - 0
     - 19,660
     - 45,256

   * - L72
     - DRC draws of the speed grade's final GDS (`l72_drc_windows.rst`)
     - DRC
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - L73
     - ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
       b28d8d8, release 1.2, all three releases (`l73_release_signoff.rst`)
     - GDS, whole sign-off
     - +40.3
     - 0
     - +18.5
     - as L69
     - 0
     - 19,660
     - 45,256

   * - L74
     - release 1.3: the SRAM clock gates, release 1.1's RTL with
       ``eco/sram_gate.patch`` placed afresh with 1.0's settings and the
       gates hung at the macros' clock pins (`l74_sram_gates.rst`); whole
       sign-off but the record
     - GDS, whole sign-off
     - +51.9
     - 0
     - +19.2
     - 3 on 3
     - 0
     - 19,441
     - 42,487

   * - L75
     - L74 with the rails' via stacks left out under every second M5 strap
       pair in lane 1's rows (`l75_grid_attempt.rst`); not kept
     - global route
     - -
     - -
     - -
     - 4 on 4
     - -
     - -
     - -

   * - L76
     - ``make lowpower-signoff SIGNOFF_ARGS=--record``, release 1.3 with its
       tests, and DRC draws of its GDS (`l76_recorded_signoff.rst`)
     - GDS, whole sign-off
     - +51.9
     - 0
     - +19.2
     - as L74
     - 0
     - 19,441
     - 42,487

   * - L77
     - ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
       ab2c25c, release 1.3, all four releases (`l77_release_signoff.rst`)
     - GDS, whole sign-off
     - +51.9
     - 0
     - +19.2
     - as L74
     - 0
     - 19,441
     - 42,487

   * - L78
     - release 1.4: release 1.3's RTL placed afresh with 40 islands of
       spare cells; three layouts, the third kept (`l78_spares.rst`); whole
       sign-off but the record
     - GDS, whole sign-off
     - +54.9
     - 0
     - +18.3
     - 9 on 9
     - 0
     - 19,589
     - 44,028

   * - L79
     - metal-only trial on L78's database: ``LOADING`` resets to 0x0080
       with four spares and eight rerouted nets, whole sign-off with the
       record (`l79_metaltrial.rst`); not a release
     - GDS, whole sign-off
     - +54.9
     - 0
     - -
     - 8 nets routed incrementally, none over
     - 0
     - 19,589
     - 44,028

   * - L80
     - ``make spares-signoff SIGNOFF_ARGS=--record``, release 1.4, and DRC
       draws of its GDS (`l80_recorded_signoff.rst`)
     - GDS, whole sign-off
     - +54.9
     - 0
     - +18.3
     - as L78
     - 0
     - 19,589
     - 44,028

   * - L81
     - ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
       dd54480, release 1.4, all five releases (`l81_release_signoff.rst`)
     - GDS, whole sign-off
     - +54.9
     - 0
     - +18.3
     - as L78
     - 0
     - 19,589
     - 44,028

   * - L82
     - L81 again on a replacement machine, from a clean clone of commit
       93fd44c, and the metal-only trial with the release bars
       (`l82_release_signoff.rst`)
     - GDS, whole sign-off
     - +54.9
     - 0
     - +18.3
     - as L78
     - 0
     - 19,589
     - 44,028
   * - L83
     - release 1.5: release 1.4's netlist on the compact die (217.188 x
       144.720 um), new macro arrangement, release 1.4's grid
       (`l83_compact_outline.rst`)
     - global route
     - +37.3
     - 0
     - +20.0
     - 18 on 18
     - -
     - 19,588
     - -
   * - L84
     - L83 with M5 pairs every 10.8 um, first strap 0.3 um into the core
     - GDS, whole sign-off (fails only ``record``)
     - +34.6
     - 0
     - +14.2
     - 2 on 2
     - 0
     - 19,505
     - 44,822
   * - L85
     - L84 with the review's fixes (accumulator channel 14.5 um, tap read
       columns centred, pins clear of pairs, thin rows to the north edge)
     - global route
     - +32.5
     - 0
     - +20.0
     - 3 on 3
     - -
     - 19,465
     - 44,247
   * - L86
     - L85 with the first strap 5.7 um into the core
     - global route
     - +38.0
     - 0
     - +20.0
     - 2 on 2
     - -
     - 19,464
     - 44,288
   * - L87
     - L86 with the ECO's hold margin at 20 ps; release 1.5's layout
     - GDS, whole sign-off recorded
     - +46.2
     - 0
     - +22.9
     - 2 on 2
     - 0
     - 19,542
     - 45,643
   * - L88
     - release run of 1.5 from a clean clone of 270f660, with 1.0 to 1.4 and
       the metal-only trial (`l88_release_signoff.rst`)
     - GDS, whole sign-off of every configuration
     - +46.2
     - 0
     - +22.9
     - as L87
     - 0
     - 19,542
     - 45,643
   * - L89
     - release 1.6: six spares of L87 wired by the metal-only stage
       (`l89_swaphold.rst`)
     - GDS, whole sign-off
     - +45.3, as L87's final report
     - 0
     - -
     - 502 um routed incrementally
     - 0
     - 19,542
     - 45,643
   * - L90
     - DRC draws on the GDS of L87 and L89 (`l90_drc_draws.rst`)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - L91
     - release run of 1.6 from a clean clone of 2e29942, with 1.0 to 1.5 and
       the metal-only trial (`l91_release_signoff.rst`)
     - GDS, whole sign-off of every configuration
     - as L89
     - 0
     - -
     - as L89
     - 0
     - 19,542
     - 45,643
   * - L92
     - release 1.7: five spares of L89 wired by the metal-only stage
       (`l92_statsfix.rst`)
     - GDS, whole sign-off
     - +45.3, as L87's final report
     - 0
     - -
     - 462 um routed incrementally
     - 0
     - 19,542
     - 45,643
   * - L93
     - release run of 1.7 from clean clones of 7bd1413 (`l93_release_signoff.rst`)
     - GDS, whole sign-off of every configuration
     - as L92
     - 0
     - -
     - as L92
     - 0
     - 19,542
     - 45,643

L12 repeats L10 from the floorplan on, at 8 threads, with the tree's options
moved into the tools' make include: its final DEF is equal to L10's byte for
byte, and so are those of L14 and L16, which rebuilt L12 after the trials L13
and L15, and of L18. L17 built the block from synthesis to GDS in a clean copy
of the working tree in 1 minute 47 seconds; its netlist had the same 35,183
cells and 6,243 registers as L2's, its DEF was equal to L12's byte for byte
and its GDS to L18's shape for shape. L2 to L22 share L2's netlist.

The speed grade's final layout is L69; L71 and L73 rebuilt it with the same
DEF. Release 1.3's final layout is L74; L76 signed it off and L77 rebuilt it with the same DEF. Release 1.4's final layout is L78; L80 signed it off, and L81 and L82 rebuilt it with the same DEF. Release 1.5's final layout is L87, signed off in the same run; L88 rebuilt it from a clean clone with the same DEF. Release 1.6's final layout is L89, made from L87's database by the metal-only stage; L91 rebuilt it from a clean clone with the same DEF. Release 1.7's final layout is L92, made from L89's database by the metal-only stage; L93 rebuilt it from a clean clone with the same DEF.

The final layout is L65; L66 rebuilt it from a clean clone of the release
commit with the same DEF. Sign-off's own timing of it, on its extraction at all
three corners and in both modes, gives +50.6 ps of setup slack and +18.2 ps of
hold; that of L22 gave +37.0 ps and +17.4 ps, and that of L10 and L12 +27.3 ps
and +17.6 ps.
