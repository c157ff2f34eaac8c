==================================================================
Run 19: release 1.2 run, the fourth core_clk structure (8838eb7)
==================================================================

1. Run
======

Run 19 is make signoff SIGNOFF_FLAGS=--record from a fresh clone of commit 8838eb7 with an empty build folder, at
8 threads. Against release 1.1 (0ae77dd) it changes the rate mux and the core_clk tree (635aeea, specification 12.3
and 18.3, runs/18_clock_structure.rst) and ends every scan chain on a fixed core_clk register (8838eb7). The
commits after 8838eb7 change documents, records and the clock-stages probe only.

CI (bash .ci/run in a fresh clone, with an empty HOME) passed at 8838eb7 in 2,168 s, with run 19 and the run 18
rebuild sharing the machine.

2. Flow up to detailed route
============================

The stage times and results before detailed route are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - synthesis to placement
     - synth 488 s, place 467 s (both with other runs on the machine); scan_stitch: 8 chains of 1,963 or 1,964
       flops, 17 lockup latches, 27,797 um of chain wire, each chain ending on its register of SCAN_CHAIN_ENDS
   * - tree
     - 133 s; 65 ungated leaf drivers, 52 clock gates with 114 copies, 64 and 16 nodes, 228 builder roots merged;
       latest core_clk register 368.1 ps (mode_a) and 366.7 ps (mode_b) with 80.4 ps of skew at SS on placement
       estimates, 261.6 ps with 60.0 ps at FF
   * - post-tree repair
     - 324 + 169 + 183 s; mode_a setup +39.0 ps, hold +6.9 ps (run 15: +30.2 and +4.9 ps); 6,156 hold buffers in
       mode_a (run 18: 5,376)
   * - global route
     - 1,974 + 350 + 316 s, no overflow; mode_a setup +6.1 ps before repair and +30.5 ps after (run 15: -21.1 and
       +23.9 ps); 2,619 hold buffers in mode_a, 118 in mode_b and 21 in scan_shift (run 15's tree: 828, 86 and 17);
       latest core_clk register 363.5 ps with 76.1 ps of skew at SS on global route estimates

The tree and the setup paths are faster than run 15's. Hold repair placed its buffers at other stages than in run 15
(more after the tree and at global route in mode_a, fewer elsewhere): counted on the global route databases, run 19
holds 8,937 hold buffers, 49 of them on paths into SRAM pins, against 9,104 and 73 on run 18's rebuild of run 15.

3. Detailed route
=================

Detailed route took 9,713 s on 8 threads against run 15's 4,863 s, and ended with no violation. Its first pass took
50 minutes (6 h 23 min of CPU) and left 22,734 violations, its second 62 minutes and left 2,874. The hold buffer count
is not the cause (section 2), and the non-default rules cover about the same nets as in run 15 (234 nets with the
builder's rule and 6 with the trunk rule, 6,289 um and 484 um of bounding box, against 396, 6, 6,028 and 678 um). The
cause was not found. The threshold rounds took 186 s (mode_a) and 143 s (scan_shift).

4. Clock trees on the extraction
================================

make clock-report read run 19's final database with its extraction (a copy of final.odb and final.spef, run beside
make signoff with its own output folder, at 8838eb7), and every judged line passed. core_clk is within both limits at
SS and FF in both modes. The lines below are from the report.

.. code-block:: text

   PASS  core_clk   mode_a     SS  clk_a      13350    270.1    319.3    341.6     71.5   10 pins 309.9 to 334.9
   PASS  core_clk   mode_a     FF  clk_a      13350    187.5    221.2    243.9     56.5   10 pins 211.3 to 232.0
   PASS  core_clk   mode_b     SS  clk_b      13350    268.9    318.0    344.1     75.3   10 pins 308.6 to 333.6
   PASS  core_clk   mode_b     FF  clk_b      13350    186.5    220.2    242.9     56.5   10 pins 210.3 to 230.9
   PASS  trace_clk  mode_a     SS  trace_clk    459    151.5    160.4    176.6     25.1   2 pins 172.8 to 174.9
   info  core_clk   mode_a     SS  clk_a          -        -        -     63.4        -   rate mux output u_rate_mux.u_join/Y
   info  core_clk   mode_a     SS  clk_a          -        -        -    147.2        -   trunk end core_clk_trunk_19137/Y, 2 buffers
   info  core_clk   mode_b     SS  clk_b          -        -        -     62.1        -   rate mux output u_rate_mux.u_join/Y

The stages are compared below with run 15's at SS in mode_a, both extracted and without derate, against the stage
budget of specification 18.3. The stage figures of run 19 are from scripts/clock_stages.tcl on the same copy.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Budget
     - Run 15
     - Run 19
   * - Port to rate mux output
     - 65 ps
     - 66.1 ps
     - 63.4 ps
   * - Rate mux output to root output
     - 85 ps
     - 88.4 ps
     - 83.8 ps
   * - Root output to the latest register
     - 200 ps
     - 248.7 ps
     - 194.4 ps
   * - Latest register, mode_a
     - 350 ps
     - 403.2 ps
     - 341.6 ps
   * - Latest register, mode_b
     - 350 ps
     - 430.2 ps
     - 344.1 ps
   * - Skew over register clock pins
     - 80 ps
     - 84.1 ps
     - 71.5 ps (mode_a), 75.3 ps (mode_b)

The extraction read the tree 21.9 ps earlier at the latest register and 4.6 ps lower in skew than global route's
estimate (363.5 ps, 76.1 ps). The trunk wire from the buffer at the join to the root runs 95.2 um on M4 and 9.4 um on
M5, both at the rule's width of 0.040 um against 0.024 um, and the root net 85.9 um on M4 and 51.3 um on M5, so the
double-width rule took effect but the router kept these nets off M6 and M7. The extraction gives the trunk wire
2,134 ohm and 15.9 fF, about 20 ohm/um, which is the platform's figure for a single-width M4 wire; its delay is
21.3 ps with a 69.9 ps edge at the root.

make timing-final of run 19 (one session a mode and corner, extracted parasitics, 5% OCV) gives the worst slacks
below in ps, with run 15's in brackets. The rate mux columns are the clock-gating checks that the timer infers on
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
     - 48.9 (26.1)
     - 29.0 (31.3)
     - 243.7 (269.2)
     - 125.5 (110.6)
     - 457.4 (432.3)
     - 121.0 (127.3)
   * - mode_a
     - FF
     - 184.1 (217.2)
     - 5.9 (8.2)
     - 327.5 (341.0)
     - 64.4 (55.1)
     - 539.1 (531.3)
     - 62.3 (66.5)
   * - mode_b
     - SS
     - 49.9 (76.9)
     - 29.0 (31.3)
     - 243.7
     - 125.5
     - 457.4
     - 121.0
   * - mode_b
     - FF
     - 184.1 (217.2)
     - 5.5 (8.2)
     - 327.5
     - 64.4
     - 539.1
     - 62.3
   * - scan_shift
     - SS
     - 2,012.3 (1,923.2)
     - 29.0 (31.4)
     - 
     - 
     - 
     - 
   * - scan_shift
     - FF
     - 2,149.2 (2,097.8)
     - 10.3 (8.2)
     - 
     - 
     - 
     - 

Every slack is positive. mode_a setup gains 22.8 ps from the faster tree, and mode_b setup falls to 49.9 ps; its
worst path was not read in this record. Hold at FF is 2.3 to 2.7 ps lower than run 15's in the functional modes.

make layout-report on the same copy of the final database passes: utilization 53.91% at the floorplan and 58.9% at
the end (run 15: 59.0%), and SLVT cells 4.1% of 65,928 standard cells (run 15: 4.3% of 66,244), with LVT 81.6% and
RVT 14.3%. The final database holds 8,937 hold buffers, 49 of them on paths into SRAM pins (run 15: 9,104).

The layout picture of run 19's final database is runs/19_routed.png (flow/layout_boxes.tcl and
flow/layout_picture.py on a copy of final.odb and final.gds).

.. image:: 19_routed.png
   :alt: Routed layout of run 19

The sign-off command of run 19 had passed these groups when this was written: lock, size, structure, placement,
design, bench, coverage, crossings (13 of 13, with no scan_out entry), equiv (6 of 6, in 721 s), mutants and lvs.
The equivalence proof, which left two CRC verdict registers undecided on run 15's netlist with the same sign-off
version (1.6d), decides every register of run 19's netlist.

The electrical group failed on slew at SS in every mode (16 of 19 items): four pins are over the 320 ps limit, at
worst _74616_/A2 at 329.4 ps and _72670_/B1 at 324.2 ps, with the SI pin of
u_down.u_tracker.u_channel.g_capture[3].captured[83] and the QN pin of captured[78] at 322.7 and 322.6 ps. Each of the
two nets is driven by an SDFHx1 LVT capture flop of a shadow bank and runs 66.6 um and 83.3 um across to one logic
pin and the next scan flop's SI. The flow's repair with its 15% slew margin at global route left them, and the
threshold rounds do not look at slew. A threshold swap of the two drivers needs no new routing; it is not written
yet, and the three slew items are listed in signoff/pending. The other groups that had finished by then passed:
grid, parasitics, corners, slack (66 of 66), gatesim, rtl, macros and power.

The sign-off command ended as below (the last line of its run).

.. code-block:: text

   SIGNOFF FAIL shispare_la (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       24 of 27 items passed, 2940 s
           fail slew/mode_a/TT: 68.989 ps (at most 60), u_counters.count[17][20]$_SDFFCE_PN0P_/CLK; 2 of 15750 pins over

The clocks group fails on two register clock pins of the apb_clk tree at TT in every mode (68.989 ps against 60 ps;
run 15 read 45.7 ps at worst). That tree is built by the tree builder as before, on the new placement. Both slew
failures are listed in signoff/pending, and neither was in the pending list of the release commit, so the verdict is
FAIL, not OPEN. Everything else passed: lvs, drc (101 of 504 windows drawn), routing, ir (12.86 mV, 1.84%), power
(111.8 mW at TT, of which the clock network takes 16.5 mW; run 15: 111.0 and 15.7 mW), slack (66 of 66), equiv,
crossings and the rest.

5. Rate mux phases on the netlist
=================================

make mode-switch-netlist's simulations were run again to the end on the same copy of run 19's final netlist, from
the compiled benches of the copy's own output folder (vvp of each corner's sim.vvp with the RTL run's vectors), after
the session that started them had stopped. Every data check passed at both corners, and the phase check failed at
both. The figures below are the bench's FIGURE and SWITCH lines, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Phase
     - SS
     - FF
     - Run 15, SS
     - Run 15, FF
   * - Steady mode A, high
     - 437.27
     - 443.87
     - 445.69
     - 444.17
   * - Steady mode A, low
     - 451.63
     - 445.03
     - 443.21
     - 444.73
   * - Steady mode B, high
     - 663.39
     - 667.98
     -
     -
   * - Steady mode B, low
     - 669.91
     - 665.32
     -
     -
   * - Shortest phase at either switch
     - 437.27
     - 443.87
     - 443.21
     - 444.17
   * - core_clk held low at the switches (ns)
     - 3.859, 2.665
     - 3.853, 2.660
     - 3.88, 2.62
     -

The switches add no phase shorter than steady state, so the whole miss is the steady distortion of the NAND3x2 pair:
-7.18 ps at SS and -0.58 ps at FF in mode A, -3.26 and +1.33 ps in mode B, against the 0.04 ps that the limit of
444.4 ps leaves. Run 15's NAND2xp5 pair read +1.24 and -0.28 ps. OpenSTA gives the same figure on the extraction
(scripts/rate_mux_sweep.tcl, as built: +7.243 ps at SS, +0.096 ps at FF), and the bench's delays come from OpenSTA's
SDF. The cause is the slow enable edges of run 19 (103 to 125 ps from NOR2x1 LVT drivers on pins A and B of u_gate_a).
OpenSTA gives a gate's output the worst slew over all its input arcs, so u_gate_a/Y carries 40.6 ps (falling) and
51.4 ps (rising) into u_join/C; on run 20, with sharp enable edges, the same pin reads 18.4 and 32.2 ps. Read with
the enable arcs disabled (make clock-stages CLOCK_STAGES_ARCS=clock), run 19's tree was 9.0 ps earlier at every
register, for the same reason. Holding the enables by case analysis in the sweep session left the figure unchanged.
At SS the NAND3x2 rise delay grows
steeply with input slew, and the rising edge of core_clk left the join 7.2 ps late. On run 20's extraction, where a
BUFx4f SLVT drives each enable (commit ba2fc19), the same pair reads -0.232 ps at SS (runs/20_release.rst). The
tree-stage estimate of review finding 36 (-0.65 ps) also came from a database without those slow edges.

The cell sweep of make rate-mux-sweep on this database (runs/19_rate_mux_sweep.txt, 972 choices of port buffer,
gate and join cell) found one choice within 0.04 ps at both corners (NAND3x1 LVT gate, NAND3x2 RVT join, +0.014 ps at
SS and -0.023 ps at FF). Every choice in it carries the enable slew above, so it is not a basis for a cell change: on
run 20's extraction the same choice reads -4.897 ps at SS.

6. Hand-off views
=================

The sessions of make check-views (scripts/check_views.tcl on each mode and corner) were run on run 19's views from a
scratch folder, after this run's own checks had stopped. They fail in mode_a and mode_b at SS on apb_write: the
block's hold slack is 52.56 ps and the model's 84.07 ps, 7.82 ps more than the derates explain (tolerance 5 ps). The
port net of apb_write runs about 108 um from its pin at the south edge to its buffer beside the APB logic (2.3 kohm,
13.9 fF), because global placement pulls every port buffer but those of clk_a and clk_b towards its loads. The Liberty
model lumps that wire into the pin capacitance and keeps its delay and slew from an ideal ramp, so its hold slack on
such a port reads high. With every input sampled (the check samples the five worst slacks of each kind), apb_sel is
16.29 ps outside and several apb_addr bits 8 to 15 ps. The fix is in placement (every port buffer beside its pin), so
it needs a new run. It is listed in signoff/pending.

7. Status
=========

Of the own checks, make signoff of run 19 had passed check-bumps, four-state, mode-switch (RTL), mode-switch-credit,
scan-sim (8 chains), clock-report and layout-report, each with its fault target, before the session stopped;
check-views, check-cones, reset-release and mode-switch-netlist of make signoff did not run. The separate runs of the
mode-switch netlist simulations (section 5) and the view check sessions (section 6) on copies of its files both fail.
Release 1.2 is not recorded on run 19: its sign-off verdict is FAIL on the two slew items of section 4, which the flow
of commit e240002 repairs, and run 20 is the next release run.
