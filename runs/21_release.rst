=====================================================================
Run 21: release 1.3 run, four RTL mends on the release 1.2 flow
=====================================================================

1. Run
======

Run 21 is the flow of commit 25eb060 (make final views timing-final, 8 threads, empty build folder at synthesis),
followed by make signoff with SIGNOFF_FLAGS=--record at f6da223 on the same build. Against run 20 it changes:

- the RTL of 419b10d: the aligner keeps the boundary on a failure directly after a pass while searching, the credit
  checkers close their events in the cycle in which the suspension is set, the alignment-loss record is formed one
  cycle after the CRC failure record of its verdict, and the power-on term is one apb_clk register that resets RATE
  and feeds both rate mux synchronizers;
- flow/place.tcl (d5b85a5): that power-on register is fixed beside the rate mux;
- comments in constraints/functional.sdc (25eb060), which the content stamps count as a change, so placement was run
  again at that commit.

The first placement of 419b10d, without the fixed register, was stopped at global route. On its tree-stage database
(scripts/clock_stages.tcl, SS, placement estimates) core_clk arrived at 321.3 to 396.4 ps in mode_a, 35 ps later than
run 20's 279.5 to 361.3 ps, although the tree was built the same way. The rate mux flops no longer had a pin to
anchor them, and global placement drew them about 30 um into the core towards the power-on register. The tree's
far-leaf pass then split their clock buffer off the clk_a port net, and the BUFx2 port buffer drove 34 um of wire
(output slew 74.8 ps, against 19.4 ps in run 20), which every core_clk register saw. With the register fixed at the
west edge the flops stay beside the mux, and the tree stage reads 280.6 to 360.0 ps with 79.4 ps of skew (280.0 to
359.5 ps in mode_b). A rebuild of release 1.2 (8c69c7b) to the tree stage on the same machine gave run 20's figures
exactly (279.5 to 361.3 ps, 81.8 ps), so the machine is not the cause.

CI (bash .ci/run in a fresh clone with an empty HOME) passed at b8e58c3 in 910 s, beside run 21 on the machine, and at
b815636, with the records of this run, in 838 s.

2. Flow up to detailed route
============================

The stage results before detailed route are listed below against run 20.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Stage
     - Run 21
     - Run 20
   * - synthesis to placement
     - synth 146 s, place 190 s; 50,150 cells at synthesis
     - synth 480 s, place 377 s (another machine); 50,020 cells
   * - tree
     - 61 s; latest core_clk register 360.0 ps (mode_a) and 359.5 ps (mode_b) with 79.4 ps of skew at SS on
       placement estimates
     - 102 s; 361.3 ps and 360.7 ps with 81.8 ps
   * - post-tree repair
     - mode_a setup +30.5 ps, hold +6.5 ps; 6,360 hold buffers in mode_a
     - +39.0 ps and +7.5 ps; 6,180
   * - global route
     - 1,174 + 149 + 117 s, no overflow; mode_a setup +4.6 ps before repair and -0.3 ps after; 2,399 hold buffers
       in mode_a, 67 in mode_b and 17 in scan_shift
     - 1,682 + 270 + 170 s, no overflow; +6.2 and +30.0 ps; 2,625, 101 and 20

Over all repair stages run 21 inserted 8,882 hold buffers (run 20: 8,947). The worst setup path at global route,
-0.3 ps in mode_a at SS, runs from u_down.u_tracker.beat1[19] through a hold buffer (HB4xp67, 112.6 ps) into
u_up.u_tracker.oldest[2], with the launch clock 77 ps later than the capture clock. Detailed routing was started on
that estimate, since run 20 gained 18.8 ps from global route to the extraction.

3. Detailed route and threshold rounds
======================================

Detailed route took 4,819 s on 8 threads (run 20: 8,275 s on a slower machine) and ended with no violation. Its
passes left 22,258, 2,983, 1,757, 33, 8, 5, 5 and 0 violations. The mode_a threshold round made 17 swaps for hold
and ended at a worst hold slack of 10.5 ps in its session. Its slew pass found six pins over 310 ps and swapped two
capture flops of the down shadow channel (g_capture[3].captured[27] at 317.1 ps and captured[16] at 311.4 ps) from
LVT to SLVT; no pin was left over 310 ps. The scan_shift round found nothing to swap.

4. Timing on the extraction
===========================

make timing-final of run 21 (one session a mode and corner, extracted parasitics, 5% OCV) gives the worst slacks
below in ps, with run 20's in brackets. The rate mux columns are the clock-gating checks that the timer infers on
pins A and B of the NAND3 gates. mode_b reads the same as mode_a at FF and in every rate mux column.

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
     - 25.6 (48.8)
     - 26.4 (30.4)
     - 239.0 (240.9)
     - 132.5 (134.4)
     - 452.4 (454.0)
     - 132.8 (130.3)
   * - mode_a
     - FF
     - 241.8 (188.3)
     - 10.5 (3.9)
     - 320.5 (322.0)
     - 67.8 (68.0)
     - 530.6 (533.2)
     - 67.7 (66.3)
   * - mode_b
     - SS
     - 65.0 (61.6)
     - 26.4 (30.4)
     - 239.0
     - 132.5
     - 452.4
     - 132.8
   * - scan_shift
     - SS
     - 1,980.2 (2,005.1)
     - 26.4 (30.4)
     -
     -
     -
     -
   * - scan_shift
     - FF
     - 2,132.1 (2,144.8)
     - 10.5 (9.0)
     -
     -
     -
     -

Every slack is positive, and the sign-off command reads the same worst figures (setup +25.6 ps in mode_a at SS, hold
+10.5 ps at FF). The worst data slew is 307.8 ps at SS (the SI pin of u_up.u_tracker.u_channel.g_capture[1].captured[2])
and 294.9 ps at FF, and the worst register clock pin slew 33.4 ps at TT, under their limits of 320 and 60 ps.

5. Clock trees on the extraction
================================

make clock-report (own check of make signoff) fails core_clk at SS in both functional modes, as in run 20, and in
mode_b the latest pin is now also 0.3 ps over the insertion limit. The lines below are from the report.

.. code-block:: text

   FAIL  core_clk   mode_a     SS  clk_a      13351    262.5    315.7    347.5     85.0   10 pins 304.2 to 331.3
   PASS  core_clk   mode_a     FF  clk_a      13351    182.4    221.0    247.5     65.1   10 pins 208.6 to 232.6
   FAIL  core_clk   mode_b     SS  clk_b      13351    262.5    315.6    350.3     87.8   10 pins 304.2 to 331.3
   PASS  core_clk   mode_b     FF  clk_b      13351    182.2    220.8    247.2     65.1   10 pins 208.4 to 232.4
   PASS  trace_clk  mode_a     SS  trace_clk    459    150.1    154.7    164.0     13.9   2 pins 170.3 to 171.7
   info  core_clk   mode_a     SS  clk_a          -        -        -     56.3        -   rate mux output u_rate_mux.u_join/Y
   info  core_clk   mode_a     SS  clk_a          -        -        -    143.3        -   trunk end core_clk_trunk_19028/Y, 2 buffers

The latest pin in both modes is again the lockup latch scan_lockup_6_1, which the report times on its falling edge
less half a period, and the earliest is u_up.u_tracker.u_channel.g_capture[3].captured[110], the single register of
a gate copy (review finding 34). Read on the rising edge alone (make clock-stages), the registers span 262.5 to
341.0 ps with 78.5 ps of skew in both modes (run 20: 258.9 to 335.9 ps, 77.0 ps). The mux output (56.3 ps, run 20
56.8 ps) and the trunk (143.3 ps at its end, run 20 136.5 ps) are where run 20 had them.

6. Sign-off
===========

The sign-off command of make signoff at f6da223 passed every check but one and ended as below.

.. code-block:: text

   SIGNOFF FAIL shispare_la (not signed off): 27 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ERROR equiv        5 of 6 items passed, 294 s
           error registers: 2 of 19058 registers' next states are undecided: u_down.u_crc.verdict_pass, u_up.u_crc.verdict_pass

The equivalence proof runs ABC's &fraig and &sat at 50,000 conflicts (the budget does not follow the patience
setting; a rerun at patience 16 gave the same command line) and leaves the two CRC verdict cones undecided, as it did
on run 15's netlist. It proved every other register, output, clock, reset and macro input. It decided both cones on
runs 19 and 20, whose synthesis of the same CRC logic differed. Commit 5ce582b puts the tool row back in
signoff/pending, with make check-cones standing in.

The sign-off command was then run at 5ce582b on the same build folder (signoff run signoff/shispare_la.toml
--record --out build/signoff_release, from a fresh clone of 5ce582b whose build link points at run 21's folder). It
renewed runs/signoff.csv and ended as below, so release 1.3 is not signed off.

.. code-block:: text

   SIGNOFF OPEN shispare_la (not signed off): 27 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among its figures: power 111.6 mW at TT (clock network 16.4 mW, macros 81.3 mW), IR drop 1.84% on VSS (12.9 mV, at
the u_down_fifo macro) and 1.70% on VDD (11.9 mV), 0 router violations on 525,410 um of wire, DRC on 101 of 504
windows with no marker beyond the stock block's, LVS passed, and crossings 13 of 13 with the power-on register
listed with the rate select.

make layout-report passes: utilization 53.95% at the floorplan and 59.0% at the end, and SLVT cells 4.1% of
66,086 standard cells (LVT 81.7%, RVT 14.2%).

The layout picture of run 21's final database is runs/21_routed.png (make picture-final).

.. image:: 21_routed.png
   :alt: Routed layout of run 21

7. Rate mux phases
==================

The mode-switch netlist simulations (make mode-switch-netlist at f6da223, on a copy of run 21's final.v, final.odb,
final.spef and Liberty copy in a folder of their own, beside make signoff) passed every data check at both corners
and failed the phase check on the low phase, by 0.09 ps at SS and 0.03 ps at FF. They took 4,323 s (SS) and 3,860 s
(FF). The phases in ps are listed below from the bench's SWITCH lines.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Phase
     - SS
     - FF
     - Run 20, SS
     - Run 20, FF
   * - Steady mode A, high
     - 444.59
     - 444.53
     - 444.69
     - 444.57
   * - Steady mode A, low
     - 444.31
     - 444.37
     - 444.21
     - 444.33
   * - Steady mode B, high
     - 669.58
     - 667.99
     - 669.67
     - 668.04
   * - Steady mode B, low
     - 663.72
     - 665.31
     - 663.63
     - 665.26
   * - Shortest phase at either switch
     - 444.31
     - 444.37
     - 444.21
     - 444.33
   * - core_clk held low at the switches (ns)
     - 3.853, 2.658
     - 3.409, 2.660
     - 3.853, 2.658
     - 3.853, 2.660

The switches and the power-on add no phase shorter than steady state. The steady distortion in mode A is 0.14 ps at
SS and 0.08 ps at FF (run 20: 0.24 and 0.12 ps). The mux cells and their placement are those of run 20, so the
sweep of run 20 (runs/20_rate_mux_sweep.txt) was not repeated on this extraction.

8. Own checks and status
========================

The own checks of make signoff at f6da223 ended as below. mode-switch-netlist was left out of that list and run on a
copy of the final files beside it (section 7).

.. code-block:: text

   PASS  check-bumps, check-bumps-fault, four-state, four-state-fault, mode-switch, mode-switch-credit,
         mode-switch-fault, scan-sim, scan-sim-fault
   FAIL  clock-report
   PASS  clock-report-fault, layout-report, layout-report-fault
   FAIL  check-views
   FAIL  check-views-fault
   PASS  check-cones, check-cones-fault, reset-release, reset-release-fault

clock-report fails on core_clk at SS (section 5). check-views now compares every timed port (f6da223) and fails
with 188 mismatches. The model's slack lies up to 19.46 ps above its expected range on outputs (apb_rdata[17], setup
at FF) and up to 16.98 ps on the APB inputs (apb_addr[7], hold at SS), as the sampling of run 20 had already found
on the APB inputs. The cause is unchanged: the port buffers stand far from their pins and the model lumps that wire.

.. code-block:: text

   mode        corner ports sampled outside  port                   side     block     model     known
   mode_a      SS       483     950   16.98  apb_addr[7]            min    132.027   173.821     24.81
   mode_a      FF       483     950   19.46  apb_rdata[17]          max   5293.095  5312.554      0.00
   scan_shift  SS       492     362   15.40  apb_rdata[17]          max   2803.608  2819.012      0.00
   scan_shift  FF       492     362   19.35  apb_rdata[17]          max   2860.217  2879.567      0.00

check-views-fault failed only because it depended on a passing check-views. Commit 21669d1 makes it run on the
sessions' results and first requires that scan_out[7] passes without the fault. make check-views-fault at 21669d1
on run 21's build passes: the LEF with trace_up_valid moved by 1 um and the model with the scan_out[7] arcs 10 ps
early both fail the check, and scan_out[7] passes it on the real views.

The new testbench runs were not among the sign-off mutant draw's targets: the draw of 30 and 20 mutants hit the
power-on register and the credit checker's suspension flag, but no mutant fell in the new search rule or the
alignment-loss record register. Those mends rest on the comparison with release 1.2's RTL, on which each new run
fails. The overlapped_resets case sees core_clk only through RATE_STATUS and the lane data, so a switch shorter than
about 8 ns right after the core release would not be seen there.

The items still open are listed in signoff/pending with their figures: the equivalence tool row, core_clk skew and
the mode_b insertion at SS, the rate mux phases, the view models on long port nets, and the VSS drop against the
grid figure. The DRC deck draws 101 of 504 windows in one run. The routed reading of run 15's trunk, and the fixes
for the core_clk skew and the port buffers, were not part of this run.
