=====================================================================
Run 22: release 1.4 run, two RTL mends and the core_clk tree groups
=====================================================================

1. Run
======

Run 22 is the flow of commit 07b3345 (make final views timing-final, 8 threads), followed by make signoff with
SIGNOFF_FLAGS=--record at 08aa915 on the same build. Synthesis, scan replacement, floorplan and placement ran at
a11cd99 in the same build folder; 07b3345 changes the tree stage alone, and the content stamps kept the earlier
stages. Against run 21 it changes:

- the RTL of a11cd99: a searching aligner rides through two failures in a row after a pass and slips on the third,
  as when locked, and apb_slave is held in reset while the power-on register is set;
- flow/cts.tcl and flow/flow.mk (07b3345): gate copies take groups of at most 48 registers (were 64), each scan
  lockup latch hangs on the leaf within 80 um that brings its falling edge nearest the ungated mean, and a gate copy
  with a single register gets a BUFx4f beside it.

The commits after 07b3345 change the testbench, documents and records only. CI (bash .ci/run in a fresh clone with an
empty HOME) passed at 08aa915 in 879 s and at the release commit 1025aa5 in 1,284 s, beside the sign-off run.

2. Tree stage
=============

The first tree of a11cd99's placement, built by the flow of release 1.3, read core_clk later than run 21's tree. The
figures below are nominal arrivals at SS in mode_a on placement estimates, read from each trial's tree-stage database
with the commands that scripts/clock_arrivals.tcl now holds (flops on their rising edge, lockup latches on their
falling edge less half a period). The script was committed after the run. make clock-arrivals on run 22's build
gives the last row again, and with CLOCK_ARRIVALS_DB=final the extracted figures of section 6.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree
     - Flops (ps)
     - Flop skew (ps)
     - Latest latch (ps)
   * - Run 21 (release 1.3 flow, 419b10d placement)
     - 280.6 to 360.0
     - 79.4
     - 371.2
   * - Release 1.3 flow on a11cd99's placement
     - 296.0 to 372.3
     - 76.3
     - 394.1
   * - Gate groups of at most 32
     - 285.6 to 360.0
     - 74.4
     - 365.2
   * - Gate groups of at most 48
     - 288.9 to 360.5
     - 71.6
     - 375.1
   * - Groups of 48, latches moved within 40 um
     - 288.9 to 360.5
     - 71.6
     - 363.8
   * - Groups of 48, latches moved within 80 um (run 22)
     - 288.9 to 360.5
     - 71.6
     - 356.6

On a11cd99's placement the latest flops hung on the 64-register copy of u_down.u_tracker.u_channel.g_capture[1]'s
read gate, whose ICGx5 drove nine cluster buffers with 46.9 ps of cell delay and 72 ps of output slew. Smaller
groups give each copy fewer cluster buffers. Groups of 48 gave the lower skew, and groups of 32 made 18 more copies
for the same latest flop. The lockup latches read 22 to 28 ps later on their falling edge than the flops beside them
on the same leaf (tree-stage log, with the SDC derates), and in run 21 two of them set the insertion delay. Each now
moves to the leaf that brings it nearest the ungated mean. mode_b read 288.6 to 360.2 ps with a latest latch at
358.9 ps. No gate copy of this placement drives a single register, so the lone-register buffer made no change.

3. Flow up to detailed route
============================

The stage results before detailed route are listed below against run 21.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Stage
     - Run 22
     - Run 21
   * - synthesis to placement
     - synth 159 s, place 171 s; 50,190 cells at synthesis
     - synth 146 s, place 190 s; 50,150 cells
   * - tree
     - 65 s; 187 gate copies
     - 61 s; 102 gate copies
   * - post-tree repair
     - mode_a setup +34.7 ps, hold +6.9 ps; 5,554 hold buffers in mode_a
     - +30.5 ps and +6.5 ps; 6,360
   * - global route
     - 1,265 + 140 + 107 s, no overflow; mode_a setup +2.1 ps before repair and +30.5 ps after; 3,329 hold buffers
       in mode_a, 59 in mode_b and 9 in scan_shift
     - 1,174 + 149 + 117 s, no overflow; +4.6 and -0.3 ps; 2,399, 67 and 17

Over all repair stages run 22 inserted 8,989 hold buffers (run 21: 8,882).

4. Detailed route and threshold rounds
======================================

Detailed route took 4,437 s on 8 threads and ended with no violation. Its passes left 22,367, 2,792, 1,578, 37, 3,
1, 1 and 0 violations. The mode_a threshold round made 8 swaps and ended at a worst hold slack of 9.1 ps in its
session, and its slew pass found no pin over 310 ps. The scan_shift round made 1 swap.

5. Timing on the extraction
===========================

make timing-final of run 22 (one session a mode and corner, extracted parasitics, 5% OCV) gives the worst slacks
below in ps, with run 21's in brackets. mode_b reads the same as mode_a at FF and in every rate mux column.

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
     - 51.4 (25.6)
     - 30.1 (26.4)
     - 245.9 (239.0)
     - 125.9 (132.5)
     - 456.1 (452.4)
     - 129.2 (132.8)
   * - mode_a
     - FF
     - 224.9 (241.8)
     - 9.1 (10.5)
     - 325.1 (320.5)
     - 64.2 (67.8)
     - 534.4 (530.6)
     - 65.1 (67.7)
   * - mode_b
     - SS
     - 87.4 (65.0)
     - 30.1 (26.4)
     - 245.9
     - 125.9
     - 456.1
     - 129.2
   * - scan_shift
     - SS
     - 1,970.5 (1,980.2)
     - 30.1 (26.4)
     -
     -
     -
     -
   * - scan_shift
     - FF
     - 2,139.5 (2,132.1)
     - 9.1 (10.5)
     -
     -
     -
     -

Every slack is positive.

6. Clock trees on the extraction
================================

make clock-report (own check of make signoff) reads core_clk at SS as below. The skew is now well inside its limit
in both modes, and mode_b meets the insertion limit. In mode_a the latest pin reads 350.1 ps, 0.1 ps over.

.. code-block:: text

   FAIL  core_clk   mode_a     SS  clk_a      13352    282.0    317.0    350.1     68.1   10 pins 302.9 to 352.7
   PASS  core_clk   mode_a     FF  clk_a      13352    194.9    224.1    250.6     55.7   10 pins 207.0 to 251.0
   PASS  core_clk   mode_b     SS  clk_b      13352    281.9    316.9    350.0     68.1   10 pins 302.7 to 352.6
   PASS  trace_clk  mode_a     SS  trace_clk    459    150.4    156.6    166.3     15.9   2 pins 170.9 to 175.9
   info  core_clk   mode_a     SS  clk_a          -        -        -     56.2        -   rate mux output u_rate_mux.u_join/Y
   info  core_clk   mode_a     SS  clk_a          -        -        -    144.8        -   trunk end core_clk_trunk_18841/Y, 2 buffers

The figures against run 21 and run 20 are listed below (SS, extracted).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Run 22
     - Run 21
     - Run 20
   * - mode_a insertion
     - 282.0 to 350.1 ps
     - 262.5 to 347.5 ps
     - up to 343.4 ps
   * - mode_b insertion
     - 281.9 to 350.0 ps
     - 262.5 to 350.3 ps
     - up to 345.9 ps
   * - mode_a skew
     - 68.1 ps
     - 85.0 ps
     - 84.5 ps
   * - mode_b skew
     - 68.1 ps
     - 87.8 ps
     - 87.3 ps
   * - Latest lockup latch (mode_a)
     - 336.9 ps
     - 347.5 ps
     -

The latest pins are the registers of one gate copy, u_down.u_tracker.u_channel.g_capture[2].u_read_gate.u_cell_copy121
(31 registers at 346.6 to 350.1 ps). make clock-stages reads its path as below. The copy stands at (219.0, 32.3) um,
about 23 um east of its cluster buffers and 41 um from its node driver core_clk_level0_115, so its input and output
wires cost the group several ps. Every other group reads 347.3 ps or less. Moving that copy to its clusters needs a
tree-stage change or a placement ECO on the routed database, and neither was made in this run.

.. code-block:: text

   core_clk_level0_115/Y                        BUFx24_ASAP7_75t_SL    241.6    267.4     25.8     21.1     5     11.6     42.4
   u_down.u_tracker.u_channel.g_capture[2].u_read_gate.u_cell_copy121/GCLK ICGx5_ASAP7_75t_SL    279.0    318.3     39.3     51.5     6      6.3     54.2
   clkbuf_2_1__f_u_down.u_tracker.u_channel.g_capture[2].u_read_gate.u_cell_copy121_net/Y BUFx16f_ASAP7_75t_SL    324.6    349.1     24.5     14.7     7      1.0     14.9

The earliest registers are those of core_clk_leaf_18 (282.0 ps), an ungated leaf, so no gate copy comes early now.
The eight lockup latches read 323.3 to 336.9 ps.

7. Sign-off
===========

The sign-off command of make signoff at 08aa915 passed every group but the equivalence proof, which it lists as
open under its 'tool:' row of signoff/pending, and ended as below.

.. code-block:: text

   SIGNOFF OPEN shispare_la (not signed off): 27 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  equiv        5 of 6 items passed, 267 s
           error registers: 2 of 19055 registers' next states are undecided: u_down.u_crc.verdict_pass, u_up.u_crc.verdict_pass

The proof again leaves the two CRC verdict cones undecided, as on runs 15 and 21, and proves every other register
(19,053 of 19,055), output, clock, reset and macro input.

Commit 1025aa5 brings signoff/pending and the documents to run 22's figures. The sign-off command was then run at
1025aa5 on the same build folder (signoff run signoff/shispare_la.toml --record --out build/signoff_release, in the
clone of run 22), took 1,727 s, renewed runs/signoff.csv with the same figures, and ended as below. Release 1.4 is
therefore not signed off.

.. code-block:: text

   SIGNOFF OPEN shispare_la (not signed off): 27 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among its figures: power 111.8 mW at TT (clock network 16.5 mW, macros 81.3 mW), IR drop 1.85% on VSS (13.0 mV, at
the u_down_fifo macro) and 1.53% on VDD (10.7 mV), 0 router violations on 530,661 um of wire, DRC on 101 of 504
windows with no marker beyond the stock block's, LVS passed, crossings 13 of 13, coverage 728 of 728 lines and 255 of
255 branches, and mutants 30 of 30 and 20 of 20. The worst clock pin slew is 47.7 ps at TT, on the lockup latch
scan_lockup_0_1 (run 21: 33.4 ps), because the moved latches now hang on leaves up to 80 um away. It is under the
60 ps limit. The worst data slew is 302.7 ps at SS.

make layout-report passes: utilization 53.94% at the floorplan and 59.0% at the end, and SLVT cells 4.1% of
66,144 standard cells (LVT 81.6%, RVT 14.3%).

The layout picture of run 22's final database is runs/22_routed.png (make picture-final).

.. image:: 22_routed.png
   :alt: Routed layout of run 22

8. Rate mux phases
==================

The mode-switch netlist simulations (make mode-switch-netlist at 08aa915, on a copy of run 22's final.v, final.odb,
final.spef and Liberty copy in a folder of their own, beside make signoff) passed every data check at both corners
and failed the phase check on the low phase, by 0.13 ps at SS and 0.06 ps at FF. They took 4,100 s (SS) and 3,751 s
(FF). The phases in ps are listed below from the bench's SWITCH lines.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Phase
     - SS
     - FF
     - Run 21, SS
     - Run 21, FF
   * - Steady mode A, high
     - 444.63
     - 444.56
     - 444.59
     - 444.53
   * - Steady mode A, low
     - 444.27
     - 444.34
     - 444.31
     - 444.37
   * - Steady mode B, high
     - 669.51
     - 667.93
     - 669.58
     - 667.99
   * - Steady mode B, low
     - 663.79
     - 665.37
     - 663.72
     - 665.31
   * - Shortest phase at either switch
     - 444.27
     - 444.34
     - 444.31
     - 444.37
   * - core_clk held low at the switches (ns)
     - 3.853, 2.658
     - 3.853, 2.660
     - 3.853, 2.658
     - 3.409, 2.660

The switches and the power-on add no phase shorter than steady state. The steady distortion in mode A is 0.18 ps at
SS and 0.11 ps at FF (run 21: 0.14 and 0.08 ps). The rate mux cells and their placement are those of runs 20 and 21,
and the release changes nothing there, so the sweep of run 20 (runs/20_rate_mux_sweep.txt) was not repeated.

9. Own checks and status
========================

The own checks of make signoff at 08aa915 ended as below. mode-switch-netlist was left out of that list and run on a
copy of the final files beside it (section 8).

.. code-block:: text

   PASS  check-bumps, check-bumps-fault, four-state, four-state-fault, mode-switch, mode-switch-credit,
         mode-switch-fault, scan-sim, scan-sim-fault
   FAIL  clock-report
   PASS  clock-report-fault, layout-report, layout-report-fault
   FAIL  check-views
   PASS  check-views-fault, check-cones, check-cones-fault, reset-release, reset-release-fault

clock-report fails on the mode_a insertion at SS by 0.1 ps (section 6). check-views fails with 174 mismatches (run
21: 188). The model's slack lies up to 19.70 ps above its expected range on the APB inputs (apb_write, hold at SS)
and up to 10.57 ps on the trace outputs in scan_shift. The cause is unchanged: the port buffers stand far from their
pins and the model lumps that wire.

.. code-block:: text

   mode        corner ports sampled outside  port                   side     block     model     known
   mode_a      SS       483     950   19.70  apb_write              min    101.019   143.880     23.16
   mode_a      FF       483     950   13.15  apb_write              min     53.944    81.667     14.57
   scan_shift  SS       492     362    7.80  trace_down_data[36]    max   2698.662  2706.466      0.00
   scan_shift  FF       492     362   10.57  trace_down_data[36]    max   2803.344  2813.910      0.00

scan-sim passes, so the lockup latches on their new leaves still shift every chain. make pin-order on the final
database writes doc/pin_order.rst unchanged.

The sign-off mutant draw (30 and 20 mutants, build/signoff/shispare_la/mutants/mutants.csv) put one mutant on the
power-on register (stuck at 1, caught by the workload run) and none in the new search rule or in the apb_slave reset
term. Those mends rest on the comparison with release 1.3's RTL, on which each new case fails. The repeated reset pairs of the resets run assume
that a pair takes the power-on because its first run at the same pin timing did; the write itself hides the reset of
RATE. Their core-first pairs end the power-on about 100 ns before the APB release, so they only check a write just
after an APB reset, and the close releases are covered by the apb run alone.

The items still open are listed in signoff/pending with their figures: the equivalence tool row, the core_clk
insertion in mode_a, the rate mux phases, the view models on long port nets, and the VSS drop against the grid
figure. The DRC deck draws 101 of 504 windows in one run. The routed reading of run 15's trunk, the rate mux cell
change and the port buffers were not part of this run.
