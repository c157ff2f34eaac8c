=============================================================================
Run 20: release 1.2 run, slew repairs on the fourth clock structure (e240002)
=============================================================================

1. Run
======

Run 20 is make signoff SIGNOFF_FLAGS=--record from a fresh clone of commit e240002 with an empty build folder, at
8 threads. Against run 19 (8838eb7) it adds three flow changes and no RTL change:

- a BUFx4f SLVT buffer on each rate mux branch enable (ba2fc19), which takes 8.2 ps off every core_clk register at
  the tree stage;
- the far-leaf and slow-leaf passes of cts.tcl also split leaves that carry the tree builder's dummy loads, which
  run 19 left as they were (two apb_clk clock pins at 68.989 ps at TT);
- a slew pass at the end of each threshold round, which swaps the driver of every pin over 310 ps at either corner
  to the next faster threshold (run 19: four pins up to 329.4 ps at SS).

CI (bash .ci/run in a fresh clone, with an empty HOME) passed at e240002 in 2,256 s and at a5c4bca in 2,462 s, both
beside run 20 on the machine.

2. Flow up to detailed route
============================

Synthesis, scan insertion, the floorplan and placement give a database identical to run 19's (placed.odb equal byte
for byte). The stage results before detailed route are listed below against run 19.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Stage
     - Run 20
     - Run 19
   * - synthesis to placement
     - synth 480 s, place 377 s; 8 scan chains of 1,963 or 1,964 flops, 17 lockup latches
     - synth 488 s, place 467 s; the same chains
   * - tree
     - 102 s; 67 leaf nets split by the far-leaf pass with 41 copies, no leaf slower than 70 ps at SS left;
       latest core_clk register 361.3 ps (mode_a) and 360.7 ps (mode_b) with 81.8 ps of skew at SS on placement
       estimates
     - 133 s; 24 leaf nets split with 18 copies, two slow apb_clk leaves left as they were; 368.1 ps and 366.7 ps
       with 80.4 ps
   * - post-tree repair
     - mode_a setup +39.0 ps, hold +7.5 ps; 6,180 hold buffers in mode_a
     - +39.0 ps and +6.9 ps; 6,156
   * - global route
     - 1,682 + 270 + 170 s, no overflow; mode_a setup +6.2 ps before repair and +30.0 ps after; 2,625 hold buffers in
       mode_a, 101 in mode_b and 20 in scan_shift
     - 1,974 + 350 + 316 s, no overflow; +6.1 and +30.5 ps; 2,620, 118 and 21

Over all repair stages run 20 inserted 8,947 hold buffers (run 19: 8,937).

3. Detailed route and threshold rounds
======================================

Detailed route took 8,275 s on 8 threads (run 19: 9,713 s, run 15: 4,863 s) and ended with no violation. Its passes
left 22,579, 2,946, 1,921, 55, 4, 3, 3 and 0 violations, and the first three took 39, 44 and 29 minutes. The
threshold rounds took 205 s (mode_a) and 150 s (scan_shift). The mode_a round made 14 swaps for hold and ended at a
worst hold slack of 9.0 ps in its session. Its slew pass found six pins over 310 ps at either corner, the worst the
Q pin of lockup latch scan_lockup_4_2 at 318.2 ps, and swapped two drivers, that latch from RVT to LVT and the
inverter _48970_ from LVT to SLVT; no pin was left over 310 ps. The scan_shift round found nothing to swap.

4. Timing on the extraction
===========================

make timing-final of run 20 (one session a mode and corner, extracted parasitics, 5% OCV) gives the worst slacks
below in ps, with run 19's in brackets. The rate mux columns are the clock-gating checks that the timer infers on
pins A and B of the NAND3 gates.

.. list-table::
   :header-rows: 1
   :widths: 14 8 13 13 13 13 13 13

   * - Mode
     - Corner
     - Setup
     - Hold
     - Gate A setup
     - Gate A hold
     - Gate B setup
     - Gate B hold
   * - mode_a
     - SS
     - 48.8 (48.9)
     - 30.4 (29.0)
     - 240.9 (243.7)
     - 134.4 (125.5)
     - 454.0 (457.4)
     - 130.3 (121.0)
   * - mode_a
     - FF
     - 188.3 (184.1)
     - 3.9 (5.9)
     - 322.0 (327.5)
     - 68.0 (64.4)
     - 533.2 (539.1)
     - 66.3 (62.3)
   * - mode_b
     - SS
     - 61.6 (49.9)
     - 30.4 (29.0)
     - 240.9
     - 134.4
     - 454.0
     - 130.3
   * - mode_b
     - FF
     - 188.3 (184.1)
     - 3.9 (5.5)
     - 322.0
     - 68.0
     - 533.2
     - 66.3
   * - scan_shift
     - SS
     - 2,005.1 (2,012.3)
     - 30.4 (29.0)
     -
     -
     -
     -
   * - scan_shift
     - FF
     - 2,144.8 (2,149.2)
     - 9.0 (10.3)
     -
     -
     -
     -

Every slack is positive, and the sign-off command reads the same worst figures (setup +48.8 ps in mode_a at SS, hold
+3.9 ps at FF). The worst hold path at FF is the lane input up_lane_data[13] into u_up.u_destripe.lane_data_reg[13],
against the core_clk budget of the port. The worst data slew is 292.6 ps at SS (_74616_/A2, 329.4 ps in run 19) and 296.9 ps at FF (place8370/A) and
the worst register clock pin slew 32.5 ps at TT (68.989 ps in run 19, 45.7 ps in run 15), both under their limits of
320 and 60 ps.

5. Clock trees on the extraction
================================

make clock-report read a copy of run 20's final database with its extraction (the same files, in a folder of their
own, while make signoff ran), and failed core_clk skew at SS in both functional modes. The lines below are from the
report.

.. code-block:: text

   FAIL  core_clk   mode_a     SS  clk_a      13350    258.9    309.4    343.4     84.5   10 pins 301.4 to 322.8
   PASS  core_clk   mode_a     FF  clk_a      13350    180.7    215.7    241.0     60.3   10 pins 207.3 to 224.0
   FAIL  core_clk   mode_b     SS  clk_b      13350    258.6    309.1    345.9     87.3   10 pins 301.2 to 322.6
   PASS  core_clk   mode_b     FF  clk_b      13350    180.4    215.3    242.7     62.3   10 pins 207.0 to 223.7
   PASS  trace_clk  mode_a     SS  trace_clk    459    153.3    161.4    176.6     23.3   2 pins 174.7 to 175.5
   info  core_clk   mode_a     SS  clk_a          -        -        -     56.8        -   rate mux output u_rate_mux.u_join/Y
   info  core_clk   mode_a     SS  clk_a          -        -        -    136.5        -   trunk end core_clk_trunk_19139/Y, 2 buffers

Insertion delay is within 350 ps in both modes, and skew misses 80 ps by 4.5 ps in mode_a and 7.3 ps in mode_b. The
latest pin in both modes is the lockup latch scan_lockup_6_1, which the report times on its falling edge less half a
period. The earliest is g_capture[1].captured[46], the single register of a gate copy that drives it without a
cluster buffer (review finding 34). Read on the rising edge alone, scripts/clock_stages.tcl gives the flops 258.9 to
335.9 ps with 77.0 ps of skew in mode_a (258.6 to 335.7 ps in mode_b).

The enable buffers moved the rising edge at the rate mux output from 63.4 ps to 56.8 ps and left the falling edge at
about 57 ps. In run 19 the falling edge therefore reached every register about 7 ps ahead of the rising one, and the
lockup latches stayed inside the skew. Now both edges leave the mux together, and the BUFx24 tree's slower falling
edges make the latches the latest pins. Moving the late lockup latches to earlier leaves, or a cluster buffer on
every single-register gate copy, would close the skew; neither is in this run.

The stages against run 19 and the budget of specification 18.3 (SS, mode_a, extracted, rising edge) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Budget
     - Run 19
     - Run 20
   * - Port to rate mux output
     - 65 ps
     - 63.4 ps
     - 56.8 ps
   * - Rate mux output to root output
     - 85 ps
     - 83.8 ps
     - 79.7 ps
   * - Root output to the latest flop
     - 200 ps
     - 194.4 ps
     - 199.4 ps
   * - Latest register pin, mode_a (report)
     - 350 ps
     - 341.6 ps
     - 343.4 ps (lockup latch, falling edge)
   * - Skew over register clock pins (report)
     - 80 ps
     - 71.5 ps (mode_a), 75.3 ps (mode_b)
     - 84.5 ps (mode_a), 87.3 ps (mode_b)

The trunk wire from the buffer at the join to the root runs 94.9 um on M4, 9.6 um on M5 and 3.9 um on M6, at the
rule's width of 0.040 um on M4 and M5, as in run 19.

6. Sign-off
===========

The sign-off command of make signoff at e240002 passed every check of the design and ended as below. Each failed
item is a pending row of run 19's slew misses under which nothing failed any more.

.. code-block:: text

   SIGNOFF FAIL shispare_la (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
           fail pending/slew/mode_a/TT: nothing fails under the pending row shispare_la:clocks:slew/mode_a/TT: remove the row
           fail pending/slew/mode_a/SS: nothing fails under the pending row shispare_la:electrical:slew/mode_a/SS: remove the row

Commit a5c4bca removes those six rows and the equivalence tool row, and changes nothing that a flow stage reads. The
sign-off command was then run at a5c4bca on the same build folder (signoff run signoff/shispare_la.toml --record
--out build/signoff_release, from a fresh clone of a5c4bca whose build link points at run 20's folder), and signed
the block off. It renewed runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS shispare_la: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among its figures: power 111.8 mW at TT (clock network 16.5 mW, macros 81.3 mW), IR drop 1.84% on VSS (12.9 mV, at
the u_down_fifo macro) and 1.66% on VDD (11.6 mV), 0 router violations on 529,016 um of wire, DRC on 101 of 504
windows with no marker beyond the stock block's, LVS passed, the equivalence proof on all 15,735 registers, and
crossings 13 of 13.

make layout-report on the copy of the final database passes: utilization 53.91% at the floorplan and 58.9% at the
end, and SLVT cells 4.1% of 65,965 standard cells (LVT 81.5%, RVT 14.3%).

The layout picture of run 20's final database is runs/20_routed.png (flow/layout_boxes.tcl and
flow/layout_picture.py on the copy of final.odb and final.gds).

.. image:: 20_routed.png
   :alt: Routed layout of run 20

7. Rate mux phases
==================

With each enable buffered, the NAND3x2 pair is nearly balanced on run 20's extraction. scripts/rate_mux_sweep.tcl
reads the distortion at u_rate_mux.u_join/Y as built as -0.232 ps at SS and -0.117 ps at FF (run 19: +7.243 and
+0.096 ps), so the steady low phase in mode A is about 444.21 ps at SS and 444.33 ps at FF, against 444.4 ps. The
sweep of 972 port buffer, gate and join cells on this extraction (runs/20_rate_mux_sweep.txt) finds one choice within
0.04 ps at both corners: a BUFx2 RVT port buffer and a NAND3x2 RVT gate ahead of the NAND3x2 SLVT join (-0.016 ps at
SS, -0.011 ps at FF). The gate is an RTL cell, so that choice needs an RTL change and a new run, and its margin is
within the change that rerouting the mux nets could make. The choice that the sweep on run 19 found reads -4.897 ps
here, because run 19's figures carried the slow enable edges (runs/19_release.rst, section 5).

The mode-switch netlist simulations (make mode-switch-netlist at e240002, on a copy of run 20's final files in a
folder of their own, while make signoff ran) passed every data check at both corners and failed the phase check on
the low phase, by 0.19 ps at SS and 0.07 ps at FF. The phases in ps are listed below from the bench's SWITCH lines.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Phase
     - SS
     - FF
     - Run 19, SS
     - Run 19, FF
   * - Steady mode A, high
     - 444.69
     - 444.57
     - 437.27
     - 443.87
   * - Steady mode A, low
     - 444.21
     - 444.33
     - 451.63
     - 445.03
   * - Steady mode B, high
     - 669.67
     - 668.04
     - 663.39
     - 667.98
   * - Steady mode B, low
     - 663.63
     - 665.26
     - 669.91
     - 665.32
   * - Shortest phase at either switch
     - 444.21
     - 444.33
     - 437.27
     - 443.87
   * - core_clk held low at the switches (ns)
     - 3.853, 2.658
     - 3.853, 2.660
     - 3.859, 2.665
     - 3.853, 2.660

The switches add no phase shorter than steady state. The steady distortion in mode A is 0.24 ps at SS and 0.12 ps at
FF, against run 15's 1.24 and 0.28 ps, and matches the OpenSTA figures above.

8. Own checks and status
========================

The own checks of make signoff at e240002 ended as below, before its last, mode-switch-netlist, which takes about
two hours a corner and was still running when this record was written.

.. code-block:: text

   PASS  check-bumps, check-bumps-fault, four-state, four-state-fault, mode-switch, mode-switch-credit,
         mode-switch-fault, scan-sim, scan-sim-fault
   FAIL  clock-report
   PASS  clock-report-fault, layout-report, layout-report-fault, check-views
   FAIL  check-views-fault
   PASS  check-cones, check-cones-fault, reset-release, reset-release-fault

clock-report fails on core_clk skew at SS (section 5). check-views passes: every sampled port of each model lies
within 1.8 ps of its expected difference to the flat block. That check, as of e240002, samples the five worst slacks
of each kind, and none of them is an APB input here; the sampling of commit 3ec7db4, which adds the five inputs
with the longest port nets, was run on run 20's views in mode_a at SS alone (scripts/check_views.tcl of a5c4bca,
outside make) and finds apb_sel 20.91 ps and four apb_addr bits 13.4 to 15.5 ps outside their ranges, since the port
buffers stand where run 19's did. check-views-fault fails: the check caught the LEF with a pin moved, but passed the model copy
whose scan_out[7] arcs are 10 ps early, because scan_out[7] is not among the sampled ports on this database
(scan_out[2] is). The fault target names a fixed port while the check samples by slack, so the check does not show
that it catches an error on any port; both are listed in signoff/pending.
