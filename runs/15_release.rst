=====================================================================
Run 15: release 1.0, make signoff from a clean checkout
=====================================================================

1. What ran
===========

.. code-block:: text

   # fresh clone of d6a0814, build/ linked to an empty folder, 8 threads
   make signoff SIGNOFF_FLAGS=--record
   make picture-final

   # the same clone and build, checked out at a3eda07
   git checkout a3eda07
   make signoff SIGNOFF_FLAGS=--record

Commit d6a0814 holds the core_clk tree of e3fe376 (section 3), the shift-mode timing of 76b3e1b and the hand-off
views of d6a0814. Its sign-off ended in SIGNOFF FAIL on two groups (section 2). Commits 402da9f and a3eda07 change
only the sign-off configuration, the pending list, the own checks and documents, so the second make signoff found
every flow stage up to date (the stages are keyed on the content of their inputs) and reran the sign-off and the own
checks on the same database. Release 1.0 is commit a3eda07. The commits after it change documents and records only.

CI (bash .ci/run in a fresh clone, with an empty HOME) passed at 402da9f in 1,023 s and at the release commit
a3eda07 in 985 s.

The stage times of the first make signoff are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - synthesis to post-tree repair
     - synth 165 s (50,023 cells), place 167 s, tree 45 s, post-tree repair 121 + 65 + 71 s; mode_a setup -50.1 ps
       before repair and +30.2 ps after, hold +4.9 ps
   * - global route
     - 1,330 + 152 + 95 s, no overflow; mode_a setup -21.1 ps before repair and +23.9 ps after, 828 hold buffers in
       mode_a and 18 in scan_shift
   * - detailed route
     - 4,863 s on 8 threads, 0 violations
   * - threshold ECO
     - mode_a: 67 threshold swaps, all on hold paths (LVT to RVT), worst setup +26.1 ps and hold +8.2 ps at FF after
       the round; scan_shift: 0 swaps
   * - views, final timing
     - 27 view sessions of about 55 s each, 9 final timing sessions
   * - make signoff
     - 243 minutes, exit status 2: SIGNOFF FAIL (section 2) and four own checks failed (section 6)

2. Verdict
==========

At d6a0814 the sign-off ended as listed below.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 207 s
           error registers: 2 of 19052 registers' next states are undecided: u_down.u_crc.verdict_pass,
                 u_up.u_crc.verdict_pass
   FAIL  crossings    12 of 14 items passed, 245 s
           fail unlisted/mode_a: 2 crossings with no [[crossing]] entry: trace_up_data[17] (trace_clk) to
                scan_out[7] (clk_a), u_counters.u_gray_sync.q[154] (apb_clk) to scan_out[0] (clk_a)
   SIGNOFF FAIL shispare_la (not signed off): 26 passed; failed: equiv, crossings

The crossings are the ends of scan chains 0 and 7, which the stitching by location placed on new registers after the
placement moved. The scan_out entry of the configuration named only the chain ends of run 10. It now names both new
ones (402da9f). Outside scan_shift nothing samples scan_out, and the SDC gives it a false path.

The equivalence proof ran out of budget on the two CRC verdict registers, each a compare of a wide XOR tree with the
residue constant. The project does not test the sign-off command. Its own check, make check-cones, follows both
next-state cones from the final netlist back to registers and ports and compares them with the synthesis netlist
cell by cell. Both cones (1,567 and 1,559 logic cells) are equal apart from buffers and drive strengths, and the
check fails on a copy of the netlist with the two D inputs swapped and on a copy with one XOR2 of the cone turned
into an XNOR2. The item stands in signoff/pending as a tool row.

At a3eda07 the sign-off ended as listed below.

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 132 s
   OPEN  equiv        5 of 6 items passed, 255 s
           error registers: 2 of 19052 registers' next states are undecided: u_down.u_crc.verdict_pass,
                 u_up.u_crc.verdict_pass [open: tool: ...]
   PASS  slack        66 of 66 items passed, 480 s
   PASS  drc          3 of 3 items passed, 793 s
   figures: bench_cycles_per_flit=8 synth_cells=50023 die_area_um2=46440 core_area_um2=44548 cell_area_um2=11565
            wire_length_um=5.2791e+05 power_mw=110.96 period_ns=0.8889 setup_slack_ns=0.026096
            hold_slack_ns=0.008213 timed_endpoints=83637 exceptions=27 excepted_endpoints=1652
   SIGNOFF OPEN shispare_la (not signed off): 27 passed; open: equiv

Every other group passed: lock, size, structure, bench, design, coverage, grid, placement, lvs, mutants, parasitics,
electrical, corners, slack, power, rtl, gatesim, macros, ir, drc, exceptions, constrained, clocks, sdc, routing and
goals. The figures equal those of the run at d6a0814, and --record wrote them to runs/signoff.csv. The release is
therefore SIGNOFF OPEN, not SIGNOFF PASS: the one open item is the tool row on the equivalence proof.

3. Timing on the final database
===============================

make timing-final reads the final database with the extracted parasitics of each corner, in one session for each
mode and corner. Its worst slacks are listed below in ps. The rate mux rows are the clock-gating checks of the two
branch gates, which the timer infers on the NAND2 gates.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 12 13 13 13 13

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
     - 26.1
     - 31.3
     - 269.2
     - 110.6
     - 432.3
     - 127.3
   * - mode_a
     - FF
     - 217.2
     - 8.2
     - 341.0
     - 55.1
     - 531.3
     - 66.5
   * - mode_b
     - SS
     - 76.9
     - 31.3
     - 269.2
     - 110.6
     - 432.3
     - 127.3
   * - mode_b
     - FF
     - 217.2
     - 8.2
     - 341.0
     - 55.1
     - 531.3
     - 66.5
   * - scan_shift
     - SS
     - 1,923.2
     - 31.4
     - 
     - 
     - 
     - 
   * - scan_shift
     - FF
     - 2,097.8
     - 8.2
     - 
     - 
     - 
     - 

The worst mode_a setup path now runs inside the slice, from u_down.u_extractor.pkt_header[9] to
u_down.u_filter.sel_valid[0]. The trace ready paths, which scan_shift hold repair used to load with a delay cell
that the threshold rounds then won back to 3.2 ps (run 13), have 76.9 ps at SS (trace_up_ready to
trace_up_data[23]). Scan flops no longer carry a D check in shift mode (76b3e1b), so shift hold repair added 68
buffers after the tree and 18 at global route, none on those paths, and the threshold rounds made no swap in
scan_shift. The flow's repair margins are unchanged.

4. Clock trees on the extraction
================================

make clock-report read the final database with its extracted parasitics. core_clk misses both limits at SS in both
modes and meets them at FF. The lines below are from the report.

.. code-block:: text

   FAIL  core_clk   mode_a  SS  clk_a  13350  319.1  353.9  403.2  84.1  10 pins 343.5 to 404.4
   PASS  core_clk   mode_a  FF  clk_a  13350  215.0  244.4  290.2  75.2  10 pins 230.9 to 281.9
   info  core_clk   mode_a  TT  clk_a  13350  251.2  282.3  328.6  77.4  10 pins 270.1 to 324.3
   FAIL  core_clk   mode_b  SS  clk_b  13350  346.1  381.0  430.2  84.1  10 pins 370.5 to 431.4
   PASS  core_clk   mode_b  FF  clk_b  13350  228.8  258.2  304.0  75.2  10 pins 244.7 to 295.7
   PASS  trace_clk  mode_a  SS  trace_clk  458  156.1  160.5  167.6  11.5  2 pins 182.7 to 183.8
   info  core_clk   mode_a  SS  clk_a  rate mux output u_rate_mux.u_join/Y 66.1
   info  core_clk   mode_a  SS  clk_a  trunk end core_clk_trunk_19082/Y 154.5

The tree of run 15 is compared below with run 13's at SS in mode_a, both extracted and without derate, against the
stage budget of specification 18.3.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Budget
     - Run 13
     - Run 15
   * - Port to rate mux output
     - 70 ps
     - 67.3 ps
     - 66.1 ps
   * - Rate mux output to trunk end
     - 50 ps
     - 112.1 ps
     - 88.4 ps
   * - Trunk end to the latest register
     - 230 ps
     - 246.6 ps
     - 248.7 ps
   * - Latest register
     - 350 ps
     - 426.0 ps
     - 403.2 ps
   * - Skew over register clock pins
     - 80 ps
     - 78.9 ps
     - 84.1 ps

The rebuilt tree takes 22.8 ps off the latest register but adds 5.2 ps of skew. Most of the excess lies in the
trunk, 88.4 ps for about 110 um from the rate mux at the west edge to the root at the register centre, where the
budget allows 50 ps. Below the trunk end the tree is 18.7 ps over its budget. mode_b adds 27 ps at the test clock
mux of branch B. Run 14 tried three structures at the tree stage, and this is the best of them, so the targets stay
listed in signoff/pending with these figures.

5. Mode switch on the final netlist
===================================

make mode-switch-netlist ran the switch A to B to A with 1,000 flits each way between switches on the final netlist
with SS and FF delays. Its summary lines are listed below.

.. code-block:: text

   SWITCH SS errors 0 steady_a_high_ps 445.69 steady_a_low_ps 443.21 steady_b_high_ps 676.55 steady_b_low_ps 656.75
          switch1_high_ps 445.69 switch1_low_ps 443.21 switch1_held_low_ns 3.879 switch2_high_ps 445.69
          switch2_low_ps 443.21 switch2_held_low_ns 2.624 duty_a_mean_ps 1.240
   SWITCH FF errors 0 steady_a_high_ps 444.17 steady_a_low_ps 444.73 steady_b_high_ps 666.79 steady_b_low_ps 666.51
          switch1_high_ps 444.17 switch1_low_ps 444.73 switch1_held_low_ns 3.868 switch2_high_ps 444.17
          switch2_low_ps 444.73 switch2_held_low_ns 2.646 duty_a_mean_ps -0.280
   FAIL  shortest core_clk low phase 443.21 ps, at least 444.4 ps     (SS, 11 of 12 checks passed)
   FAIL  shortest core_clk high phase 444.17 ps, at least 444.4 ps    (FF, 11 of 12 checks passed)

The steady-state distortion and the switch's own effect are listed apart below, in ps, against half a clk_a period
(444.44 ps) and the limit of 444.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Run 13, SS
     - Run 13, FF
     - Run 15, SS
     - Run 15, FF
   * - Steady mode A, high and low phase
     - 443.67, 445.23
     - 442.81, 446.09
     - 445.69, 443.21
     - 444.17, 444.73
   * - Steady-state distortion (high less half a period)
     - -0.78
     - -1.64
     - +1.24
     - -0.28
   * - Shortest phase during either switch
     - same as steady
     - same as steady
     - 443.21 (low)
     - 444.17 (high)
   * - core_clk held low at switch A to B, B to A (ns)
     - 
     - 
     - 3.879, 2.624
     - 3.868, 2.646
   * - Data errors
     - 0
     - 0
     - 0
     - 0

The switch itself adds no shorter phase at either corner: each switch's shortest phases equal the steady ones, and
core_clk stays low for 4.4 and 3.0 clk_a cycles at the two switches. The NAND2 pair of e3fe376 takes the FF
distortion from -1.64 to -0.28 ps, but at SS the sign turns and the low phase is 1.2 ps short. Both stages are
NAND2xp5 cells with the clock on pin B, but the gate drives the join while the join drives the first trunk BUFx24,
so their loads and output slews differ (finding 29, whose fix of a matched load at the join was not made). In mode B
the phases are 676.55 and 656.75 ps at SS, a distortion of 9.9 ps through the test clock mux of branch B, which
leaves 212 ps of margin to the limit. This was the third cell choice for the rate mux, so the phase target stays
listed in signoff/pending with these figures.

6. Own checks
=============

The own checks of the first make signoff ran on the final database and netlist of d6a0814. check-bumps, four-state,
mode-switch (RTL, 12 of 12), mode-switch-credit, scan-sim (8 of 8 chains of 1,963 or 1,964 flops), layout-report,
reset-release (two-state sweep and four-state pass) and every fault target of these passed. The failures are listed
below.

.. code-block:: text

   FAIL  clock-report        core_clk at SS in mode_a and mode_b (section 4)
   FAIL  check-views         scan_shift SS: scan_out[7] max slack 2547.01 ps in the block, 2556.04 ps with the
                             model, expected -0.00 to 0.00 ps more
   FAIL  check-views-fault   runs after check-views, so it fails with it
   FAIL  mode-switch-netlist no data error; low phase 443.21 ps at SS and high phase 444.17 ps at FF (section 5)

check-views passed every other comparison: the same 503 port bits in the LEF, the nine Liberty views and the
netlist, the LEF pins on the database within 0.0005 um, the keep-out covered on M1 to M9, and the block SDC on the
netlist equal to the design SDC (26.096 and 31.285 ps in mode_a at SS). Its sampled port slacks lie within the 8 ps
tolerance in mode_a and mode_b (worst 7.34 ps, trace_down_ready at SS). In scan_shift every scan_out max slack reads
8.5 to 9.0 ps higher with the model than in the block at SS, and 4.4 ps at FF. Run 13's views had 6.93 ps at worst.
The chain ends moved in run 15 (section 2), but the other scan_out ports read the same offset, so the chain end alone
does not explain it, and the cause was not found in this run. It stands in signoff/pending.

check-cones, new at 402da9f, ran in the second make signoff at a3eda07 and passed with 0 differences in both cones,
and check-cones-fault failed on the netlist with the two D inputs swapped, as it must. The second make signoff
(34 minutes, exit status 2) gave the same result for every other own check: clock-report, check-views,
check-views-fault and mode-switch-netlist failed as listed above, and the rest passed. mode-switch-netlist was not
simulated again, since its inputs had not changed.

The tb/ make rules key their simulations on file dates, not on content. A fresh clone of a3eda07 would have rerun
the netlist simulations, so the second make signoff ran in run 15's own clone after a checkout of a3eda07, where only
the files changed since d6a0814 were touched.

7. Size, power and layout
=========================

The final database holds 66,244 standard cells without fill and taps (11,564.9 um2), 6,856 tap cells, 486,805 fill
cells and 12 macros, 559,917 instances in all, counted on build/flow/final.odb. Hold repair placed 9,104 delay
cells. Utilization is 53.9% of the core less the keep-out at the floorplan and 59.0% at the end. LVT cells are
81.2%, RVT 14.5% and SLVT 4.3% of the standard cells (make layout-report).

Power at TT on the workload is 111.0 mW, of which the macros take 81.3 mW and the clock network 15.7 mW (run 13:
104.2 mW). The static drop is 10.1 mV on VDD and 12.9 mV on VSS, 1.44% and 1.84% of 0.7 V, which sign-off passes.
Specification 17.5 designs the grid to 2% of the SS supply of 0.63 V, 12.6 mV, and VSS is 0.3 mV over that figure
at the u_down_fifo macro near the east edge. It is listed in signoff/pending.

.. image:: 15_routed.png
   :alt: Routed layout of run 15

8. DRC windows
==============

The sign-off DRC group runs the deck on 101 of the die's 504 windows of about 10 um, drawn by a seed. The release
database was checked again under further seeds, each in a run of its own.

.. code-block:: text

   seed  windows  result                          markers in rules that stock blocks break too
   0     101      PASS  drc 3 of 3 items passed   133,199 in 15 rules (the release run itself)
   1     101      PASS  drc 3 of 3 items passed   134,164 in 15 rules
   2     101      PASS  drc 3 of 3 items passed   130,549 in 16 rules
   3     101      PASS  drc 3 of 3 items passed   127,642 in 16 rules
   4     101      PASS  drc 3 of 3 items passed   131,667 in 16 rules
   5     101      PASS  drc 3 of 3 items passed   130,705 in 15 rules

   signoff run signoff/shispare_la.toml --only drc --seed N -j 3 --out DIR   (N = 1 to 5, at 402da9f, about 22 minutes each)

No run found a marker outside the rules that stock blocks break too. The six draws cover 259 distinct windows of the
504. scripts/drc_windows.py places each window GDS on the 28 x 18 grid that divides the die, a grid read off the
window files rather than documented by the sign-off command, and lists the 245 windows never drawn in
runs/15_drc_windows.txt. 42 of them lie wholly inside the keep-out, which holds no cell or wire. The other 203 were
not checked by the deck. The seeds draw with replacement, so covering them all would take several hundred more runs.

9. What is open
===============

The items below stay open after release 1.0, each in signoff/pending with its figure where it is a target.

- core_clk insertion delay and skew at SS (section 4). A next structure would shorten the trunk: the rate mux sits at
  the west edge, 110 um from the register centre, and the budget of specification 18.3 gives that wire 50 ps.
- The core_clk phase at the rate mux output on the final netlist: low 443.21 ps at SS and high 444.17 ps at FF
  against 444.4 ps (section 5).
- The equivalence proof of the sign-off command on the two CRC verdict registers, a tool row with check-cones in its
  place.
- check-views in scan_shift (section 6).
- The static drop on VSS against the 12.6 mV of specification 17.5 (section 7).
- Mutant 110, a listed survivor.
- 203 DRC windows with layout that no seed drew (section 8).
- The tb/ make rules that key on file dates (section 6).
- Weaknesses carried from earlier runs: the views' models drop the derates on inputs and TT is not compared; the
  threshold-swap stage reads the parasitics after the SDC; the reset release bench runs on RTL without delays; the
  flow's shift port reference differs from sign-off's, since the flow leaves scan_en free; scan capture has no timing
  mode of its own.
