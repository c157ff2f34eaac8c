==============
Flow run table
==============

Each run of the flow that decided something is listed below, with the stage it reached. Timing is the mode_a
figure at SS for setup and at FF for hold, on the run's last database, with estimated parasitics before routing and
extracted ones after it. Area is the standard-cell and macro area of that database.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 10 10 10 8 22

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - Synthesis, 8 filter entries
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,190 cells
   * - 02
     - Placement, trial clock tree
     - -31.0
     - -50.4
     - -14.2
     - 0.099
     - not routed
     - 22,613
   * - 03
     - Clock trees, repair after them
     - 14.2
     - 0
     - 4.8
     - not routed
     - not routed
     - 23,986
   * - 04
     - Routed, filled, GDS
     - 30.0
     - 0
     - -23.3
     - 0
     - 0
     - 24,054
   * - 05
     - Whole sign-off on the run 04 database
     - 30.0
     - 0
     - -30.8 (scan_shift only)
     - 0
     - 0
     - 23,854
   * - 06
     - Routed at commit c92155e, whole sign-off
     - -23.7
     - n/a
     - -4.1 (-13.9 scan_shift)
     - 0
     - 1
     - 11,271 (standard cells only)
   * - 07
     - Routed clean at commit 02a7da5, whole sign-off
     - 28.0
     - 0
     - -2.2 (-22.2 scan_shift)
     - 0
     - 0
     - 11,277 (standard cells only)
   * - 08
     - make signoff from a clean checkout at commit ccc0b42, whole sign-off
     - -111.9 (output setup; +47.8 inside)
     - -4,697
     - 4.8
     - 0
     - 0
     - 11,500 (standard cells only)
   * - 09
     - Routed at commit cf49888 on run 08's placement, whole sign-off
     - 30.2
     - 0
     - 4.5
     - 0
     - 0
     - 11,498 (standard cells only)
   * - 10
     - make signoff from a clean checkout at commit 21ca8b2, then the threshold-swap ECO (3097408), whole sign-off
     - 10.9 (-66.9 before the ECO)
     - 0
     - 2.5
     - 0
     - 0
     - 11,477 (standard cells only)
   * - 11
     - make signoff from a clean checkout at commit 439f193, whole sign-off
     - 10.8
     - 0
     - 5.3
     - 0
     - 3 M5 markers, 1 short
     - 11,472 (standard cells only)
   * - 12
     - make signoff from a clean checkout at commit 8e2042e, whole sign-off; ECO step at c312871
     - -22.6 (ECO step: +3.2)
     - -432
     - 4.9
     - 0
     - 0
     - 11,472 (standard cells only)
   * - 13
     - make signoff from a clean checkout at commit 59e924e (flow of c312871), whole sign-off: SIGNOFF PASS
     - 3.2
     - 0
     - 4.9
     - 0
     - 0
     - 11,472 (standard cells only)
   * - 14
     - Tree-stage probes on run 13's placement and on the placement of e3fe376: three core_clk tree structures and
       the rate mux cells (runs/14_clock_structure.rst)
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a
   * - 15
     - make signoff from a clean checkout at commit d6a0814, then again at the release commit on the same build:
       release 1.0 (runs/15_release.rst)
     - 26.1
     - 0
     - 8.2
     - 0
     - 0
     - 11,565 (standard cells only)
   * - 16
     - make signoff at 410375c on a copy of run 15's build (flow stages kept), views written from the port
       transitions; make rate-mux-sweep on run 15's database (runs/16_view_models.rst)
     - 26.1
     - 0
     - 8.2
     - 0
     - 0
     - 11,565 (standard cells only)
   * - 17
     - make signoff from a clean checkout at commit 0ae77dd: release 1.1, the same routed database as run 15
       (runs/17_release.rst)
     - 26.1
     - 0
     - 8.2
     - 0
     - 0
     - 11,565 (standard cells only)
   * - 18
     - Run 15's database rebuilt at 58cb48a to global route (detailed route stopped to leave run 19 the memory); ten
       tree settings of the fourth core_clk structure at the tree stage (runs/18_clock_structure.rst)
     - 23.9 (global route)
     - 0
     - 13.7 (global route)
     - 0
     - not routed
     - n/a
   * - 19
     - make signoff from a fresh clone of 8838eb7, the fourth core_clk structure and fixed scan chain ends
       (runs/19_release.rst)
     - 48.9
     - 0
     - 5.5
     - 0
     - 0
     - 65,928 standard cells
   * - 20
     - make signoff from a fresh clone of e240002 (slew repairs), then the sign-off command at a5c4bca on the same
       build: release 1.2 (runs/20_release.rst)
     - 48.8
     - 0
     - 3.9
     - 0
     - 0
     - 65,965 standard cells
   * - 21
     - make final views timing-final at 25eb060 (RTL mends of 419b10d, power-on register fixed beside the rate mux),
       then make signoff at f6da223 and the sign-off command at 5ce582b on the same build: release 1.3
       (runs/21_release.rst)
     - 25.6
     - 0
     - 10.5
     - 0
     - 0
     - 66,086 standard cells
   * - 22
     - make final views timing-final at 07b3345 (RTL mends of a11cd99, gate groups of 48, lockup latches moved), then
       make signoff at 08aa915 and the sign-off command at 1025aa5 on the same build: release 1.4
       (runs/22_release.rst)
     - 51.4
     - 0
     - 9.1
     - 0
     - 0
     - 66,144 standard cells
   * - 23
     - make final views timing-final at 87e109f on run 22's placement (gate groups cut at macros, gates at their
       clusters, hold swap round), then the sign-off command and the own checks at 87e109f: SIGNOFF FAIL on one
       clock pin slew, not a release (runs/23_gate_clusters.rst)
     - 47.5
     - 0
     - 6.1
     - 0
     - 0
     - 65,986 standard cells
   * - 24
     - The flow of 0486299 from synthesis (lockup latch leaves within 50 um of their driver); the hold swap round
       failed in routing, and make final views timing-final SWAP_ECO_MODES= finished the database; the sign-off
       command and the own checks at 26c427d: SIGNOFF FAIL on hold at FF by 1.0 ps, clocks pass, not a release
       (runs/24_latch_wire.rst)
     - 48.2
     - 0
     - -1.0
     - 0
     - 0
     - 65,956 standard cells
   * - 25
     - The flow of c3e4f76 on run 24's tree-stage database (SDC read again after the repair stages' estimates), make
       final timing-final, views and picture-final; the sign-off command and the own checks at 945f02e: SIGNOFF OPEN
       on the equivalence tool row alone, release 1.5 (runs/25_repair_reference.rst)
     - 49.4
     - 0
     - 4.3
     - 0
     - 0
     - 66,097 standard cells
