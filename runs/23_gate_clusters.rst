===========================================================
Run 23: gate copies at their clusters, hold swap round
===========================================================

1. Run
======

Run 23 is the flow of commit 87e109f (make final views timing-final, 8 threads). Synthesis, scan replacement,
floorplan and placement are those of run 22 (RTL of a11cd99): the build folder started as a copy of run 22's, and the
content stamps kept every stage up to placement. Against run 22 it changes:

- flow/cts.tcl (c545205): a clock gate's register group whose box overlaps a macro is cut at the widest gap between
  its registers before it is bisected, and after the tree builder each clock gate and gate copy moves to the centre
  of the pins it drives, FIRM for one legalization so that the registers in its way move aside;
- flow/eco.tcl and flow/eco_vt.tcl: the SPEF is read before the SDC;
- flow/eco_swap.tcl and flow/flow.mk: a hold round by same-width swaps (SWAP_ECO_MODES, default mode_a) runs after
  routing and before the threshold rounds.

The first pass of run 23 (the tree change alone) missed hold at FF on two lane inputs; sections 4 and 5 give the
cause and the mend. The sign-off command (signoff run signoff/shispare_la.toml --record) and the own checks ran at
87e109f on the same build. The commits after 87e109f change documents and records only. CI (bash .ci/run in a fresh
clone with an empty HOME) passed at 796b0c7 in 825 s.

2. Tree stage
=============

The latest core_clk group of run 22 (350.1 ps in mode_a at SS on the extraction) was the gate copy
u_down.u_tracker.u_channel.g_capture[2].u_read_gate.u_cell_copy121. Its 33 registers stood on both sides of the
tracker bank SRAM u_down.u_tracker.g_bank[3].u_bank.u_ram: 14 of them in the 10 um channel west of it (x 194.4 to
195.9 um) and the rest east of it (x 218.5 to 226.5 um). The copy stood at the macro's east edge (219.0, 32.3), its
two western cluster buffers 23 um away across the macro, and its level driver core_clk_level0_115 41 um away on the
west side. The next latest groups of run 22 were also copies of the down tracker's capture, beat and channel gates, each
28 to 47 um from its farthest load.

The trials below ran make cts on run 22's placement and read the tree-stage database with make clock-arrivals
(CLOCK_ARRIVALS_DB=cts, estimated wires, SS, nominal).

.. list-table::
   :header-rows: 1
   :widths: 46 18 12 12 12

   * - Tree
     - Flops, mode_a (ps)
     - Skew (ps)
     - Latest latch (ps)
     - Gate copies
   * - Run 22
     - 288.9 to 360.5
     - 71.6
     - 356.6
     - 187
   * - Each gate moved to the centre of its loads, legalized as PLACED
     - 288.9 to 359.8
     - 70.9
     - 355.7
     - 187
   * - The same, FIRM for one legalization
     - 288.9 to 360.1
     - 71.2
     - 355.7
     - 187
   * - Groups cut at macros, gates moved FIRM (run 23)
     - 289.8 to 355.3
     - 65.5
     - 348.3
     - 181

Moving the gates alone changed little: a gate legalized as PLACED went back to the nearest gap, and a FIRM gate at
the centre of loads on both sides of a macro landed on the row beside it, still 6.8 um off. Cutting the groups at the
macros gives each copy registers on one side only. Far-leaf splits fell from 57 nets and 44 copies to 11 nets and
14 copies, and 233 gates moved 2.0 um on average to their loads. The latest gated group at the tree stage now reads
348.3 ps (a latch on a gate copy's leaf), and the latest group is the ungated leaf core_clk_leaf_50 (355.3 ps; 355.9 in
run 22), whose 200 registers the change does not touch. mode_b reads 289.5 to 355.0 ps with a latest latch at
350.6 ps. Three gate copies now drive a single register and get the BUFx4f of the lone-register rule.

3. Flow up to detailed route
============================

The stage results before detailed route are listed below against run 22.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Stage
     - Run 23
     - Run 22
   * - tree
     - 82 s; 181 gate copies
     - 65 s; 187 gate copies
   * - post-tree repair
     - mode_a setup +33.3 ps, hold +7.2 ps; 5,628 hold buffers in mode_a
     - +34.7 ps and +6.9 ps; 5,554
   * - global route
     - 1,515 + 137 + 102 s, no overflow; mode_a setup +1.8 ps before repair and +30.5 ps after; 3,195 hold buffers
       in mode_a, 63 in mode_b and 16 in scan_shift
     - 1,265 + 140 + 107 s, no overflow; +2.1 and +30.5 ps; 3,329, 59 and 9

Over all repair stages run 23 inserted 8,929 hold buffers (run 22: 8,989). Detailed route took 4,392 s on 8 threads
and ended with no violation; its passes left 22,724, 2,897, 1,990, 46, 5, 5 and 0.

4. Hold at FF and the swap round
================================

make timing-final on the first pass (the flow of c545205) read every slack positive but hold at FF in mode_a and
mode_b, where two up-lane inputs missed:

.. code-block:: text

   mode_a      FF  setup_wns     228.7 setup_tns         0.0 hold_wns      -1.6 hold_tns        -1.8
   up_lane_data[1] -> hold8960 (HB4xp67 R) -> input229 (BUFx4 R) -> u_up.u_destripe.lane_data_reg[1]: -1.6 ps
   up_lane_data[17] -> ... -> u_up.u_destripe.lane_data_reg[17]: -0.2 ps

The lane inputs are budgeted against the register nearest the mean core_clk arrival (217.7 ps at FF). The up-lane
registers hang on the far west leaf core_clk_leaf_0 and read up to 245.1 ps at FF, nominal, about as in run 22, while
the gated groups that the new tree brings forward lowered the mean. Two rounds had looked at these paths and left
them. The threshold round of mode_a had read them at +7.2 and +8.5 ps, because eco_vt.tcl read the SDC before the
SPEF and so chose its reference register on arrivals without wires. Its swaps of the two input buffers to RVT were
the last it could make, and a register swap reads worse (-2.3 ps RVT, -2.0 ps SLVT). eco.tcl and eco_vt.tcl now read
the SPEF first.

The routing round of eco.tcl in mode_a was tried next: it found 93 endpoints under its 8 ps margin (worst -4.4 ps
with both corners loaded), took 93 hold buffers, stopped on DRT-1231 at the SI pin of
u_registers.filter_word[28][8], a register that no change touched, and stood at 11,893 violations 18 minutes into its
second attempt. It was stopped. The swap round (flow/eco_swap.tcl) replaces instead a buffer on a path under its
3 ps margin by the hold buffer of the same width and threshold, and routes only the swapped cells' nets again. On run
23 it swapped 24 input buffers of the up lanes from BUFx4 LVT to HB4xp67 LVT (paths at -4.4 to +2.8 ps with both
corners loaded) and left setup at 51.3 ps. Its first detailed route stopped on DRT-1231 at the same SI pin, and the
retry, with that register's nets added, routed the whole block again: 4,524 s, passes of 22,485, 2,913, 1,843, 25,
1, 1 and 0 violations. The threshold rounds then made 122 swaps in mode_a (worst hold after the round +6.0 ps with
both corners loaded, setup +47.5 ps) and none in scan_shift.

5. Timing on the extraction
===========================

make timing-final of run 23 (one session a mode and corner, extracted parasitics, 5% OCV) gives the worst slacks
below in ps, with run 22's in brackets. mode_b reads the same as mode_a at FF and in every rate mux column, except
hold at FF (5.9 ps).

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
     - 47.5 (51.4)
     - 25.6 (30.1)
     - 242.8 (245.9)
     - 129.6 (125.9)
     - 456.3 (456.1)
     - 129.3 (129.2)
   * - mode_a
     - FF
     - 232.6 (224.9)
     - 6.1 (9.1)
     - 323.6 (325.1)
     - 66.0 (64.2)
     - 534.9 (534.4)
     - 65.0 (65.1)
   * - mode_b
     - SS
     - 84.0 (87.4)
     - 25.6 (30.1)
     - 242.8
     - 129.6
     - 456.3
     - 129.3
   * - scan_shift
     - SS
     - 1,975.2 (1,970.5)
     - 25.6 (30.1)
     -
     -
     -
     -
   * - scan_shift
     - FF
     - 2,125.3 (2,139.5)
     - 9.2 (9.1)
     -
     -
     -
     -

Every slack is positive.

6. Clock trees on the extraction
================================

make clock-report (own check) reads the clocks at SS and FF as below, and passes in every mode and corner.

.. code-block:: text

   PASS  core_clk   mode_a     SS  clk_a      13352    278.8    314.2    342.0     63.2   10 pins 299.7 to 349.0
   PASS  core_clk   mode_a     FF  clk_a      13352    191.6    221.8    246.7     55.1   10 pins 203.9 to 246.7
   PASS  core_clk   mode_b     SS  clk_b      13352    278.2    313.6    342.2     63.9   10 pins 299.1 to 348.4
   PASS  core_clk   mode_b     FF  clk_b      13352    191.1    221.3    246.3     55.1   10 pins 203.4 to 246.2
   PASS  trace_clk  mode_a     SS  trace_clk    459    148.8    156.1    165.6     16.7   2 pins 170.7 to 174.7
   info  core_clk   mode_a     SS  clk_a          -        -        -     56.5        -   rate mux output u_rate_mux.u_join/Y
   info  core_clk   mode_a     SS  clk_a          -        -        -    144.2        -   trunk end core_clk_trunk_18841/Y, 2 buffers

The figures against runs 22 and 21 are listed below (SS, extracted).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Run 23
     - Run 22
     - Run 21
   * - mode_a insertion
     - 278.8 to 342.0 ps
     - 282.0 to 350.1 ps
     - 262.5 to 347.5 ps
   * - mode_b insertion
     - 278.2 to 342.2 ps
     - 281.9 to 350.0 ps
     - 262.5 to 350.3 ps
   * - mode_a skew
     - 63.2 ps
     - 68.1 ps
     - 85.0 ps
   * - mode_b skew
     - 63.9 ps
     - 68.1 ps
     - 87.8 ps
   * - Latest gated register (mode_a)
     - 330.4 ps
     - 350.1 ps
     -
   * - Lockup latches (mode_a)
     - 316.6 to 340.2 ps
     - 323.3 to 336.9 ps
     - up to 347.5 ps
   * - Gate to the centre of its loads
     - 0.4 um mean, 2.1 um at most
     - 3.8 um mean, 31.2 um at most
     -
   * - Gate to its farthest load
     - 16.4 um at most
     - 51.8 um at most
     -

make clock-arrivals CLOCK_ARRIVALS_DB=final reads the latest flops in mode_a on the ungated leaf core_clk_leaf_50
(342.0 ps, u_up.u_credit.g_vc[1].second_consume and its neighbours), the latest lockup latch scan_lockup_2_1
(340.2 ps in mode_a, 342.2 ps in mode_b, which sets mode_b's figure) and the earliest flops on the ungated leaf
core_clk_leaf_18 (278.8 ps). The latest gated group is the copy
u_down.u_tracker.u_channel.g_capture[0].u_read_gate.u_cell_copy124 (330.4 ps). The gate distances come from the
database with a probe script that was not committed.

7. Sign-off
===========

The sign-off command ran at 87e109f on run 23's build (signoff run signoff/shispare_la.toml --record, 1,851 s,
beside the own checks and the netlist simulations) and renewed runs/signoff.csv. It ended as below.

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 263 s
           error registers: 2 of 19059 registers' next states are undecided: u_down.u_crc.verdict_pass, u_up.u_crc.verdict_pass
   FAIL  clocks       24 of 27 items passed, 1038 s
           fail slew/mode_a/TT: 71.192 ps (at most 60), scan_lockup_2_1/CLK; 1 of 15753 pins over
           fail slew/mode_b/TT: 71.192 ps (at most 60), scan_lockup_2_1/CLK; 1 of 15753 pins over
           fail slew/scan_shift/TT: 71.192 ps (at most 60), scan_lockup_2_1/CLK; 1 of 15727 pins over
   SIGNOFF FAIL shispare_la (not signed off): 26 passed; failed: clocks; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record

The equivalence proof again leaves the two CRC verdict cones undecided and proves the other 19,057 registers, and
make check-cones passes. The clocks group fails on one clock pin. The tree stage moves each lockup latch to the leaf,
among those with registers within 80 um of it, that brings its falling edge nearest the ungated mean (07b3345). It
hung scan_lockup_2_1, at (63.3, 3.1) um, on a leaf of the gate copy
u_up.u_tracker.g_beat_stage[0].u_beat_gate.u_cell_copy46 whose BUFx16f and registers stand 80 um north, around
(62, 83) um. The latch itself reads 340.2 ps at SS, inside the insertion limit, but the 80 um wire gives its clock
pin 71.2 ps of slew at TT. In run 22 the worst clock pin read 47.7 ps. The move needs a bound on that wire, and the
mend needs another tree stage and route, or a routing ECO that moves the latch, which this run did not make. Every
other clocks item passes, among them the port register skew (core_clk up-lane registers 19.0 ps from the port
register mean at SS, limit 44.4 ps).

Among the other figures: power 111.7 mW at TT (clock network 16.4 mW, macros 81.3 mW), IR drop 1.85% on VSS
(13.0 mV, at the u_down_fifo macro) and 1.54% on VDD (10.8 mV), 0 router violations on 527,316 um of wire, DRC on 101
of 504 windows with no marker beyond the stock block's, LVS passed, crossings 13 of 13, coverage 728 of 728 lines and
255 of 255 branches, mutants 30 of 30 and 20 of 20, worst data slew 304.3 ps at SS. make layout-report passes:
utilization 53.94% at the floorplan and 58.9% at the end, SLVT cells 3.9% of 65,986 standard cells.

The layout picture of run 23's final database is runs/23_routed.png (make picture-final).

.. image:: 23_routed.png
   :alt: Routed layout of run 23

8. Rate mux phases
==================

The mode-switch netlist simulations (make mode-switch-netlist at 87e109f, on a copy of run 23's final.v, final.odb,
final.spef and Liberty copy in a folder of their own, beside the sign-off command) passed every data check at both
corners and failed the phase check on the low phase, by 0.18 ps at SS and 0.06 ps at FF. They took 3,923 s (SS) and
3,635 s (FF). The phases in ps are listed below from the bench's SWITCH lines.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Phase
     - SS
     - FF
     - Run 22, SS
     - Run 22, FF
   * - Steady mode A, high
     - 444.68
     - 444.56
     - 444.63
     - 444.56
   * - Steady mode A, low
     - 444.22
     - 444.34
     - 444.27
     - 444.34
   * - Steady mode B, high
     - 669.47
     - 667.86
     - 669.51
     - 667.93
   * - Steady mode B, low
     - 663.83
     - 665.44
     - 663.79
     - 665.37
   * - Shortest phase at either switch
     - 444.22
     - 444.34
     - 444.27
     - 444.34
   * - core_clk held low at the switches (ns)
     - 3.853, 2.658
     - 3.853, 2.660
     - 3.853, 2.658
     - 3.853, 2.660

The switches and the power-on add no phase shorter than steady state. The steady distortion in mode A is 0.23 ps at
SS and 0.11 ps at FF (run 22: 0.18 and 0.11 ps). The low phase stays at or above release 1.2's 444.21 ps (SS) and
444.33 ps (FF). The rate mux cells and their placement are those of runs 20 to 22. Only their wires were routed
again, and scripts/rate_mux_sweep.tcl with the built cells alone reads a distortion of -0.231 ps at SS and -0.110 ps
at FF on run 23's extraction (run 20: -0.232 and -0.117 ps).

9. Own checks and status
========================

The own checks ran one after the other at 87e109f on run 23's build, beside the sign-off command, with
mode-switch-netlist on a copy of the final files (section 8).

.. code-block:: text

   PASS  clock-report, clock-report-fault, check-bumps, check-bumps-fault, four-state, four-state-fault,
         mode-switch, mode-switch-credit, mode-switch-fault, scan-sim, scan-sim-fault, layout-report,
         layout-report-fault
   FAIL  check-views
   PASS  check-views-fault, check-cones, check-cones-fault, reset-release, reset-release-fault

make clock-report passes in every mode and corner (section 6). scan-sim passes, so the chains still shift with the
moved latches. check-views fails with 169 mismatches (run 22: 174), up to 18.63 ps on the APB inputs (apb_addr[9],
hold at SS) and 10.86 ps on the trace outputs in scan_shift, for the unchanged cause: the port buffers stand far from
their pins and the model lumps that wire.

.. code-block:: text

   mode        corner ports sampled outside  port                   side     block     model     known
   mode_a      SS       483     950   18.63  apb_addr[9]            min    182.386   226.995     25.98
   mode_a      FF       483     950   12.42  apb_write              min     38.353    65.742     14.97
   scan_shift  SS       492     362    8.15  trace_down_data[36]    max   2716.320  2724.466      0.00
   scan_shift  FF       492     362   10.86  trace_down_data[30]    max   2817.424  2828.283      0.00

Weaknesses found in this run and left in the flow:

- The lockup latch move bounds the distance from the latch to a leaf's registers, not the leaf's wire (section 7).
- post_cts.tcl and global_route.tcl read the SDC before their parasitics too, so their repairs take the port budgets'
  reference register from arrivals without wires. Only the ECO rounds were changed.
- The swap round's first detailed route stopped on DRT-1231 at the SI pin of u_registers.filter_word[28][8], which no
  swap touched, and its retry routed the whole block again (75 minutes). The routing round of eco.tcl stopped on the
  same pin.
- flow/eco_swap.tcl leaves its report file empty, because it does not close it; its lines are in the stage log.
- The gate distances of section 6 and the first pass's lane-register arrivals were read with probe scripts that are
  not in the repository.

The items still open are listed in signoff/pending with their figures: the clock pin slew of the moved latch, the
equivalence tool row, the rate mux phases, the view models on long port nets and the VSS drop against the grid
figure. The DRC deck draws 101 of 504 windows in one run.
