=================================================================
Run 08: make signoff from a clean checkout, hold and IR drop met
=================================================================

1. What ran
===========

The whole project was built and judged by one command in a fresh clone of commit ccc0b42, with build/ linked to an
empty folder on a new machine:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

That ran synthesis, scan replacement, floorplan, placement, the trees, repair in each mode, global route in each
mode, detailed route, fill, GDS, parasitics and the hand-off views, then the whole sign-off run with every group in
all three modes, then each of the project's own checks. The figures are in runs/signoff.csv and the picture is
runs/08_routed.png. The flow's changes since run 07 are in commits 0988813 and ccc0b42:

- global route once per mode, each session repairing hold on routed estimates with a 15 ps margin (mode_a also
  setup and the design rules);
- a buffer of its own for each scan_clk and test_mode pin of the fixed clock mux gates, and the select inverter and
  those buffers moved beside each test clock mux's AO22 after the tree builder has moved it;
- a relay buffer on any flop leaf net whose sinks read over 70 ps of slew at SS after the tree;
- five M5 pairs over each trace FIFO memory, and M7 and M8 straps at twice run 07's density.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - placement
     - 8 clock mux pins on scan_clk and test_mode got their own buffer
   * - clock tree and repair
     - mode_a setup +30.6 ps, hold +7.0 ps (7,396 hold buffers); mode_b hold +8.0 ps; scan_shift hold +8.0 ps
       (769 hold buffers)
   * - global route, mode_a
     - no overflow; setup -101.8 ps before repair (trace_down_data[1]), +28.5 ps after; hold +13.9 ps (1,854 buffers)
   * - global route, mode_b
     - hold +12.7 ps before repair, +15.0 ps after (71 buffers)
   * - global route, scan_shift
     - hold -37.2 ps before repair, +14.9 ps after (216 buffers); 661,835 um, no overflow
   * - detailed route
     - 3,877 s on 8 threads (a CI run shared the machine for its first 13 minutes), no violation left
   * - sign-off figures
     - 50,020 synthesis cells, 11,500 um2 of standard cells, 534,490 um of signal wire, 104.16 mW at TT

Before the run, the new grid was tried on run 07's routed database with the grid redrawn and sign-off's ir check
alone (`signoff run --only ir` on a copy of the configuration that names that database): the FIFO grid alone left
2.31% (VDD, at the core_clk trunk root) and 2.81% (VSS, in the south-east corner, whose VSS comes from the bump
column 30 um west); with the denser M7 and M8 as well, 1.84% on both rails.

2. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL shispare_la (not signed off): 24 passed; failed: ir, slack; open: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

ir failed only on its pending rows, which no longer fail: the drop is within 2% on both rails. slack failed on the
same kind of row for hold in every mode and for scan_shift output hold, all now met, and on one new miss below.
Setup is met inside the block in every mode and corner (+47.8 ps worst, mode_a at SS), hold in every mode and corner
(+4.8 ps worst). The rows for IR drop, hold and output hold are removed from signoff/pending.

3. Misses and their causes
==========================

.. code-block:: text

   fail output_setup/mode_a/SS: -0.11185 ns (at least 0), trace_down_data[55]$_SDFFE_PP0P_/QN to trace_down_data[55]; 103 of 164 endpoints miss, by 4.697 ns in all
   fail output_setup/mode_b/SS: -0.11185 ns, the same path
   fail slew/mode_a/TT (clocks): 67.145 ps (at most 60), u_counters.count[25][20]$_SDFFCE_PN0P_/CLK; 5 of 15741 pins over
   fail slew/mode_a/SS (electrical): 39 pins over; worst place6883/A 0.3547 ns (at most 0.32)
   fail slew/mode_a/TT (electrical): 19 pins over; worst _72809_/C2 0.3245 ns
   fail slew/mode_a/FF (electrical): 33 pins over; worst _72809_/C2 0.3353 ns

(mode_b and scan_shift read the same clock and electrical figures.)

- Output setup: in scan_shift every tree hangs on scan_clk and the port budgets count from the mean register
  arrival, which the long core_clk tree sets. The trace tree arrives about 140 ps earlier at FF, so the hold repair
  in the shift mode put delay on the trace data output paths, which the functional modes share: mode_a output setup
  at SS then missed by 111.9 ps. Run 07, with less hold repair, missed the shift mode's output hold instead.
- Clock pin slew: the relay buffers of the tree step took their loads by pin name, and a flop name with escaped
  brackets matched no pin (RSZ-3015 in the tree log), so the APB leaf net of the five counter flops, 30 sinks
  50 um from their leaf buffer, got no relay, in this run or before.
- Electrical: 39 pins at SS up to 354.7 ps, none of them on the clock muxes: the APB mux select net of run 07 is
  gone. They are data nets behind hold buffers placed after the design rule repair at global route.

Commit cf49888 answers all three; in run 09 the output setup and the slew limit were met, and the clock pins were
not (its relay stood beside the driver).

4. Own checks
=============

`make signoff` ran each own check after the sign-off run, with its log under build/own_*.log (not kept). Passed:
check-bumps, check-bumps-fault, four-state, four-state-fault, mode-switch, mode-switch-credit, mode-switch-fault,
scan-sim (8 of 8 chains flushed on the final netlist), scan-sim-fault, clock-report-fault, layout-report
(utilization 53.91% at the floorplan and 58.8% routed, SLVT 3.0% of 66,523 cells) and layout-report-fault.

clock-report failed on core_clk, measured with estimated wires on the routed database: at SS 358.6 to 464.8 ps
(mode_a) and 361.3 to 465.4 ps (mode_b), skew 106.2 and 104.1 ps, against 350 and 80 ps; at TT skew 83.8 and
82.0 ps; at FF it passes (235.5 to 304.2 ps, skew 68.7 ps). trace_clk passes in every mode and corner (161.5 to
174.3 ps at SS, skew 12.8 ps).

mode-switch-netlist (the bench on the final netlist with SS and FF delays, A to B to A with 1,000 flits each way)
found no data error in either corner and passed 11 of 12 items in each; it failed the phase item, as in run 07:
the shortest core_clk low phase was 437.84 ps at SS and 444.23 ps at FF, against 444.4 ps (finding 13); the
shortest high phases, 451.06 and 444.67 ps, pass. The low phase is short in every steady clk_a cycle, not only at
the switch: the rate mux passes a 50% clk_a with a few ps of duty-cycle distortion, and half a clk_a period leaves
no room for any. The SS run took 3,588 s and the FF run 3,235 s, side by side.

`make signoff` therefore ended with exit status 2: the sign-off run, clock-report and mode-switch-netlist failed,
and every other own check passed.
